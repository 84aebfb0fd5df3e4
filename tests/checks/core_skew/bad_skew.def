# ------------------------------------------------------------------------------
# bad_skew.def    One register behind eight extra buffers
# ------------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 21 ;
    - delay_0 BUFx2_ASAP7_75t_L ;
    - delay_1 BUFx2_ASAP7_75t_L ;
    - delay_2 BUFx2_ASAP7_75t_L ;
    - delay_3 BUFx2_ASAP7_75t_L ;
    - delay_4 BUFx2_ASAP7_75t_L ;
    - delay_5 BUFx2_ASAP7_75t_L ;
    - delay_6 BUFx2_ASAP7_75t_L ;
    - delay_7 BUFx2_ASAP7_75t_L ;
    - east BUFx2_ASAP7_75t_L ;
    - gate ICGx1_ASAP7_75t_L ;
    - r0 DFFHQNx1_ASAP7_75t_L ;
    - r1 DFFHQNx1_ASAP7_75t_L ;
    - r2 DFFHQNx1_ASAP7_75t_L ;
    - r3 DFFHQNx1_ASAP7_75t_L ;
    - r4 DFFHQNx1_ASAP7_75t_L ;
    - r5 DFFHQNx1_ASAP7_75t_L ;
    - r6 DFFHQNx1_ASAP7_75t_L ;
    - r7 SDFHx1_ASAP7_75t_L ;
    - ram fakeram_256x128 ;
    - root BUFx4_ASAP7_75t_L ;
    - west BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL ;
    - d[2] + NET d[2] + DIRECTION INPUT + USE SIGNAL ;
    - d[3] + NET d[3] + DIRECTION INPUT + USE SIGNAL ;
    - d[4] + NET d[4] + DIRECTION INPUT + USE SIGNAL ;
    - d[5] + NET d[5] + DIRECTION INPUT + USE SIGNAL ;
    - d[6] + NET d[6] + DIRECTION INPUT + USE SIGNAL ;
    - d[7] + NET d[7] + DIRECTION INPUT + USE SIGNAL ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
    - q[0] + NET qn[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[1] + NET qn[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[2] + NET qn[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[3] + NET qn[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[4] + NET qn[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[5] + NET qn[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[6] + NET qn[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[7] + NET qn[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( root A ) ( ram clk ) + USE SIGNAL ;
    - clk_east ( r4 CLK ) ( r3 CLK ) ( gate CLK ) ( east Y ) + USE SIGNAL ;
    - clk_late ( r2 CLK ) ( delay_7 Y ) + USE SIGNAL ;
    - clk_root ( west A ) ( root Y ) ( east A ) + USE SIGNAL ;
    - clk_west ( west Y ) ( r1 CLK ) ( r0 CLK ) ( delay_0 A ) + USE SIGNAL ;
    - d[0] ( PIN d[0] ) ( r0 D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( r1 D ) + USE SIGNAL ;
    - d[2] ( PIN d[2] ) ( r2 D ) + USE SIGNAL ;
    - d[3] ( PIN d[3] ) ( r3 D ) + USE SIGNAL ;
    - d[4] ( PIN d[4] ) ( r4 D ) + USE SIGNAL ;
    - d[5] ( PIN d[5] ) ( r5 D ) + USE SIGNAL ;
    - d[6] ( PIN d[6] ) ( r6 D ) + USE SIGNAL ;
    - d[7] ( PIN d[7] ) ( r7 D ) + USE SIGNAL ;
    - delay[0] ( delay_1 A ) ( delay_0 Y ) + USE SIGNAL ;
    - delay[1] ( delay_2 A ) ( delay_1 Y ) + USE SIGNAL ;
    - delay[2] ( delay_3 A ) ( delay_2 Y ) + USE SIGNAL ;
    - delay[3] ( delay_4 A ) ( delay_3 Y ) + USE SIGNAL ;
    - delay[4] ( delay_5 A ) ( delay_4 Y ) + USE SIGNAL ;
    - delay[5] ( delay_6 A ) ( delay_5 Y ) + USE SIGNAL ;
    - delay[6] ( delay_7 A ) ( delay_6 Y ) + USE SIGNAL ;
    - en ( PIN en ) ( ram ce_in ) ( r7 SE ) ( gate SE ) ( gate ENA ) + USE SIGNAL ;
    - gclk ( r7 CLK ) ( r6 CLK ) ( r5 CLK ) ( gate GCLK ) + USE SIGNAL ;
    - qn[0] ( PIN q[0] ) ( r0 QN ) + USE SIGNAL ;
    - qn[1] ( PIN q[1] ) ( r1 QN ) + USE SIGNAL ;
    - qn[2] ( PIN q[2] ) ( r2 QN ) + USE SIGNAL ;
    - qn[3] ( PIN q[3] ) ( r3 QN ) + USE SIGNAL ;
    - qn[4] ( PIN q[4] ) ( r4 QN ) + USE SIGNAL ;
    - qn[5] ( PIN q[5] ) ( r5 QN ) + USE SIGNAL ;
    - qn[6] ( PIN q[6] ) ( r7 SI ) ( r6 QN ) + USE SIGNAL ;
    - qn[7] ( PIN q[7] ) ( r7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
