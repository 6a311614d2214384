# =========================================================================
#  views_reference.tcl                port budget references of one mode
# =========================================================================

# Both corners are loaded, so that the reference register is the one
# nearest the mean clock arrival at every corner.
set corners {SS FF}
define_corners {*}$corners

foreach corner $corners {
  set library_list [open $::env(VIEWS_LIBS_$corner)]
  foreach library [read $library_list] {
    read_liberty -corner $corner $library
  }
  close $library_list
}

read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# One line a clock: name, reference pin, mean arrival at each corner in ps
set table [open $::env(VIEWS_REFERENCE) w]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "views_reference: $name has no reference register; is the clock tree built?"
  }
  set line [list $name [get_full_name [lindex $words $index+1]]]
  foreach corner $corners {
    lappend line $corner [format %.1f [mean_clock_arrival $name $corner]]
  }
  puts $table [join $line \t]
  puts "Reference of $name: [join [lrange $line 1 end]]"
}
close $table
