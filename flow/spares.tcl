# =========================================================================
#  spares.tcl                         spare cell groups and revision ties
# =========================================================================

# Sourced by scan_stitch.tcl after the first global placement, so that the
# spare flops join the chains. Hooks run inside a procedure, so the values
# that procedures share are global.
global spare_dbu spare_keepouts spare_channels spare_occupied spare_rows

set block [ord::get_db_block]
set db    [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_um {value} {
  global spare_dbu
  return [expr {double($value) / $spare_dbu}]
}

proc spare_dbu_of {value} {
  global spare_dbu
  return [expr {int(round($value * $spare_dbu))}]
}

# -------------------------------------------------------------------------
#  Settings
# -------------------------------------------------------------------------

set gate_types {}
foreach {master type count} $::env(SPARE_GATES) {
  lappend gate_types [list $master $type $count]
}
set flop_master  $::env(SPARE_FLOP)
set flop_count   $::env(SPARE_FLOPS)
set gate_master  $::env(SPARE_CLOCK_GATE)
set tie_master   $::env(SPARE_TIE)
set planned      $::env(SPARE_GROUPS)
set reach        $::env(SPARE_REACH)
set channel      $::env(SPARE_CHANNEL)
set halo         $::env(MACRO_HALO)

foreach name [concat [lmap item $gate_types { lindex $item 0 }] $flop_master $gate_master $tie_master] {
  if {[$db findMaster $name] == "NULL"} {
    utl::error FLW 820 "Spare master $name is not in the libraries"
  }
}

# -------------------------------------------------------------------------
#  Keep-outs
# -------------------------------------------------------------------------

# Macros with their halos, the channels between facing macros, and every
# placement blockage, the soft one at the report band's entry included
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
      [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
  }
}
set spare_keepouts $macros
set spare_channels {}
foreach first $macros {
  lassign $first a0 b0 a1 b1
  foreach second $macros {
    lassign $second c0 d0 c1 d1
    if {$c0 >= $a1 && $c0 - $a1 < $channel && min($b1, $d1) > max($b0, $d0)} {
      lappend spare_channels [list $a1 [expr {max($b0, $d0)}] $c0 [expr {min($b1, $d1)}]]
    }
    if {$d0 >= $b1 && $d0 - $b1 < $channel && min($a1, $c1) > max($a0, $c0)} {
      lappend spare_channels [list [expr {max($a0, $c0)}] $b1 [expr {min($a1, $c1)}] $d0]
    }
  }
}
# A soft blockage only thins the logic at a channel entry, and a group of
# spares may stand in it
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend spare_keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
    [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# Blocked for a spare: any keep-out; for logic, which the groups must
# reach: the macros and blockages only
proc spare_blocked {x0 y0 x1 y1 {keepouts all}} {
  global spare_keepouts spare_channels
  set boxes [expr {$keepouts == "all" ? [concat $spare_keepouts $spare_channels] : $spare_keepouts}]
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# -------------------------------------------------------------------------
#  Rows and the fixed cells in them
# -------------------------------------------------------------------------

# Row levels by their lower edge, each with its site, orientation and
# the segments that the macros leave, and the spans that taps, end caps
# and macros already take
array unset row_level
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [format %.3f [spare_um [$box yMin]]]
  if {![info exists row_level($key)]} {
    set row_level($key) [list [spare_um [$box yMin]] [spare_um [$box yMax]] \
      [spare_um [[$row getSite] getWidth]] [$row getOrient] {}]
  }
  lset row_level($key) 4 [concat [lindex $row_level($key) 4] [list [list [spare_um [$box xMin]] [spare_um [$box xMax]]]]]
}
set spare_rows {}
foreach key [array names row_level] {
  lappend spare_rows $row_level($key)
}
set spare_rows [lsort -real -index 0 $spare_rows]

array unset spare_occupied
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] == "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend spare_occupied([format %.3f [spare_um [$box yMin]]]) \
    [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
}

