// Return path
module dcc_return_path
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [1:0]   slice_id,

  // memory returns
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [7:0]   mem_rd_id,
  input  logic [575:0] mem_rd_data,

  // read tracker lookups
  output logic         e0_read_valid,
  output logic         e0_read_bank,
  output logic [5:0]   lookup_slot,
  input  logic [8:0]   slot_tag,
  input  logic [5:0]   slot_requester,
  output logic         index_read,
  input  logic [24:0]  index_read_data,

  // write tracker lookups
  input  logic [35:2]  entry_address,

  // read outcomes
  output logic         miss_valid,
  output logic [5:0]   miss_slot,
  output logic [24:0]  miss_index,
  output logic         hit_pulse,
  output logic         corrected_pulse,
  output logic         uncorrectable_pulse,

  // tag read results to the write tracker
  output logic         result_valid,
  output logic [5:0]   result_entry,
  output logic         result_uncorrectable,
  output logic         result_line_valid,
  output logic         result_tag_equal,
  output logic         result_state,
  output logic [8:0]   result_old_tag,
  output logic [511:0] result_data,

  // response toward fab_out
  output logic         e3_valid,
  output logic [2:0]   e3_op,
  output logic [5:0]   e3_id,
  output logic [35:0]  e3_address,
  output logic         e3_has_data,
  output logic         e3_release,
  output logic [5:0]   e3_slot,
  output logic [511:0] e3_data,
  input  logic         e3_taken
);

  logic         e0_valid;
  logic [583:0] e0_payload;
  logic [7:0]   e0_id;
  logic [575:0] e0_data;
  logic         e0_move;
  logic         e0_kind;

  logic         e1_valid;
  logic         e1_kind;
  logic [5:0]   e1_slot;
  logic [511:0] e1_data;
  logic [10:0]  e1_payload;
  logic [5:0]   e1_syndrome;
  logic         e1_parity;
  logic [8:0]   e1_tag;
  logic [24:0]  e1_entry_index;
  logic [5:0]   e1_requester;
  logic         e1_move;
  logic         e1_free;
  logic [5:0]   e0_syndrome;
  logic         e0_parity;

  logic         e2_valid;
  logic         e2_kind;
  logic [5:0]   e2_slot;
  logic [511:0] e2_data;
  logic [10:0]  e2_payload;
  logic         e2_corrected;
  logic         e2_uncorrectable;
  logic [8:0]   e2_tag;
  logic [24:0]  e2_index;
  logic [5:0]   e2_requester;
  logic         e2_move;
  logic         e2_free;
  logic [10:0]  e1_fixed;
  logic         e1_corrected;
  logic         e1_uncorrectable;

  logic         e3_free;
  logic         e2_hit;
  logic         e2_response;

  // Register the return at E0 with a skid register
  dcc_skid_buffer #(
    .WIDTH (584)
  ) u_east_register (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .in_valid  (mem_rd_valid),
    .in_ready  (mem_rd_ready),
    .in_data   ({mem_rd_id, mem_rd_data}),
    .out_valid (e0_valid),
    .out_ready (e0_move),
    .out_data  (e0_payload)
  );

  assign e0_id = e0_payload[583:576];
  assign e0_data = e0_payload[575:0];
  assign e0_kind = e0_id[ID_KIND];

  // Advance the stages
  // Tag read results leave at E2 for the write tracker, so they never wait for fab_out.
  assign e3_free = !e3_valid || e3_taken;
  assign e2_move = e2_valid && (e2_kind || e3_free);
  assign e2_free = !e2_valid || e2_move;
  assign e1_move = e1_valid && e2_free;
  assign e1_free = !e1_valid || e1_move;
  assign e0_move = e0_valid && e1_free;

  // Look up the slot and read its index
  assign e0_read_valid = e0_valid && !e0_kind;
  assign e0_read_bank = e0_id[0];
  assign lookup_slot = e0_id[5:0];
  assign index_read = e0_move && !e0_kind;

  // Compute the syndrome at E0
  dcc_secded_syndrome u_syndrome (
    .codeword (e0_data[575:512]),
    .syndrome (e0_syndrome),
    .parity   (e0_parity)
  );

  // Register E1
  logic e1_clk;

  dcc_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (e0_move),
    .test_enable (test_mode),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
    end else if (e1_free) begin
      e1_valid <= e0_move;
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_kind <= e0_kind;
    e1_slot <= e0_id[5:0];
    e1_data <= e0_data[511:0];
    e1_payload <= e0_data[522:512];
    e1_syndrome <= e0_syndrome;
    e1_parity <= e0_parity;
    e1_tag <= e0_kind ? entry_address[35:27] : slot_tag;
    e1_entry_index <= entry_address[26:2];
    e1_requester <= slot_requester;
  end

  // Correct the tag word at E1
  dcc_secded_correct u_correct (
    .payload_in    (e1_payload),
    .syndrome      (e1_syndrome),
    .parity        (e1_parity),
    .payload_out   (e1_fixed),
    .corrected     (e1_corrected),
    .uncorrectable (e1_uncorrectable)
  );

  // Register E2
  logic e2_clk;

  dcc_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_move),
    .test_enable (test_mode),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
    end else if (e2_free) begin
      e2_valid <= e1_move;
    end
  end

  always_ff @(posedge e2_clk) begin
    e2_kind <= e1_kind;
    e2_slot <= e1_slot;
    e2_data <= e1_data;
    e2_payload <= e1_fixed;
    e2_corrected <= e1_corrected;
    e2_uncorrectable <= e1_uncorrectable;
    e2_tag <= e1_tag;
    e2_index <= e1_kind ? e1_entry_index : index_read_data;
    e2_requester <= e1_requester;
  end

  // Classify at E2
  assign e2_hit = e2_payload[VALID_BIT] && (e2_payload[TAG_BITS-1:0] == e2_tag);
  assign e2_response = e2_move && !e2_kind;

  assign corrected_pulse = e2_move && e2_corrected;
  assign uncorrectable_pulse = e2_move && e2_uncorrectable;
  assign hit_pulse = e2_response && !e2_uncorrectable && e2_hit;
  assign miss_valid = e2_response && !e2_uncorrectable && !e2_hit;
  assign miss_slot = e2_slot;
  assign miss_index = e2_index;

  assign result_valid = e2_move && e2_kind;
  assign result_entry = e2_slot;
  assign result_uncorrectable = e2_uncorrectable;
  assign result_line_valid = e2_payload[VALID_BIT];
  assign result_tag_equal = e2_payload[TAG_BITS-1:0] == e2_tag;
  assign result_state = e2_payload[STATE_BIT];
  assign result_old_tag = e2_payload[TAG_BITS-1:0];
  assign result_data = e2_data;

  // Register the response at E3
  logic e3_clk;

  dcc_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_response),
    .test_enable (test_mode),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
    end else if (e3_free) begin
      e3_valid <= e2_response;
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_id <= e2_requester;
    e3_address <= {e2_tag, e2_index, slice_id};
    e3_slot <= e2_slot;
    e3_data <= e2_data;
    if (e2_uncorrectable) begin
      e3_op <= FAB_OUT_ERROR;
      e3_has_data <= 1'b0;
      e3_release <= 1'b1;
    end else if (e2_hit) begin
      e3_op <= FAB_OUT_READ_DATA;
      e3_has_data <= 1'b1;
      e3_release <= 1'b1;
    end else begin
      e3_op <= FAB_OUT_FETCH;
      e3_id <= e2_slot;
      e3_has_data <= 1'b0;
      e3_release <= 1'b0;
    end
  end

endmodule
