VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN omu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 836000 268000 ) ;
ROW ROW_0 asap7sc7p5t 4000 4050 N DO 15000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice_0 omu_slice + FIXED ( 67824 4050 ) N ;
    - u_slice_1 omu_slice + FIXED ( 259632 4050 ) N ;
    - u_slice_2 omu_slice + FIXED ( 451440 4050 ) N ;
    - u_slice_3 omu_slice + FIXED ( 651440 4050 ) N ;
    - u_slice_4 omu_slice + FIXED ( 651440 139860 ) FS ;
    - u_slice_5 omu_slice + FIXED ( 451440 139860 ) FS ;
    - u_slice_6 omu_slice + FIXED ( 259632 139860 ) FS ;
    - u_slice_7 omu_slice + FIXED ( 67824 139860 ) FS ;
END COMPONENTS
END DESIGN
