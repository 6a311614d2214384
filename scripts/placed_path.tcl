# =========================================================================
#  placed_path.tcl                    one setup path at placement or tree
# =========================================================================

# Environment: PLATFORM_DIR, ODB, SDC, CLOCK_TREE_BUILT (0 or 1), REPORT,
# and PATH_FROM and PATH_TO (pins or instances) for the path to follow.

# -------------------------------------------------------------------------
#  Slow corner libraries
# -------------------------------------------------------------------------

# Same files and order as the layout flow's slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty -corner slow $file
    }
  }
}
read_liberty -corner slow $lib_dir/fakeram7_256x32.lib
read_liberty -corner slow $lib_dir/fakeram_256x64.lib

# -------------------------------------------------------------------------
#  Design, constraints and wires
# -------------------------------------------------------------------------

read_db $::env(ODB)

# The constraints set propagated clocks and the port references only
# once the tree is built
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)

source [file join [file dirname [info script]] .. flow parasitics.tcl]
estimate_parasitics -placement

# -------------------------------------------------------------------------
#  Reports
# -------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "Database $::env(ODB)"
puts $report "Constraints $::env(SDC), clock tree built $::clock_tree_built"
puts $report ""

# Followed path
with_output_to_variable text {
  report_checks -path_delay max -corner slow -format full_clock_expanded \
    -from $::env(PATH_FROM) -to $::env(PATH_TO) -fields {slew cap fanout} -digits 1
}
puts $report "Followed path"
puts $report $text

# Worst path of core_clk, test pins free
with_output_to_variable text {
  report_checks -path_delay max -corner slow -format full_clock_expanded \
    -path_group core_clk -fields {slew cap fanout} -digits 1
}
puts $report "Worst core_clk path, test pins free"
puts $report $text

# Worst path of core_clk in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
with_output_to_variable text {
  report_checks -path_delay max -corner slow -format full_clock_expanded \
    -path_group core_clk -fields {slew cap fanout} -digits 1
}
puts $report "Worst core_clk path, test_mode and scan_en at 0"
puts $report $text

close $report
