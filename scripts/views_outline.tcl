# =========================================================================
#  views_outline.tcl                  L outline of the routed block
# =========================================================================

# The notch is the box of the routing obstructions that reach the die's
# upper right corner. Returns {die_x0 die_y0 die_x1 die_y1 notch_x0
# notch_y0 notch_x1 notch_y1} in database units.
proc block_outline {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
      continue
    }
    if {![llength $notch]} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $notch x0 y0 x1 y1
      set notch [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] $x1 $y1]
    }
  }
  if {![llength $notch]} {
    error "block_outline: no routing obstruction reaches the die's upper right corner"
  }
  return [concat [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $notch]
}
