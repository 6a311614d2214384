# =========================================================================
#  layout_image.tcl                   picture of the placed or routed block
# =========================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -exit layout_image.tcl, with
# DEF_FILE, LEF_FILES and IMAGE_FILE set, IMAGE_WIRES=1 for the wires of
# the routed block, or IMAGE_MARK for cells to highlight without wires. The picture is drawn once the window is up, so the drawing sits
# in a procedure that gui::show runs.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Name prefix of each unit, taken from the design itself, with a single
# character wildcard for every backslash and bracket in it
proc unit_prefix {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^($pattern)" [$inst getName] -> prefix]} {
      return [regsub -all {[][\\*?]} $prefix "?"]
    }
  }
  return ""
}

proc draw_layout {} {
  set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]

  # Cells, macros and pins, with the top grid layer only
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # Routed block: signal and clock wires on M2 to M7 in the layer colours,
  # with neither the grid nor the unit colours over them
  if {$wires} {
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M9" visible false
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }

    gui::fit
    save_image -width 640 $::env(IMAGE_FILE)
    return
  }

  # Cells named by IMAGE_MARK patterns, each in colour 3 or the one that
  # follows it after an equals sign,
  # and the nets that it routed (IMAGE_NETS), over the area IMAGE_AREA
  # (x0 y0 x1 y1 in um) or the whole block
  if {[info exists ::env(IMAGE_MARK)]} {
    foreach pattern $::env(IMAGE_MARK) {
      set group 3
      regexp {^(.*)=([0-7])$} $pattern -> pattern group
      select -type Inst -name $pattern -highlight $group
    }
    if {[info exists ::env(IMAGE_NETS)]} {
      gui::set_display_controls "Nets/Signal" visible true
      gui::set_display_controls "Misc/Detailed view" visible true
      foreach layer {M1 M2 M3 M4} {
        gui::set_display_controls "Layers/$layer" visible true
      }
      foreach pattern $::env(IMAGE_NETS) {
        select -type Net -name $pattern -highlight 1
      }
    }
    gui::clear_selections
    gui::fit
    if {[info exists ::env(IMAGE_AREA)]} {
      save_image -area $::env(IMAGE_AREA) -width 640 $::env(IMAGE_FILE)
    } else {
      save_image -width 640 $::env(IMAGE_FILE)
    }
    return
  }

  # One colour for each unit, none shared by neighbours
  foreach {pattern group} {
    {g_lane\\?\[0\\?\][./]} 0  {g_lane\\?\[1\\?\][./]} 1  {g_lane\\?\[2\\?\][./]} 2
    {g_lane\\?\[3\\?\][./]} 3  {u_distributor[./]} 4  {u_report[./]} 7  {u_regs[./]} 6
  } {
    set prefix [unit_prefix $pattern]
    if {$prefix != ""} {
      select -type Inst -name "${prefix}*" -highlight $group
    }
  }
  gui::clear_selections

  gui::fit
  save_image -width 640 $::env(IMAGE_FILE)
}

gui::show draw_layout false
