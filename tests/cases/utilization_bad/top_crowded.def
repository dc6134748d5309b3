VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 43200 ) ;
ROW WEST_0 asap7sc7p5t 0 18900 N DO 100 BY 1 STEP 54 0 ;
ROW EAST_0 asap7sc7p5t 37800 18900 N DO 100 BY 1 STEP 54 0 ;
ROW WEST_1 asap7sc7p5t 0 19170 FS DO 100 BY 1 STEP 54 0 ;
ROW EAST_1 asap7sc7p5t 37800 19170 FS DO 100 BY 1 STEP 54 0 ;
ROW WEST_2 asap7sc7p5t 0 19440 N DO 100 BY 1 STEP 54 0 ;
ROW EAST_2 asap7sc7p5t 37800 19440 N DO 100 BY 1 STEP 54 0 ;
ROW WEST_3 asap7sc7p5t 0 19710 FS DO 100 BY 1 STEP 54 0 ;
ROW EAST_3 asap7sc7p5t 37800 19710 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_part_0 part + FIXED ( 5400 5400 ) N ;
    - u_part_1 part + FIXED ( 5400 16200 ) N ;
    - u_part_2 part + FIXED ( 5400 27000 ) N ;
    - u_part_3 part + FIXED ( 16200 5400 ) N ;
    - u_part_4 part + FIXED ( 16200 27000 ) N ;
    - u_part_5 part + FIXED ( 27000 5400 ) N ;
    - u_part_6 part + FIXED ( 27000 16200 ) N ;
    - u_part_7 part + FIXED ( 27000 27000 ) N ;
    - west_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 18900 ) N ;
    - west_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 18900 ) N ;
    - west_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 18900 ) N ;
    - west_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 18900 ) N ;
    - east_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 18900 ) N ;
    - west_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 19170 ) FS ;
    - west_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 19170 ) FS ;
    - west_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 19170 ) FS ;
    - west_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 19170 ) FS ;
    - east_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 19170 ) FS ;
    - west_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 19440 ) N ;
    - west_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 19440 ) N ;
    - west_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 19440 ) N ;
    - west_2_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 19440 ) N ;
    - east_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 19440 ) N ;
    - west_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 19710 ) FS ;
    - west_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 19710 ) FS ;
    - west_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 19710 ) FS ;
    - west_3_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 19710 ) FS ;
    - east_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 19710 ) FS ;
END COMPONENTS
END DESIGN
