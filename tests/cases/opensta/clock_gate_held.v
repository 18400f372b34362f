module clock_gate_held (clk, en, test, d, q);
  input clk, en, test, d;
  output q;
  wire gclk, launched;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(test), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launched));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(gclk), .D(launched), .QN(q));
endmodule
