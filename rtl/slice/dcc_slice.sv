// Cache slice
module dcc_slice #(
  parameter int WT_DEPTH = dcc_pkg::WT_DEPTH_DEFAULT
) (
  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   slice_id,

  // fabric in
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [1:0]   fab_in_op,
  input  logic [35:0]  fab_in_addr,
  input  logic [5:0]   fab_in_id,
  input  logic [511:0] fab_in_data,

  // fabric out
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [2:0]   fab_out_op,
  output logic [35:0]  fab_out_addr,
  output logic [5:0]   fab_out_id,
  output logic [511:0] fab_out_data,

  // memory commands
  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic [24:0]  mem_cmd_index,
  output logic [7:0]   mem_cmd_id,
  output logic [575:0] mem_cmd_data,

  // memory returns
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [7:0]   mem_rd_id,
  input  logic [575:0] mem_rd_data,

  // write acknowledgments
  input  logic         mem_ack_valid,
  output logic         mem_ack_ready,
  input  logic [7:0]   mem_ack_id,

  // ledger
  output logic         ldg_req_valid,
  input  logic         ldg_req_ready,
  output logic [1:0]   ldg_req_op,
  output logic [35:0]  ldg_req_addr,
  output logic [5:0]   ldg_req_tag,
  input  logic         ldg_rsp_valid,
  input  logic [5:0]   ldg_rsp_tag,
  input  logic         ldg_rsp_held,

  // drain write-backs
  input  logic         drn_req_valid,
  output logic         drn_req_ready,
  input  logic [35:0]  drn_req_addr,
  output logic         drn_done_valid,
  output logic         drn_done_error,

  // ordering fence
  input  logic         ord_fence_valid,
  input  logic [29:0]  ord_fence_region,
  output logic         ord_fence_done,

  // initialization
  input  logic         cfg_init_start,
  input  logic [24:0]  cfg_init_first,
  input  logic [24:0]  cfg_init_last,
  output logic         stat_init_done,

  // status pulses
  output logic         stat_corrected,
  output logic         stat_uncorrectable,
  output logic         stat_misrouted,
  output logic         stat_read_hit,
  output logic         stat_read_miss,
  output logic         stat_write,
  output logic         stat_writeback
);

  import dcc_pkg::*;

  logic         reset_released;
  logic         reset;
  logic [1:0]   slice_id_register;

  // Synchronize the reset
  // Its registers clear as soon as rst_n falls, and every port ready and valid is held low from them,
  // so no port transfers while the logic behind it is in reset or still holds its state from before.
  dcc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_released)
  );

  assign reset = !reset_released;
  assign scan_out = 8'd0;

  // Register the strap
  // The strap is constant, so its register removes the port from every internal path.
  always_ff @(posedge clk) begin
    slice_id_register <= slice_id;
  end

  // Register the answers and commands from the top
  // They arrive late in the cycle from the channel register, so each enters through a register.
  logic         answer_valid;
  logic [5:0]   answer_tag;
  logic         answer_held;
  logic         init_start;
  logic         fence_request;
  logic [24:0]  init_first;
  logic [24:0]  init_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      init_start <= 1'b0;
      fence_request <= 1'b0;
    end else begin
      answer_valid <= ldg_rsp_valid;
      init_start <= cfg_init_start;
      fence_request <= ord_fence_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_tag <= ldg_rsp_tag;
    answer_held <= ldg_rsp_held;
  end

  // Hold the initialization range of the start that the sequencer takes
  // The sequencer ignores a start while one is pending, while it runs and once it has finished.
  logic init_running;

  always_ff @(posedge clk) begin
    if (cfg_init_start && !init_start && !init_running && !init_done) begin
      init_first <= cfg_init_first;
      init_last <= cfg_init_last;
    end
  end

  // intake signals
  logic         init_done;
  logic         init_done_next;
  logic         miss_valid_next;
  logic         slot_found;
  logic [5:0]   slot_free;
  logic         slot_allocate;
  logic [5:0]   slot_allocate_slot;
  logic         slot_wait_fill;
  logic         slot_write_index;
  logic         fill_expected;
  logic [5:0]   fill_requester;
  logic         fill_clear;
  logic [5:0]   fill_slot;
  logic         miss_found;
  logic         miss_stale;
  logic         miss_release;
  logic         stale_mark;
  logic [35:0]  query_address;
  logic         forward_found;
  logic         index_busy;
  logic         entry_free;
  logic         sram_open;
  logic         forward_queue_full;
  logic         allocate;
  logic [1:0]   allocate_kind;
  logic         allocate_pre_init;
  logic         allocate_write_data;
  logic         forward_push;
  logic         forward_open;
  logic         read_queue_full;
  logic         read_push;
  logic         read_blocked;
  logic [5:0]   request_id;
  logic [511:0] request_data;
  logic         intake_valid;
  logic         intake_first_class;
  logic         intake_fill;
  logic [2:0]   intake_op;
  logic [5:0]   intake_id;
  logic [35:0]  intake_address;
  logic         intake_taken;
  logic         misrouted_pulse;
  logic         write_pulse;
  logic         drain_immediate;

  // return path signals
  logic [5:0]   lookup_slot;
  logic [8:0]   slot_tag;
  logic [5:0]   slot_requester;
  logic [8:0]   entry_tag;
  logic         entry_drain;
  logic         index_read;
  logic [5:0]   index_read_slot;
  logic [24:0]  index_read_data;
  logic         miss_valid;
  logic [5:0]   miss_slot;
  logic [24:0]  miss_index;
  logic         miss_blocked;
  logic         hit_pulse;
  logic         miss_pulse;
  logic         corrected_pulse;
  logic         uncorrectable_pulse;
  logic         result_valid;
  logic [5:0]   result_entry;
  logic         result_uncorrectable;
  logic         result_line_valid;
  logic         result_tag_equal;
  logic         result_state;
  logic         result_drain;
  logic         result_store;
  logic [7:0]   result_store_copy;
  logic [8:0]   result_old_tag;
  logic [511:0] result_data;
  logic         return_valid;
  logic         return_hit;
  logic [5:0]   return_id;
  logic [5:0]   return_slot;
  logic [511:0] return_data;
  logic [7:0]   return_valid_copy;
  logic [7:0]   return_data_copy;
  logic [7:0]   fetch_valid_copy;
  logic         return_taken;
  logic         fetch_valid;
  logic [5:0]   fetch_slot;
  logic [35:0]  fetch_address;
  logic         fetch_taken;

  // write tracker signals
  logic         tag_read_valid;
  logic [5:0]   tag_read_entry;
  logic [24:0]  tag_read_index;
  logic         tag_read_taken;
  logic         write_valid;
  logic [5:0]   write_entry;
  logic [24:0]  write_index;
  logic [575:0] write_data;
  logic         write_taken;
  logic         ledger_valid;
  logic         intake_ready;
  logic         drain_ready;
  logic         return_ready;
  logic         response_valid;
  logic         staging_valid;
  logic         staging_first_class;
  logic [2:0]   staging_op;
  logic [5:0]   staging_id;
  logic [35:0]  staging_address;
  logic         staging_has_data;
  logic [511:0] staging_data;
  logic [1:0]   staging_event;
  logic [5:0]   staging_entry;
  logic         staging_taken;
  logic         fence_mark;
  logic         fence_pending;
  logic         drain_decided;
  logic         drain_decided_error;
  logic         drain_written_back;

  // response select signals
  logic         release_valid;
  logic [5:0]   release_slot;
  logic         event_valid;
  logic [1:0]   event_type;
  logic [5:0]   event_entry;
  logic         writeback_pulse;

  // memory issue signals
  logic         read_issued;
  logic [5:0]   read_issued_slot;
  logic         read_issued_blocked;
  logic         cmd_register_valid;
  logic         fence_done;

  // Request intake
  dcc_intake u_intake (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .slice_id             (slice_id_register),
    .init_done            (init_done),
    .init_done_next       (init_done_next),
    .miss_check           (miss_valid),
    .miss_check_next      (miss_valid_next),
    .miss_index           (miss_index),
    .fab_in_valid         (fab_in_valid),
    .fab_in_ready         (intake_ready),
    .fab_in_op            (fab_in_op),
    .fab_in_addr          (fab_in_addr),
    .fab_in_id            (fab_in_id),
    .fab_in_data          (fab_in_data),
    .drain_valid          (drn_req_valid),
    .drain_ready          (drain_ready),
    .drain_address        (drn_req_addr),
    .drain_immediate      (drain_immediate),
    .slot_found           (slot_found),
    .slot_free            (slot_free),
    .slot_allocate        (slot_allocate),
    .slot_allocate_slot   (slot_allocate_slot),
    .slot_wait_fill       (slot_wait_fill),
    .slot_write_index     (slot_write_index),
    .fill_expected        (fill_expected),
    .fill_requester       (fill_requester),
    .fill_clear           (fill_clear),
    .fill_slot            (fill_slot),
    .miss_found           (miss_found),
    .miss_stale           (miss_stale),
    .miss_release         (miss_release),
    .stale_mark           (stale_mark),
    .query_address        (query_address),
    .forward_found        (forward_found),
    .index_busy           (index_busy),
    .entry_free           (entry_free),
    .sram_open            (sram_open),
    .forward_queue_full   (forward_queue_full),
    .allocate             (allocate),
    .allocate_kind        (allocate_kind),
    .allocate_pre_init    (allocate_pre_init),
    .allocate_write_data  (allocate_write_data),
    .forward_push         (forward_push),
    .forward_open         (forward_open),
    .read_queue_full      (read_queue_full),
    .read_push            (read_push),
    .read_blocked         (read_blocked),
    .request_id           (request_id),
    .request_data         (request_data),
    .response_valid       (intake_valid),
    .response_first_class (intake_first_class),
    .response_fill        (intake_fill),
    .response_op          (intake_op),
    .response_id          (intake_id),
    .response_address     (intake_address),
    .response_taken       (intake_taken),
    .misrouted_pulse      (misrouted_pulse),
    .write_pulse          (write_pulse)
  );

  // Read tracker
  dcc_read_tracker u_read_tracker (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .avoid_valid          (index_read),
    .avoid_bank           (index_read_slot[0]),
    .free_found           (slot_found),
    .free_slot            (slot_free),
    .allocate             (slot_allocate),
    .allocate_slot        (slot_allocate_slot),
    .allocate_wait_fill   (slot_wait_fill),
    .allocate_write_index (slot_write_index),
    .allocate_tag         (query_address[35:27]),
    .allocate_requester   (request_id),
    .allocate_index       (query_address[26:2]),
    .issue_valid          (read_issued),
    .issue_slot           (read_issued_slot),
    .issue_blocked        (read_issued_blocked),
    .return_slot          (lookup_slot),
    .return_tag           (slot_tag),
    .return_requester     (slot_requester),
    .index_read           (index_read),
    .index_read_slot      (index_read_slot),
    .index_read_data      (index_read_data),
    .miss_valid           (miss_valid),
    .miss_slot            (miss_slot),
    .miss_blocked         (miss_blocked),
    .fill_slot            (fill_slot),
    .fill_expected        (fill_expected),
    .fill_requester       (fill_requester),
    .clear_wait_fill      (fill_clear),
    .release_valid        (release_valid),
    .release_slot         (release_slot)
  );

  // Miss table
  dcc_miss_table u_miss_table (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .allocate_request (miss_valid),
    .allocate_slot    (miss_slot),
    .allocate_index   (miss_index),
    .index_busy       (index_busy),
    .read_blocked     (miss_blocked),
    .mark_valid       (stale_mark),
    .mark_index       (query_address[26:2]),
    .fill_slot        (fill_slot),
    .fill_found       (miss_found),
    .fill_stale       (miss_stale),
    .fill_release     (miss_release)
  );

  // Return path
  dcc_return_path u_return_path (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .slice_id             (slice_id_register),
    .mem_rd_valid         (mem_rd_valid),
    .mem_rd_ready         (return_ready),
    .mem_rd_id            (mem_rd_id),
    .mem_rd_data          (mem_rd_data),
    .lookup_slot          (lookup_slot),
    .slot_tag             (slot_tag),
    .slot_requester       (slot_requester),
    .entry_tag            (entry_tag),
    .entry_drain          (entry_drain),
    .index_read           (index_read),
    .index_read_slot      (index_read_slot),
    .index_read_data      (index_read_data),
    .miss_valid           (miss_valid),
    .miss_valid_next      (miss_valid_next),
    .miss_slot            (miss_slot),
    .miss_index           (miss_index),
    .hit_pulse            (hit_pulse),
    .miss_pulse           (miss_pulse),
    .corrected_pulse      (corrected_pulse),
    .uncorrectable_pulse  (uncorrectable_pulse),
    .result_valid         (result_valid),
    .result_entry         (result_entry),
    .result_uncorrectable (result_uncorrectable),
    .result_line_valid    (result_line_valid),
    .result_tag_equal     (result_tag_equal),
    .result_state         (result_state),
    .result_drain         (result_drain),
    .result_store         (result_store),
    .result_store_copy    (result_store_copy),
    .result_old_tag       (result_old_tag),
    .result_data          (result_data),
    .response_valid       (return_valid),
    .response_hit         (return_hit),
    .response_valid_copy  (return_valid_copy),
    .response_data_copy   (return_data_copy),
    .response_id          (return_id),
    .response_slot        (return_slot),
    .response_data        (return_data),
    .response_taken       (return_taken),
    .fetch_valid          (fetch_valid),
    .fetch_valid_copy     (fetch_valid_copy),
    .fetch_slot           (fetch_slot),
    .fetch_address        (fetch_address),
    .fetch_taken          (fetch_taken)
  );

  // Write tracker
  dcc_write_tracker #(
    .WT_DEPTH (WT_DEPTH)
  ) u_write_tracker (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .slice_id             (slice_id_register),
    .query_address        (query_address[35:2]),
    .forward_found        (forward_found),
    .index_busy           (index_busy),
    .free_found           (entry_free),
    .sram_open            (sram_open),
    .allocate             (allocate),
    .allocate_kind        (allocate_kind),
    .allocate_pre_init    (allocate_pre_init),
    .allocate_requester   (request_id),
    .allocate_write_data  (allocate_write_data),
    .allocate_data        (request_data),
    .forward_push         (forward_push),
    .forward_open         (forward_open),
    .forward_requester    (request_id),
    .forward_queue_full   (forward_queue_full),
    .lookup_entry         (lookup_slot),
    .lookup_tag           (entry_tag),
    .lookup_drain         (entry_drain),
    .result_valid         (result_valid),
    .result_entry         (result_entry),
    .result_uncorrectable (result_uncorrectable),
    .result_line_valid    (result_line_valid),
    .result_tag_equal     (result_tag_equal),
    .result_state         (result_state),
    .result_drain         (result_drain),
    .result_store         (result_store),
    .result_store_copy    (result_store_copy),
    .result_old_tag       (result_old_tag),
    .result_data          (result_data),
    .tag_read_valid       (tag_read_valid),
    .tag_read_entry       (tag_read_entry),
    .tag_read_index       (tag_read_index),
    .tag_read_taken       (tag_read_taken),
    .write_valid          (write_valid),
    .write_entry          (write_entry),
    .write_index          (write_index),
    .write_data           (write_data),
    .write_taken          (write_taken),
    .ledger_valid         (ledger_valid),
    .ledger_op            (ldg_req_op),
    .ledger_address       (ldg_req_addr),
    .ledger_tag           (ldg_req_tag),
    .ledger_taken         (ldg_req_valid && ldg_req_ready),
    .answer_valid         (answer_valid),
    .answer_tag           (answer_tag),
    .answer_held          (answer_held),
    .staging_valid        (staging_valid),
    .staging_first_class  (staging_first_class),
    .staging_op           (staging_op),
    .staging_id           (staging_id),
    .staging_address      (staging_address),
    .staging_has_data     (staging_has_data),
    .staging_data         (staging_data),
    .staging_event        (staging_event),
    .staging_entry        (staging_entry),
    .staging_taken        (staging_taken),
    .transfer_valid       (event_valid),
    .transfer_event       (event_type),
    .transfer_entry       (event_entry),
    .fence_mark           (fence_mark),
    .fence_pending        (fence_pending),
    .drain_decided        (drain_decided),
    .drain_decided_error  (drain_decided_error),
    .drain_written_back   (drain_written_back)
  );

  assign ldg_req_valid = ledger_valid && reset_released && !test_mode;

  // Response select
  dcc_response_select u_response_select (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .fetch_valid         (fetch_valid),
    .fetch_slot          (fetch_slot),
    .fetch_address       (fetch_address),
    .fetch_taken         (fetch_taken),
    .return_valid        (return_valid),
    .return_hit          (return_hit),
    .return_id           (return_id),
    .return_slot         (return_slot),
    .return_data         (return_data),
    .return_valid_copy   (return_valid_copy),
    .return_data_copy    (return_data_copy),
    .fetch_valid_copy    (fetch_valid_copy),
    .return_taken        (return_taken),
    .intake_valid        (intake_valid),
    .intake_first_class  (intake_first_class),
    .intake_fill         (intake_fill),
    .intake_op           (intake_op),
    .intake_id           (intake_id),
    .intake_address      (intake_address),
    .intake_slot         (request_id),
    .intake_data         (request_data),
    .intake_taken        (intake_taken),
    .staging_valid       (staging_valid),
    .staging_first_class (staging_first_class),
    .staging_op          (staging_op),
    .staging_id          (staging_id),
    .staging_address     (staging_address),
    .staging_has_data    (staging_has_data),
    .staging_event       (staging_event),
    .staging_entry       (staging_entry),
    .staging_data        (staging_data),
    .staging_taken       (staging_taken),
    .out_valid           (response_valid),
    .out_ready           (fab_out_ready),
    .out_op              (fab_out_op),
    .out_id              (fab_out_id),
    .out_address         (fab_out_addr),
    .out_data            (fab_out_data),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .event_valid         (event_valid),
    .event_type          (event_type),
    .event_entry         (event_entry),
    .writeback_pulse     (writeback_pulse)
  );

  // Memory-side issue
  dcc_memory_issue u_memory_issue (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .read_push           (read_push),
    .read_slot           (slot_free),
    .read_index          (query_address[26:2]),
    .read_blocked        (read_blocked),
    .read_queue_full     (read_queue_full),
    .read_issued         (read_issued),
    .read_issued_slot    (read_issued_slot),
    .read_issued_blocked (read_issued_blocked),
    .track_allocate      (allocate),
    .track_index         (query_address[26:2]),
    .tag_read_valid      (tag_read_valid),
    .tag_read_entry      (tag_read_entry),
    .tag_read_index      (tag_read_index),
    .tag_read_taken      (tag_read_taken),
    .write_valid         (write_valid),
    .write_entry         (write_entry),
    .write_index         (write_index),
    .write_data          (write_data),
    .write_taken         (write_taken),
    .init_start          (init_start),
    .init_first          (init_first),
    .init_last           (init_last),
    .init_done           (init_done),
    .init_done_next      (init_done_next),
    .init_running        (init_running),
    .fence_valid         (fence_request),
    .fence_mark          (fence_mark),
    .fence_pending       (fence_pending),
    .fence_done          (fence_done),
    .cmd_valid           (cmd_register_valid),
    .cmd_ready           (mem_cmd_ready && !test_mode),
    .cmd_write           (mem_cmd_write),
    .cmd_index           (mem_cmd_index),
    .cmd_id              (mem_cmd_id),
    .cmd_data            (mem_cmd_data),
    .ack_valid           (mem_ack_valid && mem_ack_ready),
    .ack_id              (mem_ack_id)
  );

  // Hold the port readies and valids low in reset
  assign fab_in_ready = intake_ready && reset_released;
  assign drn_req_ready = drain_ready && reset_released;
  assign mem_rd_ready = return_ready && reset_released;
  assign fab_out_valid = response_valid && reset_released;
  assign mem_cmd_valid = cmd_register_valid && reset_released && !test_mode;
  assign mem_ack_ready = reset_released;
  assign stat_init_done = init_done;
  assign ord_fence_done = fence_done && reset_released && !test_mode;

  // Check ledger answer latency
  dcc_ledger_check u_ledger_check (
    .clk           (clk),
    .reset         (reset),
    .request_taken (ldg_req_valid && ldg_req_ready),
    .answer_valid  (ldg_rsp_valid)
  );

  // Report drain completions one a cycle
  logic [6:0] drain_clean_count;
  logic [6:0] drain_error_count;
  logic       drain_clean_event;
  logic       drain_error_event;
  logic       drain_send_error;
  logic       drain_send_clean;
  logic [1:0] drain_clean_add;
  logic       drain_done_q;

  assign drain_clean_event = drain_decided && !drain_decided_error;
  assign drain_error_event = drain_decided && drain_decided_error;
  assign drain_clean_add = {1'b0, drain_clean_event} + {1'b0, drain_written_back} + {1'b0, drain_immediate};
  assign drain_send_error = drain_error_count != 7'd0;
  assign drain_send_clean = !drain_send_error && (drain_clean_count != 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_clean_count <= 7'd0;
      drain_error_count <= 7'd0;
      drain_done_q <= 1'b0;
      drn_done_error <= 1'b0;
    end else begin
      drain_clean_count <= drain_clean_count + {5'd0, drain_clean_add} - {6'd0, drain_send_clean};
      drain_error_count <= drain_error_count + {6'd0, drain_error_event} - {6'd0, drain_send_error};
      drain_done_q <= drain_send_error || drain_send_clean;
      drn_done_error <= drain_send_error;
    end
  end

  // Hold the completion low in test mode
  // The register behind it is on a scan chain, so the gate must come after it.
  assign drn_done_valid = drain_done_q && reset_released && !test_mode;

  // Register the status pulses
  logic [6:0] status;

  always_ff @(posedge clk) begin
    if (reset || test_mode) begin
      status <= 7'd0;
    end else begin
      status <= {writeback_pulse, write_pulse, miss_pulse, hit_pulse, misrouted_pulse, uncorrectable_pulse,
                 corrected_pulse};
    end
  end

  assign stat_corrected = status[0] && reset_released;
  assign stat_uncorrectable = status[1] && reset_released;
  assign stat_misrouted = status[2] && reset_released;
  assign stat_read_hit = status[3] && reset_released;
  assign stat_read_miss = status[4] && reset_released;
  assign stat_write = status[5] && reset_released;
  assign stat_writeback = status[6] && reset_released;

endmodule
