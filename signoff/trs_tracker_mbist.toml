# ======================================================================
#  trs_tracker_mbist.toml           power of the tracker's memory test
# ======================================================================

# Measured as the idle power is: the locked limits are left out, since
# they add the full-rate power of all 16 macros. Here the full rate is
# added for the eight tap state macros alone, which the test's first
# group runs every cycle while the profile buffers stand idle. The kit,
# size, IR drop and port loads below repeat the limits.
kind     = "block"
kit      = "asap7"
cells    = 102000
name     = "trs_tracker_mbist"
design   = "design_mbist.json"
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

[limits]
ir_drop_pct = 2.5

# ----------------------------------------------------------------------
#  Memory test workload
# ----------------------------------------------------------------------

# The window lies inside the first group, the tap state macros at full
# rate, which draws more than the second group of profile buffers
[power]
workload = "test=mbist"
mode     = "func"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
macro_mw.fakeram_256x64 = 4.0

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
#  Memory test power target of release 1.5
# ----------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 100.0
