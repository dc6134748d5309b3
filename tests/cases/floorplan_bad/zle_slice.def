VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zle_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146000 146000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 144648 N DO 2500 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
- way0_plane fakeram_256x128 + FIXED ( 40000 61000 ) S ;
- way0_meta fakeram_256x64 + FIXED ( 40000 19000 ) S ;
- way1_plane fakeram_256x128 + FIXED ( 76720 61000 ) S ;
- way1_meta fakeram_256x64 + FIXED ( 76720 19000 ) FS ;
- way2_plane fakeram_256x128 + FIXED ( 93440 61000 ) S ;
- way2_meta fakeram_256x64 + FIXED ( 93440 19000 ) S ;
- way3_plane fakeram_256x128 + FIXED ( 129280 61000 ) FS ;
- way3_meta fakeram_256x64 + FIXED ( 129280 19000 ) FS ;
- u_dict fakeram_256x64 + FIXED ( 1620 100000 ) S ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
- flop2 SDFHx1_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
- flop3 SDFHx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
- flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 5000 ) N ;
- near_sram BUFx2_ASAP7_75t_R + PLACED ( 39500 30000 ) N ;
- enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
END COMPONENTS
PINS 12 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 146000 70000 ) N ;
- rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 24 24 ) + PLACED ( 20000 146000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 10000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 11000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 12000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 13000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 14000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 15000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 16000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 17000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 0 18000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M7 ( 0 0 ) ( 100 100 ) + FIXED ( 1000 1000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 320 + SHAPE STRIPE ( 10000 0 ) ( 10000 146000 ) ;
END SPECIALNETS
NETS 11 ;
- scan_en ( PIN scan_en ) ( enable_buffer A ) ;
- enable_tree ( enable_buffer Y ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- chain0 ( flop0 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) ;
- chain1 ( flop1 QN ) ( PIN scan_out[2] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) ;
- chain2 ( flop2 QN ) ( flop3 SI ) ;
- chain3 ( flop3 QN ) ( PIN scan_out[3] ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
- scan_out[2] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
