VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
