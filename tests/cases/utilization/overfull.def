VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN difrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 45240 ) ;
ROW ROW_0 CoreSite 15360 15120 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 18900 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 15360 22680 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 15360 26460 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 15360 15120 ) FS ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 27360 15120 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 15360 18900 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 27360 18900 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 15360 22680 ) FS ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 27360 22680 ) FS ;
    - filler_0 sg13g2_fill_8 + PLACED ( 15360 26460 ) N ;
    - filler_1 sg13g2_fill_8 + PLACED ( 19200 26460 ) N ;
END COMPONENTS
END DESIGN
