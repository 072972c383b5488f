# Deliberately bad: a square core of the right area, so the width to height ratio is 1.0.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alwar_ssq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2044800 2048760 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 4240 BY 1 STEP 480 0 ;
ROW ROW_537 CoreSite 4800 2037420 FS DO 4240 BY 1 STEP 480 0 ;
END DESIGN
