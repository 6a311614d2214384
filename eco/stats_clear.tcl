# =========================================================================
#  stats_clear.tcl                    statistics clear ECO, routed 1.0 block
# =========================================================================

set start_db  $::env(ECO_START_DB)
set start_sdc $::env(ECO_START_SDC)
set edits     $::env(ECO_EDITS)
set out_dir   $::env(ECO_OUT_DIR)
set report    [open $out_dir/eco_stats_clear.txt w]

proc eco_note {text} {
  global report
  puts $report $text
  flush $report
  puts "ECO: $text"
}

# -------------------------------------------------------------------------
#  Libraries, database and constraints
# -------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} variable {ECO_SLOW_LIBS ECO_FAST_LIBS} {
  set list [open $::env($variable)]
  foreach library [read $list] {
    read_liberty -corner $corner $library
  }
  close $list
}

read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $start_sdc
set_propagated_clock [all_clocks]
source $::env(ECO_PARASITICS)

# -------------------------------------------------------------------------
#  Start state
# -------------------------------------------------------------------------

proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [eco_net_pins $block]

# Fill comes out for the new cells and goes back at the end. Every cell of
# 1.0 is locked, so that legalizing moves new cells only.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# -------------------------------------------------------------------------
#  Gate edit
# -------------------------------------------------------------------------

set new_cells {}
array set cell_group {}
array set anchor_of {}

proc eco_net {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_make_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] != "NULL"} {
    error "eco: net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_make_cell {master_name name group} {
  global new_cells cell_group
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] != "NULL"} {
    error "eco: cell $name exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  set cell_group($name) $group
  return $inst
}

proc eco_anchor {name anchors} {
  global anchor_of
  set anchor_of($name) $anchors
}

proc eco_connect {inst_name pin net} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

source $edits
eco_note [format "Edit: %d cells added (%d registers, %d clock gates, %d count gates, %d enable gates, %d buffers, %d other gates), %d pins moved, clear chain %s" \
  [llength $new_cells] $eco_plan(registers) $eco_plan(clock_gates) $eco_plan(count_gates) \
  $eco_plan(enable_gates) $eco_plan(buffers) $eco_plan(logic_gates) $eco_plan(pins_moved) $eco_plan(core_chain)]

# Supplies of the new cells
global_connect

# -------------------------------------------------------------------------
#  Placement
# -------------------------------------------------------------------------

# A gate in front of a register or clock gate starts at that cell, and a
# buffer at the mean of the cells it serves. Every other new cell starts
# at the mean of the placed cells it connects to, in three passes, so
# that cells joined only to new cells follow them.
proc eco_neighbour_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst $locked {
  dict set placed [$inst getName] 1
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![info exists anchor_of($name)]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach anchor $anchor_of($name) {
    lassign [[$block findInst $anchor] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $anchor_of($name)]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  dict set placed $name 1
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    if {[info exists anchor_of([$inst getName])]} {
      continue
    }
    set point [eco_neighbour_mean $inst $placed]
    if {$point != {}} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] != "PLACED"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# New cells inside a unit's fence join its group
source $::env(ECO_REGION_MEMBERS)
detailed_placement

check_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set stop_at $::env(ECO_STOP_AT)
if {$stop_at == "placement"} {
  write_def $out_dir/eco_placed.def
  close $report
  exit
}

# -------------------------------------------------------------------------
#  Moved and added cells, rerouted nets
# -------------------------------------------------------------------------

set moved {}
set resized {}
foreach inst $locked {
  lassign [dict get $start_cells [$inst getName]] master location
  if {[$inst getLocation] != $location} {
    lappend moved [$inst getName]
  }
  if {[[$inst getMaster] getName] != $master} {
    lappend resized [$inst getName]
  }
}
eco_note [format "Cells of 1.0 moved %d, resized %d" [llength $moved] [llength $resized]]
if {[llength $moved] || [llength $resized]} {
  error "eco: a cell of 1.0 moved or changed: [lrange [concat $moved $resized] 0 9]"
}

set touched [dict create]
dict for {name pins} [eco_net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire_net [$block findNet $name]
  if {$wire_net != "NULL" && [$wire_net getWire] != "NULL"} {
    odb::dbWire_destroy [$wire_net getWire]
  }
}
eco_note [format "Nets with changed pins, routed again: %d" [dict size $touched]]
set channel [open $out_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

# Paths through the new cells at global route. The untouched paths read
# their estimates here, not their extraction, so setup and hold of the
# whole block are judged after routing, where the flow's last repair
# stage extracts the block and mends any hold miss.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {test_mode scan_en}]
set new_pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -corner slow -through [get_pins $new_pins] -group_path_count 10 \
  -format end > $out_dir/eco_setup_global_route.txt
report_checks -path_delay min -corner fast -through [get_pins $new_pins] -group_path_count 10 \
  -format end > $out_dir/eco_hold_global_route.txt
unset_case_analysis [get_ports {test_mode scan_en}]

if {$stop_at == "global_route"} {
  write_db $out_dir/eco_global_route.odb
  close $report
  exit
}

# -------------------------------------------------------------------------
#  Routing and fill
# -------------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net loses its wires too, and routing runs once
# more.
set route_args [list -output_drc $out_dir/eco_route_drc.rpt -verbose 1]
if {[catch { detailed_route {*}$route_args } message]} {
  eco_note "Detailed routing stopped: $message"
  set retried 0
  foreach name [regexp -all -inline {[^ ,'\"]+/[^ ,'\"]+} $message] {
    set iterm [$block findITerm $name]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr retried
    }
  }
  eco_note "Wires taken off $retried more nets, routing again"
  detailed_route {*}$route_args
}
set markers 0
if {[file exists $out_dir/eco_route_drc.rpt]} {
  set channel [open $out_dir/eco_route_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
eco_note "Router violations after the ECO: $markers"

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $out_dir/6_1_fill.odb
file copy -force $start_sdc $out_dir/6_1_fill.sdc
close $report
