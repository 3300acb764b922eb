# Bebhionn-IQE speed grade (LANES = 1 at 1.2 GHz) limits, from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # the planned size, about 50,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # the grid's straps on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 1.36, fakeram7_64x256 = 2.26 }   # 1.2 and 2.0 mW at 1.06 GHz, scaled to 1.2 GHz

[timing]
max_delay_ns = 1.666               # an asynchronous reset reaches its registers and gated ports within one period
                                   # of the clock it resets: rst_n one core period, axi_rst_n one AXI period

# Clocks: SS 0.63 V 100 C with 5% OCV, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666                  # 600 MHz, divided by two from the core clock's source
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz on both clock pins
uncertainty_ns = [0.010, 0.030]

# Port budgets, from the mean clock arrival at the registers; the same absolute budgets as at 1.06 GHz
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

# Outline: 54% utilization, west edge 1.6 times the north edge; iqe's outline where synthesis fits it
[[goal]]
figure = "die_area_um2"
min = 30770                        # iqe's 138.672 x 221.940 um
max = 33000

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
