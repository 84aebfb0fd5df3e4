# ------------------------------------------------------------------------------
# good_slvt.def    Two SLVT cells in ten, SLVT fill aside
# ------------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;

COMPONENTS 33 ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_and_2 AND2x2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_and_3 AND2x2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_slow NAND2xp5_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - u_fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 5940 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 7020 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 8100 1080 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 9180 1080 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 10260 1080 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 11340 1080 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 1620 1350 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_SL + PLACED ( 2700 1350 ) N ;
    - DECAP_2 DECAPx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - DECAP_3 DECAPx2_ASAP7_75t_SL + PLACED ( 3780 1350 ) N ;
    - DECAP_4 DECAPx2_ASAP7_75t_SL + PLACED ( 4320 1350 ) N ;
    - DECAP_5 DECAPx2_ASAP7_75t_SL + PLACED ( 4860 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + PLACED ( 5940 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_SL + PLACED ( 6480 1350 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_SL + PLACED ( 7020 1350 ) N ;
    - u_ram fakeram_256x128 + PLACED ( 7560 1350 ) N ;
END COMPONENTS

END DESIGN
