# ==============================================================================
# corr_part_outline.lef : partition outline for the channel case
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO corr_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 990.24 BY 1288.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 494.92 1288.26 495.12 1288.98 ;
    END
  END clk
END corr_part

END LIBRARY
