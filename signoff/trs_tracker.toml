# ======================================================================
#  trs_tracker.toml                 sign-off set-up of the tracker block
# ======================================================================

include = "signoff/trs_tracker.limits.toml"
design  = "design.json"
patience = 3

# Release 1.5, a new layout of the synthesized RTL
[files]
synth = "build/synth/trs_tracker.v"
def   = "build/flow/results/asap7/trs_tracker/base/6_final.def"
gds   = "build/flow/results/asap7/trs_tracker/base/6_final.gds"

# ----------------------------------------------------------------------
#  Power targets of release 1.2, kept since
# ----------------------------------------------------------------------

# Sign-off power on the workload at TT, with the full-rate addition of
# the macros, against 117.84 mW for release 1.1
[[goal]]
figure = "power_mw"
max    = 100.0

# Power outside the macros, no more than release 1.1's 20.66 mW
[[goal]]
figure = "power_outside_macros_mw"
value  = "power_mw - macro_power_mw"
max    = 20.66

# ----------------------------------------------------------------------
#  Spare cells of release 1.3
# ----------------------------------------------------------------------

# Functional setup slack at SS that the spare distance of 20 um rests on,
# against 88.9 ps for release 1.4
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.075

# ----------------------------------------------------------------------
#  Memory test of release 1.5
# ----------------------------------------------------------------------

# All 16 macros, from the start write to the status read that shows the
# test done, in core cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 50000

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

# Scan ports, the scan enable included, take 40% of the shift period
# outside the block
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
to     = ["u_regs.cfg_active", "u_regs.tag_applied", "u_regs.configured", "u_regs.cfg_apply",
          "u_regs.stats_clear", "u_regs.tag_cleared", "u_regs.mbist_request", "u_regs.mbist_skip",
          "u_regs.mbist_tag"]
reason = "held configuration bus with its clear and memory test flags, loaded only while no request is up and sampled by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.status_bus"]
to     = ["u_regs.status_copy"]
reason = "held status snapshot, loaded only while no request is up and sampled by the fabric on its synchronized request"

# ----------------------------------------------------------------------
#  Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/trs_tracker.lef"
built     = "build/views/trs_tracker.lef"

[[rebuilt]]
committed = "views/trs_tracker_*.lib"
built     = "build/views/trs_tracker_*.lib"

[[rebuilt]]
committed = "views/trs_tracker_*.sdc"
built     = "build/views/trs_tracker_*.sdc"

[[rebuilt]]
committed = "views/trs_tracker_pins.tsv"
built     = "build/views/trs_tracker_pins.tsv"

[[rebuilt]]
committed = "views/trs_tracker_spares.tsv"
built     = "build/views/trs_tracker_spares.tsv"

# ----------------------------------------------------------------------
#  Planted faults of the project's own checks
# ----------------------------------------------------------------------

# A copy of the project holds no built file over 1 MB unless the run
# reads it or a fault needs it, so every fault on the layout names its
# files. The netlist is taken as built (make -o), because a copy lacks
# the kit's Liberty files and cannot synthesize again.

# Withdrawn shape in the list that synthesis read
[[fault]]
name    = "withdrawn_synth_list"
build   = "echo build/platform/asap7/lib/NLDM/fakeram_256x128.lib >> build/synth/libraries.txt"
command = "make -o build/synth/trs_tracker.v check-withdrawn"
says    = "check_withdrawn: FAIL build/synth/libraries.txt names 256x128"

# Withdrawn shape in the layout flow's macro views
[[fault]]
patch   = "tests/faults/withdrawn_flow_macro.patch"
command = "make -o build/synth/trs_tracker.v check-withdrawn"
says    = "check_withdrawn: FAIL flow/config.mk names 256x128"

# Profile pin moved to the left edge of the routed block
[[fault]]
name    = "floorplan_pin_side"
build   = "python3 tests/faults/damage_def.py pin prof_valid build/flow/results/asap7/trs_tracker/base/6_final.def"
command = "make check-floorplan-final"
says    = "signal pins misplaced ['prof_valid on left']"
needs   = ["build/flow/results/asap7/trs_tracker/base/6_final.def",
           "build/flow/results/asap7/trs_tracker/base/scan_chains.tsv"]

