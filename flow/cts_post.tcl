# =========================================================================
#  cts_post.tcl                       macros on the tree, then repair
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global macro_clock_nets

set block [ord::get_db_block]

# Leaf nets of the register tree on each root, with the place of their driver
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
  if {$driver == "" || $sinks == 0 || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    continue
  }
  set root [ungated_root $net]
  if {$root != ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $root $x $y]
  }
}

# Each macro clock pin joins the nearest leaf net of its own clock
foreach item $macro_clock_nets {
  lassign $item inst root
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root != $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 811 "No leaf of the $root tree for [$inst getName]"
  }
  [$inst findITerm clk] connect $best
}
puts "Macro clock pins hung on the register tree: [llength $macro_clock_nets]"

# Port budgets count from the mean clock arrival, which the constraints
# read once the tree is built
set ::clock_tree_built 1
source $::env(TRACKER_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
