# =========================================================================
#  floorplan_bad.def                  placed design that breaks the floorplan
# =========================================================================
# A cell, a row, a pin and a wire in the notch, the profile pin on the left
# edge, a report pin on M8, a macro turned by 90 degrees with no partner,
# no blockages or fences, and a chain that stops short of scan_out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trs_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 240000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 4380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 150120 N DO 4380 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 180000 180000 ) N ;
    - g_lane\[0\].u_lane.g_shallow.u_tap_a.u_macro fakeram_256x64 + FIXED ( 1080 150000 ) W ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - prof_valid + NET prof_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 50004 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -20 -120 ) ( 20 120 ) + FIXED ( 50000 120 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 200000 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 60012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 70020 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain ( first QN ) ( stray A ) + USE SIGNAL
      + ROUTED M8 ( 10000 10000 ) ( 180000 * ) NEW M8 ( 180000 10000 ) ( * 180000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - prof_valid ( PIN prof_valid ) + USE SIGNAL ;
END NETS
END DESIGN