# Cells of one row from x on, each at the next free site that no fixed
# cell takes; returns their left edges, or nothing where one does not fit
proc spare_row_fit {row x widths boxes} {
  global spare_occupied
  lassign $row y0 y1 site orient segments
  set key [format %.3f $y0]
  set taken [expr {[info exists spare_occupied($key)] ? $spare_occupied($key) : {}}]
  set segment {}
  foreach span $segments {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set segment $span
    }
  }
  if {$segment == {}} {
    return {}
  }
  lassign $segment row_left row_right
  set cursor [expr {$row_left + ceil(($x - $row_left) / $site - 1e-6) * $site}]
  set lefts {}
  foreach width $widths {
    for {set guard 0} {$guard < 64} {incr guard} {
      set moved 0
      foreach span $taken {
        lassign $span s0 s1
        if {$cursor < $s1 - 1e-6 && $cursor + $width > $s0 + 1e-6} {
          set cursor [expr {$row_left + ceil(($s1 - $row_left) / $site - 1e-6) * $site}]
          set moved 1
        }
      }
      if {!$moved} {
        break
      }
    }
    set right [expr {$cursor + $width}]
    if {$right > $row_right + 1e-6 || [spare_blocked $cursor $y0 $right $y1]} {
      return {}
    }
    set inside 0
    foreach box $boxes {
      lassign $box b0 c0 b1 c1
      if {$cursor >= $b0 - 1e-6 && $right <= $b1 + 1e-6 && $y0 >= $c0 - 1e-6 && $y1 <= $c1 + 1e-6} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return {}
    }
    lappend lefts $cursor
    set cursor $right
  }
  return $lefts
}

# Offsets in rows and half-micron steps, nearest first by Manhattan
# distance, within 16 um up or down and 32 um left or right
global spare_offsets
set spare_offsets {}
for {set row_step -60} {$row_step <= 60} {incr row_step} {
  for {set x_step -60} {$x_step <= 60} {incr x_step} {
    lappend spare_offsets [list [expr {abs($row_step) * 0.27 + abs($x_step) * 0.54}] $row_step $x_step]
  }
}
set spare_offsets [lsort -real -index 0 $spare_offsets]

# Adjacent rows near (x, y) that take the lines of cells, one a row,
# nearest first; returns each line's row and the left edges of its cells
proc spare_slot {x y lines boxes} {
  global spare_rows spare_offsets
  set count [llength $spare_rows]
  set line_count [llength $lines]
  set nearest 0
  set best 1e9
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {abs([lindex $spare_rows $index 0] + 0.135 * $line_count - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set span 0.0
  foreach line $lines {
    set span [expr {max($span, [tcl::mathop::+ {*}$line])}]
  }
  foreach offset $spare_offsets {
    lassign $offset cost row_step x_step
    set first [expr {$nearest + $row_step}]
    if {$first < 0 || $first + $line_count > $count} {
      continue
    }
    set left [expr {$x - $span / 2 + $x_step * 0.54}]
    set placement {}
    for {set line 0} {$line < $line_count} {incr line} {
      set row [lindex $spare_rows [expr {$first + $line}]]
      if {$line > 0 && abs([lindex $row 0] - [lindex $spare_rows [expr {$first + $line - 1}] 1]) > 1e-3} {
        set placement {}
        break
      }
      set lefts [spare_row_fit $row $left [lindex $lines $line] $boxes]
      if {$lefts == {}} {
        set placement {}
        break
      }
      lappend placement [list $row $lefts]
    }
    if {$placement != {}} {
      return $placement
    }
  }
  return {}
}

proc spare_take {row lefts widths} {
  global spare_occupied
  set key [format %.3f [lindex $row 0]]
  foreach left $lefts width $widths {
    lappend spare_occupied($key) [list $left [expr {$left + $width}]]
  }
}

proc spare_width {master} {
  return [spare_um [[[ord::get_db] findMaster $master] getWidth]]
}

# -------------------------------------------------------------------------
#  Fences and their logic
# -------------------------------------------------------------------------

set fences {}
set fenced_cells 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region == "NULL"} {
    continue
  }
  set name [$group getName]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  set cells [llength [$group getInsts]]
  set fence_boxes($name) $boxes
  set fence_group($name) $group
  set fence_cells($name) $cells
  incr fenced_cells $cells
  lappend fences $name
}
if {[llength $fences] == 0} {
  utl::error FLW 821 "No placement fences to put spare groups in"
}

