// Ledger answer check
module dcc_ledger_check (
  input  logic clk,
  input  logic reset,
  input  logic request_taken,
  input  logic answer_valid
);

`ifndef SYNTHESIS
  logic [7:0] history;
  logic [4:0] waiting;
  logic [4:0] recent;

  // Judge only after the slice's reset has been seen, because registers start at random values
  logic armed;

  initial begin
    armed = 1'b0;
  end

  // Count requests accepted in the last seven cycles
  always_comb begin
    recent = 5'd0;
    for (int k = 0; k < 7; k++) begin
      recent = recent + {4'd0, history[k]};
    end
  end

  // Fire when an answer is later than eight cycles after its request
  always_ff @(posedge clk) begin
    if (reset) begin
      history <= 8'd0;
      waiting <= 5'd0;
      armed <= 1'b1;
    end else begin
      history <= {history[6:0], request_taken};
      waiting <= waiting + {4'd0, request_taken} - {4'd0, answer_valid};
      assert (!armed || ((waiting - {4'd0, answer_valid}) <= recent))
        else $error("ledger answer later than 8 cycles after its request");
    end
  end
`endif

endmodule
