*SPEF "ieee 1481-1999"
*DESIGN "chain"
*DATE "00:00:00 Thursday January 1, 1970"
*VENDOR "pwrec"
*PROGRAM "hand-written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET a 6
*CONN
*I u0:Y O *D INVx2_ASAP7_75t_R
*I f0:D I *D DFFHQNx1_ASAP7_75t_R
*I f1:D I *D DFFHQNx1_ASAP7_75t_R
*I f2:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 a:1 3
2 a:2 3
*RES
1 u0:Y a:1 100
2 a:1 f0:D 100
3 a:1 a:2 900
4 a:2 f1:D 100
5 a:2 f2:D 200
*END

*D_NET e 1
*CONN
*I f0:QN O *D DFFHQNx1_ASAP7_75t_R
*I u0:A I *D INVx2_ASAP7_75t_R
*CAP
1 e:1 1
*RES
1 f0:QN e:1 40
2 e:1 u0:A 40
*END
