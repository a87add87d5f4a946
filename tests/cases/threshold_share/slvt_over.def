VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murdochite_sgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 15 ;
    - u_fetch.araddr_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_fetch.araddr_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 1404 1350 ) FS ;
    - g_channel\[0\].u_queue.stored\[0\]$_SDFF_PPN_ SDFHx1_ASAP7_75t_L + PLACED ( 20574 1080 ) N ;
    - g_channel\[3\].u_queue.stored\[0\]$_SDFF_PPN_ SDFHx1_ASAP7_75t_SL + PLACED ( 20574 1350 ) FS ;
    - g_channel\[3\].u_tally.g_bank\[0\].u_bank.u_bank.u_macro_0 fakeregfile_128x64 + FIXED ( 20000 10000 ) N ;
    - _000101_ NAND2x1_ASAP7_75t_SL + PLACED ( 3024 1350 ) FS ;
    - _000102_ INVx1_ASAP7_75t_R + PLACED ( 18954 1350 ) FS ;
    - clkbuf_leaf_0_clk_core BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10044 1620 ) N ;
    - rebuffer12 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 19818 1620 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4104 1620 ) N ;
    - input5 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 216 1890 ) FS ;
    - spare_00_INVx1 INVx1_ASAP7_75t_R + PLACED ( 8100 1890 ) FS ;
    - DECAP_0_12 DECAPx1_ASAP7_75t_R + PLACED ( 8424 1890 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 54 1080 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 540 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - _000001_ ( u_fetch.araddr_q\[1\]$_DFFE_PP_ QN ) ( _000101_ A ) + USE SIGNAL
      + ROUTED M2 ( 1620 1485 ) ( 3078 * )
      NEW M1 ( 3078 1485 ) VIA12 ;
    - _000002_ ( _000102_ Y ) ( g_channel\[3\].u_queue.stored\[0\]$_SDFF_PPN_ D )
      ( rebuffer12 A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clkbuf_leaf_0_clk_core A ) + USE CLOCK ;
END NETS
END DESIGN
