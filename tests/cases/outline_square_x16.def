# Deliberately bad: a square core of the sixteen-lane derivative's area, so the width to height ratio is 1.0.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alwar_ssq_x16 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2067360 2071440 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 4287 BY 1 STEP 480 0 ;
ROW ROW_543 CoreSite 4800 2060100 FS DO 4287 BY 1 STEP 480 0 ;
END DESIGN
