# =========================================================================
#  cts_post.tcl                       macros on the tree, then repair
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global macro_clock_nets

set block [ord::get_db_block]

# Leaf buffers of the register tree on each root, with their place
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] == "CLK" && [[[$iterm getInst] getMaster] getType] == "CORE"} {
      incr sinks
    }
  }
  if {$driver == "" || $sinks == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set root [ungated_root $net]
  if {$root != ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $driver $root $x $y]
  }
}

# Each macro clock pin gets a copy of the nearest leaf buffer of its own
# clock, on that leaf's input net. A macro pin hung on a leaf net itself
# pulled the leaf's wire up to the far end of the macro and slowed every
# register edge on it to over 130 ps.
set added 0
foreach item $macro_clock_nets {
  lassign $item inst root
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_root x y
    if {$leaf_root != $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 811 "No leaf of the $root tree for [$inst getName]"
  }

  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$added"]
  set net [odb::dbNet_create $block "clknet_macro_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "Macro clock pins hung on the register tree through their own buffer: $added"

# Port budgets count from the mean clock arrival, which the constraints
# read once the tree is built
set ::clock_tree_built 1
source $::env(TRACKER_SDC_FILE)
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
