# =========================================================================
#  pdn.tcl                            supply grid from rails to M9 pins
# =========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -------------------------------------------------------------------------
#  Core grid
# -------------------------------------------------------------------------

# The notch's routing obstructions keep every strap out of it. The M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 12.0 -offset 4.0

# Vias
# pdngen's default arrays between M6 and M7 and between M8 and M9 break the
# cut spacing of the rule deck, so those take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -------------------------------------------------------------------------
#  Memory grids
# -------------------------------------------------------------------------

# The macros' supply pins run across them on M4, under straps on M5 that
# reach the core grid's M6
set halo $::env(MACRO_HALO)
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