# Points of each fence that logic can take, every 1.08 um along every
# fourth row, each marked where a group can stand too
foreach name $fences {
  set points($name) {}
  foreach row $spare_rows {
    lassign $row y0 y1 site orient segments
    if {int(round($y0 / 0.27)) % 4 != 0} {
      continue
    }
    set y [expr {($y0 + $y1) / 2}]
    foreach box $fence_boxes($name) {
      lassign $box b0 c0 b1 c1
      if {$y < $c0 || $y > $c1} {
        continue
      }
      foreach segment $segments {
        lassign $segment row_left row_right
        for {set x [expr {max($b0, $row_left) + 0.54}]} {$x < min($b1, $row_right)} {set x [expr {$x + 1.08}]} {
          if {![spare_blocked [expr {$x - 0.27}] $y0 [expr {$x + 0.27}] $y1 hard]} {
            lappend points($name) [list $x $y [expr {![spare_blocked [expr {$x - 0.27}] $y0 [expr {$x + 0.27}] $y1]}]]
          }
        }
      }
    }
  }
}

# -------------------------------------------------------------------------
#  Anchors at the units' registers
# -------------------------------------------------------------------------

# Register slave, distributor, report unit, and each lane's control and
# filter, by the names that synthesis keeps on registers
set anchor_units {
  regs        regs        {^u_regs[./]}                                                  {}
  distributor distributor {^u_distributor[./]}                                          {}
  report      report      {^u_report[./]}                                               {}
}
foreach lane {0 1 2 3} {
  lappend anchor_units lane$lane "lane$lane control" "^g_lane\\\\?\\\[$lane\\\\?\\\]\[./\]u_lane\[./\]" \
    {u_filter|u_peak|u_assoc|g_shallow|g_buffer}
  lappend anchor_units lane$lane "lane$lane filter" "^g_lane\\\\?\\\[$lane\\\\?\\\]\[./\]u_lane\[./\]u_filter\[./\]" {}
}
foreach {fence label pattern excluded} $anchor_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE" || [$inst findITerm SI] == "NULL"} {
      continue
    }
    set name [$inst getName]
    if {![regexp $pattern $name]} {
      continue
    }
    if {$excluded != {} && [regexp "u_lane\[./\]($excluded)" $name]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 822 "No registers for the spare anchor $label"
  }
  lappend anchors($fence) [list $label [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# -------------------------------------------------------------------------
#  Groups
# -------------------------------------------------------------------------

# The flops, clock gate and ties take one row and the gates the next, in
# the order of SPARE_GATES, which puts the slow gates in the middle
set flop_line [list [list $tie_master tie] [list $gate_master clock_gate]]
for {set index 0} {$index < $flop_count} {incr index} {
  lappend flop_line [list $flop_master flop_$index]
}
set gate_line {}
foreach item $gate_types {
  lassign $item master type count
  for {set index 0} {$index < $count} {incr index} {
    switch $type {
      tiehi - tielo { lappend flop_line [list $master ${type}_$index] }
      default       { lappend gate_line [list $master ${type}_$index] }
    }
  }
}
# In a narrow fence each line takes two rows
set half_flops [expr {([llength $flop_line] + 1) / 2}]
set half_gates [expr {([llength $gate_line] + 1) / 2}]
set line_variants [list [list $flop_line $gate_line] \
  [list [lrange $flop_line 0 [expr {$half_flops - 1}]] [lrange $flop_line $half_flops end] \
        [lrange $gate_line 0 [expr {$half_gates - 1}]] [lrange $gate_line $half_gates end]]]
set width_variants [lmap lines $line_variants {
  lmap line $lines { lmap item $line { spare_width [lindex $item 0] } }
}]

set core_clock [[$block findBTerm core_clk] getNet]
set fabric_clock [[$block findBTerm fab_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# The spare gates open outside test mode, so that each spare flop loads
# its tied 0 on every functional edge: the sign-off equivalence pairs
# registers one to one and cannot decide a register that never loads. The
# test enable takes test_mode inverted, through one inverter for every
# group, and the enable takes scan_en, which opens the gate in shift; in
# capture it stays closed. The timer stops the clock of a gate whose enable
# is a constant 0 whatever its test enable does, so the switching scan_en
# goes on the enable pin, which keeps the spare flops timed in shift.
set test_mode [[$block findBTerm test_mode] getNet]
set functional [odb::dbNet_create $block test_mode_inverted]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] test_mode_inverter]
[$inverter findITerm A] connect $test_mode
[$inverter findITerm Y] connect $functional
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
$inverter setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
$inverter setPlacementStatus PLACED

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 823 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# One group at (x, y) of a fence: placed, locked, kept, tied and clocked
proc spare_group {fence index x y {clock_port ""}} {
  upvar line_variants line_variants width_variants width_variants fence_boxes fence_boxes fence_group fence_group \
    core_clock core_clock fabric_clock fabric_clock scan_enable scan_enable functional functional \
    block block db db
  set placement {}
  foreach lines $line_variants line_widths $width_variants {
    set placement [spare_slot $x $y $line_widths $fence_boxes($fence)]
    if {$placement != {}} {
      break
    }
  }
  if {$placement == {}} {
    return {}
  }
  set prefix [format "spare_%s_%02d" $fence $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set clock [odb::dbNet_create $block ${prefix}_clock]
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach line $lines widths $line_widths slot $placement {
    lassign $slot row lefts
    lassign $row y0 y1 site orient
    spare_take $row $lefts $widths
    foreach item $line left $lefts width $widths {
      lassign $item master_name role
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation [spare_dbu_of $left] [spare_dbu_of $y0]
      $inst setPlacementStatus LOCKED
      $fence_group($fence) addInst $inst
      set sum_x [expr {$sum_x + $left + $width / 2}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
      incr cells
      switch -glob $role {
        tie        { spare_connect $inst L $low; $inst setDoNotTouch 1 }
        clock_gate {
          if {$clock_port == ""} {
            set clock_port [expr {$fence == "regs" ? "fab_clk" : "core_clk"}]
          }
          spare_connect $inst CLK [expr {$clock_port == "fab_clk" ? $fabric_clock : $core_clock}]
          spare_connect $inst ENA $scan_enable
          spare_connect $inst SE $functional
          spare_connect $inst GCLK $clock
        }
        flop_* {
          spare_connect $inst CLK $clock
          spare_connect $inst D $low
          spare_connect $inst SE $scan_enable
        }
        default {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL"} {
              $iterm connect $low
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
  }
  $low setDoNotTouch 1
  return [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
}

# Nearest centre of every free point, the farthest distance and its point
proc spare_assign {points centres} {
  set owners {}
  set worst -1.0
  set far 0
  set index 0
  foreach point $points {
    lassign $point px py
    set best 1e9
    set owner 0
    set number 0
    foreach centre $centres {
      set distance [expr {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
        set owner $number
      }
      incr number
    }
    lappend owners $owner
    if {$best > $worst} {
      set worst $best
      set far $index
    }
    incr index
  }
  return [list $owners $worst $far]
}

# The point nearest (x, y) where a group can stand
proc spare_site_near {points x y} {
  set best 1e9
  set found {}
  foreach point $points {
    lassign $point px py site
    if {$site && abs($px - $x) + abs($py - $y) < $best} {
      set best [expr {abs($px - $x) + abs($py - $y)}]
      set found $point
    }
  }
  return $found
}

# Every centre after the anchors moves to the free point of its cluster
# nearest the point that minimizes the cluster's farthest Manhattan
# distance, which is the middle of its extent along both diagonals
proc spare_refine {points centres anchored rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [spare_assign $points $centres] owners
    array unset extent
    foreach point $points owner $owners {
      lassign $point px py
      set u [expr {$px + $py}]
      set v [expr {$px - $py}]
      if {![info exists extent($owner)]} {
        set extent($owner) [list $u $v $u $v]
      } else {
        lassign $extent($owner) u0 v0 u1 v1
        set extent($owner) [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] \
          [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
      }
    }
    array unset target
    array unset best
    foreach owner [array names extent] {
      if {$owner >= $anchored} {
        lassign $extent($owner) u0 v0 u1 v1
        set u [expr {($u0 + $u1) / 2}]
        set v [expr {($v0 + $v1) / 2}]
        set target($owner) [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
      }
    }
    foreach point $points owner $owners {
      if {![info exists target($owner)]} {
        continue
      }
      lassign $point px py site
      if {!$site} {
        continue
      }
      lassign $target($owner) tx ty
      set distance [expr {abs($px - $tx) + abs($py - $ty)}]
      if {![info exists best($owner)] || $distance < [lindex $best($owner) 0]} {
        set best($owner) [list $distance $point]
      }
    }
    set moved 0
    foreach owner [array names best] {
      set point [lindex $best($owner) 1]
      if {$point != [lindex $centres $owner]} {
        lset centres $owner $point
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return $centres
}

# Groups per fence in proportion to its logic: the anchors first, then
# each further group at the free point farthest from those so far, all
# refined, then more where a free point is still beyond the reach
set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record "# Spare groups of flow/spares.tcl: fence, group, centre, what placed it"
puts $record "fence\tgroup\tx\ty\treason"
puts [format "%-12s %7s %6s %7s %6s %6s %8s %8s" Fence Cells Share Planned Groups Extra "Plan um" "Placed"]
set total_groups 0
foreach fence $fences {
  set share [expr {double($fence_cells($fence)) / $fenced_cells}]
  set wanted [expr {max(1, int(round($planned * $share)))}]
  set centres {}
  set reasons {}
  if {[info exists anchors($fence)]} {
    foreach anchor $anchors($fence) {
      lassign $anchor label x y
      lappend centres [list $x $y]
      lappend reasons $label
    }
  }
  set anchored [llength $centres]
  while {[llength $centres] < $wanted} {
    lassign [spare_assign $points($fence) $centres] owners worst far
    lappend centres [spare_site_near $points($fence) {*}[lrange [lindex $points($fence) $far] 0 1]]
    lappend reasons farthest
  }
  set centres [spare_refine $points($fence) $centres $anchored 8]
  set extra 0
  while {1} {
    lassign [spare_assign $points($fence) $centres] owners worst far
    if {$worst <= $reach} {
      break
    }
    set site [spare_site_near $points($fence) {*}[lrange [lindex $points($fence) $far] 0 1]]
    if {[lsearch -exact $centres $site] >= 0} {
      utl::warn FLW 827 "[format %.1f $worst] um from a group in $fence, where no group can stand nearer"
      break
    }
    lappend centres $site
    lappend reasons reach
    incr extra
    set centres [spare_refine $points($fence) $centres $anchored 4]
  }
  set plan_worst $worst

  set placed {}
  set index 0
  foreach centre $centres reason $reasons {
    lassign $centre x y
    set group_centre [spare_group $fence $index $x $y]
    if {$group_centre == {}} {
      utl::error FLW 824 "No room for a spare group in $fence near ($x, $y)"
    }
    lappend placed $group_centre
    puts $record [format "%s\t%02d\t%.2f\t%.2f\t%s" $fence $index {*}$group_centre $reason]
    incr index
  }
  while {1} {
    lassign [spare_assign $points($fence) $placed] owners worst far
    if {$worst <= $reach} {
      break
    }
    if {$extra > 60} {
      utl::warn FLW 828 "[format %.1f $worst] um from a placed group in $fence after 60 more groups"
      break
    }
    lassign [spare_site_near $points($fence) {*}[lrange [lindex $points($fence) $far] 0 1]] x y
    set group_centre [spare_group $fence $index $x $y]
    if {$group_centre == {}} {
      utl::error FLW 824 "No room for a spare group in $fence near ($x, $y)"
    }
    lappend placed $group_centre
    puts $record [format "%s\t%02d\t%.2f\t%.2f\t%s" $fence $index {*}$group_centre "placed reach"]
    incr index
    incr extra
  }
  incr total_groups $index
  set next_index($fence) $index
  foreach centre $placed {
    lappend flop_centres([expr {$fence == "regs" ? "fab_clk" : "core_clk"}]) $centre
  }
  puts [format "%-12s %7d %6.3f %7d %6d %6d %8.1f %8.1f" $fence $fence_cells($fence) $share $wanted \
    $index $extra $plan_worst $worst]
}

# Clock port of a register, through buffers and clock gates
proc spare_clock_of {net} {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input != "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# The register slave's fence holds the core side of the crossings too.
# Its core_clk registers beyond the reach of a core_clk spare flop get a
# core_clk group in the fence, the farthest first. The fence is a narrow
# band along the left edge, along which detailed placement moved one of
# them 3.5 um further from its group, so these groups stand 3 um nearer.
set clock_reach [expr {$reach - 3.0}]
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL" || [string match spare_* [$inst getName]] || [$inst getGroup] == "NULL" ||
      [[$inst getGroup] getName] != "regs"} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [spare_clock_of [[$inst findITerm CLK] getNet]] [[$inst getGroup] getName]]
}
for {set added 0} {$added < 20} {incr added} {
  set worst 0.0
  set far {}
  foreach register $registers {
    lassign $register x y clock fence
    set best 1e9
    foreach centre [expr {[info exists flop_centres($clock)] ? $flop_centres($clock) : {}}] {
      set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$best > $clock_reach && $best > $worst} {
      set worst $best
      set far $register
    }
  }
  if {$far == {}} {
    break
  }
  lassign $far x y clock fence
  lassign [spare_site_near $points($fence) $x $y] site_x site_y
  if {abs($site_x - $x) + abs($site_y - $y) > $clock_reach} {
    utl::warn FLW 829 "No $clock group can stand within the reach of a register at ([format %.1f $x], [format %.1f $y])"
    break
  }
  set index $next_index($fence)
  set group_centre [spare_group $fence $index $site_x $site_y $clock]
  if {$group_centre == {}} {
    utl::error FLW 824 "No room for a $clock spare group in $fence near ($x, $y)"
  }
  lappend flop_centres($clock) $group_centre
  puts $record [format "%s\t%02d\t%.2f\t%.2f\t%s" $fence $index {*}$group_centre "$clock register reach"]
  puts [format "A %s group in %s for a register %.1f um from a spare flop of its clock" $clock $fence $worst]
  incr next_index($fence)
  incr total_groups
}
close $record
puts "Spare groups: $total_groups"

# Fence outlines for the spare check, since the fences are gone once the
# clock tree is built
set outline [open $::env(RESULTS_DIR)/spare_fences.tsv w]
puts $outline "# Placement fences at the first global placement, from flow/spares.tcl"
puts $outline "fence\tx0\ty0\tx1\ty1"
foreach fence $fences {
  foreach box $fence_boxes($fence) {
    puts $outline [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $fence {*}$box]
  }
}
close $outline

# -------------------------------------------------------------------------
#  Revision ties
# -------------------------------------------------------------------------

# Each revision bit's tie and a tie of the other value side by side in
# one row, near where the placer put the bit, both locked and kept
set revision_bits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {g_revision\\?\[([0-9]+)\\?\][./]u_bit[./]g_(high|low)[./]u_revision_tie$} $name -> bit level]} {
    continue
  }
  set value_master [[$inst getMaster] getName]
  set other_master [string map [expr {$level == "high" ? {TIEHI TIELO} : {TIELO TIEHI}}] $value_master]
  set box [$inst getBBox]
  set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set group [$inst getGroup]
  set fence [expr {$group == "NULL" ? "" : [$group getName]}]
  set boxes [expr {$fence == "" ? [list [list 0 0 1e6 1e6]] : $fence_boxes($fence)}]
  set widths [list [spare_width $value_master] [spare_width $other_master]]
  set placement [spare_slot $x $y [list $widths] $boxes]
  if {$placement == {}} {
    utl::error FLW 825 "No room for revision bit $bit near ($x, $y)"
  }
  lassign [lindex $placement 0] row lefts
  spare_take $row $lefts $widths
  set other [odb::dbInst_create $block [$db findMaster $other_master] spare_revision_$bit]
  if {$group != "NULL"} {
    $group addInst $other
  }
  foreach cell [list $inst $other] left $lefts {
    $cell setOrient [lindex $row 3]
    $cell setLocation [spare_dbu_of $left] [spare_dbu_of [lindex $row 0]]
    $cell setPlacementStatus LOCKED
    $cell setDoNotTouch 1
  }
  [[$inst findITerm [expr {$level == "high" ? "H" : "L"}]] getNet] setDoNotTouch 1
  incr revision_bits
}
if {$revision_bits != 8} {
  utl::error FLW 826 "$revision_bits revision bits found, not 8"
}
puts "Revision bits with a tie of the other value beside them: $revision_bits"

global_connect
