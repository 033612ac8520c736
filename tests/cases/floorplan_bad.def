VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nba_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104000 286740 ) ;
TRACKS X 12 DO 2169 STEP 48 LAYER M5 ;
COMPONENTS 3 ;
    - u_weight_e0_h0.u_macro fakeram7_64x256 + FIXED ( 0 219936 ) N ;
    - u_weight_e1_h0.u_macro fakeram7_64x256 + FIXED ( 60000 219936 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - row_valid + NET row_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 50 )
        + PLACED ( 52020 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 50 )
        + PLACED ( 52021 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 50 )
        + PLACED ( 52116 0 ) N ;
END PINS
NETS 2 ;
    - scan_in ( PIN scan_in ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
