# =========================================================================
#  pins.tcl                           pin sides of the L outline
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global notch_x pin_depth

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

set width     [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height    [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set notch_x   [expr {$width / 2}]
set notch_y   [expr {$height / 2}]
set pin_depth 0.24
set edge_gap  2.0

# Ports of a bus, in bit order
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  return $names
}

# Centre of the nearest track of a layer across its direction
proc track_centre {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins spread evenly along one stretch of an edge
proc place_stretch {names side layer from to} {
  global pin_depth notch_x
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set thickness [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) \
    / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set index 0
  foreach name $names {
    set along [track_centre $layer [expr {$from + ($index + 0.5) * $pitch}]]
    switch $side {
      left   { set location [list [expr {$pin_depth / 2}] $along]
               set size [list $pin_depth $thickness] }
      notch  { set location [list [expr {$notch_x - $pin_depth / 2}] $along]
               set size [list $pin_depth $thickness] }
      bottom { set location [list $along [expr {$pin_depth / 2}]]
               set size [list $thickness $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Profile input on the notch's inner edge, controls next to the corner
set profile [concat prof_valid prof_ready [bus_ports prof_set*] [bus_ports prof_bin*] \
  [bus_ports prof_data*]]
place_stretch $profile notch M4 [expr {$notch_y + $edge_gap}] [expr {$height - $edge_gap}]

# Report output on the bottom edge, under the report band
set report [concat rpt_valid rpt_ready [bus_ports rpt_ctx*] [bus_ports rpt_doppler*] \
  [bus_ports rpt_delay_mean*] [bus_ports rpt_delay_spread*] [bus_ports rpt_first*] \
  [bus_ports rpt_taps*]]
place_stretch $report bottom M5 $edge_gap [expr {$notch_x / 2}]

# Core clock and reset under the inner corner
place_stretch {core_rst_n core_clk} bottom M5 [expr {$notch_x - 2 * $edge_gap}] \
  [expr {$notch_x + 2 * $edge_gap}]

# AHB-Lite, fabric clock and test on the left edge below the lane macros
set left_side [concat hsel [bus_ports htrans*] hwrite [bus_ports hsize*] hready \
  [bus_ports haddr*] fab_clk fab_rst_n [bus_ports hwdata*] [bus_ports hrdata*] \
  hreadyout hresp test_mode scan_en [bus_ports scan_in*] [bus_ports scan_out*]]
place_stretch $left_side left M4 $edge_gap [expr {$notch_y + 4 * $edge_gap}]

# Every signal port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 802 "Ports without a pin: [lrange $unplaced 0 9]"
}
