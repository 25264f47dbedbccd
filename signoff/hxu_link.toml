# ============================================================================
# hxu_link.toml: sign-off configuration of the link partition
# ============================================================================
include = "signoff/hxu_link.limits.toml"
design  = "designs/hxu_link.json"

# The build folder, so that a run can judge another build: -D build=FOLDER
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hxu_link_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxu_link_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Link ports take 520 ps here and 30 ps in the top, within the 550 ps that the
# PHY's 400 ps, the 30 ps setup uncertainty and a 20 ps margin leave.
[[timing.port]]
name      = ["lnk_*"]
input_ns  = [-0.04, 0.45]
output_ns = [0.0, 0.45]
against   = "mean"

# Partition crossings take 300 ps here, and 285 ps in the top to another
# partition or 585 ps to the top's registers. The shares of a crossing stay
# within 885 ps, the cycle less the 30 ps setup uncertainty, 40 ps between
# two partitions' clocks, about 25 ps of derate on unshared clock paths and a
# 20 ps margin. The minimum input delay of -40 ps covers a source partition
# whose clock runs early.
[[timing.port]]
name      = ["*"]
input_ns  = [-0.04, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0
against   = "mean"

# The return bus and the spinor credits hold themselves: the memory partition
# takes them with a minimum input delay of 0.
[[timing.port]]
name      = ["spn_credit_*", "ret_valid", "ret_link", "ret_index*", "ret_data*"]
output_ns = [-0.04, 0.70]

# The bus outputs drive the first piece of the top's bus plan. Each port's
# load is generated into constraints/hxu_link_bus_loads.sdc; this is the least of them.
[[timing.port]]
name      = ["spn_credit_*", "ret_*"]
load_ff   = 20.9

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The bench at this level simulates the whole unit, so it needs the models of
# every macro of the unit.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "$build/hxu_link/1_synth/hxu_link.v"
def   = "$build/hxu_link/17_final.def"
gds   = "$build/hxu_link/hxu_link.gds"
