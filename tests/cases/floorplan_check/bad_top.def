VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdeq_top_p8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 610000 321300 ) ;
COMPONENTS 10 ;
    - top.partition[0].part fdeq_part + FIXED ( 2160 2160 ) N ;
    - top.partition[1].part fdeq_part + FIXED ( 2160 180900 ) FS ;
    - top.partition[2].part fdeq_part + FIXED ( 150144 2160 ) N ;
    - top.partition[3].part fdeq_part + FIXED ( 150144 180900 ) FS ;
    - top.partition[4].part fdeq_part + FIXED ( 299128 2160 ) N ;
    - top.partition[5].part fdeq_part + FIXED ( 298128 180900 ) FS ;
    - top.partition[6].part fdeq_part + FIXED ( 446112 2160 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 160000 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 60000 250000 ) N ;
    - pin_register BUFx2_ASAP7_75t_R + PLACED ( 30000 150000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 100008 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 293256 0 ) N ;
    - bin_in_valid + NET bin_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 609916 160000 ) N ;
END PINS
NETS 5 ;
    - stray_wire ( spine_buffer Y ) ( stray_buffer A )
      + ROUTED M3 ( 500000 150000 ) ( 500000 100000 ) ;
    - bin_valid ( pin_register Y ) ( top.partition[0].part bin_in_valid )
      + ROUTED M5 ( 34524 150000 ) ( 34524 140340 ) ;
    - clk ( PIN clk ) ;
    - hclk ( PIN hclk ) ;
    - bin_in_valid ( PIN bin_in_valid ) ;
END NETS
END DESIGN
