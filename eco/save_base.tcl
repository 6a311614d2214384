# =========================================================================
#  save_obstructions.tcl              base obstructions as odb commands
# =========================================================================

# The routed DEF is written after the routing obstructions are taken off,
# so the patched database gets those of the base database again.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_OBSTRUCTIONS) w]
puts $out "set block \[ord::get_db_block\]"
puts $out "set tech \[\[ord::get_db\] getTech\]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction isSlotObstruction] || [$obstruction isFillObstruction] || [$obstruction isPushedDown]} {
    error "obstruction on [[$box getTechLayer] getName] is of a kind that is not copied"
  }
  puts $out [format {odb::dbObstruction_create $block [$tech findLayer %s] %d %d %d %d} \
    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $out
puts "ECO: [llength [$block getObstructions]] routing obstructions saved"
