# =========================================================================
#  views_sdc.tcl                      stand-alone SDC of one mode
# =========================================================================

# tclsh scripts/views_sdc.tcl MODE.sdc REFERENCE.tsv OUT.sdc
#
# The mode's SDC runs in a child interpreter in which every SDC command
# writes itself out with its arguments resolved, and object queries stand
# as text. Variables, loops and the port budget references are resolved,
# so the result sources nothing.

lassign $argv mode_sdc reference_table out_sdc
set mode_sdc [file normalize $mode_sdc]
set constraints_dir [file dirname $mode_sdc]

# -------------------------------------------------------------------------
#  References
# -------------------------------------------------------------------------

set references [dict create]
set file [open $reference_table]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  dict set references [lindex $fields 0] pin [lindex $fields 1]
  dict set references [lindex $fields 0] means [lrange $fields 2 end]
}
close $file

# -------------------------------------------------------------------------
#  Output with the source comments in order
# -------------------------------------------------------------------------

set lines {}
set source_lines [dict create]
set emitted [dict create]

# Comments between the last written line of a file and the command at
# line. A file's banner is left out, and so is the opening paragraph of a
# file that the mode's SDC sources, which speaks of that file alone.
proc comments_before {path line} {
  global source_lines emitted lines mode_sdc
  if {![dict exists $source_lines $path]} {
    set file [open $path]
    set text [split [read $file] \n]
    close $file
    dict set source_lines $path $text
    set rules 0
    set first 0
    while {$first < [llength $text] && $rules < 2} {
      if {[string match "# ====*" [lindex $text $first]]} {
        incr rules
      }
      incr first
    }
    if {$path ne $mode_sdc} {
      while {$first < [llength $text] && [string trim [lindex $text $first]] eq ""} {
        incr first
      }
      while {$first < [llength $text] && [string match "#*" [string trim [lindex $text $first]]]} {
        incr first
      }
    }
    dict set emitted $path $first
  }
  set text [dict get $source_lines $path]
  set from [dict get $emitted $path]
  if {$line - 1 <= $from} {
    return
  }
  set block {}
  for {set index $from} {$index < $line - 1} {incr index} {
    set text_line [string trim [lindex $text $index]]
    if {$text_line eq "" && [lindex $block end] ne ""} {
      lappend block ""
    } elseif {[string index $text_line 0] eq "#"} {
      lappend block $text_line
    }
  }
  dict set emitted $path [expr {$line - 1}]
  set block [string trim [join $block \n] \n]
  if {$block ne ""} {
    if {[llength $lines] && [lindex $lines end] ne ""} {
      lappend lines ""
    }
    lappend lines {*}[split $block \n]
  }
}

proc word {value} {
  if {[regexp {^\[(get_\w+|all_\w+)( .*)?\]$} $value]} {
    return $value
  }
  if {[string is double -strict $value] && $value == round($value) && abs($value) < 1e12} {
    return [expr {round($value)}]
  }
  if {[regexp {^[-\w.*/]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc record {frame command args} {
  global lines
  if {[dict get $frame type] eq "source"} {
    comments_before [dict get $frame file] [dict get $frame line]
  }
  lappend lines [join [concat [list $command] [lmap value $args { word $value }]]]
}

proc note {frame args} {
  global lines
  if {[dict get $frame type] eq "source"} {
    comments_before [dict get $frame file] [dict get $frame line]
  }
  foreach text $args {
    lappend lines "# $text"
  }
}

# -------------------------------------------------------------------------
#  Child interpreter
# -------------------------------------------------------------------------

interp create sdc
sdc alias record record
sdc alias note note

set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check
  set_input_delay set_output_delay set_driving_cell set_load set_input_transition
  set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_timing_derate set_max_transition set_max_capacitance
  set_max_fanout group_path set_ideal_network set_sense
}
foreach command $commands {
  sdc eval [list proc $command args "record \[info frame -1\] $command {*}\$args"]
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers}
foreach query $queries {
  sdc eval [list proc $query args [format {
    if {![llength $args]} { return {[%1$s]} }
    return "\[%1$s [join [lmap value $args { expr {[string match -* $value] ? $value : "{$value}"} }]]\]"
  } $query]]
}

# A file from outside the project's constraints, such as the sign-off
# command's clock arrival procedures, is not read. Its procedures get the
# resolved references.
sdc alias resolved_reference dict get $references
sdc eval [list set constraints_dir $constraints_dir]
sdc eval {
  rename source tcl_source
  proc source {path} {
    global constraints_dir
    set path [file normalize $path]
    if {[file dirname $path] eq $constraints_dir} {
      uplevel #0 [list tcl_source $path]
    }
  }
  proc at_mean_arrival {clock} {
    set pin [resolved_reference $clock pin]
    set means [resolved_reference $clock means]
    set arrivals [join [lmap {corner mean} $means { string cat "$corner $mean ps" }] {, }]
    note [info frame -1] \
      "Budgets on $clock count from the clock pin of the register nearest" \
      "its mean arrival ($arrivals after the clock port):" \
      "$pin"
    return [list -clock $clock -reference_pin "\[get_pins {$pin}\]"]
  }
  proc mean_clock_arrival {clock corner} {
    return [dict get [resolved_reference $clock means] $corner]
  }
  set ::clock_tree_built 1
}

sdc eval [list source $mode_sdc]
comments_before $mode_sdc [expr {[llength [dict get $source_lines $mode_sdc]] + 1}]

# -------------------------------------------------------------------------
#  File
# -------------------------------------------------------------------------

set mode [file rootname [file tail $mode_sdc]]
set file [open $out_sdc w]
puts $file "# Generated by 'make views' from constraints/$mode.sdc and the routed database. Do not edit."
puts $file "# Times in ps, capacitances in fF."
puts $file ""
puts $file [string trim [join $lines \n] \n]
close $file
