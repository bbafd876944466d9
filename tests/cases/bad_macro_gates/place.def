VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_bist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100540 60540 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 30240 N DO 1841 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - g_tile\[0\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 10000 38400 ) N ;
    - g_tile\[1\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 32000 38400 ) N ;
    - g_tile\[2\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 54000 38400 ) N ;
    - g_tile\[3\].u_seed.u_collar.u_sram.g_128x64.u_macro fakeram7_128x64 + FIXED ( 76000 38400 ) N ;
    - g_tile\[0\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 8000 30240 ) N ;
    - g_tile\[1\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - g_tile\[2\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 52000 30240 ) N ;
    - g_tile\[3\].u_seed.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 74000 30240 ) N ;
    - core_clock_macro_1 BUFx12f_ASAP7_75t_L + PLACED ( 31080 30240 ) N ;
    - g_tile\[2\].u_seed.u_collar.read_q DFFHQNx1_ASAP7_75t_L + PLACED ( 53080 30240 ) N ;
    - u_run_list.u_collar.u_sram.u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 75080 30240 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100540 30000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -30000 ) ( 800 30000 )
        + FIXED ( 50000 30270 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 540 20000 ) ( 100000 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 540 ) ( 50000 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 540 10000 ) ( 100000 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 40000 540 ) ( 40000 60000 ) ;
END SPECIALNETS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( g_tile\[0\].u_seed.u_collar.u_sram.u_clock_gate.u_icg CLK )
      ( g_tile\[1\].u_seed.u_collar.u_sram.u_clock_gate.u_icg CLK )
      ( g_tile\[2\].u_seed.u_collar.u_sram.u_clock_gate.u_icg CLK )
      ( g_tile\[3\].u_seed.u_collar.u_sram.u_clock_gate.u_icg CLK )
      ( u_run_list.u_collar.u_sram.u_clock_gate.u_icg CLK ) ( core_clock_macro_1 A ) + USE SIGNAL ;
    - g_tile\[0\].u_seed.u_collar.u_sram.macro_clk
      ( g_tile\[0\].u_seed.u_collar.u_sram.u_clock_gate.u_icg GCLK )
      ( g_tile\[0\].u_seed.u_collar.u_sram.g_128x64.u_macro clk ) + USE SIGNAL ;
    - g_tile\[1\].u_seed.u_collar.u_sram.macro_clk
      ( g_tile\[1\].u_seed.u_collar.u_sram.u_clock_gate.u_icg GCLK ) + USE SIGNAL ;
    - core_clock_macro_1_out ( core_clock_macro_1 Y )
      ( g_tile\[1\].u_seed.u_collar.u_sram.g_128x64.u_macro clk ) + USE SIGNAL ;
    - g_tile\[2\].u_seed.u_collar.u_sram.macro_clk
      ( g_tile\[2\].u_seed.u_collar.u_sram.u_clock_gate.u_icg GCLK )
      ( g_tile\[2\].u_seed.u_collar.u_sram.g_128x64.u_macro clk )
      ( g_tile\[2\].u_seed.u_collar.read_q CLK ) + USE SIGNAL ;
    - g_tile\[3\].u_seed.u_collar.u_sram.macro_clk
      ( g_tile\[3\].u_seed.u_collar.u_sram.u_clock_gate.u_icg GCLK ) + USE SIGNAL ;
    - u_run_list.u_collar.u_sram.macro_clk ( u_run_list.u_collar.u_sram.u_clock_gate.u_icg GCLK )
      ( g_tile\[3\].u_seed.u_collar.u_sram.g_128x64.u_macro clk ) + USE SIGNAL ;
END NETS
END DESIGN
