VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_1 CoreSite 4800 7560 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 4800 15120 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 4800 18900 ) FS ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 4800 22680 ) N ;
END COMPONENTS
END DESIGN
