VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_fail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS X 16 DO 11 STEP 192 LAYER M7 ;
TRACKS X 80 DO 10 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -16 -400 ) ( 16 400 ) + FIXED ( 208 1000 ) N ;
    - out + NET n1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -32 ) ( 16 32 ) + PLACED ( 528 1968 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 208 100 ) ( 208 1900 )
      NEW M6 0 + SHAPE STRIPE ( 208 500 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 336 500 ) VIA67 ;
END SPECIALNETS
NETS 2 ;
    - n1 ( PIN out ) + USE SIGNAL
      + ROUTED M7 ( 272 100 ) ( 272 1500 )
      NEW M6 ( 272 100 ) VIA67
      NEW M7 ( 208 1700 ) ( 272 1700 )
      NEW M7 ( 80 200 ) ( 80 900 )
      NEW M7 ( 144 1000 ) ( 144 1200 ) ;
    - n2 + USE SIGNAL
      + ROUTED M7 ( 112 300 ) ( 112 800 ) ;
END NETS
END DESIGN
