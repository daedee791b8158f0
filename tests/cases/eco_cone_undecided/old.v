module ecr_top(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  AND2x2_ASAP7_75t_R g1 (
    .Y(n1),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(n1)
  );
endmodule
