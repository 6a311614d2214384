# ======================================================================
#  trs_tracker.toml                 sign-off set-up of the tracker block
# ======================================================================

include = "signoff/trs_tracker.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/trs_tracker.v"
def   = "build/flow/results/asap7/trs_tracker/base/6_final.def"
gds   = "build/flow/results/asap7/trs_tracker/base/6_final.gds"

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
scheme = "synchroniser"
from   = ["u_regs.commit_req", "u_regs.commit_ack", "u_regs.status_req", "u_regs.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status exchanges"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.commit_bus"]
to     = ["u_regs.cfg_active", "u_regs.tag_applied"]
reason = "held configuration bus, loaded only while no request is up and sampled by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.status_bus"]
to     = ["u_regs.status_copy"]
reason = "held status snapshot, loaded only while no request is up and sampled by the fabric on its synchronized request"
