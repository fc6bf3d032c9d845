VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare INVx1_ASAP7_75t_R + FIXED ( 8000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - held ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1107 1215 ) ( 5081 * )
      NEW M1 ( 1107 1215 ) VIA12
      NEW M1 ( 5081 1215 ) VIA12 ;
    - rerouted ( load Y ) ( spare A ) + USE SIGNAL
      + ROUTED M3 ( 5189 1215 ) ( * 2295 )
      NEW M2 ( 5189 2295 ) ( 8081 * ) ;
END NETS
END DESIGN
