# =========================================================================
#  macro_timing.tcl                   worst paths at the macro pins
# =========================================================================

# Environment: MACRO_LIBS (a file listing one corner's Liberty files),
# MACRO_DB, MACRO_SPEF, MACRO_SDC and MACRO_TABLE. Writes, for each class
# of macro pin, the worst slack into the pins and out of the read data.

set library_list [open $::env(MACRO_LIBS)]
foreach library [read $library_list] {
  read_liberty $library
}
close $library_list

read_db   $::env(MACRO_DB)
read_spef $::env(MACRO_SPEF)

set ::clock_tree_built 1
source $::env(MACRO_SDC)

# -------------------------------------------------------------------------
#  Pins by class
# -------------------------------------------------------------------------

set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 16} {
  error "macro_timing: [llength $macros] macros, not 16"
}

proc worst_slack {pins delay} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$delay == "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set table [open $::env(MACRO_TABLE) w]
puts $table [join {shape pins setup_ps hold_ps} \t]
foreach shape {fakeram_256x64 fakeram7_256x32} {
  set cells [get_cells -filter "ref_name == $shape"]
  foreach class {ce_in we_in addr_in wd_in} {
    set pins [get_pins -of_objects $cells -filter "lib_pin_name =~ ${class}*"]
    puts $table [join [list $shape $class [format %.1f [worst_slack $pins max]] \
      [format %.1f [worst_slack $pins min]]] \t]
  }

  # Read data: the worst path from the macro's clock into a register
  set worst_setup 1e9
  set worst_hold 1e9
  foreach cell $cells {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins -of_objects $cell -filter "lib_pin_name =~ rd_out*"] \
        -path_delay $delay -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$delay == "max" && $slack < $worst_setup} {
          set worst_setup $slack
        }
        if {$delay == "min" && $slack < $worst_hold} {
          set worst_hold $slack
        }
      }
    }
  }
  puts $table [join [list $shape rd_out [format %.1f $worst_setup] [format %.1f $worst_hold]] \t]
}
close $table
puts "macro_timing: [llength $macros] macros, table in $::env(MACRO_TABLE)"
