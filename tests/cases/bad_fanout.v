module sdm (clk, d, y);
  input clk;
  input d;
  output [19:0] y;
  wire q;
  DFFHQNx1_ASAP7_75t_L \u_detector.in_qm[0]$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(d)
  );
  NAND2xp5_ASAP7_75t_L g0 (
    .A(q),
    .B(d),
    .Y(y[0])
  );
  NAND2xp5_ASAP7_75t_L g1 (
    .A(q),
    .B(d),
    .Y(y[1])
  );
  NAND2xp5_ASAP7_75t_L g2 (
    .A(q),
    .B(d),
    .Y(y[2])
  );
  NAND2xp5_ASAP7_75t_L g3 (
    .A(q),
    .B(d),
    .Y(y[3])
  );
  NAND2xp5_ASAP7_75t_L g4 (
    .A(q),
    .B(d),
    .Y(y[4])
  );
  NAND2xp5_ASAP7_75t_L g5 (
    .A(q),
    .B(d),
    .Y(y[5])
  );
  NAND2xp5_ASAP7_75t_L g6 (
    .A(q),
    .B(d),
    .Y(y[6])
  );
  NAND2xp5_ASAP7_75t_L g7 (
    .A(q),
    .B(d),
    .Y(y[7])
  );
  NAND2xp5_ASAP7_75t_L g8 (
    .A(q),
    .B(d),
    .Y(y[8])
  );
  NAND2xp5_ASAP7_75t_L g9 (
    .A(q),
    .B(d),
    .Y(y[9])
  );
  NAND2xp5_ASAP7_75t_L g10 (
    .A(q),
    .B(d),
    .Y(y[10])
  );
  NAND2xp5_ASAP7_75t_L g11 (
    .A(q),
    .B(d),
    .Y(y[11])
  );
  NAND2xp5_ASAP7_75t_L g12 (
    .A(q),
    .B(d),
    .Y(y[12])
  );
  NAND2xp5_ASAP7_75t_L g13 (
    .A(q),
    .B(d),
    .Y(y[13])
  );
  NAND2xp5_ASAP7_75t_L g14 (
    .A(q),
    .B(d),
    .Y(y[14])
  );
  NAND2xp5_ASAP7_75t_L g15 (
    .A(q),
    .B(d),
    .Y(y[15])
  );
  NAND2xp5_ASAP7_75t_L g16 (
    .A(q),
    .B(d),
    .Y(y[16])
  );
  NAND2xp5_ASAP7_75t_L g17 (
    .A(q),
    .B(d),
    .Y(y[17])
  );
  NAND2xp5_ASAP7_75t_L g18 (
    .A(q),
    .B(d),
    .Y(y[18])
  );
  NAND2xp5_ASAP7_75t_L g19 (
    .A(q),
    .B(d),
    .Y(y[19])
  );
endmodule
