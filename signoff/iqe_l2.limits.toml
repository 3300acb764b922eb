# Bebhionn-IQE two-lane derivative (LANES = 2) limits, from the specification
kind = "block"
kit = "asap7"
cells = 58479                      # the planned size, flat trial synthesis at LANES = 2

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # the grid's straps on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_64x256 = 2.0 }

[timing]
max_delay_ns = 1.882               # an asynchronous reset reaches its registers and gated ports within one period
                                   # of the clock it resets: rst_n one core period, axi_rst_n one AXI period

# Clocks: SS 0.63 V 100 C with 5% OCV, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882                  # 531 MHz, divided by two from the core clock's source
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz on both clock pins
uncertainty_ns = [0.010, 0.030]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.400]            # symbol tap

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 0.330]           # correction bus, the equalizer's flops at its edge

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]            # AXI4-Lite, against axi_clk
output_ns = [0.0, 0.940]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]              # tester budget, 40% of the shift period
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"       # every input, clocks and resets too, in every mode
load_ff = 3

# Outline guard band: 54% utilization of the two-lane netlist, west edge 1.6 times
# the north edge, lies between these; the one-lane outline (30,777 um2) does not
[[goal]]
figure = "die_area_um2"
min = 31500
max = 36000

# Sustained workload figures
[[goal]]
figure = "bench_block_cycles"
max = 512                          # 1,024 symbols over two lanes

[[goal]]
figure = "bench_moment_latency_cycles"
max = 8

[[goal]]
figure = "bench_update_latency_min_cycles"
min = 1024

[[goal]]
figure = "bench_update_latency_max_cycles"
max = 1024

[[goal]]
figure = "bench_update_interval_max_cycles"
max = 1024
