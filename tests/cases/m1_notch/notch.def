VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m1_notch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
NETS 3 ;
    - notched
      + ROUTED M1 ( 1005 1000 ) ( * 1036 )
      NEW M1 ( 1005 1000 ) RECT ( -16 26 -9 47 )
      NEW M1 ( 1005 1000 ) RECT ( -16 -11 -9 8 ) ;
    - one_patch
      + ROUTED M1 ( 2005 1000 ) ( * 1036 )
      NEW M1 ( 2005 1000 ) RECT ( -16 -11 -9 8 ) ;
    - patches_apart
      + ROUTED M1 ( 3005 1000 ) ( * 1090 )
      NEW M1 ( 3005 1000 ) RECT ( -16 80 -9 101 )
      NEW M1 ( 3005 1000 ) RECT ( -16 -11 -9 8 ) ;
END NETS
END DESIGN
