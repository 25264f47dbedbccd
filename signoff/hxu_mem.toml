# ============================================================================
# hxu_mem.toml: sign-off configuration of the memory partition
# ============================================================================
include = "signoff/hxu_mem.limits.toml"
design  = "designs/hxu_mem.json"

# The timing audits of the memory partition's 2,400 bus ports ran past the
# default time-out of 60 minutes; every tool's time-out is tripled.
patience = 4

# The build folder, so that a run can judge another build: -D build=FOLDER
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hxu_mem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxu_mem_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The link partitions hold their return and spinor credit outputs 40 ps past
# their clock, so these inputs need no allowance for an early source clock.
# The entry stands before "*", since it widens the minimum input delay.
[[timing.port]]
name      = ["ret_*_valid", "ret_*_link", "ret_*_index*", "ret_*_data*", "spn_*_credit_p", "spn_*_credit_m"]
input_ns  = [0.0, 0.70]

# Feedthrough repeaters: each arc is timed from pin to pin by its own maximum
# delay, with no delay outside the partition, since the crossing's budget
# holds it within the top's share. The entry stands before "*", since it
# widens the minimum and maximum delays.
[[timing.port]]
name      = ["ft_*"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
load_ff   = 24.1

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

# The bus outputs drive the first piece of the top's bus plan. Each port's
# load is generated into constraints/hxu_mem_bus_loads.sdc; this is the least of them.
[[timing.port]]
name      = ["spn_*", "ret_*"]
load_ff   = 31.3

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
synth = "$build/hxu_mem/1_synth/hxu_mem.v"
def   = "$build/hxu_mem/17_final.def"
gds   = "$build/hxu_mem/hxu_mem.gds"
