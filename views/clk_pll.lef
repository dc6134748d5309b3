VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clk_pll
  CLASS BLOCK ;
  FOREIGN clk_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 36.000 BY 28.000 ;
  SYMMETRY X Y ;

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.016 27.520 2.040 28.000 ;
    END
  END ref_clk

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.936 27.520 3.960 28.000 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 27.520 5.880 28.000 ;
    END
  END lock

  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 27.520 6.840 28.000 ;
    END
  END cfg[0]

  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 27.520 7.800 28.000 ;
    END
  END cfg[1]

  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 27.520 8.760 28.000 ;
    END
  END cfg[2]

  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.696 27.520 9.720 28.000 ;
    END
  END cfg[3]

  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.656 27.520 10.680 28.000 ;
    END
  END cfg[4]

  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 27.520 11.640 28.000 ;
    END
  END cfg[5]

  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.576 27.520 12.600 28.000 ;
    END
  END cfg[6]

  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.536 27.520 13.560 28.000 ;
    END
  END cfg[7]

  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 19.760 27.000 20.304 28.000 ;
    END
  END VDDPLL

  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 23.728 27.000 24.272 28.000 ;
    END
  END VSSPLL

  # Only the pin shapes are left open, the signal pins on M5 and the supply
  # pins on M7, so that they are reached straight from the north. The M5 pins
  # lie on the platform's tracks when the macro's x is a multiple of 0.048 um,
  # and M5 takes no wire off its tracks.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 36.000 27.520 ;
      RECT 0.000 27.520 2.016 28.000 ;
      RECT 2.040 27.520 3.936 28.000 ;
      RECT 3.960 27.520 5.856 28.000 ;
      RECT 5.880 27.520 6.816 28.000 ;
      RECT 6.840 27.520 7.776 28.000 ;
      RECT 7.800 27.520 8.736 28.000 ;
      RECT 8.760 27.520 9.696 28.000 ;
      RECT 9.720 27.520 10.656 28.000 ;
      RECT 10.680 27.520 11.616 28.000 ;
      RECT 11.640 27.520 12.576 28.000 ;
      RECT 12.600 27.520 13.536 28.000 ;
      RECT 13.560 27.520 36.000 28.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 36.000 27.000 ;
      RECT 0.000 27.000 19.760 28.000 ;
      RECT 20.304 27.000 23.728 28.000 ;
      RECT 24.272 27.000 36.000 28.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 36.000 28.000 ;
  END
END clk_pll

END LIBRARY
