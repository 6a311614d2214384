# =========================================================================
#  regions.tcl                        placement fences of the units
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global dbu core_left core_bottom corner_x corner_y corner_left corner_bottom \
  triangle_left triangle_bottom gap step macro_boxes cell_area arm_free

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# -------------------------------------------------------------------------
#  Units
# -------------------------------------------------------------------------

# Synthesis names the registers by unit and the logic by number only, so
# each logic cell takes the unit of the nearest register, found by walking
# nets of modest fanout. The memory test controller shares the
# distributor's fence at the inner corner, where the distributor's beats to
# the four lanes start too.
set units {lane0 lane1 lane2 lane3 distributor report regs}
set unit_pattern [dict create \
  lane0       {^g_lane\\?\[0\\?\][./]} \
  lane1       {^g_lane\\?\[1\\?\][./]} \
  lane2       {^g_lane\\?\[2\\?\][./]} \
  lane3       {^g_lane\\?\[3\\?\][./]} \
  distributor {^u_(distributor|mbist)[./]} \
  report      {^u_report[./]} \
  regs        {^u_regs[./]}]
set walk_fanout 24

set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  dict for {unit pattern} $unit_pattern {
    if {[regexp $pattern $name]} {
      set unit_of($inst) $unit
      lappend queue $inst
      break
    }
  }
}
set named [llength $queue]

for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set unit $unit_of($inst)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set neighbours [$net getITerms]
    if {[llength $neighbours] > $walk_fanout} {
      continue
    }
    foreach other $neighbours {
      set next [$other getInst]
      if {[info exists unit_of($next)] || [$next isFixed] ||
          [[$next getMaster] getType] != "CORE"} {
        continue
      }
      set unit_of($next) $unit
      lappend queue $next
    }
  }
}
puts "Units by name: $named cells, by the nets around them: [expr {[llength $queue] - $named}]"

foreach unit $units {
  set cell_area($unit) 0.0
  set members($unit) {}
}
set free_area 0.0
set free_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [$inst isFixed]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[info exists unit_of($inst)]} {
    set unit $unit_of($inst)
    lappend members($unit) $inst
    set cell_area($unit) [expr {$cell_area($unit) + $area}]
  } else {
    set free_area [expr {$free_area + $area}]
    incr free_cells
  }
}

# -------------------------------------------------------------------------
#  Outline
# -------------------------------------------------------------------------

set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set margin      [expr {$core_left - [microns [$die xMin]]}]
set corner_x    [expr {[microns [$die xMax]] / 2 - $margin}]
set corner_y    [expr {[microns [$die yMax]] / 2 - $margin}]

# Channels between fences hold the cells of no unit and the new buffers
set gap      2.16
set step     5.4
set density  $::env(PLACE_DENSITY)
set band_min 4.32

