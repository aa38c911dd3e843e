// Cache controller reference model
package dcc_reference_model;

  // fabric requests
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_FILL     = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // fabric transfers out
  localparam logic [2:0] RSP_READ_DATA     = 3'd0;
  localparam logic [2:0] RSP_WRITE_DONE    = 3'd1;
  localparam logic [2:0] RSP_ERROR         = 3'd2;
  localparam logic [2:0] RSP_FETCH         = 3'd3;
  localparam logic [2:0] RSP_WRITE_THROUGH = 3'd4;
  localparam logic [2:0] RSP_WRITE_BACK    = 3'd5;

  // register offsets
  localparam logic [11:0] REG_REGION_ADDR         = 12'h000;
  localparam logic [11:0] REG_REGION_CMD          = 12'h004;
  localparam logic [11:0] REG_STATUS              = 12'h008;
  localparam logic [11:0] REG_OCCUPANCY           = 12'h00C;
  localparam logic [11:0] REG_INIT_FIRST          = 12'h010;
  localparam logic [11:0] REG_INIT_LAST           = 12'h014;
  localparam logic [11:0] REG_INIT_CONTROL        = 12'h018;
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

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // address fields
  function automatic logic [24:0] index_of(input logic [35:0] addr);
    return addr[26:2];
  endfunction

  function automatic logic [8:0] tag_of(input logic [35:0] addr);
    return addr[35:27];
  endfunction

  function automatic logic [29:0] region_of(input logic [35:0] addr);
    return addr[35:6];
  endfunction

  function automatic logic [35:0] line_address(input int slice, input int index, input int tag);
    logic [35:0] addr;
    addr[1:0] = slice[1:0];
    addr[26:2] = index[24:0];
    addr[35:27] = tag[8:0];
    return addr;
  endfunction

  // Payload bits covered by each check bit: bit i is in mask j when pos(i) has bit j set, where pos(i)
  // is the (i+1)-th integer from 1 to 63 that is not a power of two
  localparam logic [56:0] CHECK_MASK [6] = '{57'h155555556AAAD5B, 57'h19999999B33366D, 57'h1E1E1E1E3C3C78E,
                                            57'h1FE01FE03FC07F0, 57'h1FFFE0003FFF800, 57'h1FFFFFFFC000000};

  // Encode tag word
  function automatic logic [63:0] encode(input logic [56:0] payload);
    logic [63:0] word;
    word[56:0] = payload;
    word[57] = ^(payload & CHECK_MASK[0]);
    word[58] = ^(payload & CHECK_MASK[1]);
    word[59] = ^(payload & CHECK_MASK[2]);
    word[60] = ^(payload & CHECK_MASK[3]);
    word[61] = ^(payload & CHECK_MASK[4]);
    word[62] = ^(payload & CHECK_MASK[5]);
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Build tag word from fields
  function automatic logic [63:0] tag_word(input logic [8:0] tag, input logic valid, input logic state);
    logic [56:0] payload;
    payload = '0;
    payload[8:0] = tag;
    payload[9] = valid;
    payload[10] = state;
    return encode(payload);
  endfunction

  typedef enum int {DECODE_CLEAN, DECODE_CORRECTED, DECODE_UNCORRECTABLE} decode_kind_t;

  // Decode tag word
  function automatic decode_kind_t decode(input logic [63:0] word, output logic [56:0] payload);
    logic [5:0] syndrome;
    logic [63:0] recomputed;
    int p;
    recomputed = encode(word[56:0]);
    syndrome = word[62:57] ^ recomputed[62:57];
    payload = word[56:0];
    if (syndrome == 0 && !(^word))
      return DECODE_CLEAN;
    if (!(^word))
      return DECODE_UNCORRECTABLE;
    // Flip the data bit at the syndrome's position; a power of two names a check bit
    p = int'(syndrome);
    if (p != 0 && (p & (p - 1)) != 0)
      payload[p - $clog2(p + 1) - 1] = ~payload[p - $clog2(p + 1) - 1];
    return DECODE_CORRECTED;
  endfunction

  // Expected contents of every line and of host memory
  // Each line keeps its versions in acceptance order: version 0 is the host's value at the start, and
  // every accepted WRITE adds one. Line data is random, so the data of a transfer names its version.
  class cache_model;
    logic [511:0] history [logic [35:0]][$];
    int host_version [logic [35:0]];
    int done_version [logic [35:0]];
    bit held [logic [29:0]];

    // Give the host's value of a line never written
    function automatic logic [511:0] initial_value(input logic [35:0] addr);
      logic [511:0] value;
      for (int w = 0; w < 16; w++)
        value[32*w +: 32] = addr[31:0] ^ (32'h9E37_79B9 * (w + 1)) ^ {28'd0, addr[35:32]};
      return value;
    endfunction

    // Start the history of a line
    function automatic void touch(input logic [35:0] addr);
      if (!history.exists(addr)) begin
        history[addr].push_back(initial_value(addr));
        host_version[addr] = 0;
      end
    endfunction

    function automatic int newest_version(input logic [35:0] addr);
      touch(addr);
      return history[addr].size() - 1;
    endfunction

    function automatic logic [511:0] newest(input logic [35:0] addr);
      touch(addr);
      return history[addr][history[addr].size() - 1];
    endfunction

    // Name the version that data holds, -1 for data the line never held
    function automatic int version_of(input logic [35:0] addr, input logic [511:0] data);
      touch(addr);
      for (int v = history[addr].size() - 1; v >= 0; v--)
        if (history[addr][v] == data)
          return v;
      return -1;
    endfunction

    // Record an accepted write and give its version
    function automatic int accept_write(input logic [35:0] addr, input logic [511:0] data);
      touch(addr);
      history[addr].push_back(data);
      return history[addr].size() - 1;
    endfunction

    function automatic logic [511:0] host_read(input logic [35:0] addr);
      touch(addr);
      return history[addr][host_version[addr]];
    endfunction

    function automatic int host_version_of(input logic [35:0] addr);
      touch(addr);
      return host_version[addr];
    endfunction

    // Perform a WRITE_THROUGH or WRITE_BACK at the host, and describe a violation
    function automatic string host_write(input logic [35:0] addr, input logic [511:0] data);
      int v;
      v = version_of(addr, data);
      if (v < 0)
        return "carries data the line never held";
      if (v < host_version[addr])
        return $sformatf("carries version %0d over the host's newer version %0d", v, host_version[addr]);
      host_version[addr] = v;
      return "";
    endfunction

    // Record a WRITE_DONE
    function automatic void write_done(input logic [35:0] addr, input int version);
      if (!done_version.exists(addr) || done_version[addr] < version)
        done_version[addr] = version;
    endfunction

    // Forget every write the host never received, after a core reset
    function automatic void core_reset();
      foreach (history[addr]) begin
        logic [511:0] kept;
        kept = history[addr][host_version[addr]];
        history[addr].delete();
        history[addr].push_back(kept);
        host_version[addr] = 0;
      end
      done_version.delete();
      held.delete();
    endfunction
  endclass

endpackage
