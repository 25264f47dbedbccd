# ============================================================================
# hxu_top.toml: sign-off configuration of the top level
# ============================================================================
include = "signoff/hxu_top.limits.toml"
design  = "designs/hxu_top.json"

# The build folder, so that a run can judge another build: -D build=FOLDER
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hxu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# In capture the scan ports are timed like the fabric ports beside them on the
# south edge; the limits give them the tester's budget in shift only.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The partitions are hardened blocks, given by their routed layouts and the
# views written one corner a session.
[[macro]]
name = "hxu_link"
lef  = "$build/hxu_link/views_routed/hxu_link.lef"
gds  = "$build/hxu_link/hxu_link.gds"
lib  = { slow = "$build/hxu_link/views_routed/hxu_link_ss.lib", typical = "$build/hxu_link/views_routed/hxu_link_tt.lib", fast = "$build/hxu_link/views_routed/hxu_link_ff.lib" }

[[macro]]
name = "hxu_mem"
lef  = "$build/hxu_mem/views_routed/hxu_mem.lef"
gds  = "$build/hxu_mem/hxu_mem.gds"
lib  = { slow = "$build/hxu_mem/views_routed/hxu_mem_ss.lib", typical = "$build/hxu_mem/views_routed/hxu_mem_tt.lib", fast = "$build/hxu_mem/views_routed/hxu_mem_ff.lib" }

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
synth = "$build/hxu_top/1_synth/hxu_top.v"
def   = "$build/hxu_top/17_final.def"
gds   = "$build/hxu_top/hxu_top.gds"
