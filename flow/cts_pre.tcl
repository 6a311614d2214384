# =========================================================================
#  cts_pre.tcl                        before the clock tree is built
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global macro_clock_nets

set block [ord::get_db_block]

# The fences have served global placement. Clock buffers and repairs join
# no group, so the fences go, and legalization keeps every cell near where
# the placer put it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Root port of a clock net, through buffers and inverters only, so that
# gated branches are never chosen; the hook after the tree uses it too
proc ungated_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        if {$input != "NULL"} {
          return [ungated_root $input]
        }
      }
    }
  }
  return ""
}

# The tree builder gives macros a tree of their own, clocked well before
# the registers, so their clock pins leave the net until the tree is built
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net != "NULL"} {
    lappend macro_clock_nets [list $inst [ungated_root $net]]
    $clock_pin disconnect
  }
}
puts "Macro clock pins taken off their net for the tree: [llength $macro_clock_nets]"
