VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _100_ AND2x2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 2160 2160 ) N ;
    - rebuffer1 BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 4320 2160 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 16200 2160 ) N ;
END COMPONENTS
NETS 3 ;
    - _010_ ( _100_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( _101_ A ) + USE SIGNAL ;
