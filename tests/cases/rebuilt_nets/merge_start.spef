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
*2 n_out
*3 u_drv
*4 u_buf
*5 u_sink
*6 n_other
*7 u_other

*D_NET *1 0.005
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*I *4:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *1:1 0.002
2 *6:1 *1:1 0.001
*RES
1 *3:Y *1:1 100
2 *1:1 *4:A 100
*END

*D_NET *2 0.002
*CONN
*I *4:Y O *D BUFx2_ASAP7_75t_R
*I *5:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *2:1 0.002
*RES
1 *4:Y *2:1 100
2 *2:1 *5:D 100
*END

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
