VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100540 21060 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 10260 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 19980 N DO 1841 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - a_q DFFHQNx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
