VERSION 5.8 ;
DESIGN vt_share_bad ;
COMPONENTS 4 ;
    - a BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - c NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - d TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
