# =========================================================================
#  region_members.tcl                 new buffers join the fence they sit in
# =========================================================================

# Buffers added by the repairs belong to no group, and legalization would
# move those inside a fence out of it, so each joins the fence it sits in.
set block [ord::get_db_block]

set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region == "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "Cells that joined the fence they sit in: $joined"
