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

*D_NET a 5
*CONN
*I u0:Y O *D INVx2_ASAP7_75t_R
*I b1:A I *D BUFx2_ASAP7_75t_R
*I f0:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 a:1 2
*RES
1 u0:Y a:1 100
2 a:1 b1:A 100
3 a:1 f0:D 100
*END

*D_NET b 2
*CONN
*I b1:Y O *D BUFx2_ASAP7_75t_R
*I b2:A I *D BUFx2_ASAP7_75t_R
*CAP
1 b:1 2
*RES
1 b1:Y b:1 100
2 b:1 b2:A 100
*END

*D_NET c 1
*CONN
*I b2:Y O *D BUFx2_ASAP7_75t_R
*I b3:A I *D BUFx2_ASAP7_75t_R
*CAP
1 b3:A 1
*RES
1 b2:Y b3:A 200
*END

*D_NET d 2
*CONN
*I b3:Y O *D BUFx2_ASAP7_75t_R
*I f1:D I *D DFFHQNx1_ASAP7_75t_R
*I f2:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 d:1 2
*RES
1 b3:Y d:1 100
2 d:1 f1:D 100
3 d:1 f2:D 100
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
