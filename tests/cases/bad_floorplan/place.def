VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100540 60540 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1833 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 32400 20250 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_fail_log_0.u_macro fakeram7_256x32 + FIXED ( 40000 16000 ) W ;
    - a_q SDFHx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - b_q SDFHx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
    - c_q SDFHx1_ASAP7_75t_L + PLACED ( 5000 540 ) N ;
    - d_q SDFHx1_ASAP7_75t_L + PLACED ( 7000 540 ) N ;
END COMPONENTS
PINS 9 ;
    - mt_ce[0] + NET mt_ce[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 30000 ) N ;
    - lt_se[0] + NET lt_se[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 20000 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 11000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 12000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 13000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -30000 ) ( 800 30000 )
        + FIXED ( 50000 30270 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 100000 540 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 540 ) ( 50000 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 100000 810 ) ;
END SPECIALNETS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( a_q CLK ) ( b_q CLK ) ( c_q CLK ) + USE SIGNAL ;
    - clk_fabric ( PIN clk_fabric ) ( d_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( a_q SI ) + USE SIGNAL ;
    - a_out ( a_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b_q SI ) + USE SIGNAL ;
    - b_out ( b_q QN ) ( c_q SI ) + USE SIGNAL ;
    - c_out ( c_q QN ) ( d_q SI ) + USE SIGNAL ;
    - d_out ( d_q QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - mt_ce[0] ( PIN mt_ce[0] ) + USE SIGNAL + ROUTED M9 ( 1000 1000 ) ( 2000 * ) ;
END NETS
END DESIGN
