# ============================================================================
# iqe_1g2.toml : sign-off configuration of the speed grade, one lane at 1.2 GHz
# ============================================================================

include  = "signoff/iqe_1g2.limits.toml"
design   = "design_1g2.json"

# Every tool gets twice its default time, because the full block's checks
# run long while other jobs share the machine.
patience = 2

# axi_clk is divided by two from the core clock's source, so their phase is fixed
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/iqe_1g2/synth/iqe_synth.v"
def   = "build/iqe_1g2/flow/final.def"
gds   = "build/iqe_1g2/flow/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed as a bump array above it would feed it, each rail at a
# 50 um pitch and the two rails interleaved. Each bump lands on the nearest
# M9 strap of its own rail. The list is the output of
# scripts/feed_points.py on the final DEF.
[power]
sources.VDD = [
    ["M9", 9.180, 10.970], ["M9", 52.380, 10.970], ["M9", 106.380, 10.970],
    ["M9", 9.180, 60.970], ["M9", 52.380, 60.970], ["M9", 106.380, 60.970],
    ["M9", 9.180, 110.970], ["M9", 52.380, 110.970], ["M9", 106.380, 110.970],
    ["M9", 9.180, 160.970], ["M9", 52.380, 160.970], ["M9", 106.380, 160.970],
    ["M9", 9.180, 210.970], ["M9", 52.380, 210.970], ["M9", 106.380, 210.970],
]
sources.VSS = [
    ["M9", 36.180, 35.970], ["M9", 79.380, 35.970], ["M9", 133.380, 35.970],
    ["M9", 36.180, 85.970], ["M9", 79.380, 85.970], ["M9", 133.380, 85.970],
    ["M9", 36.180, 135.970], ["M9", 79.380, 135.970], ["M9", 133.380, 135.970],
    ["M9", 36.180, 185.970], ["M9", 79.380, 185.970], ["M9", 133.380, 185.970],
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
sdc  = ["constraints/iqe_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqe_1g2_shift.sdc"]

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
# Faults of the level
# ----------------------------------------------------------------------------

# A design file at the released period runs the workload, the bench and
# power at 1.06 GHz while the layout is timed at 833 ps. The project's own
# check of the design file must catch it.
[[fault]]
patch   = "tests/faults/1g2_design_at_941_ps.patch"
command = "make design-lanes LEVEL=iqe_1g2"
says    = "gives clk period_ns = 0.941"

# Constraints edited by hand drift from the block's, which the generator's
# check must catch.
[[fault]]
patch   = "tests/faults/1g2_constraints_edited.patch"
command = "make level-constraints"
says    = "differs from what scripts/level_constraints.py makes"

# ----------------------------------------------------------------------------
# Fault of the revision define
# ----------------------------------------------------------------------------

# A design file without the define runs the bench and the RTL checks at the
# default revision of each source, which hides a revised netlist. The
# project's own check of the design file must catch it.
[[fault]]
patch   = "tests/faults/1g2_design_without_revision.patch"
command = "make design-lanes LEVEL=iqe_1g2"
says    = "sets no IQE_REVISION=1"