# Logic cell moved into the notch of the routed block
[[fault]]
name    = "floorplan_notch_cell"
build   = "python3 tests/faults/damage_def.py cell build/flow/results/asap7/trs_tracker/base/6_final.def"
command = "make check-floorplan-final"
says    = "notch cells            FAIL 1 in the notch"
needs   = ["build/flow/results/asap7/trs_tracker/base/6_final.def",
           "build/flow/results/asap7/trs_tracker/base/scan_chains.tsv"]

# Spare groups of the lane 2 fence removed from the routed block
[[fault]]
name    = "spares_region_removed"
build   = "sed -i -f tests/cases/spares_region_removed.sed build/flow/results/asap7/trs_tracker/base/6_final.def"
command = "make check-spares-final"
says    = "lane2 0 of 16"
needs   = ["build/flow/results/asap7/trs_tracker/base/6_final.def",
           "build/flow/results/asap7/trs_tracker/base/scan_chains.tsv",
           "build/flow/results/asap7/trs_tracker/base/spare_fences.tsv"]

# Chains 3 and 4 swapped at scan_in in the placed netlist
[[fault]]
name    = "scan_chains_swapped"
build   = "make build/scan/3_place_swapped.v && mv build/scan/3_place_swapped.v build/scan/3_place.v"
command = "make scan-shift"
says    = "SCAN FAIL: chains 3 4,"
needs   = ["build/flow/results/asap7/trs_tracker/base/3_place.odb",
           "build/flow/results/asap7/trs_tracker/base/scan_chains.tsv",
           "build/scan/3_place.v"]

# Chain 6 cut at its middle flop in the placed netlist
[[fault]]
name    = "scan_chain_broken"
build   = "make build/scan/3_place.v && python3 tests/faults/break_scan_chain.py build/scan/3_place.v build/flow/results/asap7/trs_tracker/base/scan_chains.tsv 6"
command = "make scan-shift"
says    = "SCAN FAIL: chains 6,"
needs   = ["build/flow/results/asap7/trs_tracker/base/3_place.odb",
           "build/flow/results/asap7/trs_tracker/base/scan_chains.tsv",
           "build/scan/3_place.v"]

# A read data flop of lane 0 fed from the macro around the collar's
# bypass: unknown after capture in the routed netlist
[[fault]]
name    = "capture_macro_data"
build   = "make -o build/flow/results/asap7/trs_tracker/base/6_final.odb build/scan_final/6_final.v SCAN_DIR=build/scan_final SCAN_ODB=build/flow/results/asap7/trs_tracker/base/6_final.odb && python3 tests/faults/capture_macro_data.py build/scan_final/6_final.v"
command = "make -o build/scan_final/6_final.v scan-capture SCAN_DIR=build/scan_final NETLIST=build/scan_final/6_final.v CHAINS=build/flow/results/asap7/trs_tracker/base/scan_chains.tsv"
says    = "CAPTURE FAIL:"
needs   = ["build/flow/results/asap7/trs_tracker/base/scan_chains.tsv",
           "build/scan_final/6_final.v"]

# An observe flop of lane 1's tap macro B tied off in the routed netlist
[[fault]]
name    = "observe_cut"
build   = "python3 tests/faults/observe_cut.py build/scan_final/6_final.v"
command = "make -o build/scan_final/6_final.v check-observe NETLIST=build/scan_final/6_final.v"
says    = "OBSERVE FAIL:"
needs   = ["build/scan_final/6_final.v"]

# Fabric reset missing on the register behind hreadyout
[[fault]]
patch   = "tests/faults/hreadyout_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL: hreadyout is unknown"

# Candidate window of the peak detector advancing in source gaps
[[fault]]
patch = "tests/faults/peak_window_gap.patch"
fails = "bench"

# Mutants of the sign-off draw that change no port. The mutants check
# reads the RTL without assertions, so the RTL assertions that catch them
# are shown here, in the bench of a copy with the mutant planted.
[[fault]]
patch = "tests/faults/mutant_load_hit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant_near_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant_status_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant_macro_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant_observe_clock.patch"
fails = "bench"
