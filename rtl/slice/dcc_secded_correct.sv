// Tag word correction
module dcc_secded_correct (
  input  logic [10:0] payload_in,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic [10:0] payload_out,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [10:0] flip;

  // Decode the syndrome into a flip mask for the used payload bits
  // Payload bits 11 to 56 are always zero and are not needed, so only positions of bits 0 to 10 are decoded.
  always_comb begin
    int position;
    int data_bit;
    flip = 11'd0;
    data_bit = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_bit < 11) begin
          flip[data_bit] = parity && (syndrome == position[5:0]);
        end
        data_bit = data_bit + 1;
      end
    end
  end

  // Classify and correct
  assign payload_out = payload_in ^ flip;
  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
