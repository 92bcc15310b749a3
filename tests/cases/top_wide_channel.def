# ==============================================================================
# top_wide_channel.def : partitions 40 um apart between u_part1 and u_part2
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN forth_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4131360 1874880 ) ;
COMPONENTS 4 ;
    - u_part0 corr_part + FIXED ( 47680 67560 ) N ;
    - u_part1 corr_part + FIXED ( 1062920 67560 ) N ;
    - u_part2 corr_part + FIXED ( 2093160 67560 ) N ;
    - u_part3 corr_part + FIXED ( 3108400 67560 ) N ;
END COMPONENTS
END DESIGN
