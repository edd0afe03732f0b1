VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - gate_0 AND2x2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - gate_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - gate_2 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
