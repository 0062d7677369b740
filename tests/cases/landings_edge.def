VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN landings_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 2160 N DO 37 BY 1 STEP 54 0 ;
TRACKS X 16 DO 11 STEP 192 LAYER M7 ;
TRACKS X 80 DO 10 STEP 192 LAYER M7 ;
COMPONENTS 1 ;
    - u0 BUFx2_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 10000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( 208 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( 208 16200 ) N
      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( 592 20250 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M7 RECT ( 128 0 ) ( 160 21600 ) ;
    - LAYER M7 RECT ( 320 0 ) ( 352 21600 ) ;
    - LAYER M7 RECT ( 512 0 ) ( 544 21600 ) ;
    - LAYER M7 RECT ( 704 0 ) ( 736 21600 ) ;
    - LAYER M7 RECT ( 896 0 ) ( 928 21600 ) ;
    - LAYER M7 RECT ( 1088 0 ) ( 1120 21600 ) ;
    - LAYER M7 RECT ( 1280 0 ) ( 1312 21600 ) ;
    - LAYER M7 RECT ( 1472 0 ) ( 1504 21600 ) ;
    - LAYER M7 RECT ( 1664 0 ) ( 1696 21600 ) ;
    - LAYER M7 RECT ( 1856 0 ) ( 1888 21600 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 544 + SHAPE STRIPE ( 100 5400 ) ( 1900 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 100 16200 ) ( 1900 16200 )
      NEW M6 544 + SHAPE STRIPE ( 100 20250 ) ( 1900 20250 ) ;
END SPECIALNETS
END DESIGN
