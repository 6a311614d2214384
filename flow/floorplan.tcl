# =========================================================================
#  floorplan.tcl                      L outline around the IFFT notch
# =========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# Notch and its keep-out
set die  [$block getDieArea]
set core [$block getCoreArea]

set notch_x      [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y      [expr {([$die yMin] + [$die yMax]) / 2}]
set core_space   [expr {[$core xMin] - [$die xMin]}]
set row_limit_x  [expr {$notch_x - $core_space}]
set row_limit_y  [expr {$notch_y - $core_space}]

puts [format "Notch from (%.3f, %.3f) to (%.3f, %.3f) um, rows end at x %.3f" \
  [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
  [expr {double($row_limit_x) / $dbu}]]

# Rows cut back to the arm
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} {
    continue
  }
  set site       [$row getSite]
  set name       [$row getName]
  set origin     [$row getOrigin]
  set orient     [$row getOrient]
  set spacing    [$row getSpacing]
  set sites      [expr {($row_limit_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites $spacing
  }
  incr cut_rows
}
puts "Rows cut at the notch: $cut_rows"

# Placement blockage over the notch and its margin
odb::dbBlockage_create $block $row_limit_x $row_limit_y [$die xMax] [$die yMax]

# Routing obstructions on every metal, from the notch edges. On M4, which
# carries the profile pins that end on the inner edge, the obstruction
# stands two pitches off. The router takes it for wide metal, which wants
# 72 nm to a pin's end, and one pitch left 109 spacing markers.
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set clearance [expr {[$layer getName] == "M4" ? 2 * [$layer getPitch] : 0}]
  odb::dbObstruction_create $block $layer \
    [expr {$notch_x + $clearance}] $notch_y [$die xMax] [$die yMax]
}
