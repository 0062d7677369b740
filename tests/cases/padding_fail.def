VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padding_fail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - p1 AOI22xp5_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - i1 INVx1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - i4 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - p4 SDFHx1_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
    - i5 INVx1_ASAP7_75t_R + PLACED ( 1566 270 ) FS ;
END COMPONENTS
END DESIGN
