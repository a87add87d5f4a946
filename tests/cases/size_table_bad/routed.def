VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murdochite_sgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 5 ;
    - u_intake.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - _000003_ INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - _000004_ NAND9x1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN
