# =========================================================================
#  scan_stitch.tcl                    scan chains stitched by location
# =========================================================================

# Hooks run inside a procedure, so the values that procedures share are global
global clock_root_of

set block [ord::get_db_block]
set die   [$block getDieArea]

# -------------------------------------------------------------------------
#  First placement
# -------------------------------------------------------------------------

# The pins are fixed, so the flow skips its placement without pins. A quick
# placement here gives the flops the places that the chains follow.
global_placement -density $::env(PLACE_DENSITY)

# Spare groups and revision ties go in now, so that the spare flops are
# stitched with the others
source $::env(FLOW_HOOKS)/spares.tcl

# -------------------------------------------------------------------------
#  Flops by clock domain
# -------------------------------------------------------------------------

# Root port of a clock net, through clock gates and buffers
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root == ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match "ICG*" $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set input [$driver findITerm A]
      } else {
        break
      }
      if {[$input getNet] != "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

array unset flops
set unclocked {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input == "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net == "NULL" ? "" : [clock_root $clock_net]}]
  if {$domain == ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend flops($domain) $inst
}
if {[llength $unclocked] > 0} {
  utl::error FLW 807 "Scan flops without a clock port: [lrange $unclocked 0 9]"
}

# -------------------------------------------------------------------------
#  Chain order
# -------------------------------------------------------------------------

# Index along a Hilbert curve over the die, so that flops close on the
# curve are close on the die
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set curve_size 1024
set die_x [$die xMin]
set die_y [$die yMin]
set die_span [expr {max([$die dx], [$die dy])}]

# A chain must not end on the first stage of a synchronizer, nor on a
# spare flop, whose unknown state would then reach scan_out in every mode,
# nor on a collar's observe flop, which has no clock in the functional mode
set first_stage {sync[./]stage\\?\[0\\?\]|^spare_|u_collar[./]observe}

# Chains per domain, numbered in the order given
set chain 0
set chains {}
foreach {domain count} $::env(SCAN_CHAINS) {
  if {![info exists flops($domain)]} {
    utl::error FLW 808 "No scan flops on $domain"
  }
  set keyed {}
  foreach inst $flops($domain) {
    set box [$inst getBBox]
    set x [expr {int(double(([$box xMin] + [$box xMax]) / 2 - $die_x) * ($curve_size - 1) / $die_span)}]
    set y [expr {int(double(([$box yMin] + [$box yMax]) / 2 - $die_y) * ($curve_size - 1) / $die_span)}]
    lappend keyed [list [hilbert_index $curve_size $x $y] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set total [llength $ordered]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    if {[regexp $first_stage [[lindex $members end] getName]]} {
      if {![regexp $first_stage [[lindex $members 0] getName]]} {
        set members [lreverse $members]
      } else {
        for {set index [expr {$length - 2}]} {$index > 0} {incr index -1} {
          if {![regexp $first_stage [[lindex $members $index] getName]]} {
            set last [lindex $members end]
            lset members end [lindex $members $index]
            lset members $index $last
            break
          }
        }
      }
    }
    lappend chains [list $chain $domain $members]
    incr chain
  }
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "scan_in*"]]
if {$chain != $scan_ports} {
  utl::error FLW 809 "SCAN_CHAINS makes $chain chains for $scan_ports scan_in ports"
}

# -------------------------------------------------------------------------
#  Stitching
# -------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 810 "No port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "# Every SDFH flop has only QN, so each flop in a chain holds the bit"
puts $record "# at scan_in inverted once more than the flop before it."
puts $record "# chain\tdomain\tlength\tscan_out_inverted"
foreach item $chains {
  lassign $item chain domain members
  puts $record "# $chain\t$domain\t[llength $members]\t[expr {[llength $members] % 2}]"
}
puts $record "chain\tposition\tdomain\tinverted\tinstance"

puts [format "%-6s %-10s %7s" Chain Domain Length]
foreach item $chains {
  lassign $item chain domain members
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $record "$chain\t$position\t$domain\t[expr {$position % 2}]\t[$inst getName]"
    incr position
  }

  # scan_out leaves its tie cell for the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts [format "%-6d %-10s %7d" $chain $domain [llength $members]]
}
close $record
