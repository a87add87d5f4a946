VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murdochite_sgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209088 161730 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3832 BY 1 STEP 54 0 ;
ROW ROW_594 asap7sc7p5t 1080 161460 N DO 3832 BY 1 STEP 54 0 ;
PINS 3 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 152412 ) N ;
    - ch0_sub_valid + NET ch0_sub_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 -16 ) ( 64 16 )
        + FIXED ( 209024 2016 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 104556 161682 ) N ;
END PINS
END DESIGN
