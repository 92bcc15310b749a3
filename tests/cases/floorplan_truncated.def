VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 720960 7560 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 720960 11340 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 980000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_code_even RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 780000 ) N ;
    - u_code_odd RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 560000 ) N ;
    - u_acc_i RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 7680 330000 ) N ;
    - u_acc_q RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 7680 100000 ) FS ;
    - u_first sg13g2_sdfrbp_1 + PLACED ( 720960 7560 ) N ;
    - u_second sg13g2_sdfrbp_1 + PLACED ( 760960 7560 ) N ;
    - u_loose sg13g2_sdfrbp_1 + PLACED ( 800960 7560 ) N ;
    - u_plain sg13g2_dfrbp_1 + PLACED ( 840960 7560 ) N ;
    - u_near sg13g2_buf_1 + PLACED ( 400320 980000 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 300000 1000000 ) S ;
    - dump_valid + NET dump_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 600000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 700000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 710000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 720000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 730000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M