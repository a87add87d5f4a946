VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO murdochite_sgs
  FOREIGN murdochite_sgs 0 0 ;
  CLASS BLOCK ;
  SIZE 222.264 BY 171.45 ;
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  70.336 171.322 70.368 171.45 ;
    END
  END ahb_hreadyout
  PIN ch0_sub_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  222.136 2 222.264 2.032 ;
    END
  END ch0_sub_valid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.108 171.354 111.132 171.45 ;
    END
  END clk_core
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.4 0.096 152.424 ;
    END
  END cmd_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  212.88 1.071 214.88 170.379 ;
        RECT  202.08 1.071 204.08 170.379 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 222.264 171.45 ;
  END
END murdochite_sgs
END LIBRARY
