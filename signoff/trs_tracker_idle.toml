# ======================================================================
#  trs_tracker_idle.toml            idle power of the tracker block
# ======================================================================

# The locked limits are left out on purpose. They add the full-rate
# macro power (power.macro_mw, 52 mW over the 16 macros), which an
# included file cannot take back, and idle power must be measured
# without it. The kit, size and port loads below repeat the limits.
kind     = "block"
kit      = "asap7"
cells    = 102000
name     = "trs_tracker_idle"
design   = "design_idle.json"
patience = 3

# ----------------------------------------------------------------------
#  Layout under measurement
# ----------------------------------------------------------------------

# Release 1.5, the routed block of the flow's base variant
[vars]
synth = "build/synth/trs_tracker.v"
def   = "build/flow/results/asap7/trs_tracker/base/6_final.def"
gds   = "build/flow/results/asap7/trs_tracker/base/6_final.gds"

[files]
synth = "$synth"
def   = "$def"
gds   = "$gds"

# ----------------------------------------------------------------------
#  Idle workload
# ----------------------------------------------------------------------

[power]
workload = "test=idle"
mode     = "func"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"

# ----------------------------------------------------------------------
#  Mode and ports
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/trk_tb_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/trk_tb_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
#  Scan, added by the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------
#  Idle power target of release 1.2
# ----------------------------------------------------------------------

# A quarter of the idle power of release 1.1 (54.31 mW on its ECO
# database), rounded down
[[goal]]
figure = "power_mw"
max    = 13.57
