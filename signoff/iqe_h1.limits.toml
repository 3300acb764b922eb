# Bebhionn-IQE cost-down derivative (LANES = 1, history in one 256x256 macro) limits, from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # the planned size, about 50,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # the grid's straps on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x256 = 3.0 }   # the 256x256 planned at 3.0 mW for margin over 2.56 mW (specification 12.4)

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

# Outline: 54% utilization, west edge 1.6 times the north edge, about 27,600 um2
[[goal]]
figure = "die_area_um2"
min = 26000
max = 28500                        # at least 7% under iqe's 30,777 um2

# Sustained workload figures
[[goal]]
figure = "bench_block_cycles"
max = 1024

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
