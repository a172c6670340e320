# --------------------------------------------------------------------------
# slvt_heavy.def
# Ten logic cells, three of them SLVT, among fill
# --------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 16 ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_nor0 NOR2xp33_ASAP7_75t_L + PLACED ( 2484 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 2808 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 5832 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 5940 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 6048 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 6264 0 ) N ;
    - FILLER_2 DECAPx1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - FILLER_3 DECAPx1_ASAP7_75t_L + PLACED ( 6696 0 ) N ;
END COMPONENTS
END DESIGN
