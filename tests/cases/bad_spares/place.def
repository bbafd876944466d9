VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100540 21060 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 10260 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 19980 N DO 1841 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - a_q SDFHx1_ASAP7_75t_L + PLACED ( 5022 540 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 16200 10260 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 17550 10260 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 17874 10260 ) N ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 18036 10260 ) N ;
    - spare_c02_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 82188 10260 ) N ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 83538 10260 ) N ;
    - spare_c02_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 83862 10260 ) N ;
    - spare_c09_inv_0 INVx2_ASAP7_75t_L + FIXED ( 60048 10260 ) N ;
    - u_tap.u_version.u_version_0 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 19980 ) N ;
    - u_tap.u_version.u_spare_0 TIELOx1_ASAP7_75t_L + FIXED ( 1242 19980 ) N ;
    - u_tap.u_version.u_version_1 TIEHIx1_ASAP7_75t_L + FIXED ( 1404 19980 ) N ;
    - u_tap.u_version.u_spare_1 TIELOx1_ASAP7_75t_L + FIXED ( 1566 19980 ) N ;
    - u_tap.u_version.u_version_2 TIELOx1_ASAP7_75t_L + FIXED ( 1728 19980 ) N ;
    - u_tap.u_version.u_spare_2 TIEHIx1_ASAP7_75t_L + FIXED ( 1890 19980 ) N ;
    - u_tap.u_version.u_version_3 TIELOx1_ASAP7_75t_L + FIXED ( 2052 19980 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 6000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 50000 10530 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 540 10530 ) ( 100000 10530 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 540 ) ( 50000 20520 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 540 5000 ) ( 100000 5000 )
      NEW M9 1600 + SHAPE STRIPE ( 40000 540 ) ( 40000 20520 ) ;
END SPECIALNETS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( a_q CLK ) ( spare_c00_flop_0 CLK ) ( spare_c02_flop_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( a_q SI ) + USE SIGNAL ;
    - a_out ( a_q QN ) ( spare_c02_flop_0 SI ) + USE SIGNAL ;
    - spare_out ( spare_c02_flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_c00_low ( spare_c00_tielo_0 L ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SI ) ( spare_c00_flop_0 SE )
      ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) + USE SIGNAL ;
    - spare_c02_low ( spare_c02_tielo_0 L ) ( spare_c02_flop_0 D ) ( spare_c02_flop_0 SE )
      ( spare_c02_nand2_0 A ) ( spare_c02_nand2_0 B ) + USE SIGNAL ;
    - u_tap.version[0] ( u_tap.u_version.u_version_0 H ) + USE SIGNAL ;
    - u_tap.version[1] ( u_tap.u_version.u_version_1 H ) + USE SIGNAL ;
END NETS
END DESIGN
