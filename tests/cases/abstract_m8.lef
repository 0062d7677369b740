# Case for scripts/check_abstract.py: abstract_pass.lef with an obstruction on M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tme
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tme 0 0 ;
  SIZE 10.8 BY 5.4 ;
  SITE asap7sc7p5t ;
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 0 3 0.084 ;
    END
  END ahb_hsel
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.032 -0.12 4.056 0.12 ;
    END
  END core_clk
  PIN dma_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.716 1.968 10.8 1.992 ;
    END
  END dma_tvalid
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.968 0.084 1.992 ;
    END
  END hdr_valid
  PIN pl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.008 0.084 1.032 ;
    END
  END pl_valid
  PIN post_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 5.316 5.016 5.4 ;
    END
  END post_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.716 1.008 10.8 1.032 ;
    END
  END rsp_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.008 0 7.032 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.104 0 7.128 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3.904 0.936 3.936 2.664 ;
        RECT 7.36 0.936 7.392 2.664 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.032 2.736 4.064 4.464 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M2 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M3 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M4 ;
      RECT 0 0 10.8 0.984 ;
      RECT 0 1.056 10.8 1.944 ;
      RECT 0 2.016 10.8 5.4 ;
      RECT 0.108 0.984 10.692 1.056 ;
      RECT 0.108 1.944 10.692 2.016 ;
    LAYER M5 ;
      RECT 0 0 2.952 0.108 ;
      RECT 0 0.108 4.008 0.144 ;
      RECT 0 0.144 10.8 5.292 ;
      RECT 0 5.292 4.968 5.4 ;
      RECT 3.024 0 4.008 0.108 ;
      RECT 4.08 0 6.984 0.108 ;
      RECT 4.08 0.108 10.8 0.144 ;
      RECT 5.04 5.292 10.8 5.4 ;
      RECT 7.056 0 7.08 0.108 ;
      RECT 7.152 0 10.8 0.108 ;
    LAYER M6 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M7 ;
      RECT 0 0 0.096 5.4 ;
      RECT 0.192 0 0.288 5.4 ;
      RECT 0.384 0 0.48 5.4 ;
      RECT 0.576 0 0.672 5.4 ;
      RECT 0.768 0 0.864 5.4 ;
      RECT 0.96 0 1.056 5.4 ;
      RECT 1.152 0 1.248 5.4 ;
      RECT 1.344 0 1.44 5.4 ;
      RECT 1.536 0 1.632 5.4 ;
      RECT 1.728 0 1.824 5.4 ;
      RECT 1.92 0 2.016 5.4 ;
      RECT 2.112 0 2.208 5.4 ;
      RECT 2.304 0 2.4 5.4 ;
      RECT 2.496 0 2.592 5.4 ;
      RECT 2.688 0 2.784 5.4 ;
      RECT 2.88 0 2.976 5.4 ;
      RECT 3.072 0 3.168 5.4 ;
      RECT 3.264 0 3.36 5.4 ;
      RECT 3.456 0 3.552 5.4 ;
      RECT 3.648 0 3.744 5.4 ;
      RECT 3.84 0 3.936 0.904 ;
      RECT 3.84 0.904 3.872 2.696 ;
      RECT 3.84 2.696 3.936 5.4 ;
      RECT 4.032 0 4.128 2.704 ;
      RECT 4.032 4.496 4.128 5.4 ;
      RECT 4.096 2.704 4.128 4.496 ;
      RECT 4.224 0 4.32 5.4 ;
      RECT 4.416 0 4.512 5.4 ;
      RECT 4.608 0 4.704 5.4 ;
      RECT 4.8 0 4.896 5.4 ;
      RECT 4.992 0 5.088 5.4 ;
      RECT 5.184 0 5.28 5.4 ;
      RECT 5.376 0 5.472 5.4 ;
      RECT 5.568 0 5.664 5.4 ;
      RECT 5.76 0 5.856 5.4 ;
      RECT 5.952 0 6.048 5.4 ;
      RECT 6.144 0 6.24 5.4 ;
      RECT 6.336 0 6.432 5.4 ;
      RECT 6.528 0 6.624 5.4 ;
      RECT 6.72 0 6.816 5.4 ;
      RECT 6.912 0 7.008 5.4 ;
      RECT 7.104 0 7.2 5.4 ;
      RECT 7.296 0 7.392 0.904 ;
      RECT 7.296 0.904 7.328 2.696 ;
      RECT 7.296 2.696 7.392 5.4 ;
      RECT 7.488 0 7.584 5.4 ;
      RECT 7.68 0 7.776 5.4 ;
      RECT 7.872 0 7.968 5.4 ;
      RECT 8.064 0 8.16 5.4 ;
      RECT 8.256 0 8.352 5.4 ;
      RECT 8.448 0 8.544 5.4 ;
      RECT 8.64 0 8.736 5.4 ;
      RECT 8.832 0 8.928 5.4 ;
      RECT 9.024 0 9.12 5.4 ;
      RECT 9.216 0 9.312 5.4 ;
      RECT 9.408 0 9.504 5.4 ;
      RECT 9.6 0 9.696 5.4 ;
      RECT 9.792 0 9.888 5.4 ;
      RECT 9.984 0 10.08 5.4 ;
      RECT 10.176 0 10.272 5.4 ;
      RECT 10.368 0 10.464 5.4 ;
      RECT 10.56 0 10.656 5.4 ;
      RECT 10.752 0 10.8 5.4 ;
    LAYER M8 ;
      RECT 0 0 10.8 5.4 ;
  END
END tme

END LIBRARY
