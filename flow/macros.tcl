# =========================================================================
#  macros.tcl                         lane memories in facing pairs
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global dbu site_step m4_step placed core_box

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin]]

# Outline in microns
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set margin      [expr {$core_left - [microns [$die xMin]]}]
set arm_right   [expr {[microns [$die xMax]] / 2 - $margin}]
set arm_top     [expr {[microns [$die yMax]] / 2 - $margin}]

set halo        $::env(MACRO_HALO)
set pair_gap    [expr {$halo + $::env(MACRO_CHANNEL) + $halo}]

# Macros by lane, found by master and instance name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    utl::error FLW 803 "Macro $name belongs to no lane"
  }
  switch [$master getName] {
    fakeram_256x64  { lappend tap($lane) $inst }
    fakeram7_256x32 { lappend profile($lane) $inst }
    default         { utl::error FLW 804 "Macro $name is of an unknown shape" }
  }
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

foreach lane {0 1 2 3} {
  if {![info exists tap($lane)] || [llength $tap($lane)] != 2 ||
      ![info exists profile($lane)] || [llength $profile($lane)] != 2} {
    utl::error FLW 805 "Lane $lane needs two tap and two profile macros"
  }
  set tap($lane)     [lsort -command compare_names $tap($lane)]
  set profile($lane) [lsort -command compare_names $profile($lane)]
}

set tap_width      [microns [[[lindex $tap(0) 0] getMaster] getWidth]]
set tap_height     [microns [[[lindex $tap(0) 0] getMaster] getHeight]]
set profile_width  [microns [[[lindex $profile(0) 0] getMaster] getWidth]]
set profile_height [microns [[[lindex $profile(0) 0] getMaster] getHeight]]

# Lower-left corner on the site grid across and the M4 tracks along the
# pin edge, so that every macro pin sits on a track
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_grid   [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

proc put_macro {inst x y orient} {
  global dbu site_step m4_step placed core_box
  lassign $core_box core_x core_y
  set x_dbu [expr {int(floor($x * $dbu / $site_step)) * $site_step}]
  set y_dbu [expr {int(floor($y * $dbu / $m4_step)) * $m4_step}]
  if {$x_dbu < $core_x} {
    incr x_dbu $site_step
  }
  if {$y_dbu < $core_y} {
    incr y_dbu $m4_step
  }
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus LOCKED
  lappend placed $inst
}

# Vertical arm: lanes 0 and 1 side by side from the left edge, tap pair
# at the top and profile pair under it, sharing one upright channel that
# opens towards the lane logic below
set placed {}
set lane_left $core_left
foreach lane {0 1} {
  set channel_left  [expr {$lane_left + $tap_width}]
  set channel_right [expr {$channel_left + $pair_gap}]
  set tap_bottom    [expr {$core_top - $tap_height}]
  set profile_bottom [expr {$tap_bottom - 2 * $halo - $profile_height}]
  put_macro [lindex $tap($lane) 0] $lane_left $tap_bottom MY
  put_macro [lindex $tap($lane) 1] $channel_right $tap_bottom R0
  put_macro [lindex $profile($lane) 0] [expr {$channel_left - $profile_width}] $profile_bottom MY
  put_macro [lindex $profile($lane) 1] $channel_right $profile_bottom R0
  set lane_left [expr {$channel_right + $tap_width + 2 * $halo}]
}
set vertical_right [expr {$lane_left - 2 * $halo}]

# Horizontal arm: lane 3 on the bottom edge and lane 2 under the notch,
# tap pair at the right edge and profile pair inside it
foreach lane {3 2} row_bottom [list $core_bottom [expr {$arm_top - $tap_height}]] {
  set tap_right      [expr {$core_right - $tap_width}]
  set tap_left       [expr {$tap_right - $pair_gap - $tap_width}]
  set profile_right  [expr {$tap_left - 2 * $halo - $profile_width}]
  set profile_left   [expr {$profile_right - $pair_gap - $profile_width}]
  put_macro [lindex $tap($lane) 0] $tap_left $row_bottom MY
  put_macro [lindex $tap($lane) 1] $tap_right $row_bottom R0
  put_macro [lindex $profile($lane) 0] $profile_left $row_bottom MY
  put_macro [lindex $profile($lane) 1] $profile_right $row_bottom R0
}

# Placement record
puts [format "%-44s %-16s %-6s %9s %9s" Instance Master Orient X Y]
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "%-44s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "Free width between the vertical arm's macros and the notch: %.2f um" \
  [expr {$arm_right - $vertical_right}]]
