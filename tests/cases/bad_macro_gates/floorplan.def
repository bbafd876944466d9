VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100540 60540 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 30240 N DO 1841 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - g_tile\[0\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 10000 38400 ) N ;
    - g_tile\[1\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 32000 38400 ) N ;
    - g_tile\[2\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 54000 38400 ) N ;
    - g_tile\[3\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 76000 38400 ) N ;
    - g_tile\[0\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L ;
    - g_tile\[1\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L ;
    - g_tile\[2\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L ;
    - g_tile\[3\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L ;
    - g_tile\[2\].u_seed.u_collar.read_q DFFHQNx1_ASAP7_75t_L ;
    - u_run_list.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
