VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_1 CoreSite 4800 7560 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) FS ;
END COMPONENTS
END DESIGN
