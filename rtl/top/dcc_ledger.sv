// Dirty-region ledger
module dcc_ledger
  import dcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // slice requests from the channel registers
  input  logic [3:0]       request_valid,
  input  logic [3:0][1:0]  request_op,
  input  logic [3:0][35:0] request_addr,
  input  logic [3:0][5:0]  request_tag,
  output logic [3:0]       grant,

  // slice answers to the channel registers
  output logic [3:0]       answer_valid,
  output logic [5:0]       answer_tag,
  output logic             answer_held,

  // drain engine operations
  input  logic             engine_request,
  input  logic [2:0]       engine_op,
  input  logic [7:0]       engine_set,
  input  logic [21:0]      engine_region_tag,
  input  logic [1:0]       engine_way,
  output logic             engine_grant,
  output logic             engine_done,
  output logic [3:0]       engine_hit,
  output logic [127:0]     engine_entries,
  output logic [63:0]      engine_mask,

  // sweep finished
  output logic             ready
);

  // operation codes (a slice's request code extended by a zero)
  localparam logic [2:0] OP_SET       = {1'b0, LEDGER_SET};
  localparam logic [2:0] OP_CLEAR     = {1'b0, LEDGER_CLEAR};
  localparam logic [2:0] OP_LOOKUP    = 3'd3;
  localparam logic [2:0] OP_INSTALL   = 3'd4;
  localparam logic [2:0] OP_MARK      = 3'd5;
  localparam logic [2:0] OP_READ_MASK = 3'd6;
  localparam logic [2:0] OP_FREE      = 3'd7;

  function automatic logic reads_tags(input logic [2:0] op);
    return op != OP_READ_MASK;
  endfunction

  function automatic logic uses_mask(input logic [2:0] op);
    return (op == OP_SET) | (op == OP_CLEAR) | (op == OP_READ_MASK) | (op == OP_FREE);
  endfunction

  function automatic logic updates_mask(input logic [2:0] op);
    return (op == OP_SET) | (op == OP_CLEAR) | (op == OP_FREE);
  endfunction

  function automatic logic updates_tags(input logic [2:0] op);
    return (op == OP_INSTALL) | (op == OP_MARK) | (op == OP_FREE);
  endfunction

  // sweep
  logic       sweeping;
  logic [7:0] sweep_set;

  // slot schedule (decided four cycles ahead of the tag read)
  logic       slot1_valid;
  logic       slot1_engine;
  logic [1:0] slot1_slice;
  logic [2:0] slot1_op;
  logic       slot2_valid;
  logic       slot2_engine;
  logic [1:0] slot2_slice;
  logic [2:0] slot2_op;
  logic       slot3_valid;
  logic       slot3_engine;
  logic [1:0] slot3_slice;
  logic [2:0] slot3_op;
  logic [1:0] round_robin;

  // pipeline stages
  // s0 reads tags and masks, s1 compares, merges and answers, s3 writes the merged words back.
  logic        s0_valid;
  logic        s0_engine;
  logic [1:0]  s0_slice;
  logic [2:0]  s0_op;
  logic [7:0]  s0_set;
  logic [21:0] s0_region_tag;
  logic [5:0]  s0_bit;
  logic [5:0]  s0_answer_tag;
  logic [1:0]  s0_way;
  logic        s1_valid;
  logic        s1_engine;
  logic [1:0]  s1_slice;
  logic [2:0]  s1_op;
  logic [21:0] s1_region_tag;
  logic [5:0]  s1_bit;
  logic [5:0]  s1_answer_tag;
  logic [1:0]  s1_way;
  logic        s1_bypass;
  logic [7:0]  s1_set;
  logic        s2_valid;
  logic [2:0]  s2_op;
  logic [7:0]  s2_set;
  logic        s3_valid;
  logic [2:0]  s3_op;
  logic [7:0]  s3_set;

  // SRAM ports
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data;
  logic [127:0] tag_read_data;
  logic         mask_enable;
  logic         mask_write;
  logic [7:0]   mask_address;
  logic [255:0] mask_write_data;
  logic [255:0] mask_read_data;

  // merged words waiting for their write
  logic [255:0] mask_next;
  logic [255:0] mask_merged;
  logic [127:0] tag_merged;
  logic         mask_load;
  logic         tag_load;
  logic         engine_mask_load;
  logic         tag_clk;
  logic         engine_mask_clk;

  // Sweep every set after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= 8'd0;
      ready <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweeping <= 1'b0;
        end
      end
      ready <= ~sweeping;
    end
  end

  // Check the slot four cycles ahead
  // A tag write three slots back takes the tag port in this slot. A mask access in the previous
  // slot, or a mask write from three slots back, takes the mask port.
  logic       tag_port_taken;
  logic       mask_port_taken;
  logic [3:0] slice_eligible;
  logic       engine_eligible;
  logic       slice_found;
  logic [1:0] slice_pick;
  logic [1:0] slice_index;

  assign tag_port_taken = slot3_valid & updates_tags(slot3_op);
  assign mask_port_taken = (slot1_valid & uses_mask(slot1_op)) | (slot3_valid & updates_mask(slot3_op));

  // Skip a slice granted in the last three slots
  // Its channel register still shows the granted request until its grant has reached the slice and
  // the request's valid has been seen after the transfer.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_eligible[s] = ready
                        & request_valid[s]
                        & ~(slot1_valid & ~slot1_engine & (slot1_slice == 2'(s)))
                        & ~(slot2_valid & ~slot2_engine & (slot2_slice == 2'(s)))
                        & ~(slot3_valid & ~slot3_engine & (slot3_slice == 2'(s)))
                        & ~(uses_mask({1'b0, request_op[s]}) & mask_port_taken)
                        & ~tag_port_taken;
    end
  end

  assign engine_eligible = ready & engine_request & ~tag_port_taken & ~(uses_mask(engine_op) & mask_port_taken);

  // Pick a slice in round-robin order
  always_comb begin
    slice_found = 1'b0;
    slice_pick = round_robin;
    for (int k = 0; k < 4; k++) begin
      slice_index = round_robin + 2'(k);
      if (!slice_found && slice_eligible[slice_index]) begin
        slice_found = 1'b1;
        slice_pick = slice_index;
      end
    end
  end

  // Grant the slot, the drain engine first
  // A slice's grant is registered here and again in its channel, so it reaches the slice two cycles
  // after the decision and the request is accepted there.
  assign engine_grant = engine_eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        grant[s] <= ~engine_eligible & slice_found & (slice_pick == 2'(s));
      end
    end
  end

  // Advance the slot schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
      slot3_valid <= 1'b0;
      round_robin <= 2'd0;
    end else begin
      slot1_valid <= engine_eligible | slice_found;
      slot2_valid <= slot1_valid;
      slot3_valid <= slot2_valid;
      if (!engine_eligible && slice_found) begin
        round_robin <= slice_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot1_engine <= engine_eligible;
    slot1_slice <= slice_pick;
    slot1_op <= engine_eligible ? engine_op : {1'b0, request_op[slice_pick]};
    slot2_engine <= slot1_engine;
    slot2_slice <= slot1_slice;
    slot2_op <= slot1_op;
    slot3_engine <= slot2_engine;
    slot3_slice <= slot2_slice;
    slot3_op <= slot2_op;
  end

  // Take the granted request into the tag read stage
  // The slice accepted the request in the previous cycle, so its channel register holds that
  // request's payload now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= slot3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_engine <= slot3_engine;
    s0_slice <= slot3_slice;
    s0_op <= slot3_op;
    s0_set <= slot3_engine ? engine_set : request_addr[slot3_slice][13:6];
    s0_region_tag <= slot3_engine ? engine_region_tag : request_addr[slot3_slice][35:14];
    s0_bit <= request_addr[slot3_slice][5:0];
    s0_answer_tag <= request_tag[slot3_slice];
    s0_way <= engine_way;
  end

  // Advance the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Flag a mask read that misses the write two slots ahead of it
  always_ff @(posedge clk) begin
    s1_engine <= s0_engine;
    s1_slice <= s0_slice;
    s1_op <= s0_op;
    s1_set <= s0_set;
    s1_region_tag <= s0_region_tag;
    s1_bit <= s0_bit;
    s1_answer_tag <= s0_answer_tag;
    s1_way <= s0_way;
    s1_bypass <= s2_valid & updates_mask(s2_op) & (s2_set == s0_set);
    s2_op <= s1_op;
    s2_set <= s1_set;
    s3_op <= s2_op;
    s3_set <= s2_set;
  end

  // Drive the tag SRAM
  always_comb begin
    tag_enable = sweeping | (s3_valid & updates_tags(s3_op)) | (s0_valid & reads_tags(s0_op));
    tag_write = sweeping | (s3_valid & updates_tags(s3_op));
    if (sweeping) begin
      tag_address = sweep_set;
    end else if (s3_valid && updates_tags(s3_op)) begin
      tag_address = s3_set;
    end else begin
      tag_address = s0_set;
    end
    tag_write_data = sweeping ? '0 : engine_entries;
  end

  // Drive the mask SRAM
  always_comb begin
    mask_enable = sweeping | (s3_valid & updates_mask(s3_op)) | (s0_valid & uses_mask(s0_op));
    mask_write = sweeping | (s3_valid & updates_mask(s3_op));
    if (sweeping) begin
      mask_address = sweep_set;
    end else if (s3_valid && updates_mask(s3_op)) begin
      mask_address = s3_set;
    end else begin
      mask_address = s0_set;
    end
    mask_write_data = sweeping ? '0 : mask_next;
  end

  dcc_sram_256x128 u_tag_sram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  dcc_sram_256x256 u_mask_sram (
    .clk        (clk),
    .enable     (mask_enable),
    .write      (mask_write),
    .address    (mask_address),
    .write_data (mask_write_data),
    .read_data  (mask_read_data)
  );

  // Compare the four ways
  logic [3:0]       way_valid;
  logic [3:0]       way_draining;
  logic [3:0][1:0]  way_age;
  logic [3:0]       way_hit;
  logic [3:0]       way_held;
  logic [255:0]     mask_base;
  logic [63:0]      bit_select;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag_read_data[32*w+22];
      way_draining[w] = tag_read_data[32*w+23];
      way_age[w] = tag_read_data[32*w+24 +: 2];
      way_hit[w] = way_valid[w] & (tag_read_data[32*w +: 22] == s1_region_tag);
      way_held[w] = way_hit[w] & ~way_draining[w];
    end
  end

  // Merge the mask update
  // A mask write lands three cycles after its read, so a read two slots behind it on the same
  // set takes the merged word instead of the SRAM output.
  assign mask_base = s1_bypass ? mask_next : mask_read_data;
  assign bit_select = 64'd1 << s1_bit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      mask_merged[64*w +: 64] = mask_base[64*w +: 64];
      if (s1_op == OP_SET && way_held[w]) begin
        mask_merged[64*w +: 64] = mask_base[64*w +: 64] | bit_select;
      end
      if (s1_op == OP_CLEAR && way_hit[w]) begin
        mask_merged[64*w +: 64] = mask_base[64*w +: 64] & ~bit_select;
      end
      if (s1_op == OP_FREE && s1_way == 2'(w)) begin
        mask_merged[64*w +: 64] = '0;
      end
    end
  end

  // Merge the way entries
  // Ages stay a permutation of 0 to n-1 over the n valid ways, so the oldest way has age n-1.
  always_comb begin
    tag_merged = tag_read_data;
    for (int w = 0; w < 4; w++) begin
      case (s1_op)
        OP_INSTALL: begin
          if (s1_way == 2'(w)) begin
            tag_merged[32*w +: 32] = {8'd0, 1'b0, 1'b1, s1_region_tag};
          end else if (way_valid[w]) begin
            tag_merged[32*w+24 +: 2] = way_age[w] + 2'd1;
          end
        end
        OP_MARK: begin
          if (s1_way == 2'(w)) begin
            tag_merged[32*w+23] = 1'b1;
          end
        end
        OP_FREE: begin
          if (s1_way == 2'(w)) begin
            tag_merged[32*w +: 32] = '0;
          end else if (way_valid[w] && way_age[w] > way_age[s1_way]) begin
            tag_merged[32*w+24 +: 2] = way_age[w] - 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hold merged words for their writes
  assign mask_load = s1_valid & updates_mask(s1_op);
  assign tag_load = s1_valid & s1_engine & reads_tags(s1_op);
  assign engine_mask_load = s1_valid & (s1_op == OP_READ_MASK);

  always_ff @(posedge clk) begin
    if (mask_load) begin
      mask_next <= mask_merged;
    end
  end

  dcc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (test_mode),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    engine_entries <= tag_merged;
  end

  dcc_clock_gate u_engine_mask_gate (
    .clk         (clk),
    .enable      (engine_mask_load),
    .test_enable (test_mode),
    .gated_clk   (engine_mask_clk)
  );

  always_ff @(posedge engine_mask_clk) begin
    engine_mask <= mask_base[64*s1_way +: 64];
  end

  // Register answers and lookup results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
      engine_done <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        answer_valid[s] <= s1_valid & ~s1_engine & (s1_slice == 2'(s));
      end
      engine_done <= s1_valid & s1_engine;
    end
  end

  always_ff @(posedge clk) begin
    answer_tag <= s1_answer_tag;
    answer_held <= |way_held;
    if (s1_valid && s1_op == OP_LOOKUP) begin
      engine_hit <= way_hit;
    end
  end

endmodule
