VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68160 40000 ) ;
ROW row_0 CoreSite 10080 7560 N DO 100 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 10080 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 10080 15120 N DO 100 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 10080 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 10080 22680 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 7560 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) FS ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 10080 18900 ) FS ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 26880 18900 ) FS ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 10080 22680 ) N ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 26880 22680 ) N ;
END COMPONENTS
END DESIGN
