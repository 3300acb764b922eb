# ============================================================================
# iqe_h1_drill_spares.toml : sign-off of the spare cell drill
# ============================================================================

include  = "signoff/iqe_h1.limits.toml"
design   = "design_h1.json"

# Every tool gets twice its default time, because the full block's checks
# run long while other jobs share the machine.
patience = 2

# axi_clk is divided by two from the core clock's source, so their phase is fixed
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/iqe_h1/eco_drill/start/iqe_synth.v"
def   = "build/iqe_h1/eco_drill/spares/final.def"
gds   = "build/iqe_h1/eco_drill/spares/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The drill starts from a copy of the release database. Cells, fill, pins,
# outline and the grid from V7 to M9 are held, and the router may change
# M1 to M7. M1 is not held because every via that reaches a cell pin draws
# its own M1 enclosure. The start is the DEF written with that database,
# since sign-off's OpenROAD cannot read the router's database schema.

# The new logic drives no live net, so the netlist is proved against the
# release synthesis.
[frozen]
start  = "build/iqe_h1/eco_drill/start/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed as a bump array above it would feed it, each rail at a
# 50 um pitch and the two rails interleaved. Each bump lands on the nearest
# M9 strap of its own rail. The list is the output of
# scripts/feed_points.py on the final DEF.
[power]
sources.VDD = [
    ["M9", 9.180, 5.300], ["M9", 52.380, 5.300], ["M9", 106.380, 5.300],
    ["M9", 9.180, 55.300], ["M9", 52.380, 55.300], ["M9", 106.380, 55.300],
    ["M9", 9.180, 105.300], ["M9", 52.380, 105.300], ["M9", 106.380, 105.300],
    ["M9", 9.180, 155.300], ["M9", 52.380, 155.300], ["M9", 106.380, 155.300],
    ["M9", 9.180, 205.300], ["M9", 52.380, 205.300], ["M9", 106.380, 205.300],
]
sources.VSS = [
    ["M9", 25.380, 30.300], ["M9", 79.380, 30.300], ["M9", 122.580, 30.300],
    ["M9", 25.380, 80.300], ["M9", 79.380, 80.300], ["M9", 122.580, 80.300],
    ["M9", 25.380, 130.300], ["M9", 79.380, 130.300], ["M9", 122.580, 130.300],
    ["M9", 25.380, 180.300], ["M9", 79.380, 180.300], ["M9", 122.580, 180.300],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iqe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqe_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------

# The scan ports carry no functional data: the constraints give them a zero
# delay in func mode so that every port is constrained in every mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# In shift mode the functional ports keep their func budgets.
[[timing.port]]
name     = "sym_*"
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "corr_*"
modes     = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement; the RTL declares the ports only"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the synchronizer stages so that the tester drives the resets directly"
