# =========================================================================
#  report_stage.tcl                   timing and area of one flow stage
# =========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Wires as far as the stage has them
switch -glob $stage {
  6_* {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set wires "extracted"
  }
  5_* {
    estimate_parasitics -global_routing
    set wires "global routes"
  }
  default {
    estimate_parasitics -placement
    set wires "placement estimate"
  }
}

# -------------------------------------------------------------------------
#  Timing
# -------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one check
proc check_figures {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst_slack ""
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst_slack == "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
  return [list $worst_slack $total [llength $paths]]
}

set summary [open $::env(REPORTS_DIR)/stage_$stage.txt w]
puts $summary "Stage $stage, $wires, 5% OCV from the constraints (times in ps)"
puts $summary ""
puts $summary [format "%-34s %-6s %-6s %10s %12s %8s" Constraints Check Corner Worst TNS Failing]

set figures [dict create]
foreach mode {flow func} {
  if {$mode == "func"} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  foreach {side corner} {max slow min fast min slow} {
    lassign [check_figures $corner $side] worst total failing
    dict set figures $mode $side $corner [list $worst $total $failing]
    puts $summary [format "%-34s %-6s %-6s %10.1f %12.1f %8d" \
      [expr {$mode == "flow" ? "flow, test pins free" : "functional, test pins at 0"}] \
      [expr {$side == "max" ? "setup" : "hold"}] $corner $worst $total $failing]
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

with_output_to_variable paths {
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
}
set detail [open $::env(REPORTS_DIR)/stage_${stage}_paths.txt w]
puts $detail $paths
close $detail

# -------------------------------------------------------------------------
#  Area and utilization over the L
# -------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# The L is the core less the notch, whose corner sits one core margin in
# from the middle of the die
set die  [$block getDieArea]
set core [$block getCoreArea]
set margin  [expr {[$core xMin] - [$die xMin]}]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2 - $margin}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2 - $margin}]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set notch_area [expr {double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y) / ($dbu * $dbu)}]
set l_area [expr {$core_area - $notch_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]

puts $summary ""
puts $summary [format "Standard cells %d, %.1f um2 without fill and decap; macros %.1f um2" \
  $cells $cell_area $macro_area]
puts $summary [format "Utilization %.1f%% of the L's %.1f um2" $utilization $l_area]
close $summary

# One line for the run table
set flow_setup [dict get $figures flow max slow]
set func_setup [dict get $figures func max slow]
set hold_fast  [dict get $figures flow min fast]
set hold_slow  [dict get $figures flow min slow]
set line [open $::env(REPORTS_DIR)/stage_${stage}_line.txt w]
puts $line [format "setup_slow %.1f %.1f %d func_setup_slow %.1f %.1f %d hold_fast %.1f %d hold_slow %.1f %d cells %d area %.1f util %.1f" \
  {*}$flow_setup {*}$func_setup [lindex $hold_fast 0] [lindex $hold_fast 2] \
  [lindex $hold_slow 0] [lindex $hold_slow 2] $cells $cell_area $utilization]
close $line
