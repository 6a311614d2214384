# =========================================================================
#  scan_enable_timing.tcl             scan enable paths by endpoint clock
# =========================================================================

# Environment: SCAN_ENABLE_LIBS (a file listing one corner's Liberty
# files), SCAN_ENABLE_DB, SCAN_ENABLE_SPEF, SCAN_ENABLE_SDC and
# SCAN_ENABLE_TABLE. Writes one row for each endpoint that scan_en
# reaches in a fab_clk register or clock gate, and a summary row of the
# core_clk endpoints for each launch clock.

set library_list [open $::env(SCAN_ENABLE_LIBS)]
foreach library [read $library_list] {
  read_liberty $library
}
close $library_list

read_db   $::env(SCAN_ENABLE_DB)
read_spef $::env(SCAN_ENABLE_SPEF)

set ::clock_tree_built 1
source $::env(SCAN_ENABLE_SDC)

# -------------------------------------------------------------------------
#  Endpoints of scan_en
# -------------------------------------------------------------------------

# Worst path of each endpoint and launch clock, as the constraints time
# it: a path that an exception removes is not reported
proc endpoint_paths {delay} {
  set rows [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 4] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set launch   [get_name [get_property $path startpoint_clock]]
    set capture  [get_name [get_property $path endpoint_clock]]
    set key      [list $endpoint $launch $capture]
    set slack    [get_property $path slack]
    if {![dict exists $rows $key] || $slack < [dict get $rows $key]} {
      dict set rows $key $slack
    }
  }
  return $rows
}

set setup_rows [endpoint_paths max]
set hold_rows  [endpoint_paths min]
if {[dict size $setup_rows] == 0 || [dict size $hold_rows] == 0} {
  error "scan_enable_timing: no timed path from scan_en"
}

# -------------------------------------------------------------------------
#  Table
# -------------------------------------------------------------------------

proc slack_text {rows key} {
  if {[dict exists $rows $key]} {
    return [format %.1f [dict get $rows $key]]
  }
  return untimed
}

set table [open $::env(SCAN_ENABLE_TABLE) w]
puts $table [join {endpoint launch capture setup_ps hold_ps} \t]

set keys [lsort -unique [concat [dict keys $setup_rows] [dict keys $hold_rows]]]
set core_rows [dict create]
foreach key $keys {
  lassign $key endpoint launch capture
  if {$capture == "fab_clk"} {
    puts $table [join [list $endpoint $launch $capture [slack_text $setup_rows $key] \
      [slack_text $hold_rows $key]] \t]
    continue
  }

  # core_clk endpoints by launch clock: count, worst setup, worst hold
  if {![dict exists $core_rows $launch]} {
    dict set core_rows $launch [list 0 untimed untimed]
  }
  lassign [dict get $core_rows $launch] count setup hold
  incr count
  foreach {rows name} [list $setup_rows setup $hold_rows hold] {
    if {[dict exists $rows $key]} {
      set slack [dict get $rows $key]
      if {[set $name] == "untimed" || $slack < [set $name]} {
        set $name $slack
      }
    }
  }
  dict set core_rows $launch [list $count $setup $hold]
}
dict for {launch row} $core_rows {
  lassign $row count setup hold
  foreach name {setup hold} {
    if {[set $name] != "untimed"} {
      set $name [format %.1f [set $name]]
    }
  }
  puts $table [join [list "$count core_clk endpoints" $launch core_clk $setup $hold] \t]
}
close $table
