# Pin table case: the PINS section is missing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bistort_dqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 231930 ) ( 115992 231930 ) ( 115992 115830 ) ( 231984 115830 ) ( 231984 0 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
