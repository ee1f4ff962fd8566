module leak (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire high;

  INVx2_ASAP7_75t_R u_rvt (.A(a), .Y(n1));
  INVx2_ASAP7_75t_L u_lvt (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_slvt (.A(n2), .Y(y));
  TIEHIx1_ASAP7_75t_SL u_tie (.H(high));
  TAPCELL_ASAP7_75t_R u_tap ();
  DECAPx2_ASAP7_75t_R u_decap ();
  FILLER_ASAP7_75t_R u_fill ();
  fakeram7_256x32 u_ram (.clk(a), .ce_in(high), .we_in(high));
endmodule
