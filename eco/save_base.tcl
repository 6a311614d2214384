# =========================================================================
#  save_base.tcl                      base settings that the DEF lacks
# =========================================================================

# The routed DEF carries neither the routing obstructions, which are taken
# off before it is written, nor the routing layer range of the design, so
# the patched database gets those of the base database again.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_BASE_SETTINGS) w]
puts $out "set block \[ord::get_db_block\]"
puts $out "set tech \[\[ord::get_db\] getTech\]"

# Routing layers of signals and clocks
foreach {setting value} [list setMinRoutingLayer [$block getMinRoutingLayer] \
  setMaxRoutingLayer [$block getMaxRoutingLayer] setMinLayerForClock [$block getMinLayerForClock] \
  setMaxLayerForClock [$block getMaxLayerForClock]] {
  if {$value < 1} {
    error "base database has no $setting"
  }
  puts $out "\$block $setting $value"
}

# Routing obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction isSlotObstruction] || [$obstruction isFillObstruction] || [$obstruction isPushedDown]} {
    error "obstruction on [[$box getTechLayer] getName] is of a kind that is not copied"
  }
  puts $out [format {odb::dbObstruction_create $block [$tech findLayer %s] %d %d %d %d} \
    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $out
puts "ECO: routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer],\
  clocks [$block getMinLayerForClock] to [$block getMaxLayerForClock],\
  [llength [$block getObstructions]] routing obstructions saved"
