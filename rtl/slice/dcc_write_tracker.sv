// Write tracker
module dcc_write_tracker
  import dcc_pkg::*;
#(
  parameter int WT_DEPTH = 32,
  localparam int INDEX_BITS = $clog2(WT_DEPTH)
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [1:0]   slice_id,

  // query port for intake and drain
  input  logic [35:2]  query_address,
  output logic         forward_found,
  output logic         forward_saturated,
  output logic         free_found,
  output logic         sram_open,

  // allocation
  input  logic         allocate,
  input  logic [1:0]   allocate_kind,
  input  logic         allocate_pre_init,
  input  logic [5:0]   allocate_requester,
  input  logic         allocate_write_data,
  input  logic [511:0] allocate_data,

  // read forwarding
  input  logic         forward_push,
  input  logic [5:0]   forward_requester,
  output logic         forward_queue_full,

  // miss check
  input  logic [24:0]  miss_index,
  output logic         miss_index_busy,

  // tag read results from the return path
  input  logic         result_valid,
  input  logic [5:0]   result_entry,
  input  logic         result_uncorrectable,
  input  logic         result_line_valid,
  input  logic         result_tag_equal,
  input  logic         result_state,
  input  logic [8:0]   result_old_tag,
  input  logic [511:0] result_data,
  input  logic [INDEX_BITS-1:0] lookup_entry,
  output logic [35:2]  lookup_address,

  // tag reads and writes to memory issue
  output logic         tag_read_valid,
  output logic [5:0]   tag_read_entry,
  output logic [24:0]  tag_read_index,
  input  logic         tag_read_taken,
  output logic         write_valid,
  output logic [5:0]   write_entry,
  output logic [24:0]  write_index,
  output logic [575:0] write_data,
  input  logic         write_taken,

  // ledger
  output logic         ledger_valid,
  output logic [1:0]   ledger_op,
  output logic [35:0]  ledger_address,
  output logic [5:0]   ledger_tag,
  input  logic         ledger_taken,
  input  logic         answer_valid,
  input  logic [5:0]   answer_tag,
  input  logic         answer_held,

  // host transfers to response select
  output logic         staging_valid,
  output logic [2:0]   staging_op,
  output logic [5:0]   staging_id,
  output logic [35:0]  staging_address,
  output logic         staging_has_data,
  output logic [511:0] staging_data,
  output logic [1:0]   staging_event,
  output logic [5:0]   staging_entry,
  input  logic         staging_taken,
  input  logic         transfer_valid,
  input  logic [1:0]   transfer_event,
  input  logic [5:0]   transfer_entry,

  // fence and drain completion
  input  logic         fence_mark,
  output logic         fence_pending,
  output logic         drain_decided,
  output logic         drain_decided_error,
  output logic         drain_written_back
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;
  localparam logic [1:0] EVENT_HOST    = 2'd0;
  localparam logic [1:0] EVENT_FORWARD = 2'd1;
  localparam logic [1:0] EVENT_VICTIM  = 2'd2;
  localparam int POOL_ROWS = 4;
  localparam logic [5:0] POOL_BASE = 6'd60;
  localparam logic [5:0] CLEAR_TAG = 6'd63;

  // entry state
  logic [WT_DEPTH-1:0] entry_valid;
  logic [1:0]          entry_kind [WT_DEPTH];
  logic [35:2]         entry_address [WT_DEPTH];
  logic [5:0]          entry_requester [WT_DEPTH];
  logic [5:0]          entry_pred [WT_DEPTH];
  logic [2:0]          entry_host_op [WT_DEPTH];
  logic [2:0]          entry_forwards [WT_DEPTH];
  logic [WT_DEPTH-1:0] entry_waiting;
  logic [WT_DEPTH-1:0] entry_tail;
  logic [WT_DEPTH-1:0] entry_newest;
  logic [WT_DEPTH-1:0] entry_tag_needed;
  logic [WT_DEPTH-1:0] entry_decided;
  logic [WT_DEPTH-1:0] entry_need_request;
  logic [WT_DEPTH-1:0] entry_request_sent;
  logic [WT_DEPTH-1:0] entry_victim_pending;
  logic [WT_DEPTH-1:0] entry_clear_pending;
  logic [WT_DEPTH-1:0] entry_hbm_pending;
  logic [WT_DEPTH-1:0] entry_hbm_in_flight;
  logic [WT_DEPTH-1:0] entry_hbm_state;
  logic [WT_DEPTH-1:0] entry_host_pending;
  logic [WT_DEPTH-1:0] entry_host_in_flight;
  logic [WT_DEPTH-1:0] entry_held;
  logic [WT_DEPTH-1:0] entry_fence;
  logic [WT_DEPTH-1:0] entry_error;

  // victim pool
  logic [POOL_ROWS-1:0] pool_valid;
  logic [POOL_ROWS-1:0] pool_sent;
  logic [POOL_ROWS-1:0] pool_cleared;
  logic [5:0]           pool_owner [POOL_ROWS];
  logic [35:2]          pool_address [POOL_ROWS];

  // derived vectors
  logic [5:0]          forward_entry;
  logic [WT_DEPTH-1:0] index_match;
  logic [WT_DEPTH-1:0] line_match;
  logic [WT_DEPTH-1:0] miss_match;
  logic [WT_DEPTH-1:0] forward_candidates;
  logic [WT_DEPTH-1:0] tail_candidates;
  logic [WT_DEPTH-1:0] ordered_done;
  logic [WT_DEPTH-1:0] done_vector;
  logic [WT_DEPTH-1:0] release_entry;
  logic [WT_DEPTH-1:0] tag_read_ready;
  logic [WT_DEPTH-1:0] write_out_ready;
  logic [WT_DEPTH-1:0] request_ready;
  logic [5:0]          free_entry;
  logic                pred_found;
  logic [5:0]          pred_entry;
  logic                pred_done;

  // Match the query and the miss index against every entry
  always_comb begin
    for (int e = 0; e < WT_DEPTH; e++) begin
      index_match[e] = entry_valid[e] && (entry_address[e][26:2] == query_address[26:2]);
      line_match[e] = index_match[e] && (entry_address[e][35:27] == query_address[35:27]);
      miss_match[e] = entry_valid[e] && (entry_address[e][26:2] == miss_index);
      forward_candidates[e] = line_match[e] && entry_newest[e] && (entry_kind[e] != KIND_DRAIN) && !entry_error[e];
      tail_candidates[e] = index_match[e] && entry_tail[e];
    end
  end

  assign miss_index_busy = |miss_match;

  // Encode the newest line match, the index tail and a free entry
  always_comb begin
    forward_found = 1'b0;
    forward_entry = 6'd0;
    pred_found = 1'b0;
    pred_entry = 6'd0;
    free_found = 1'b0;
    free_entry = 6'd0;
    for (int e = WT_DEPTH - 1; e >= 0; e--) begin
      if (forward_candidates[e]) begin
        forward_found = 1'b1;
        forward_entry = e[5:0];
      end
      if (tail_candidates[e]) begin
        pred_found = 1'b1;
        pred_entry = e[5:0];
      end
      if (!entry_valid[e]) begin
        free_found = 1'b1;
        free_entry = e[5:0];
      end
    end
  end

  assign forward_saturated = entry_forwards[forward_entry[INDEX_BITS-1:0]] == 3'd7;

  // Decide when an entry is done for ordering and when it frees
  always_comb begin
    for (int e = 0; e < WT_DEPTH; e++) begin
      ordered_done[e] = entry_valid[e] && entry_decided[e] && !entry_need_request[e] && !entry_request_sent[e]
                        && !entry_hbm_pending[e] && !entry_hbm_in_flight[e] && !entry_host_pending[e]
                        && !entry_host_in_flight[e] && !entry_victim_pending[e] && !entry_clear_pending[e];
      done_vector[e] = !entry_valid[e] || ordered_done[e];
      release_entry[e] = ordered_done[e] && (entry_forwards[e] == 3'd0);
    end
  end

  assign pred_done = done_vector[pred_entry[INDEX_BITS-1:0]];

  // Look up the entry of a returning tag read
  assign lookup_address = entry_address[lookup_entry];

  // ---------------------------------------------------------------------------------------------
  // SRAM arbitration and the operation pipeline

  logic         pending_valid;
  logic         pending_to_staging;
  logic         pending_to_cmd;
  logic [2:0]   pending_op;
  logic [5:0]   pending_id;
  logic [35:0]  pending_address;
  logic         pending_has_data;
  logic [1:0]   pending_event;
  logic [5:0]   pending_entry;
  logic [24:0]  pending_index;
  logic [63:0]  pending_tag_word;
  logic         sram_accessible;
  logic         staging_copy;
  logic         cmd_copy;
  logic         staging_free_for_grant;
  logic         cmd_free_for_grant;
  logic         result_hit;
  logic         result_victim;
  logic         result_dirty_drain;
  logic [1:0]   result_kind;
  logic         pool_free_found;
  logic [1:0]   pool_free_row;
  logic         result_needs_sram;
  logic         result_drop;
  logic         result_write;
  logic         intake_write;
  logic         grant_open;
  logic [POOL_ROWS-1:0] victim_ready;
  logic         victim_grant;
  logic [1:0]   victim_row;
  logic         entry_grant;
  logic [5:0]   grant_entry;
  logic         forward_grant;
  logic         prefer_forward;
  logic         operation_grant;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_low;
  logic [255:0] sram_read_high;
  logic [511:0] sram_write_data;
  logic         forward_queue_valid;
  logic [5:0]   forward_head_entry;
  logic [5:0]   forward_head_requester;
  logic [35:2]  grant_address;
  logic [63:0]  grant_tag_word;
  logic [2:0]   grant_host_op;

  // Resolve the pending copy for certain before the next access
  // The macro output holds only until the next access, so no access starts while a copy may still wait.
  assign staging_copy = pending_valid && pending_to_staging && (!staging_valid || staging_taken);
  assign cmd_copy = pending_valid && pending_to_cmd && (!write_valid || write_taken);
  assign sram_accessible = !pending_valid || ((!pending_to_staging || !staging_valid) && (!pending_to_cmd || !write_valid));
  assign staging_free_for_grant = !(pending_valid && pending_to_staging);
  assign cmd_free_for_grant = !(pending_valid && pending_to_cmd);

  // Classify the tag read result
  assign result_kind = entry_kind[result_entry[INDEX_BITS-1:0]];
  assign result_hit = result_line_valid && result_tag_equal;
  assign result_victim = !result_uncorrectable && result_line_valid && !result_tag_equal && result_state
                         && (result_kind != KIND_DRAIN);
  assign result_dirty_drain = !result_uncorrectable && result_hit && result_state && (result_kind == KIND_DRAIN);

  always_comb begin
    pool_free_found = 1'b0;
    pool_free_row = 2'd0;
    for (int p = POOL_ROWS - 1; p >= 0; p--) begin
      if (!pool_valid[p]) begin
        pool_free_found = 1'b1;
        pool_free_row = p[1:0];
      end
    end
  end

  // Write victim or drain data from the return path first, or drop the result for a later retry
  assign result_needs_sram = result_valid && (result_victim || result_dirty_drain);
  assign result_drop = result_needs_sram && (!sram_accessible || (result_victim && !pool_free_found));
  assign result_write = result_needs_sram && !result_drop;
  assign sram_open = sram_accessible && !result_write;
  assign intake_write = allocate && allocate_write_data;
  assign grant_open = sram_open && !intake_write;

  // Choose the next operation that reads the data SRAMs
  always_comb begin
    for (int p = 0; p < POOL_ROWS; p++) begin
      victim_ready[p] = pool_valid[p] && !pool_sent[p];
    end
    for (int e = 0; e < WT_DEPTH; e++) begin
      write_out_ready[e] = entry_valid[e] && entry_decided[e] && (entry_hbm_pending[e] || entry_host_pending[e])
                           && !entry_need_request[e] && !entry_request_sent[e] && !entry_victim_pending[e]
                           && (!entry_hbm_pending[e] || cmd_free_for_grant)
                           && (!entry_host_pending[e] || staging_free_for_grant);
    end
  end

  always_comb begin
    victim_grant = 1'b0;
    victim_row = 2'd0;
    for (int p = POOL_ROWS - 1; p >= 0; p--) begin
      if (victim_ready[p]) begin
        victim_grant = grant_open && staging_free_for_grant;
        victim_row = p[1:0];
      end
    end
    entry_grant = 1'b0;
    grant_entry = 6'd0;
    for (int e = WT_DEPTH - 1; e >= 0; e--) begin
      if (write_out_ready[e]) begin
        entry_grant = 1'b1;
        grant_entry = e[5:0];
      end
    end
    forward_grant = grant_open && !victim_grant && staging_free_for_grant && forward_queue_valid
                    && (prefer_forward || !entry_grant);
    entry_grant = entry_grant && grant_open && !victim_grant && !forward_grant;
  end

  assign operation_grant = victim_grant || forward_grant || entry_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_forward <= 1'b0;
    end else if (forward_grant || entry_grant) begin
      prefer_forward <= entry_grant;
    end
  end

  // Encode the tag word of the granted write
  assign grant_address = entry_address[grant_entry[INDEX_BITS-1:0]];
  assign grant_host_op = entry_host_op[grant_entry[INDEX_BITS-1:0]];

  dcc_secded_encode u_encode (
    .payload  ({46'd0, entry_hbm_state[grant_entry[INDEX_BITS-1:0]], 1'b1, grant_address[35:27]}),
    .codeword (grant_tag_word)
  );

  // Drive the data SRAMs
  always_comb begin
    if (result_write) begin
      sram_address = result_victim ? (POOL_BASE + {4'd0, pool_free_row}) : result_entry;
      sram_write_data = result_data;
    end else if (intake_write) begin
      sram_address = free_entry;
      sram_write_data = allocate_data;
    end else if (victim_grant) begin
      sram_address = POOL_BASE + {4'd0, victim_row};
      sram_write_data = allocate_data;
    end else if (forward_grant) begin
      sram_address = forward_head_entry;
      sram_write_data = allocate_data;
    end else begin
      sram_address = grant_entry;
      sram_write_data = allocate_data;
    end
  end

  dcc_sram_64x256 u_data_low (
    .clk        (clk),
    .enable     (result_write || intake_write || operation_grant),
    .write      (result_write || intake_write),
    .address    (sram_address),
    .write_data (sram_write_data[255:0]),
    .read_data  (sram_read_low)
  );

  dcc_sram_64x256 u_data_high (
    .clk        (clk),
    .enable     (result_write || intake_write || operation_grant),
    .write      (result_write || intake_write),
    .address    (sram_address),
    .write_data (sram_write_data[511:256]),
    .read_data  (sram_read_high)
  );

  // Record the granted operation for the copy in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_to_staging <= 1'b0;
      pending_to_cmd <= 1'b0;
    end else if (operation_grant) begin
      pending_valid <= 1'b1;
      pending_to_staging <= victim_grant || forward_grant || entry_host_pending[grant_entry[INDEX_BITS-1:0]];
      pending_to_cmd <= entry_grant && entry_hbm_pending[grant_entry[INDEX_BITS-1:0]];
    end else begin
      pending_to_staging <= pending_to_staging && !staging_copy;
      pending_to_cmd <= pending_to_cmd && !cmd_copy;
      pending_valid <= (pending_to_staging && !staging_copy) || (pending_to_cmd && !cmd_copy);
    end
  end

  always_ff @(posedge clk) begin
    if (operation_grant) begin
      if (victim_grant) begin
        pending_op <= FAB_OUT_WRITE_BACK;
        pending_id <= 6'd0;
        pending_address <= {pool_address[victim_row], slice_id};
        pending_has_data <= 1'b1;
        pending_event <= EVENT_VICTIM;
        pending_entry <= pool_owner[victim_row];
      end else if (forward_grant) begin
        pending_op <= FAB_OUT_READ_DATA;
        pending_id <= forward_head_requester;
        pending_address <= {entry_address[forward_head_entry[INDEX_BITS-1:0]], slice_id};
        pending_has_data <= 1'b1;
        pending_event <= EVENT_FORWARD;
        pending_entry <= forward_head_entry;
      end else begin
        pending_op <= grant_host_op;
        pending_id <= (grant_host_op == FAB_OUT_WRITE_BACK) ? 6'd0 : entry_requester[grant_entry[INDEX_BITS-1:0]];
        pending_address <= {grant_address, slice_id};
        pending_has_data <= (grant_host_op == FAB_OUT_WRITE_THROUGH) || (grant_host_op == FAB_OUT_WRITE_BACK);
        pending_event <= EVENT_HOST;
        pending_entry <= grant_entry;
      end
      pending_index <= grant_address[26:2];
      pending_tag_word <= grant_tag_word;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Staging registers toward the fabric and the memory link

  logic staging_clk;
  logic cmd_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (staging_copy) begin
        staging_valid <= 1'b1;
      end else if (staging_taken) begin
        staging_valid <= 1'b0;
      end
      if (cmd_copy) begin
        write_valid <= 1'b1;
      end else if (write_taken) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staging_copy) begin
      staging_op <= pending_op;
      staging_id <= pending_id;
      staging_address <= pending_address;
      staging_has_data <= pending_has_data;
      staging_event <= pending_event;
      staging_entry <= pending_entry;
    end
    if (cmd_copy) begin
      write_entry <= pending_entry;
      write_index <= pending_index;
    end
  end

  dcc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_copy),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  dcc_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_copy),
    .test_enable (test_mode),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_data <= {sram_read_high, sram_read_low};
  end

  always_ff @(posedge cmd_clk) begin
    write_data <= {pending_tag_word, sram_read_high, sram_read_low};
  end

  // ---------------------------------------------------------------------------------------------
  // Forward queue

  localparam int FORWARD_DEPTH = 4;

  logic [5:0] forward_queue_entry [FORWARD_DEPTH];
  logic [5:0] forward_queue_requester [FORWARD_DEPTH];
  logic [1:0] forward_read_pointer;
  logic [1:0] forward_write_pointer;
  logic [2:0] forward_count;

  assign forward_queue_valid = forward_count != 3'd0;
  assign forward_queue_full = forward_count == 3'd4;
  assign forward_head_entry = forward_queue_entry[forward_read_pointer];
  assign forward_head_requester = forward_queue_requester[forward_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_read_pointer <= 2'd0;
      forward_write_pointer <= 2'd0;
      forward_count <= 3'd0;
    end else begin
      if (forward_push) begin
        forward_write_pointer <= forward_write_pointer + 2'd1;
      end
      if (forward_grant) begin
        forward_read_pointer <= forward_read_pointer + 2'd1;
      end
      forward_count <= forward_count + {2'd0, forward_push} - {2'd0, forward_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (forward_push) begin
      forward_queue_entry[forward_write_pointer] <= forward_entry;
      forward_queue_requester[forward_write_pointer] <= forward_requester;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Tag read candidate

  logic       tag_read_load;
  logic       tag_read_found;
  logic [5:0] tag_read_pick;

  always_comb begin
    tag_read_found = 1'b0;
    tag_read_pick = 6'd0;
    for (int e = WT_DEPTH - 1; e >= 0; e--) begin
      tag_read_ready[e] = entry_valid[e] && entry_tag_needed[e] && !entry_waiting[e];
      if (tag_read_ready[e]) begin
        tag_read_found = 1'b1;
        tag_read_pick = e[5:0];
      end
    end
  end

  assign tag_read_load = tag_read_found && (!tag_read_valid || tag_read_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read_valid <= 1'b0;
    end else if (tag_read_load) begin
      tag_read_valid <= 1'b1;
    end else if (tag_read_taken) begin
      tag_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read_load) begin
      tag_read_entry <= tag_read_pick;
      tag_read_index <= entry_address[tag_read_pick[INDEX_BITS-1:0]][26:2];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Ledger request register

  logic                 ledger_load;
  logic                 clear_found;
  logic [1:0]           clear_row;
  logic                 request_found;
  logic [5:0]           request_pick;
  logic                 ledger_load_clear;

  always_comb begin
    clear_found = 1'b0;
    clear_row = 2'd0;
    for (int p = POOL_ROWS - 1; p >= 0; p--) begin
      if (pool_valid[p] && !pool_cleared[p]) begin
        clear_found = 1'b1;
        clear_row = p[1:0];
      end
    end
    request_found = 1'b0;
    request_pick = 6'd0;
    for (int e = WT_DEPTH - 1; e >= 0; e--) begin
      request_ready[e] = entry_valid[e] && entry_need_request[e];
      if (request_ready[e]) begin
        request_found = 1'b1;
        request_pick = e[5:0];
      end
    end
  end

  assign ledger_load = (clear_found || request_found) && (!ledger_valid || ledger_taken);
  assign ledger_load_clear = ledger_load && clear_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      ledger_valid <= 1'b0;
    end else if (ledger_load) begin
      ledger_valid <= 1'b1;
    end else if (ledger_taken) begin
      ledger_valid <= 1'b0;
    end
  end

  // Send clears with a tag that no entry uses, so their answers are ignored
  always_ff @(posedge clk) begin
    if (ledger_load) begin
      if (clear_found) begin
        ledger_op <= LEDGER_CLEAR;
        ledger_address <= {pool_address[clear_row], slice_id};
        ledger_tag <= CLEAR_TAG;
      end else begin
        ledger_op <= (entry_kind[request_pick[INDEX_BITS-1:0]] == KIND_FILL) ? LEDGER_QUERY : LEDGER_SET;
        ledger_address <= {entry_address[request_pick[INDEX_BITS-1:0]], slice_id};
        ledger_tag <= request_pick;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Victim pool state

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_valid <= '0;
      pool_sent <= '0;
      pool_cleared <= '0;
    end else begin
      for (int p = 0; p < POOL_ROWS; p++) begin
        if (pool_valid[p] && pool_sent[p] && pool_cleared[p]) begin
          pool_valid[p] <= 1'b0;
        end
        if (victim_grant && (victim_row == p[1:0])) begin
          pool_sent[p] <= 1'b1;
        end
        if (ledger_load_clear && (clear_row == p[1:0])) begin
          pool_cleared[p] <= 1'b1;
        end
      end
      if (result_write && result_victim) begin
        pool_valid[pool_free_row] <= 1'b1;
        pool_sent[pool_free_row] <= 1'b0;
        pool_cleared[pool_free_row] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_write && result_victim) begin
      pool_owner[pool_free_row] <= result_entry;
      pool_address[pool_free_row] <= {result_old_tag, entry_address[result_entry[INDEX_BITS-1:0]][26:2]};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Entry state updates

  assign fence_pending = |entry_fence;
  assign drain_decided = result_valid && !result_drop && (result_kind == KIND_DRAIN) && !result_dirty_drain;
  assign drain_decided_error = result_uncorrectable;
  assign drain_written_back = transfer_valid && (transfer_event == EVENT_HOST)
                              && (entry_kind[transfer_entry[INDEX_BITS-1:0]] == KIND_DRAIN);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_waiting <= '0;
      entry_tail <= '0;
      entry_newest <= '0;
      entry_tag_needed <= '0;
      entry_decided <= '0;
      entry_need_request <= '0;
      entry_request_sent <= '0;
      entry_victim_pending <= '0;
      entry_clear_pending <= '0;
      entry_hbm_pending <= '0;
      entry_hbm_in_flight <= '0;
      entry_hbm_state <= '0;
      entry_host_pending <= '0;
      entry_host_in_flight <= '0;
      entry_held <= '0;
      entry_fence <= '0;
      entry_error <= '0;
      for (int e = 0; e < WT_DEPTH; e++) begin
        entry_forwards[e] <= 3'd0;
        entry_host_op[e] <= 3'd0;
        entry_pred[e] <= 6'd0;
        entry_kind[e] <= 2'd0;
      end
    end else begin
      for (int e = 0; e < WT_DEPTH; e++) begin

        // Wait for the older entry on the index
        if (entry_waiting[e] && done_vector[entry_pred[e][INDEX_BITS-1:0]]) begin
          entry_waiting[e] <= 1'b0;
        end

        // Hand the tag read to memory issue
        if (tag_read_load && (tag_read_pick == e[5:0])) begin
          entry_tag_needed[e] <= 1'b0;
        end

        // Apply the tag read result
        if (result_valid && (result_entry == e[5:0])) begin
          if (result_drop) begin
            entry_tag_needed[e] <= 1'b1;
          end else begin
            entry_decided[e] <= 1'b1;
            if (result_uncorrectable) begin
              entry_newest[e] <= 1'b0;
              entry_error[e] <= 1'b1;
              if (entry_kind[e] == KIND_WRITE) begin
                entry_host_pending[e] <= 1'b1;
                entry_host_op[e] <= FAB_OUT_ERROR;
              end
            end else if (entry_kind[e] == KIND_DRAIN) begin
              if (result_dirty_drain) begin
                entry_hbm_pending[e] <= 1'b1;
                entry_hbm_state[e] <= 1'b0;
                entry_host_pending[e] <= 1'b1;
                entry_host_op[e] <= FAB_OUT_WRITE_BACK;
              end
            end else if (result_hit && (entry_kind[e] == KIND_FILL)) begin
              entry_newest[e] <= 1'b0;
            end else if (result_hit && !result_state) begin
              entry_hbm_pending[e] <= 1'b1;
              entry_hbm_state[e] <= 1'b0;
              entry_host_pending[e] <= 1'b1;
              entry_host_op[e] <= FAB_OUT_WRITE_THROUGH;
            end else begin
              entry_need_request[e] <= 1'b1;
              if (result_victim) begin
                entry_victim_pending[e] <= 1'b1;
                entry_clear_pending[e] <= 1'b1;
              end
            end
          end
        end

        // Send the ledger request
        if (ledger_load && !clear_found && (request_pick == e[5:0])) begin
          entry_need_request[e] <= 1'b0;
          entry_request_sent[e] <= 1'b1;
        end
        if (ledger_load_clear && (pool_owner[clear_row] == e[5:0])) begin
          entry_clear_pending[e] <= 1'b0;
        end

        // Apply the ledger answer
        if (answer_valid && (answer_tag == e[5:0]) && entry_request_sent[e]) begin
          entry_request_sent[e] <= 1'b0;
          entry_hbm_pending[e] <= 1'b1;
          entry_hbm_state[e] <= answer_held;
          entry_held[e] <= answer_held;
          if (entry_kind[e] == KIND_WRITE) begin
            entry_host_pending[e] <= 1'b1;
            entry_host_op[e] <= answer_held ? FAB_OUT_WRITE_DONE : FAB_OUT_WRITE_THROUGH;
          end
        end

        // Start the write-out
        if (entry_grant && (grant_entry == e[5:0])) begin
          entry_hbm_pending[e] <= 1'b0;
          entry_hbm_in_flight[e] <= entry_hbm_pending[e];
          entry_host_pending[e] <= 1'b0;
          entry_host_in_flight[e] <= entry_host_pending[e];
        end

        // Mark held writes for a fence
        if (fence_mark && entry_valid[e] && entry_held[e] && (entry_hbm_pending[e] || entry_hbm_in_flight[e])) begin
          entry_fence[e] <= 1'b1;
        end

        // Complete the memory write
        if (write_taken && (write_entry == e[5:0])) begin
          entry_hbm_in_flight[e] <= 1'b0;
          entry_fence[e] <= 1'b0;
        end

        // Complete host transfers
        if (transfer_valid && (transfer_entry == e[5:0])) begin
          if (transfer_event == EVENT_HOST) begin
            entry_host_in_flight[e] <= 1'b0;
          end
          if (transfer_event == EVENT_VICTIM) begin
            entry_victim_pending[e] <= 1'b0;
          end
        end

        // Count reads forwarded from this entry
        entry_forwards[e] <= entry_forwards[e]
                             + {2'd0, forward_push && (forward_entry == e[5:0])}
                             - {2'd0, transfer_valid && (transfer_event == EVENT_FORWARD) && (transfer_entry == e[5:0])};

        // Release the entry
        if (release_entry[e]) begin
          entry_valid[e] <= 1'b0;
          entry_tail[e] <= 1'b0;
          entry_newest[e] <= 1'b0;
          entry_decided[e] <= 1'b0;
          entry_held[e] <= 1'b0;
          entry_error[e] <= 1'b0;
        end

        // Pass the index tail and the newest line to a new entry
        if (allocate && tail_candidates[e]) begin
          entry_tail[e] <= 1'b0;
        end
        if (allocate && line_match[e] && (allocate_kind != KIND_DRAIN)) begin
          entry_newest[e] <= 1'b0;
        end
      end

      // Allocate a new entry
      if (allocate) begin
        entry_valid[free_entry[INDEX_BITS-1:0]] <= 1'b1;
        entry_kind[free_entry[INDEX_BITS-1:0]] <= allocate_kind;
        entry_pred[free_entry[INDEX_BITS-1:0]] <= pred_entry;
        entry_waiting[free_entry[INDEX_BITS-1:0]] <= pred_found && !pred_done;
        entry_tail[free_entry[INDEX_BITS-1:0]] <= 1'b1;
        entry_newest[free_entry[INDEX_BITS-1:0]] <= allocate_kind != KIND_DRAIN;
        entry_tag_needed[free_entry[INDEX_BITS-1:0]] <= !allocate_pre_init;
        entry_decided[free_entry[INDEX_BITS-1:0]] <= allocate_pre_init;
        entry_need_request[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_request_sent[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_victim_pending[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_clear_pending[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_hbm_pending[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_hbm_in_flight[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_host_pending[free_entry[INDEX_BITS-1:0]] <= allocate_pre_init;
        entry_host_in_flight[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_host_op[free_entry[INDEX_BITS-1:0]] <= FAB_OUT_WRITE_THROUGH;
        entry_held[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_fence[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_error[free_entry[INDEX_BITS-1:0]] <= 1'b0;
        entry_forwards[free_entry[INDEX_BITS-1:0]] <= 3'd0;
      end
    end
  end

  // Store address and requester of a new entry
  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_address[free_entry[INDEX_BITS-1:0]] <= query_address[35:2];
      entry_requester[free_entry[INDEX_BITS-1:0]] <= allocate_requester;
    end
  end

endmodule
