// Tag word encoder
module dcc_secded_encode (
  input  logic [56:0] payload,
  output logic [63:0] codeword
);

  logic [5:0] check;

  // Compute Hamming check bits over the data positions
  always_comb begin
    int position;
    int data_bit;
    check = 6'd0;
    data_bit = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j++) begin
          if (((position >> j) & 1) == 1) begin
            check[j] = check[j] ^ payload[data_bit];
          end
        end
        data_bit = data_bit + 1;
      end
    end
  end

  // Append overall parity
  assign codeword[56:0] = payload;
  assign codeword[62:57] = check;
  assign codeword[63] = ^{check, payload};

endmodule
