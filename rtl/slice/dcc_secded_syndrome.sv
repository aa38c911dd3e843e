// Tag word syndrome
module dcc_secded_syndrome (
  input  logic [63:0] codeword,
  output logic [5:0]  syndrome,
  output logic        parity
);

  logic [5:0] check;

  // Recompute check bits from the received payload
  always_comb begin
    int position;
    int data_bit;
    check = 6'd0;
    data_bit = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j++) begin
          if (((position >> j) & 1) == 1) begin
            check[j] = check[j] ^ codeword[data_bit];
          end
        end
        data_bit = data_bit + 1;
      end
    end
  end

  // Compare with the received check bits
  assign syndrome = check ^ codeword[62:57];
  assign parity = ^codeword;

endmodule
