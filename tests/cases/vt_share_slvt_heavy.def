VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1350 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL
      + PLACED ( 1566 1080 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - slow_1 NAND2xp5_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 1080 ) N ;
END COMPONENTS
END DESIGN
