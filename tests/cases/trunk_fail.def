VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_fail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 3000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_root BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 500 0 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK
      + ROUTED M5 ( 500 48 ) ( 500 600 )
      NEW M5 ( 500 600 ) VIA56
      NEW M6 ( 500 600 ) ( 1188 600 )
      NEW M5 ( 1188 600 ) VIA56
      NEW M5 ( 1188 600 ) ( 1188 135 )
      NEW M4 ( 1188 135 ) VIA45 ;
    - root_net ( u_root Y ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M3 ( 1300 135 ) ( 1300 900 )
      NEW M4 ( 1300 900 ) ( 5500 900 )
      NEW M3 ( 5500 900 ) ( 5500 135 ) ;
    - gated_net ( u_gate GCLK ) ( f1 CLK ) + USE CLOCK
      + ROUTED M2 ( 6300 135 ) ( 7100 135 ) ;
END NETS
END DESIGN
