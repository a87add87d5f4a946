VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murdochite_sgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222264 171450 ) ;

# The base outline without its macros takes a strip of 37 rows (9.99 um), so the shrunk edge's top
# tenth starts at 145.314 um. cmd_valid keeps its base height of 147.808 um, below the base edge's
# top tenth (154.305 um) but above the shrunk one's.
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4076 BY 1 STEP 54 0 ;
ROW ROW_626 asap7sc7p5t 1080 170100 N DO 4076 BY 1 STEP 54 0 ;

PINS 3 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 -16 ) ( 64 16 )
        + FIXED ( 64 147792 ) N ;
    - ch0_sub_valid + NET ch0_sub_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 222216 2508 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 111120 171386 ) N ;
END PINS

END DESIGN
