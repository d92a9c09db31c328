VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - clkbuf_0_core_clock_port BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 4320 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 2160 ) N ;
