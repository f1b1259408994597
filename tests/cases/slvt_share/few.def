VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;

COMPONENTS 7 ;
- slvt_a NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- lvt_a NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- rvt_a INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- rvt_b BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- tap_a TAPCELL_ASAP7_75t_SL + FIXED ( 5400 1080 ) N ;
- tap_b TAPCELL_ASAP7_75t_SL + FIXED ( 6480 1080 ) N ;
- fill_a FILLER_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
END COMPONENTS

END DESIGN
