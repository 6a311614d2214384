# =========================================================================
#  flow.sdc                          functional clocks, test pins left free
# =========================================================================

# The layout flow reads a copy of this file from its results folder, so it
# sources no other file of the project. func.sdc and shift.sdc source it.

# -------------------------------------------------------------------------
#  Clocks
# -------------------------------------------------------------------------

# func.sdc and shift.sdc name their mode. The layout reads this file
# alone, so it times both modes at once, at the functional periods with
# the test pins free.
if {![info exists sdc_mode]} {
  set sdc_mode layout
}

# Periods by mode. In shift the tester drives both clocks from one edge.
if {$sdc_mode == "shift"} {
  set core_period 10000
  set fab_period  10000
} else {
  set core_period 1000
  set fab_period  2500
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  10 [get_clocks fab_clk]

# After the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -------------------------------------------------------------------------
#  Port drivers and loads
# -------------------------------------------------------------------------

# Timing views are written with sdc_views set, because a driving cell
# would be counted into every arc of the view.
if {!([info exists ::sdc_views] && $::sdc_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5 [all_inputs]
set_load 5 [all_outputs]

# -------------------------------------------------------------------------
#  On-chip variation
# -------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -------------------------------------------------------------------------
#  Port budgets
# -------------------------------------------------------------------------

# Reference at the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Profile input
set prof_inputs [get_ports {prof_valid prof_data* prof_set* prof_bin*}]
set_input_delay  {*}$core_outside -max 400 $prof_inputs
set_input_delay  {*}$core_outside -min 0   $prof_inputs
set_output_delay {*}$core_outside -max 400 [get_ports prof_ready]
set_output_delay {*}$core_outside -min 0   [get_ports prof_ready]

# Report output
set rpt_outputs [get_ports {rpt_valid rpt_ctx* rpt_doppler* rpt_delay_mean* rpt_delay_spread* rpt_first* rpt_taps*}]
set_input_delay  {*}$core_outside -max 500 [get_ports rpt_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 500 $rpt_outputs
set_output_delay {*}$core_outside -min 0   $rpt_outputs

# AHB-Lite slave and fabric reset
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready fab_rst_n}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0    $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0    $ahb_outputs

# -------------------------------------------------------------------------
#  Test ports
# -------------------------------------------------------------------------

# Test ports get 40% of their clock's period outside the block, 4 ns in
# shift, counted from the core_clk registers except on chain 15.
set test_share      0.4
set core_test_delay [expr {$test_share * $core_period}]
set fab_test_delay  [expr {$test_share * $fab_period}]

set_input_delay {*}$core_outside -max $core_test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0                [get_ports {scan_en test_mode}]

# Chain 15 on fab_clk, the others on core_clk
set fab_chains {15}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $fab_chains} {
    set outside $fab_outside
    set delay   $fab_test_delay
  } else {
    set outside $core_outside
    set delay   $core_test_delay
  }
  set_input_delay  {*}$outside -max $delay [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0      [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0      [get_ports "scan_out\[$chain\]"]
}

# -------------------------------------------------------------------------
#  Crossings and asynchronous reset
# -------------------------------------------------------------------------

# The crossing exceptions start at the registers of each clock. The
# functional mode holds the test pins, so there the clocks name the same
# paths. It names the clocks because synthesis, which reads it, keeps
# every register that an exception names out of its clock gates.
if {$sdc_mode == "func"} {
  set core_starts [get_clocks core_clk]
  set fab_starts  [get_clocks fab_clk]
} else {
  set core_starts [all_registers -clock core_clk]
  set fab_starts  [all_registers -clock fab_clk]
}

# Every path between the two asynchronous clocks that starts at a
# register ends in a synchronizer or a held bus, so its delay is bounded
# to one core period and its hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $core_starts -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from $fab_starts -to [get_clocks core_clk]
set_false_path -hold -from $core_starts -to [get_clocks fab_clk]
set_false_path -hold -from $fab_starts -to [get_clocks core_clk]

# scan_en and test_mode also reach fab_clk registers. In shift both clocks
# come from one tester edge, so these paths are timed for setup and hold
# like any other. The layout times them at the functional periods, which
# share no edge in the test window, so there they take the crossing
# bound, with hold still timed.
if {$sdc_mode == "layout"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks fab_clk]
}

# core_rst_n reaches nothing but the first stage of its synchronizer, in
# every mode, so it takes the same bound and no hold check. In test the
# core reset comes from the reset register through the scan chains. The
# zero input delay only gives the bound a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
