# Pin table case: coef_ready has a shape but no placement
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bistort_dqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 231930 ) ( 115992 231930 ) ( 115992 115830 ) ( 231984 115830 ) ( 231984 0 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 71820 84 ) N ;
    - coef_ready + NET coef_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 ) ;
    - sum_valid + NET sum_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 84 12 )
        + FIXED ( 84 116556 ) N ;
END PINS
END DESIGN
