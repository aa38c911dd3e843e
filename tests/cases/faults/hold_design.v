// Hold buffer fault design

module hold_fault (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_qn;
  wire capture_qn;
  wire late_clock;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(late_clock), .D(launch_qn), .QN(capture_qn));
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(late_clock));
  INVx1_ASAP7_75t_R output_inverter (.A(capture_qn), .Y(q));
endmodule
