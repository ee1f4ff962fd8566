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
*7 u_other
*8 n_other

*D_NET *1 0.004
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*I *5:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *1:1 0.002
2 *1:2 0.002
*RES
1 *3:Y *1:1 100
2 *1:1 *5:D 100
3 *3:Y *1:2 100
4 *1:2 *5:D 100
*END

*D_NET *8 0.001
*CONN
*I *7:Y O *D INVx1_ASAP7_75t_R
*I *3:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *8:1 0.001
*RES
1 *7:Y *8:1 50
2 *8:1 *3:A 50
*END
