# ======================================================================
#  trs_tracker_eco.toml             sign-off set-up of the 1.1 ECO
# ======================================================================

include  = "signoff/trs_tracker.limits.toml"
name     = "trs_tracker_eco"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/trs_tracker.v"
def   = "build/flow/results/asap7/trs_tracker/eco/6_final.def"
gds   = "build/flow/results/asap7/trs_tracker/eco/6_final.gds"

# ----------------------------------------------------------------------
#  Frozen 1.0 layout
# ----------------------------------------------------------------------

# The statistics clear is an edit of the routed 1.0 block. Fill is taken
# out for the new cells and put back around them, which the placement
# check does not count as a change.
[frozen]
start  = "build/flow/results/asap7/trs_tracker/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# Bounds of the edit, from the plan of specification 6.7: 344 cells (16
# registers, one clock gate, 240 AND gates, 18 OR gates, 24 buffers and
# 45 other gates) and 645 nets with changed pins, with room for the hold
# buffers of the flow's last repair and the neighbours that the router
# rips up
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ----------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
#  Scan, added by the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------
#  Port budgets beyond the locked ones
# ----------------------------------------------------------------------

# The AHB reset is released on a fab_clk edge and timed like the bus
[[timing.port]]
name      = "fab_rst_n"
input_ns  = [0.0, 1.1]

# Shift mode keeps the functional budgets of the data ports
[[timing.port]]
name      = "prof_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "rpt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# The scan enable switches in shift within 350 ps of the core_clk edge,
# so that its paths into fab_clk registers meet the 1 ns crossing bound
[[timing.port]]
name       = "scan_en"
modes      = ["shift"]
input_ns   = [0.0, 0.35]

# Scan ports take 40% of the shift period outside the block
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------
#  Netlist structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "an AHB-Lite slave without wait states treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] is read"

# ----------------------------------------------------------------------
#  Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and reaches only its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "in shift the core reset pin still reaches only its synchronizer, and the chains set the reset register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_req", "u_regs.commit_ack", "u_regs.status_req", "u_regs.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status exchanges"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.commit_bus"]
to     = ["u_regs.cfg_active", "u_regs.tag_applied", "u_regs.cfg_apply", "u_regs.stats_clear",
          "u_regs.tag_cleared", "clockgate$_*.ENA", "eco_tag_cleared_gate.ENA"]
reason = "held configuration bus with its clear flag, loaded only while no request is up and sampled by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.status_bus"]
to     = ["u_regs.status_copy"]
reason = "held status snapshot, loaded only while no request is up and sampled by the fabric on its synchronized request"

# ----------------------------------------------------------------------
#  Hand-off views of the ECO, committed and rebuilt by make eco-views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco/trs_tracker.lef"
built     = "build/eco/views/trs_tracker.lef"

[[rebuilt]]
committed = "views/eco/trs_tracker_*.lib"
built     = "build/eco/views/trs_tracker_*.lib"

[[rebuilt]]
committed = "views/eco/trs_tracker_*.sdc"
built     = "build/eco/views/trs_tracker_*.sdc"

[[rebuilt]]
committed = "views/eco/trs_tracker_pins.tsv"
built     = "build/eco/views/trs_tracker_pins.tsv"

# ----------------------------------------------------------------------
#  Planted faults
# ----------------------------------------------------------------------

# One 1.0 cell moved by the ECO script. The placed ECO takes the place of
# the final DEF, which the frozen placement must refuse.
[[fault]]
patch = "tests/faults/eco_moved_cell.patch"
build = "make eco-fault-layout"
fails = "frozen"
needs = ["build/flow/results/asap7/trs_tracker/base/6_final.odb",
         "build/flow/results/asap7/trs_tracker/base/6_final.def",
         "build/flow/results/asap7/trs_tracker/base/6_final.v",
         "build/flow/results/asap7/trs_tracker/base/6_final.sdc",
         "build/flow/results/asap7/trs_tracker/base/scan_chains.tsv"]
