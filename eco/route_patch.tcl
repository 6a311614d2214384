# =========================================================================
#  route_patch.tcl                    route a metal patch on held wiring
# =========================================================================

# Scratch session on the base DEF. Every net that the patch leaves alone
# becomes a special net that holds its wiring as fixed shapes, so the
# router cannot move it. A net that only gains pins keeps its wiring too:
# its new pins and its nearest old pin form a branch net that carries the
# old wiring as fixed shapes, and only the branch is routed. Every other
# touched net is routed anew on the patch layers. The patched DEF is then
# spliced from the base DEF and the wiring of this session.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
source $::env(ECO_BASE_SETTINGS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set out   $::env(ECO_OUT_DIR)
file mkdir $out

# -------------------------------------------------------------------------
#  Patch table
# -------------------------------------------------------------------------

set lost   [dict create]
set gained [dict create]
set driver_moved [dict create]
set touched {}

# The database keeps the DEF's escapes of brackets in names
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
  }
  return $net
}

proc eco_net {block name} {
  set net [find_net $block $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts "ECO: net $name created"
  }
  return $net
}

set table [open $::env(ECO_TABLE)]
set row_count 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] == "" || [string match "instance\t*" $line]} {
    continue
  }
  lassign [split $line \t] inst_name pin from to
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  set now [expr {$net == "NULL" ? "-" : [plain_name [$net getName]]}]
  if {$now != $from} {
    error "ECO: $inst_name/$pin is on $now, the table says $from"
  }
  set is_output [expr {[[$iterm getMTerm] getIoType] == "OUTPUT"}]
  if {$from != "-"} {
    $iterm disconnect
    dict lappend lost $from "$inst_name/$pin"
    if {$is_output} { dict set driver_moved $from 1 }
    lappend touched $from
  }
  if {$to != "-"} {
    $iterm connect [eco_net $block $to]
    dict lappend gained $to "$inst_name/$pin"
    if {$is_output} { dict set driver_moved $to 1 }
    lappend touched $to
  }
  incr row_count
}
close $table
set touched [lsort -unique $touched]
puts "ECO: $row_count rows, [llength $touched] nets touched"

# -------------------------------------------------------------------------
#  Treatment of each touched net
# -------------------------------------------------------------------------

# A net that only gains sink pins is branched from its old pin nearest
# to the new ones; any other is routed anew.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set treatment [dict create]
set branch_pin [dict create]
foreach name $touched {
  set net [find_net $block $name]
  set old_wire [$net getWire]
  if {![dict exists $lost $name] && ![dict exists $driver_moved $name] && $old_wire != "NULL"} {
    set new_pins [dict get $gained $name]
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $new_pins $key] >= 0} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      set distance 0
      foreach key $new_pins {
        lassign [split $key /] inst_name pin
        set new_iterm [[$block findInst $inst_name] findITerm $pin]
        lassign [iterm_centre $new_iterm] new_x new_y
        incr distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
      }
      if {$best == "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    dict set treatment $name branch
    dict set branch_pin $name $best
  } else {
    dict set treatment $name route
  }
}

# -------------------------------------------------------------------------
#  Held wiring
# -------------------------------------------------------------------------

# Only nets near the patch are held as shapes; the others are emptied in
# this session, which routes nothing outside the window.
set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
foreach name $touched {
  foreach iterm [[find_net $block $name] getITerms] {
    lassign [iterm_centre $iterm] x y
    set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
  }
}
set margin [expr {int($::env(ECO_WINDOW_UM) * [$block getDefUnits])}]
set window [odb::new_Rect [expr {int($x_min) - $margin}] [expr {int($y_min) - $margin}] \
  [expr {int($x_max) + $margin}] [expr {int($y_max) + $margin}]]
puts "ECO: window [$window xMin] [$window yMin] [$window xMax] [$window yMax]"

proc hold_wire {wire target} {
  set swire [odb::dbSWire_create $target ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  set count 0
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  return $count
}

set held 0
set held_shapes 0
set emptied 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [plain_name [$net getName]]
  set wire [$net getWire]
  if {[dict exists $treatment $name]} {
    if {[dict get $treatment $name] == "route"} {
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    set branch [odb::dbNet_create $block "${name}__branch"]
    $branch setSigType SIGNAL
    set keep [dict get $branch_pin $name]
    foreach key [dict get $gained $name] {
      lassign [split $key /] inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      $iterm disconnect
      $iterm connect $branch
    }
    $keep disconnect
    $keep connect $branch
    incr held_shapes [hold_wire $wire $branch]
    odb::dbWire_destroy $wire
    $net setSpecial
    puts "ECO: $name branched from [plain_name [[$keep getInst] getName]]/[[$keep getMTerm] getName]"
    continue
  }
  if {$wire != "NULL"} {
    set box [$wire getBBox]
    if {$box != "NULL" && [$box overlaps $window]} {
      incr held_shapes [hold_wire $wire $net]
      incr held
    } else {
      incr emptied
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "ECO: $held nets held ($held_shapes shapes), $emptied emptied outside the window"

# -------------------------------------------------------------------------
#  Route
# -------------------------------------------------------------------------

set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal $::env(ECO_LAYERS)
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -skip_antennas -output_drc $out/route_drc.rpt -verbose 1

# -------------------------------------------------------------------------
#  Results
# -------------------------------------------------------------------------

write_def $out/patch_routed.def
set record [open $out/patch_nets.tsv w]
puts $record "net\ttreatment\tbranch_from\tnew_pins"
foreach name $touched {
  set from "-"
  if {[dict get $treatment $name] == "branch"} {
    set keep [dict get $branch_pin $name]
    set from "[plain_name [[$keep getInst] getName]]/[[$keep getMTerm] getName]"
  }
  set new_pins [expr {[dict exists $gained $name] ? [join [dict get $gained $name] " "] : "-"}]
  puts $record "$name\t[dict get $treatment $name]\t$from\t$new_pins"
}
close $record
