// Cache controller reference model
package dcc_reference_model;

  // fabric requests
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // fabric responses
  localparam logic [2:0] RSP_READ_DATA     = 3'd0;
  localparam logic [2:0] RSP_WRITE_DONE    = 3'd1;
  localparam logic [2:0] RSP_ERROR         = 3'd2;
  localparam logic [2:0] RSP_FETCH         = 3'd3;
  localparam logic [2:0] RSP_WRITE_THROUGH = 3'd4;
  localparam logic [2:0] RSP_WRITE_BACK    = 3'd5;

  // register offsets
  localparam logic [11:0] REG_REGION_ADDR = 12'h000;
  localparam logic [11:0] REG_REGION_CMD  = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h00C;
  localparam logic [11:0] REG_INIT_FIRST  = 12'h010;
  localparam logic [11:0] REG_INIT_LAST   = 12'h014;
  localparam logic [11:0] REG_INIT_CONTROL = 12'h018;
  localparam logic [11:0] REG_CORRECTED_COUNT     = 12'h050;
  localparam logic [11:0] REG_UNCORRECTABLE_COUNT = 12'h060;
  localparam logic [11:0] REG_READ_HIT_COUNT      = 12'h070;
  localparam logic [11:0] REG_READ_MISS_COUNT     = 12'h080;
  localparam logic [11:0] REG_WRITE_COUNT         = 12'h090;
  localparam logic [11:0] REG_WRITEBACK_COUNT     = 12'h0A0;

  // region commands
  localparam logic [1:0] CMD_ENABLE    = 2'd1;
  localparam logic [1:0] CMD_FLUSH     = 2'd2;
  localparam logic [1:0] CMD_FLUSH_ALL = 2'd3;

  // address fields
  function automatic logic [1:0] slice_of(input logic [35:0] addr);
    return addr[1:0];
  endfunction

  function automatic logic [24:0] index_of(input logic [35:0] addr);
    return addr[26:2];
  endfunction

  function automatic logic [8:0] tag_of(input logic [35:0] addr);
    return addr[35:27];
  endfunction

  function automatic logic [29:0] region_of(input logic [35:0] addr);
    return addr[35:6];
  endfunction

  // Hamming position of payload bit
  function automatic int position(input int bit_number);
    int count;
    count = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == bit_number)
          return p;
        count++;
      end
    end
    return 0;
  endfunction

  // Encode tag word
  function automatic logic [63:0] encode(input logic [56:0] payload);
    logic [63:0] word;
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 57; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (payload[i] && position(i)[j])
          check[j] = ~check[j];
      end
    end
    word[56:0] = payload;
    word[62:57] = check;
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Build payload from fields
  function automatic logic [63:0] tag_word(input logic [8:0] tag, input logic valid, input logic state);
    logic [56:0] payload;
    payload = '0;
    payload[8:0] = tag;
    payload[9] = valid;
    payload[10] = state;
    return encode(payload);
  endfunction

  // Decode outcome
  typedef enum int {DECODE_CLEAN, DECODE_CORRECTED, DECODE_UNCORRECTABLE} decode_kind_t;

  // Decode tag word
  function automatic decode_kind_t decode(input logic [63:0] word, output logic [56:0] payload);
    logic [5:0] syndrome;
    logic overall;
    logic [63:0] fixed;
    fixed = word;
    syndrome = word[62:57] ^ encode(word[56:0])[62:57];
    overall = ^word;
    payload = word[56:0];
    if (syndrome == 0 && !overall)
      return DECODE_CLEAN;
    if (!overall)
      return DECODE_UNCORRECTABLE;
    for (int i = 0; i < 57; i++) begin
      if (position(i) == int'(syndrome))
        fixed[i] = ~fixed[i];
    end
    payload = fixed[56:0];
    return DECODE_CORRECTED;
  endfunction

  // Host memory and expected line data
  class host_model;
    logic [511:0] lines [logic [35:0]];

    // Give initial host value of a line
    function automatic logic [511:0] initial_value(input logic [35:0] addr);
      logic [511:0] value;
      for (int w = 0; w < 16; w++)
        value[32*w +: 32] = {addr[31:0]} ^ (32'h9E37_79B9 * (w + 1));
      return value;
    endfunction

    // Read host copy
    function automatic logic [511:0] read(input logic [35:0] addr);
      if (lines.exists(addr))
        return lines[addr];
      return initial_value(addr);
    endfunction

    // Apply write-through or write-back
    function automatic void write(input logic [35:0] addr, input logic [511:0] data);
      lines[addr] = data;
    endfunction
  endclass

  // Expected view of the block at its ports
  class cache_model;
    host_model host;
    logic [511:0] newest [logic [35:0]];
    bit enabled [logic [29:0]];

    function new();
      host = new();
    endfunction

    // Record an accepted write
    function automatic void accept_write(input logic [35:0] addr, input logic [511:0] data);
      newest[addr] = data;
    endfunction

    // Give expected data of a read accepted now
    function automatic logic [511:0] expected_read(input logic [35:0] addr);
      if (newest.exists(addr))
        return newest[addr];
      return host.read(addr);
    endfunction

    // Give expected kind of a request
    function automatic logic [2:0] expected_kind(input logic [1:0] op, input logic [35:0] addr,
                                                 input logic [1:0] slice, input bit initialized);
      if (op == OP_RESERVED || addr[1:0] != slice)
        return RSP_ERROR;
      if (op == OP_READ)
        return RSP_READ_DATA;
      if (!initialized || !enabled.exists(region_of(addr)))
        return RSP_WRITE_THROUGH;
      return RSP_WRITE_DONE;
    endfunction

    // Check host copy after a full flush
    function automatic int flushed_mismatches();
      int count;
      count = 0;
      foreach (newest[addr]) begin
        if (host.read(addr) != newest[addr])
          count++;
      end
      return count;
    endfunction
  endclass

endpackage
