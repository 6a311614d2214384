# =========================================================================
#  eco_timing.tcl                     paths of the metal change, one corner
# =========================================================================

# One corner and one mode a session, as sign-off times them. The paths
# into the refusal registers, and every path through each spare in use,
# are written in full with their input pins, for scripts/eco_timing.py.

# The parasitics, constraints and libraries of a sign-off run, on the
# flow's database of the same layout
set run    $::env(ECO_RUN)
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set setup  [open $run/timing/$mode/$corner/sta.tcl]
regexp {set ::so::libs \[(list [^\n]*)\]} [read $setup] -> libraries
close $setup
foreach library [eval $libraries] {
  read_liberty $library
}
read_db   $::env(ECO_DB)
if {[info exists ::env(ECO_SPEF)]} {
  read_spef $::env(ECO_SPEF)
} else {
  read_spef $run/parasitics/$corner.spef
}

# The run's constraints are written in ns and fF; reports are in ps
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc  $run/timing/$mode/$corner/effective.sdc
set_cmd_units -time ps

set report $::env(ECO_REPORT)
close [open $report w]

proc title {report text} {
  set file [open $report a]
  puts $file "=== $text"
  close $file
}

proc paths {report text args} {
  title $report $text
  report_checks {*}$args -fields {input_pin slew cap} -digits 2 -group_path_count 1 >> $report
}

foreach side {max min} {
  foreach register {u_regs.error_wait$_SDFF_PP0_ u_regs.error_resp$_SDFF_PP0_ u_regs.write_phase$_SDFF_PP0_} {
    paths $report "$side to $register/D" -path_delay $side -to [get_pins $register/D]
  }
  foreach spare $::env(ECO_SPARES) {
    set output [lindex [get_pins -of_objects [get_cells $spare] -filter "direction == output"] 0]
    paths $report "$side through $spare" -path_delay $side -through $output
  }
}

# The revision ties are constants, which start no path
foreach tie $::env(ECO_TIES) {
  set output [lindex [get_pins -of_objects [get_cells $tie] -filter "direction == output"] 0]
  title $report "constant $tie"
  report_checks -through $output -unconstrained -digits 2 >> $report
}
