VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 1 ;
    - tap_ram fakeram7_64x28 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
