module reference_pin_output (clk, d, out);
  input clk, d;
  output out;
  wire reference_clock, reference_tree, launch_clock, unused;

  BUFx2_ASAP7_75t_R reference_buffer1 (.A(clk), .Y(reference_tree));
  BUFx2_ASAP7_75t_R reference_buffer2 (.A(reference_tree), .Y(reference_clock));
  DFFHQNx1_ASAP7_75t_R reference (.CLK(reference_clock), .D(d), .QN(unused));
  BUFx2_ASAP7_75t_R launch_buffer (.A(clk), .Y(launch_clock));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(launch_clock), .D(d), .QN(out));
endmodule
