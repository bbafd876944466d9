VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100540 60540 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1833 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_fail_log_0.u_macro fakeram7_256x32 + FIXED ( 40000 16000 ) W ;
    - a_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - b_q DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
    - c_q DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 540 ) N ;
    - d_q DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 540 ) N ;
END COMPONENTS
END DESIGN
