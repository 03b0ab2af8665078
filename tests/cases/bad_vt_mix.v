module sdm (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL g0 (.A(a), .Y(y));
  INVx1_ASAP7_75t_SL g1 (.A(a), .Y(y));
  INVx1_ASAP7_75t_SL g2 (.A(a), .Y(y));
  INVx1_ASAP7_75t_SL g3 (.A(a), .Y(y));
  INVx1_ASAP7_75t_L g4 (.A(a), .Y(y));
  INVx1_ASAP7_75t_L g5 (.A(a), .Y(y));
  INVx1_ASAP7_75t_L g6 (.A(a), .Y(y));
  INVx1_ASAP7_75t_L g7 (.A(a), .Y(y));
  INVx1_ASAP7_75t_L g8 (.A(a), .Y(y));
  INVx1_ASAP7_75t_L g9 (.A(a), .Y(y));
endmodule
