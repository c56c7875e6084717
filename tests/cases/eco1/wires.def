VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
VIAS 1 ;
    - case_via12
      + RECT M1 ( -18 -18 ) ( 18 18 )
      + RECT V1 ( -9 -9 ) ( 9 9 )
      + RECT M2 ( -18 -18 ) ( 18 18 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - case_rule
      + LAYER M1 WIDTH 36 SPACING 36
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
      + LAYER M5 WIDTH 48 SPACING 48
      + LAYER M6 WIDTH 64 SPACING 64
      + LAYER M7 WIDTH 64 SPACING 64
      + LAYER M8 WIDTH 80 SPACING 80
      + LAYER M9 WIDTH 80 SPACING 80 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - b INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( a Y ) ( b A )
      + ROUTED M2 ( 1200 1200 0 ) ( 3300 * )
      NEW M2 ( 3300 1200 ) VIA23
      NEW M3 ( 3300 1200 ) ( * 2000 18 )
      NEW M1 ( 1200 1200 ) case_via12
      NEW M2 ( 2000 1200 ) RECT ( -23 -9 0 9 ) ;
    - n2 ( a A ) ( b Y ) + NONDEFAULTRULE case_rule
      + ROUTED M2 ( 1100 1500 ) ( 3400 * )
      NEW M3 TAPER ( 3400 1500 ) ( * 2500 ) ;
    - n3 ;
END NETS
END DESIGN
