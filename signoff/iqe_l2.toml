# ============================================================================
# iqe_l2.toml : sign-off configuration of the two-lane derivative
# ============================================================================

include  = "signoff/iqe_l2.limits.toml"
design   = "design_l2.json"

# Every tool gets twice its default time, because the full block's checks
# run long while other jobs share the machine.
patience = 2

# axi_clk is divided by two from the core clock's source, so their phase is fixed
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/iqe_l2/synth/iqe_synth.v"
def   = "build/iqe_l2/flow/final.def"
gds   = "build/iqe_l2/flow/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed as a bump array above it would feed it, each rail at a
# 50 um pitch and the two rails interleaved. Each bump lands on the nearest
# M9 strap of its own rail. The list is the output of
# scripts/feed_points.py on the derivative's final DEF.
[power]
sources.VDD = [
    ["M9", 9.180, 1.170], ["M9", 63.180, 1.170], ["M9", 106.380, 1.170],
    ["M9", 9.180, 51.170], ["M9", 63.180, 51.170], ["M9", 106.380, 51.170],
    ["M9", 9.180, 101.170], ["M9", 63.180, 101.170], ["M9", 106.380, 101.170],
    ["M9", 9.180, 151.170], ["M9", 63.180, 151.170], ["M9", 106.380, 151.170],
    ["M9", 9.180, 201.170], ["M9", 63.180, 201.170], ["M9", 106.380, 201.170],
]
sources.VSS = [
    ["M9", 36.180, 26.170], ["M9", 79.380, 26.170], ["M9", 133.380, 26.170],
    ["M9", 36.180, 76.170], ["M9", 79.380, 76.170], ["M9", 133.380, 76.170],
    ["M9", 36.180, 126.170], ["M9", 79.380, 126.170], ["M9", 133.380, 126.170],
    ["M9", 36.180, 176.170], ["M9", 79.380, 176.170], ["M9", 133.380, 176.170],
    ["M9", 36.180, 226.170], ["M9", 79.380, 226.170], ["M9", 133.380, 226.170],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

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


# ----------------------------------------------------------------------------
# Faults of the lane count
# ----------------------------------------------------------------------------

# A design file without the define runs every RTL check on the one-lane
# block, which passes them. The project's own check of the design file
# must catch it.
[[fault]]
patch   = "tests/faults/l2_design_without_define.patch"
command = "make design-lanes LEVEL=iqe_l2"
says    = "sets no IQE_LANES=2"

# Synthesis without the define leaves a one-lane netlist in the derivative's
# folder, which the layout's netlist is then compared against.
[[fault]]
name  = "synthesis_without_define"
build = "make synth LEVEL=iqe SYNTH_DIR=build/iqe_l2/synth"
fails = "equiv"

# ----------------------------------------------------------------------------
# Fault of the revision define
# ----------------------------------------------------------------------------

# A design file without the define runs the bench and the RTL checks at the
# default revision of each source, which hides a revised netlist. The
# project's own check of the design file must catch it.
[[fault]]
patch   = "tests/faults/l2_design_without_revision.patch"
command = "make design-lanes LEVEL=iqe_l2"
says    = "sets no IQE_REVISION=1"

# ----------------------------------------------------------------------------
# Fault of the reset trials
# ----------------------------------------------------------------------------

# A fixed spacing with 200 cycles after the release is too short for the
# checks after a core reset at two lanes, so a trial block is sent late.
[[fault]]
patch = "tests/faults/reset_spacing_allowance.patch"
fails = "bench"
