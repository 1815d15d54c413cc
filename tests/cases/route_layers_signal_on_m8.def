VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250992 179280 ) ;
PINS 2 ;
    - rel_valid + NET rel_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 250950 120780 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 24740 14100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 24740 1620 ) ( 24740 177660 )
      NEW M8 2000 + SHAPE STRIPE ( 1620 14100 ) ( 249372 14100 ) ;
    - scan_en_strap ( PIN scan_en ) + USE SIGNAL
      + ROUTED M9 400 ( 30000 1620 ) ( 30000 177660 ) ;
END SPECIALNETS
NETS 2 ;
    - rel_valid ( PIN rel_valid ) + USE SIGNAL
      + ROUTED M4 ( 250950 120780 ) ( 240000 * ) VIA45
      NEW M5 ( 240000 120780 ) ( * 100000 ) VIA56
      NEW M6 ( 240000 100000 ) ( 230000 * ) VIA67
      NEW M7 ( 230000 100000 ) ( * 90000 ) VIA78
      NEW M8 ( 230000 90000 ) ( 220000 * ) ;
    - cell_ready + USE SIGNAL
      + ROUTED M7 ( 1000 117000 ) ( 1000 116000 ) VIA78 ;
END NETS
END DESIGN
