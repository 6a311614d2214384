# =========================================================================
#  clock_report.tcl                   clock tree latency and port skew
# =========================================================================

# Registers are the clock pins of flops, without macros and clock gates.
# A register's arrival is midway between its early and late arrival of
# the rising edge, as the port budgets take it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
set_propagated_clock [all_clocks]

# Extracted wires on a routed design, else the placement estimate
if {[grt::have_routes] && [string match "6_*" $::env(CLOCK_STAGE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

set port_limit  $::env(CLOCK_PORT_LIMIT)
set slew_limit  $::env(CLOCK_SLEW_LIMIT)
set block       [ord::get_db_block]
set corners     [lmap scene [sta::scenes] { $scene name }]

# -------------------------------------------------------------------------
#  Registers
# -------------------------------------------------------------------------

proc is_clock_gate {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc is_macro {inst} {
  return [expr {[[[sta::sta_to_db_inst $inst] getMaster] getType] == "BLOCK"}]
}

set register_pins [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[is_macro $inst] || [is_clock_gate $inst]} {
      continue
    }
    lappend pins $pin
  }
  dict set register_pins [get_name $clock] $pins
}

# Mid arrival of the rising edge at one pin and corner
proc mid_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 830 "No rising arrival of [get_name $clock] at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2}]
}

# -------------------------------------------------------------------------
#  Port registers
# -------------------------------------------------------------------------

# Registers that a port's budget reaches. The test pins are held by case
# analysis in every mode, and core_rst_n is bounded without clock latency,
# so none of the three makes a port register.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode core_rst_n}} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# -------------------------------------------------------------------------
#  Report
# -------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree at $::env(CLOCK_STAGE), $wires, clocks propagated (times in ps)"
puts $report ""
puts $report [format "%-9s %-6s %7s %8s %8s %8s %7s %7s %11s  %s" \
  Clock Corner Regs "Min" "Mean" "Max" Skew Ports "Worst off" "Worst port register"]

set failures {}
set means [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [dict get $register_pins $clock_name]
  if {[llength $pins] == 0} {
    lappend failures "$clock_name reaches no register"
    continue
  }
  foreach corner $corners {
    set times {}
    set port_times {}
    foreach pin $pins {
      set time [mid_arrival $pin $clock $corner]
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times [list $time [get_full_name $pin]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock_name $corner $mean
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set worst_off 0.0
    set worst_pin "-"
    foreach item $port_times {
      lassign $item time name
      if {abs($time - $mean) > $worst_off} {
        set worst_off [expr {abs($time - $mean)}]
        set worst_pin $name
      }
    }
    puts $report [format "%-9s %-6s %7d %8.1f %8.1f %8.1f %7.1f %7d %11.1f  %s" \
      $clock_name $corner [llength $times] $low $mean $high [expr {$high - $low}] \
      [llength $port_times] $worst_off $worst_pin]
    if {[llength $port_times] == 0} {
      lappend failures "$clock_name at $corner has no port register"
    }
    if {$worst_off > $port_limit} {
      lappend failures [format "%s at %s: %s lies %.1f ps from the mean" $clock_name $corner $worst_pin $worst_off]
    }
  }
}

# Clock pin slew, worst over the corners, which bounds the typical one
set worst_slew 0.0
set worst_slew_pin "-"
set slow_pins 0
set all_pins 0
foreach clock [all_clocks] {
  foreach pin [dict get $register_pins [get_name $clock]] {
    set slew [get_property $pin slew_max]
    incr all_pins
    if {$slew > $slew_limit} {
      incr slow_pins
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
puts $report ""
puts $report [format "Register clock pin slew, worst corner: %.1f ps at %s, %d of %d pins over %.0f ps" \
  $worst_slew $worst_slew_pin $slow_pins $all_pins $slew_limit]
if {$slow_pins > 0} {
  lappend failures [format "%d register clock pins over %.0f ps of slew" $slow_pins $slew_limit]
}

# Macro clock pins against the mean of their clock
puts $report ""
puts $report [format "%-52s %-6s %8s %8s" "Macro clock pin" Corner Arrival "From mean"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  set clock [lindex [get_property $pin clocks] 0]
  foreach corner $corners {
    set mean [dict get $means [get_name $clock] $corner]
    set time [mid_arrival $pin $clock $corner]
    puts $report [format "%-52s %-6s %8.1f %8.1f" [$inst getName] $corner $time [expr {$time - $mean}]]
  }
}

puts $report ""
if {[llength $failures] == 0} {
  puts $report [format "PASS: port registers within %.0f ps of the mean, clock pin slew within %.0f ps" \
    $port_limit $slew_limit]
} else {
  foreach failure $failures {
    puts $report "FAIL: $failure"
  }
}
close $report
