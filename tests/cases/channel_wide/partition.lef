VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stand_in_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.8 ;
END stand_in_partition

END LIBRARY
