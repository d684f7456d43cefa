VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdeq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 5 ;
    - partition_0 fakeram7_64x28 + FIXED ( 5000 5000 ) N ;
    - partition_1 fakeram7_64x28 + FIXED ( 39630 5000 ) N ;
    - taps_ram fakeram7_128x64 + FIXED ( 60000 5000 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 7160 ) N ;
END COMPONENTS
NETS 1 ;
    - stray_wire ( spine_buffer Y ) ( stray_buffer A )
      + ROUTED M2 ( 3000 8010 ) ( 25000 * ) ;
END NETS
END DESIGN
