module leak (a, y);
  input a;
  output y;
  wire n1;
  wire n2;

  INVx2_ASAP7_75t_R u_rvt (.A(a), .Y(n1));
  INVx2_ASAP7_75t_L u_lvt (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_slvt (.A(n2), .Y(y));
endmodule
