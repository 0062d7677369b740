VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 FS DO 120 BY 1 STEP 54 0 ;
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( 3920 1800 ) N
      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( 7376 1800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( -16 -864 ) ( 16 864 ) + FIXED ( 4048 3600 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2988 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 4044 0 ) N ;
    - dma_tvalid + NET dma_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 10758 1980 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 1980 ) N ;
    - pl_valid + NET pl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 1020 ) N ;
    - post_valid + NET post_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5004 5358 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 10758 1020 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7020 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7116 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 3920 936 ) ( 3920 2664 )
      NEW M7 32 + SHAPE STRIPE ( 7376 936 ) ( 7376 2664 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 4048 2736 ) ( 4048 4464 ) ;
END SPECIALNETS
NETS 2 ;
    - hdr_valid ( PIN hdr_valid ) + USE SIGNAL
      + ROUTED M4 ( 42 1980 ) ( 208 1980 )
      NEW M7 ( 208 500 ) ( 208 4500 ) ;
    - dma_tvalid ( PIN dma_tvalid ) + USE SIGNAL
      + ROUTED M7 ( 10640 300 ) ( 10640 5000 ) ;
END NETS
END DESIGN
