VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdeq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - regular_0 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
