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
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 740000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 750000 0 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -900 -900 ) ( 900 900 )
        + PLACED ( 0 900000 ) E ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -130 ) ( 130 130 )
        + PLACED ( 1000000 500000 ) W ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ( u_loose CLK ) ( u_plain CLK ) ;
    - scan_en ( PIN scan_en ) ( u_first SCE ) ( u_second SCE ) ( u_loose SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) ;
    - chain_0_1 ( u_first Q ) ( u_second SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second Q ) ;
    - dump_valid ( PIN dump_valid ) ( u_plain Q ) ;
    - ring_in_valid ( PIN ring_in_valid ) ( u_near A ) ;
    - debug_out ( PIN debug_out ) ( u_near X ) ;
    - high_wire ( u_loose Q ) ( u_plain D )
      + ROUTED TopMetal1 ( 801000 9000 ) ( 841000 * ) ;
END NETS
END DESIGN
