# ============================================================================
# iqe.toml : sign-off configuration of the estimator block
# ============================================================================

include = "signoff/iqe.limits.toml"
design  = "design.json"

# axi_clk is divided by two from the core clock's source, so their phase is fixed
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/iqe_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
