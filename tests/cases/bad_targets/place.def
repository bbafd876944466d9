VERSION 5.8 ;
DESIGN bad_targets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_logic_a INVx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_logic_b NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_logic_c DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
END COMPONENTS
END DESIGN
