VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zle_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 3 ;
    - u_clkgen.u_pll clk_pll + FIRM ( 8016 8000 ) N ;
    - crowding_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - bypass_mux AO22x2_ASAP7_75t_R + PLACED ( 11502 44010 ) N ;
END COMPONENTS
PINS 1 ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 45000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 0 0 ) ( 52016 44000 ) ;
    - LAYER M3 RECT ( 0 0 ) ( 52016 44000 ) ;
    - LAYER M4 RECT ( 0 0 ) ( 52016 44000 ) ;
    - LAYER M5 RECT ( 0 0 ) ( 52016 44000 ) ;
    - LAYER M6 RECT ( 0 0 ) ( 52016 44000 ) ;
    - LAYER M7 RECT ( 0 0 ) ( 52016 44000 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 52016 44000 ) ;
END BLOCKAGES
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 120000 20000 ) ;
    - VDDPLL ( u_clkgen.u_pll VDDPLL ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 28048 35000 ) ( 28048 46000 )
      NEW M8 1600 + SHAPE STRIPE ( 28048 36200 ) ( 28048 46000 ) ;
    - VSSPLL ( u_clkgen.u_pll VSSPLL ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 29000 36200 ) ( 29000 46000 ) ;
END SPECIALNETS
NETS 3 ;
    - ref_clk ( PIN ref_clk ) ( u_clkgen.u_pll ref_clk ) ( bypass_mux B1 ) + USE SIGNAL
      + ROUTED M4 ( 0 45000 ) ( 10028 * ) 
      NEW M5 ( 10028 45000 ) ( * 36000 ) ;
    - stray ( crowding_buffer A ) ( bypass_mux A2 ) + USE SIGNAL
      + ROUTED M3 ( 20000 20000 ) ( * 60000 ) ;
    - lock ( u_clkgen.u_pll lock ) ( bypass_mux A1 ) + USE SIGNAL
      + ROUTED M5 ( 13868 36000 ) ( * 40000 ) 
      NEW M4 ( 13868 40000 ) ( 30000 * ) ;
END NETS
END DESIGN
