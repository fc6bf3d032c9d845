VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN omu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 16200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bitmap.u_macro fakeram_32x46 + FIXED ( 0 0 ) N ;
    - u_bitmap_copy.u_macro fakeram_32x46 + FIXED ( 6480 0 ) N ;
    - u_bitmap_spare.u_macro fakeram_32x46
      + FIXED ( 0 11340 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 15000 15930 ) FS ;
END COMPONENTS
END DESIGN
