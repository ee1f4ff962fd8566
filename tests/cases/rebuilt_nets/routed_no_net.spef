*SPEF "ieee 1481-1999"
*DESIGN "merge"
*DATE "00:00:00 Thursday January 1, 1970"
*VENDOR "pwrec"
*PROGRAM "hand-written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n_in
*3 u_drv
*5 u_sink
*6 n_other
*7 u_other


*D_NET *6 0.002
*CONN
*I *7:Y O *D INVx1_ASAP7_75t_R
*I *3:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *6:1 0.001
2 *6:1 *1:1 0.001
*RES
1 *7:Y *6:1 50
2 *6:1 *3:A 50
*END
