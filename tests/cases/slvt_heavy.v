module slvt_heavy (input a, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
endmodule
