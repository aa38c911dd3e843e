// Test clock mux
module dcc_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (test_mode_n),
    .B2 (functional_clk),
    .Y  (clk_out)
  );

endmodule
