VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCES MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
END DESIGN
