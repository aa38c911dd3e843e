// Slice channel registers
module dcc_slice_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         slice_rst_n,

  // slice ledger port
  input  logic         ldg_req_valid,
  output logic         ldg_req_ready,
  input  logic [1:0]   ldg_req_op,
  input  logic [35:0]  ldg_req_addr,
  input  logic [5:0]   ldg_req_tag,
  output logic         ldg_rsp_valid,
  output logic [5:0]   ldg_rsp_tag,
  output logic         ldg_rsp_held,

  // slice drain port
  output logic         drn_req_valid,
  input  logic         drn_req_ready,
  output logic [35:0]  drn_req_addr,
  input  logic         drn_done_valid,

  // slice fence port
  output logic         ord_fence_valid,
  output logic [29:0]  ord_fence_region,
  input  logic         ord_fence_done,

  // slice initialization and status
  output logic         cfg_init_start,
  output logic [24:0]  cfg_init_first,
  output logic [24:0]  cfg_init_last,
  input  logic         stat_init_done,
  input  logic         stat_corrected,
  input  logic         stat_uncorrectable,
  input  logic         stat_misrouted,
  input  logic         stat_read_hit,
  input  logic         stat_read_miss,
  input  logic         stat_write,
  input  logic         stat_writeback,

  // ledger side
  output logic         request_valid,
  output logic [1:0]   request_op,
  output logic [35:0]  request_addr,
  output logic [5:0]   request_tag,
  input  logic         grant,
  input  logic         answer_valid,
  input  logic [5:0]   answer_tag,
  input  logic         answer_held,

  // drain engine side
  input  logic         writeback_load,
  input  logic [35:0]  writeback_addr,
  output logic         writeback_taken,
  output logic         writeback_done,
  input  logic         fence_start,
  input  logic [29:0]  fence_region,
  output logic         fence_done,

  // register block side
  input  logic         init_start,
  input  logic [24:0]  init_first,
  input  logic [24:0]  init_last,
  output logic         init_done,
  output logic [6:0]   status_pulses
);

  logic reset_n;
  logic ldg_req_ready_q;
  logic ldg_rsp_valid_q;
  logic drn_req_valid_q;
  logic ord_fence_valid_q;
  logic cfg_init_start_q;

  // Retime the core reset beside the slice
  // Each channel and its slice take the reset from this register, so the synchronizer's net stays in
  // the strip and does not cross the inner slice to every register of an outer slice. It clears as
  // soon as the synchronizer does, so the slice's ports close even while the clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  assign slice_rst_n = reset_n;

  // Register ledger requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ldg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op <= ldg_req_op;
    request_addr <= ldg_req_addr;
    request_tag <= ldg_req_tag;
  end

  // Register grants and answers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ldg_req_ready_q <= 1'b0;
      ldg_rsp_valid_q <= 1'b0;
    end else begin
      ldg_req_ready_q <= grant;
      ldg_rsp_valid_q <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    ldg_rsp_tag <= answer_tag;
    ldg_rsp_held <= answer_held;
  end

  // Hold a write-back until the slice takes it
  // The slice's ready is used here directly, so this stage must sit beside the slice's edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drn_req_valid_q <= 1'b0;
      writeback_taken <= 1'b0;
      writeback_done <= 1'b0;
    end else begin
      if (writeback_load) begin
        drn_req_valid_q <= 1'b1;
      end else if (drn_req_ready) begin
        drn_req_valid_q <= 1'b0;
      end
      writeback_taken <= drn_req_valid_q & drn_req_ready;
      writeback_done <= drn_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_load) begin
      drn_req_addr <= writeback_addr;
    end
  end

  // Register fence and initialization controls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ord_fence_valid_q <= 1'b0;
      fence_done <= 1'b0;
      cfg_init_start_q <= 1'b0;
      init_done <= 1'b0;
      status_pulses <= '0;
    end else begin
      ord_fence_valid_q <= fence_start;
      fence_done <= ord_fence_done;
      cfg_init_start_q <= init_start;
      init_done <= stat_init_done;
      status_pulses <= {stat_writeback, stat_write, stat_read_miss, stat_read_hit, stat_misrouted,
                        stat_uncorrectable, stat_corrected};
    end
  end

  always_ff @(posedge clk) begin
    ord_fence_region <= fence_region;
  end

  // Follow the slice's reset synchronizer
  // A start registered here from the second cycle after reset_n rises reaches the slice after its
  // synchronizer has released.
  logic slice_awake;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_awake <= 1'b0;
    end else begin
      slice_awake <= 1'b1;
    end
  end

  // Note the start that the sequencer takes
  // Only the first start that the slice sees after its reset is taken, and every later one is ignored.
  logic init_taken;
  logic range_load;

  assign range_load = init_start && slice_awake && !init_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_taken <= 1'b0;
    end else if (range_load) begin
      init_taken <= 1'b1;
    end
  end

  // Hold the initialization range of that start
  // The registers behind it clear in an AXI4-Lite reset, and a running sequencer must keep the range
  // it was started with.
  logic range_clk;

  dcc_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (test_mode),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    cfg_init_first <= init_first;
    cfg_init_last <= init_last;
  end

  // Hold readys and valids low in reset and valids low in test mode
  assign ldg_req_ready = ldg_req_ready_q & reset_n;
  assign ldg_rsp_valid = ldg_rsp_valid_q & reset_n & ~test_mode;
  assign drn_req_valid = drn_req_valid_q & reset_n & ~test_mode;
  assign ord_fence_valid = ord_fence_valid_q & reset_n & ~test_mode;
  assign cfg_init_start = cfg_init_start_q & reset_n & ~test_mode;

endmodule
