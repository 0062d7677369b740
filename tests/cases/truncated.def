VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padding_pass ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - p1 AOI22xp5_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - i1 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - i2 INVx1_ASAP7_75t_L + PLACED ( 702 0 ) N ;
    - f1 FILLERxp5_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - p2 AOI22xp5_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - f2 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 0 ) N ;
    - d1 DECAPx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - i3 INVx1_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - p3 AOI22xp5_ASAP7_75t_SL + PLACED ( 5076 0 ) N ;
    - p4 SDFHx1_AS