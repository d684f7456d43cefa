VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdeq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 4 ;
    - partition_0 fakeram7_64x28 + FIXED ( 5000 5000 ) N ;
    - partition_1 fakeram7_64x28 + FIXED ( 39630 5000 ) N ;
    - taps_ram fakeram7_128x64 + FIXED ( 60000 5000 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
END DESIGN
