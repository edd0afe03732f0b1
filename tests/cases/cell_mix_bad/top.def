VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 10800 ) ;
COMPONENTS 4 ;
    - u_part0 bad_partition + FIXED ( 0 0 ) N ;
    - u_part1 bad_partition + FIXED ( 21600 0 ) FN ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 12960 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 14040 270 ) N ;
END COMPONENTS
END DESIGN
