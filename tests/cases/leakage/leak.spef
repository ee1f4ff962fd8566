*SPEF "ieee 1481-1999"
*DESIGN "leak"
*DATE "00:00:00 Thursday January 1, 1970"
*VENDOR "pwrec tests"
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

*D_NET n1 0.5
*CONN
*I u_rvt:Y O *D INVx2_ASAP7_75t_R
*I u_lvt:A I *D INVx2_ASAP7_75t_L
*CAP
1 u_rvt:Y 0.25
2 u_lvt:A 0.25
*RES
1 u_rvt:Y u_lvt:A 10.0
*END
