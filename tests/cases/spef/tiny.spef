*SPEF "ieee 1481-1999"
*DESIGN "tiny"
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
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 in_a
*2 u_a\/n1
*3 u_a\/buf\[3\]
*4 u_a\/n2
*5 u_sink1
*6 u_sink2
*7 out_y
*8 n3
*9 u_drv

*PORTS
*1 I
*7 O

*D_NET *2 0.0055
*CONN
*I *9:Y O *D BUFx2_ASAP7_75t_R
*I *3:A I *D BUFx2_ASAP7_75t_R
*I *5:A I *D INVx1_ASAP7_75t_R
*CAP
1 *9:Y 0.001
2 *2:1 0.002
3 *3:A 0.001
4 *5:A 0.0005
5 *2:1 *4:1 0.001
*RES
1 *9:Y *2:1 0.1
2 *2:1 *3:A 0.2
3 *2:1 *5:A 0.05
*END

*D_NET *4 0.004
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*I *6:A I *D INVx1_ASAP7_75t_R
*P *7 O
*CAP
1 *3:Y 0.0005
2 *4:1 0.001
3 *6:A 0.0005
4 *7 0.001
5 *4:1 *2:1 0.001
*RES
1 *3:Y *4:1 0.1
2 *4:1 *6:A 0.1
3 *4:1 *7 0.3
*END

*D_NET *8 0.003
*CONN
*P *1 I
*I *5:B I *D NAND2x1_ASAP7_75t_R
*CAP
1 *8:1 0.001
2 *8:2 0.001
3 *5:B 0.001
*RES
1 *1 *8:1 0.1
2 *8:1 *8:2 0.1
3 *8:2 *5:B 0.1
4 *8:1 *5:B 0.1
*END
