# =========================================================================
#  report_place.tcl                   timing of the placed design
# =========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup by path group at the slow corner
proc setup_table {channel title} {
  puts $channel $title
  puts $channel [format "%-12s %10s %12s %10s %10s" Group WNS TNS Failing Endpoints]
  foreach group [lsort [sta::path_group_names]] {
    set paths [find_timing_paths -path_group [list $group] -corner slow -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst != ""} {
      puts $channel [format "%-12s %10.1f %12.1f %10d %10d" $group $worst $total $failing [llength $paths]]
    }
  }
  puts $channel ""
}

# Worst paths of each group
proc worst_paths {channel} {
  foreach group [lsort [sta::path_group_names]] {
    with_output_to_variable paths {
      report_checks -path_group [list $group] -corner slow -path_delay max -group_path_count 3 \
        -fields {slew cap fanout} -digits 1
    }
    puts $channel $paths
  }
}

set summary [open $::env(REPORTS_DIR)/place_timing.txt w]
set detail  [open $::env(REPORTS_DIR)/place_paths.txt w]
puts $summary "Detailed placement, slow corner, 5% OCV from the constraints,"
puts $summary "placement parasitics, ideal clocks (times in ps)"
puts $summary ""
setup_table $summary "Flow constraints, test pins free"
worst_paths $detail

# Functional mode holds the test pins low, as its constraints do
set_case_analysis 0 [get_ports {test_mode scan_en}]
setup_table $summary "Functional mode, test_mode and scan_en at 0"
puts $detail "Functional mode, test_mode and scan_en at 0"
worst_paths $detail

close $summary
close $detail
