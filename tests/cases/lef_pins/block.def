VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murdochite_sgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222264 171450 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -84654 ) ( 1000 84654 )
        + LAYER M9 ( -11800 -84654 ) ( -9800 84654 )
        + FIXED ( 213880 85725 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 70352 171386 ) N ;
    - ch0_sub_valid + NET ch0_sub_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 -16 ) ( 64 16 )
        + FIXED ( 222200 2016 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 111120 171402 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 152412 ) N ;
END PINS
END DESIGN
