# =========================================================================
#  synth_timing.tcl                  worst core_clk paths of a netlist
# =========================================================================

# Static timing of the synthesized netlist at the slow corner, before
# placement: ideal clocks and no wire load. Environment: PLATFORM,
# NETLIST, SDC and OUT_DIR.
set platform $::env(PLATFORM)
set out_dir  $::env(OUT_DIR)
set_thread_count 4

# -------------------------------------------------------------------------
#  Design
# -------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef

read_verilog $::env(NETLIST)
link_design trs_tracker
read_sdc $::env(SDC)

# -------------------------------------------------------------------------
#  Reports
# -------------------------------------------------------------------------

check_setup -verbose > $out_dir/check_setup.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out_dir/paths.txt
report_tns > $out_dir/summary.txt
report_wns >> $out_dir/summary.txt

# Unit of an endpoint, from the register's flattened instance name
proc unit_of {name} {
  if {[regexp {^(g_lane\[\d+\]\.u_lane(\.u_\w+)?)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Worst core_clk endpoints, the 20 worst by unit and each unit's worst
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -to [get_clocks core_clk]]
set rows {}
foreach path $ends {
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend rows [list [unit_of $endpoint] [get_property $path slack] $endpoint [get_full_name [get_property $path startpoint]]]
}

set report [open $out_dir/units.txt w]
puts $report "Worst 20 core_clk endpoints, by unit (ps, ideal clocks, no wire load)"
puts $report ""
puts $report [format "%-30s %9s  %-58s %s" Unit Slack Endpoint Startpoint]
foreach row [lsort -index 0 [lrange $rows 0 19]] {
  puts $report [format "%-30s %9.1f  %-58s %s" {*}$row]
}

puts $report ""
puts $report "Worst endpoint of each unit, and its failing endpoints among the [llength $rows] worst"
puts $report ""
puts $report [format "%-30s %9s %8s  %-58s %s" Unit Slack Failing Endpoint Startpoint]
set seen {}
set failing {}
foreach row $rows {
  set unit [lindex $row 0]
  if {[lindex $row 1] < 0} {
    dict incr failing $unit
  }
  if {![dict exists $seen $unit]} {
    dict set seen $unit $row
  }
}
foreach unit [lsort [dict keys $seen]] {
  lassign [dict get $seen $unit] unit slack endpoint startpoint
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $report [format "%-30s %9.1f %8d  %-58s %s" $unit $slack $count $endpoint $startpoint]
}
close $report
