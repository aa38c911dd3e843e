// Request intake
module dcc_intake
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [1:0]   slice_id,
  input  logic         init_done,

  // fabric in
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [1:0]   fab_in_op,
  input  logic [35:0]  fab_in_addr,
  input  logic [5:0]   fab_in_id,
  input  logic [511:0] fab_in_data,

  // drain write-backs
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [35:0]  drain_address,
  output logic         drain_immediate,

  // read tracker
  input  logic         slot_found,
  input  logic [5:0]   slot_free,
  output logic         slot_allocate,
  output logic         slot_wait_fill,
  output logic         slot_write_index,
  input  logic         fill_expected,
  input  logic [5:0]   fill_requester,
  output logic         fill_clear,
  output logic [5:0]   fill_slot,

  // miss table
  input  logic         miss_found,
  input  logic         miss_stale,
  output logic         miss_release,
  output logic         stale_mark,

  // write tracker
  output logic [35:0]  query_address,
  input  logic         forward_found,
  input  logic         forward_saturated,
  input  logic         entry_free,
  input  logic         sram_open,
  input  logic         forward_queue_full,
  output logic         allocate,
  output logic [1:0]   allocate_kind,
  output logic         allocate_pre_init,
  output logic         allocate_write_data,
  output logic         forward_push,

  // memory issue
  input  logic         read_queue_full,
  output logic         read_push,

  // request fields
  output logic [5:0]   request_id,
  output logic [511:0] request_data,

  // responses to fab_out
  output logic         response_valid,
  output logic [2:0]   response_op,
  output logic [5:0]   response_id,
  output logic [35:0]  response_address,
  output logic         response_has_data,
  output logic         response_release,
  input  logic         response_taken,

  // status
  output logic         misrouted_pulse,
  output logic         write_pulse,
  output logic         forward_pulse,
  output logic         fetch_pulse
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;

  logic         request_valid;
  logic [1:0]   request_op;
  logic [35:0]  request_address;
  logic         request_take;
  logic [555:0] request_payload;
  logic         misrouted;
  logic         is_read;
  logic         is_write;
  logic         is_fill;
  logic         drain_held;
  logic [35:0]  drain_held_address;
  logic         drain_allocate;
  logic         fill_stepped;
  logic         fill_step;
  logic         fill_allocate;
  logic         read_forward;
  logic         read_issue;
  logic         read_fetch;
  logic         write_accept;
  logic         fill_drop;

  // Buffer requests behind a skid register
  dcc_skid_buffer #(
    .WIDTH (556)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .in_valid  (fab_in_valid),
    .in_ready  (fab_in_ready),
    .in_data   ({fab_in_op, fab_in_addr, fab_in_id, fab_in_data}),
    .out_valid (request_valid),
    .out_ready (request_take),
    .out_data  (request_payload)
  );

  assign request_op = request_payload[555:554];
  assign request_address = request_payload[553:518];
  assign request_id = request_payload[517:512];
  assign request_data = request_payload[511:0];

  // Decode the request and check the slice select
  assign misrouted = (request_op == 2'd3) || ((request_op != FAB_IN_FILL) && (request_address[1:0] != slice_id));
  assign is_read = request_valid && !misrouted && (request_op == FAB_IN_READ);
  assign is_write = request_valid && !misrouted && (request_op == FAB_IN_WRITE);
  assign is_fill = request_valid && (request_op == FAB_IN_FILL);

  // Hold one drain write-back
  assign drain_ready = !drain_held && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_held <= 1'b0;
    end else if (drain_valid && drain_ready) begin
      drain_held <= 1'b1;
    end else if (drain_allocate || drain_immediate) begin
      drain_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid && drain_ready) begin
      drain_held_address <= drain_address;
    end
  end

  // Give a drain write-back the allocation port ahead of intake
  assign drain_immediate = drain_held && !init_done;
  assign drain_allocate = drain_held && init_done && entry_free;
  assign query_address = drain_allocate ? drain_held_address : request_address;

  // Decide a read
  assign read_fetch = is_read && !init_done && slot_found;
  assign read_forward = is_read && init_done && !drain_allocate && forward_found && !forward_saturated
                        && !forward_queue_full;
  assign read_issue = is_read && init_done && !drain_allocate && !forward_found && slot_found && !read_queue_full;

  // Decide a write
  assign write_accept = is_write && !drain_allocate && entry_free && sram_open;

  // Decide a fill in two steps: tracker allocation, then the response
  assign fill_slot = request_id;
  assign fill_drop = is_fill && !fill_stepped && !fill_expected;
  assign fill_allocate = is_fill && !fill_stepped && fill_expected && init_done && miss_found && !miss_stale
                         && !drain_allocate && entry_free && sram_open;
  assign fill_step = is_fill && !fill_stepped && fill_expected
                     && (fill_allocate || !(init_done && miss_found && !miss_stale && entry_free));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_stepped <= 1'b0;
    end else if (request_take) begin
      fill_stepped <= 1'b0;
    end else if (fill_step) begin
      fill_stepped <= 1'b1;
    end
  end

  assign fill_clear = fill_step;
  assign miss_release = fill_step && miss_found;

  // Offer responses that intake answers itself
  always_comb begin
    response_valid = 1'b0;
    response_op = FAB_OUT_ERROR;
    response_id = request_id;
    response_address = request_address;
    response_has_data = 1'b0;
    response_release = 1'b0;
    if (request_valid && misrouted && (request_op != FAB_IN_FILL)) begin
      response_valid = 1'b1;
    end else if (read_fetch) begin
      response_valid = 1'b1;
      response_op = FAB_OUT_FETCH;
      response_id = slot_free;
    end else if (is_fill && fill_stepped) begin
      response_valid = 1'b1;
      response_op = FAB_OUT_READ_DATA;
      response_id = fill_requester;
      response_has_data = 1'b1;
      response_release = 1'b1;
    end
  end

  // Take the request when its action is done
  assign request_take = (response_valid && response_taken) || read_forward || read_issue || write_accept || fill_drop;

  // Drive the trackers
  assign slot_allocate = (read_fetch && response_taken) || read_issue;
  assign slot_wait_fill = !init_done;
  assign slot_write_index = read_issue;
  assign read_push = read_issue;
  assign forward_push = read_forward;
  assign stale_mark = write_accept;
  assign allocate = drain_allocate || write_accept || fill_allocate;
  assign allocate_kind = drain_allocate ? KIND_DRAIN : (fill_allocate ? KIND_FILL : KIND_WRITE);
  assign allocate_pre_init = write_accept && !init_done;
  assign allocate_write_data = write_accept || fill_allocate;

  // Report status
  assign misrouted_pulse = (request_valid && misrouted && (request_op != FAB_IN_FILL) && response_taken) || fill_drop;
  assign write_pulse = write_accept;
  assign forward_pulse = read_forward;
  assign fetch_pulse = read_fetch && response_taken;

endmodule
