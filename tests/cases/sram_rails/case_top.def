VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 1 ;
    - partition_0 case_part + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
