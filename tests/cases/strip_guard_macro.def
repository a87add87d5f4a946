VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murdochite_sgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222264 171450 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4076 BY 1 STEP 54 0 ;
ROW ROW_626 asap7sc7p5t 1080 170100 N DO 4076 BY 1 STEP 54 0 ;

# The height file gives the release strip of 26 rows, which puts the new core edge at 163.35 um. The
# queue macro ends at 163.47 um, and one row lower (129.6 um) it would clear the edge.
COMPONENTS 1 ;
    - g_channel\[7\].u_queue.u_ram.u_macro fakeregfile_128x64 + FIXED ( 198774 129870 ) FN + HALO 2000 2000 2000 2000 ;
END COMPONENTS

PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 111120 171386 ) N ;
END PINS

END DESIGN
