VERSION 5.8 ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 10800 ) ;
COMPONENTS 4 ;
    - u_part0 bad_partition + FIXED ( 0 0 ) N ;
    - u_part1 bad_partition + FIXED ( 10800 0 ) N ;
    - u_part2 bad_partition + FIXED ( 21600 0 ) FN ;
    - u_part3 bad_partition + FIXED ( 32400 0 ) FN ;
END COMPONENTS
END DESIGN
