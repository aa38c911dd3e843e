// Divide-by-two clock divider
module dcc_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  logic toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Drive the divided clock from a named buffer
  // The generated clock is defined on this buffer's output, because the tree builder fails on one
  // defined at the register's own pin.
  BUFx4_ASAP7_75t_R u_buffer (
    .A (toggle),
    .Y (divided_clk)
  );

endmodule