# Macros with their halos, and the block of each lane
set halo $::env(MACRO_HALO)
set macro_boxes {}
foreach lane {0 1 2 3} {
  set lane_box($lane) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane
  set box [$inst getBBox]
  set edges [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  lappend macro_boxes $edges
  if {$lane_box($lane) == {}} {
    set lane_box($lane) $edges
  } else {
    lassign $lane_box($lane) x0 y0 x1 y1
    lassign $edges a0 b0 a1 b1
    set lane_box($lane) [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
      [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}

# Arm splits, midway between the lanes' macro blocks
set arm_split_x [expr {([lindex $lane_box(0) 2] + [lindex $lane_box(1) 0]) / 2}]
set arm_split_y [expr {([lindex $lane_box(3) 3] + [lindex $lane_box(2) 1]) / 2}]

# Bands and the distributor are sized for their cells at a density below
# the placement density, which leaves room for the repairs
set fence_density [expr {0.85 * $density}]
set square_height [expr {$corner_y - $core_bottom}]
set regs_band     [expr {max($band_min, $cell_area(regs) / ($fence_density * $square_height))}]
# The report band takes the left half of the bottom edge only, where both
# lane pairs meet on the diagonal, because a band along the whole edge
# stretched its dividers and CORDIC into wires of 100 um
set report_width  [expr {($corner_x - $core_left) / 2 - $regs_band - $gap}]
set report_band   [expr {max($band_min, $cell_area(report) / ($fence_density * $report_width))}]
set report_right  [expr {$core_left + $regs_band + $gap + $report_width}]

# The distributor takes a thin strip at the profile pins for its pin
# register and a square at the inner corner
set strip_left  [expr {$corner_x - $band_min}]
set strip_area  [expr {$band_min * ($core_top - $corner_y)}]
set corner_side [expr {sqrt(max(15.0 * 15.0, $cell_area(distributor) / $fence_density - $strip_area))}]

# -------------------------------------------------------------------------
#  Fence shapes
# -------------------------------------------------------------------------

set triangle_left   [expr {$core_left + $regs_band + $gap}]
set triangle_bottom [expr {$core_bottom + $report_band + $gap}]
set corner_left     [expr {min($corner_x - $corner_side, $strip_left)}]
set corner_bottom   [expr {$corner_y - $corner_side}]

# Diagonal of the lower-left square through the inner corner
proc diagonal_x {y} {
  global core_left core_bottom corner_x corner_y
  return [expr {$core_left + ($y - $core_bottom) * ($corner_x - $core_left) / ($corner_y - $core_bottom)}]
}

# Boxes with the distributor's corner square and its channel taken out
proc clip_corner {boxes} {
  global corner_left corner_bottom gap
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $corner_left - $gap && $y1 > $corner_bottom - $gap} {
      if {$y0 < $corner_bottom - $gap} {
        lappend result [list $x0 $y0 $x1 [expr {$corner_bottom - $gap}]]
      }
      if {$x0 < $corner_left - $gap} {
        lappend result [list $x0 [expr {max($y0, $corner_bottom - $gap)}] [expr {$corner_left - $gap}] $y1]
      }
    } else {
      lappend result $box
    }
  }
  set kept {}
  foreach box $result {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 0.5 && $y1 - $y0 > 0.5} {
      lappend kept $box
    }
  }
  return $kept
}

# Staircase above the diagonal for lanes 0 and 1, cut at x = split
proc upper_triangle {split} {
  global triangle_left triangle_bottom corner_y step gap
  set first {}
  set second {}
  for {set y $triangle_bottom} {$y < $corner_y - 0.5} {set y [expr {$y + $step}]} {
    set y1 [expr {min($y + $step, $corner_y)}]
    set right [expr {[diagonal_x $y] - $gap / 2}]
    if {min($right, $split - $gap / 2) > $triangle_left + 0.5} {
      lappend first [list $triangle_left $y [expr {min($right, $split - $gap / 2)}] $y1]
    }
    if {$right > $split + $gap / 2 + 0.5} {
      lappend second [list [expr {max($triangle_left, $split + $gap / 2)}] $y $right $y1]
    }
  }
  return [list [clip_corner $first] [clip_corner $second]]
}

# Staircase below the diagonal for lanes 3 and 2, cut at y = split
proc lower_triangle {split} {
  global triangle_bottom corner_x corner_y step gap
  set first {}
  set second {}
  for {set y $triangle_bottom} {$y < $corner_y - 0.5} {set y [expr {$y + $step}]} {
    set y1 [expr {min($y + $step, $corner_y)}]
    set left [expr {[diagonal_x $y1] + $gap / 2}]
    if {$left > $corner_x - 0.5} {
      continue
    }
    set low_top  [expr {min($y1, $split - $gap / 2)}]
    set high_bottom [expr {max($y, $split + $gap / 2)}]
    if {$low_top > $y + 0.5} {
      lappend first [list $left $y $corner_x $low_top]
    }
    if {$y1 > $high_bottom + 0.5} {
      lappend second [list $left $high_bottom $corner_x $y1]
    }
  }
  return [list [clip_corner $first] [clip_corner $second]]
}

# Free area of boxes: less the macros with their halos
proc free_area {boxes} {
  global macro_boxes
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macro_boxes {
      lassign $macro m0 n0 m1 n1
      set overlap_x [expr {min($x1, $m1) - max($x0, $m0)}]
      set overlap_y [expr {min($y1, $n1) - max($y0, $n0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set area [expr {$area - $overlap_x * $overlap_y}]
      }
    }
  }
  return $area
}

# Arm columns and rows
set arm_bottom [expr {$corner_y + $gap}]
set arm_left   [expr {$corner_x + $gap}]
set arm_boxes(lane0) [list [list $core_left $arm_bottom [expr {$arm_split_x - $gap / 2}] $core_top]]
set arm_boxes(lane1) [list [list [expr {$arm_split_x + $gap / 2}] $arm_bottom \
  [expr {$strip_left - $gap}] $core_top]]
set arm_boxes(lane2) [list [list $arm_left [expr {$arm_split_y + $gap / 2}] $core_right $corner_y]]
set arm_boxes(lane3) [list [list $arm_left $core_bottom $core_right [expr {$arm_split_y - $gap / 2}]] \
  [list [expr {$report_right + $gap}] $core_bottom $corner_x [expr {$triangle_bottom - $gap}]]]
foreach lane {lane0 lane1 lane2 lane3} {
  set arm_free($lane) [free_area $arm_boxes($lane)]
}

# Triangle splits that even out the lane densities, by bisection
proc balance {shape low high first second} {
  global cell_area arm_free
  for {set round 0} {$round < 30} {incr round} {
    set split [expr {($low + $high) / 2}]
    lassign [$shape $split] boxes_first boxes_second
    set density_first  [expr {$cell_area($first) / ($arm_free($first) + [free_area $boxes_first])}]
    set density_second [expr {$cell_area($second) / ($arm_free($second) + [free_area $boxes_second])}]
    if {$density_first > $density_second} {
      set low $split
    } else {
      set high $split
    }
  }
  return $split
}

set upper_split [balance upper_triangle $triangle_left $corner_x lane0 lane1]
set lower_split [balance lower_triangle $triangle_bottom $corner_y lane3 lane2]
lassign [upper_triangle $upper_split] triangle(lane0) triangle(lane1)
lassign [lower_triangle $lower_split] triangle(lane3) triangle(lane2)

set boxes(lane0) [concat $arm_boxes(lane0) $triangle(lane0)]
set boxes(lane1) [concat $arm_boxes(lane1) $triangle(lane1)]
set boxes(lane2) [concat $arm_boxes(lane2) $triangle(lane2)]
set boxes(lane3) [concat $arm_boxes(lane3) $triangle(lane3)]
set boxes(regs)   [list [list $core_left $core_bottom [expr {$core_left + $regs_band}] $corner_y]]
set boxes(report) [list [list $triangle_left $core_bottom $report_right [expr {$core_bottom + $report_band}]]]
set boxes(distributor) [list [list $strip_left $corner_bottom $corner_x $core_top]]
if {$corner_left < $strip_left} {
  lappend boxes(distributor) [list $corner_left $corner_bottom $strip_left $corner_y]
}

# -------------------------------------------------------------------------
#  Fences
# -------------------------------------------------------------------------

puts [format "%-12s %6s %8s %10s %10s %8s" Fence Boxes Cells "Cell um2" "Free um2" Density]
set crowded {}
foreach unit $units {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  foreach box $boxes($unit) {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members($unit) {
    $group addInst $inst
  }
  set free [free_area $boxes($unit)]
  set unit_density [expr {$cell_area($unit) / $free}]
  puts [format "%-12s %6d %8d %10.1f %10.1f %8.3f" $unit [llength $boxes($unit)] \
    [llength $members($unit)] $cell_area($unit) $free $unit_density]
  if {$unit_density > $density} {
    lappend crowded $unit
  }
}
puts [format "%-12s %6s %8d %10.1f" "no fence" - $free_cells $free_area]
if {[llength $crowded] > 0} {
  utl::error FLW 806 "Fences above the placement density $density: $crowded"
}

# -------------------------------------------------------------------------
#  Report band entry
# -------------------------------------------------------------------------

# The sums of lanes 2 and 3 enter the report band at its upper-right
# corner, and those of lane 2 cross lane 3's fence there on M3. With lane
# 3's cells at full density over that corner the global route left one
# gcell edge over, so the placer keeps them out of a small soft blockage.
# It reaches 8 um into the band: at 4 um one netlist left an M3 edge over
# at the band's top (58.7, 35.3), and the 1.2 netlist two vertical edges
# on M3 and M5 just below the blockage (58.1, 31.6).
set entry_left   [expr {$report_right - 12.0}]
set entry_bottom [expr {$core_bottom + $report_band - 8.0}]
set entry_right  [expr {$report_right + 6.0}]
set entry_top    [expr {$triangle_bottom + 8.0}]
set entry [odb::dbBlockage_create $block [to_dbu $entry_left] [to_dbu $entry_bottom] \
  [to_dbu $entry_right] [to_dbu $entry_top]]
$entry setSoft
puts [format "Soft blockage at the report band entry: (%.2f, %.2f) to (%.2f, %.2f)" \
  $entry_left $entry_bottom $entry_right $entry_top]

