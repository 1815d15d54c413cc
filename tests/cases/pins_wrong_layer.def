VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250992 179280 ) ;
PINS 4 ;
    - cell_valid + NET cell_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 117420 ) N ;
    - rel_valid + NET rel_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 250950 120780 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99564 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 112524 179238 ) N ;
END PINS
END DESIGN
