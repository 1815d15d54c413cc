VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250992 179280 ) ;
COMPONENTS 16 ;
    - u_buf0_hi.u_macro fakeram_256x128 + FIXED ( 53712 21600 ) N ;
    - u_buf0_lo.u_macro fakeram_256x128 + FIXED ( 16992 21600 ) FN ;
    - u_buf1_hi.u_macro fakeram_256x128 + FIXED ( 108240 21600 ) N ;
    - u_buf1_lo.u_macro fakeram_256x128 + FIXED ( 71520 21600 ) FN ;
    - u_buf2_hi.u_macro fakeram_256x128 + FIXED ( 162768 21600 ) N ;
    - u_buf2_lo.u_macro fakeram_256x128 + FIXED ( 126048 21600 ) FN ;
    - u_buf3_hi.u_macro fakeram_256x128 + FIXED ( 217296 21600 ) N ;
    - u_buf3_lo.u_macro fakeram_256x128 + FIXED ( 180576 21600 ) FN ;
    - u_cnt1.u_macro fakeregfile_64x64 + FIXED ( 189312 121632 ) N ;
    - u_cnt2_even.u_macro fakeregfile_128x64 + FIXED ( 207648 121632 ) N ;
    - u_cnt2_odd.u_macro fakeregfile_128x64 + FIXED ( 226032 121632 ) N ;
    - u_l1_hi.u_macro fakeram_256x64 + FIXED ( 117120 130272 ) N ;
    - u_l1_lo.u_macro fakeram_256x64 + FIXED ( 88416 130272 ) FN ;
    - u_l2.u_macro fakeram_256x64 + FIXED ( 145872 130272 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1620 1620 ) N ;
    - u_tap.tdo_out INVx1_ASAP7_75t_R + PLACED ( 120000 170000 ) N ;
END COMPONENTS
END DESIGN
