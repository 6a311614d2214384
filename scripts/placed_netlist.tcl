# =========================================================================
#  placed_netlist.tcl                logic netlist of a placed database
# =========================================================================

# Environment: ODB (database in) and NETLIST (Verilog out). Taps, fill
# and other cells without logic are left out.
read_db $::env(ODB)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    lappend physical [$master getName]
  }
}
puts "placed_netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST)
