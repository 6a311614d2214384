# ======================================================================
#  trs_tracker_1200mhz.limits.toml  limits of the 1.2 GHz speed grade
# ======================================================================

kind  = "block"
kit   = "asap7"
cells = 102000                      # ceiling, twice the planned 51,000

[limits]
ir_drop_pct = 2.5                   # static drop on VDD and on VSS

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

# Full rate at 1.0 GHz is 4.0 and 2.5 mW; a macro access every cycle
# at 1.2 GHz draws 1.2 times that.
[power]
macro_mw.fakeram_256x64  = 4.8      # tap state macro at full rate
macro_mw.fakeram7_256x32 = 3.0      # profile buffer macro at full rate

[timing]
max_delay_ns = 0.833                # crossings and asynchronous inputs, one core period

# ----------------------------------------------------------------------
#  Clocks by mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "fab_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ----------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------

# The neighbours' delays are their own and do not scale with the clock.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "prof_*"                # IFFT engine abuts in the notch
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "h*"                    # AHB-Lite
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# ----------------------------------------------------------------------
#  Throughput and latency in core cycles, from the testbench's FIGURE lines
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"      # 32 contexts, one TRS symbol, sustained
max    = 2100

[[goal]]
figure = "bench_match_cycles"       # candidate match, births included
max    = 2

[[goal]]
figure = "bench_update_cycles"      # tap state read, update and write-back
max    = 10

# ----------------------------------------------------------------------
#  Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # 240 x 240 um bounding box of the L
max    = 57600
