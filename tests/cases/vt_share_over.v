module vt_share_over (input a, input b, output y, output z);
  wire n1, n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(n2), .Y(z));
endmodule
