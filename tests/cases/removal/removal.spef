*SPEF "ieee 1481-1999"
*DESIGN "removal"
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

*D_NET n_near 0.870
*CONN
*I u_drv:Y O *D NAND2x1_ASAP7_75t_R
*I u_buf:A I *D BUFx2_ASAP7_75t_R
*CAP
1 u_drv:Y 0.22
2 n_near:1 0.43
3 u_buf:A 0.22
*RES
1 u_drv:Y n_near:1 80.0
2 n_near:1 u_buf:A 80.0
*END

*D_NET n_far 24.940
*CONN
*I u_buf:Y O *D BUFx2_ASAP7_75t_R
*I u_s1:D I *D DFFHQNx1_ASAP7_75t_R
*I u_s2:D I *D DFFHQNx1_ASAP7_75t_R
*I u_s3:D I *D DFFHQNx1_ASAP7_75t_R
*I u_s4:D I *D DFFHQNx1_ASAP7_75t_R
*I u_s5:D I *D DFFHQNx1_ASAP7_75t_R
*I u_s6:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 u_buf:Y 0.1
2 n_far:1 4.33
3 n_far:2 4.33
4 n_far:3 4.33
5 n_far:4 4.33
6 n_far:5 4.33
7 n_far:6 2.17
8 u_s1:D 0.17
9 u_s2:D 0.17
10 u_s3:D 0.17
11 u_s4:D 0.17
12 u_s5:D 0.17
13 u_s6:D 0.17
*RES
1 u_buf:Y n_far:1 800.0
2 n_far:1 n_far:2 800.0
3 n_far:2 n_far:3 800.0
4 n_far:3 n_far:4 800.0
5 n_far:4 n_far:5 800.0
6 n_far:5 n_far:6 800.0
7 n_far:1 u_s1:D 32.0
8 n_far:2 u_s2:D 32.0
9 n_far:3 u_s3:D 32.0
10 n_far:4 u_s4:D 32.0
11 n_far:5 u_s5:D 32.0
12 n_far:6 u_s6:D 32.0
*END
