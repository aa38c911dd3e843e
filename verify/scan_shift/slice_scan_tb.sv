// Slice scan shift check
`timescale 1ns/1ps

module slice_scan_tb;

  // Set the chain count and the shift period
  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int VALID_COUNT = 5;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic fab_in_valid;
  wire  fab_in_ready;
  logic [1:0] fab_in_op;
  logic [35:0] fab_in_addr;
  logic [5:0] fab_in_id;
  logic [511:0] fab_in_data;
  wire  fab_out_valid;
  logic fab_out_ready;
  wire  [2:0] fab_out_op;
  wire  [35:0] fab_out_addr;
  wire  [5:0] fab_out_id;
  wire  [511:0] fab_out_data;
  wire  mem_cmd_valid;
  logic mem_cmd_ready;
  wire  mem_cmd_write;
  wire  [24:0] mem_cmd_index;
  wire  [7:0] mem_cmd_id;
  wire  [575:0] mem_cmd_data;
  logic mem_rd_valid;
  wire  mem_rd_ready;
  logic [7:0] mem_rd_id;
  logic [575:0] mem_rd_data;
  logic mem_ack_valid;
  wire  mem_ack_ready;
  logic [7:0] mem_ack_id;
  wire  ldg_req_valid;
  logic ldg_req_ready;
  wire  [1:0] ldg_req_op;
  wire  [35:0] ldg_req_addr;
  wire  [5:0] ldg_req_tag;
  logic ldg_rsp_valid;
  logic [5:0] ldg_rsp_tag;
  logic ldg_rsp_held;
  logic drn_req_valid;
  wire  drn_req_ready;
  logic [35:0] drn_req_addr;
  wire  drn_done_valid;
  wire  drn_done_error;
  logic ord_fence_valid;
  logic [29:0] ord_fence_region;
  wire  ord_fence_done;
  logic cfg_init_start;
  logic [24:0] cfg_init_first;
  logic [24:0] cfg_init_last;
  wire  stat_init_done;
  wire  stat_corrected;
  wire  stat_uncorrectable;
  wire  stat_misrouted;
  wire  stat_read_hit;
  wire  stat_read_miss;
  wire  stat_write;
  wire  stat_writeback;

  // Connect the slice
  dcc_slice dut (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .scan_in (scan_in), .scan_out (scan_out), .slice_id (2'd1),
    .fab_in_valid (fab_in_valid), .fab_in_ready (fab_in_ready), .fab_in_op (fab_in_op),
    .fab_in_addr (fab_in_addr), .fab_in_id (fab_in_id), .fab_in_data (fab_in_data),
    .fab_out_valid (fab_out_valid), .fab_out_ready (fab_out_ready), .fab_out_op (fab_out_op),
    .fab_out_addr (fab_out_addr), .fab_out_id (fab_out_id), .fab_out_data (fab_out_data),
    .mem_cmd_valid (mem_cmd_valid), .mem_cmd_ready (mem_cmd_ready), .mem_cmd_write (mem_cmd_write),
    .mem_cmd_index (mem_cmd_index), .mem_cmd_id (mem_cmd_id), .mem_cmd_data (mem_cmd_data),
    .mem_rd_valid (mem_rd_valid), .mem_rd_ready (mem_rd_ready), .mem_rd_id (mem_rd_id),
    .mem_rd_data (mem_rd_data),
    .mem_ack_valid (mem_ack_valid), .mem_ack_ready (mem_ack_ready), .mem_ack_id (mem_ack_id),
    .ldg_req_valid (ldg_req_valid), .ldg_req_ready (ldg_req_ready), .ldg_req_op (ldg_req_op),
    .ldg_req_addr (ldg_req_addr), .ldg_req_tag (ldg_req_tag), .ldg_rsp_valid (ldg_rsp_valid),
    .ldg_rsp_tag (ldg_rsp_tag), .ldg_rsp_held (ldg_rsp_held),
    .drn_req_valid (drn_req_valid), .drn_req_ready (drn_req_ready), .drn_req_addr (drn_req_addr),
    .drn_done_valid (drn_done_valid), .drn_done_error (drn_done_error),
    .ord_fence_valid (ord_fence_valid), .ord_fence_region (ord_fence_region),
    .ord_fence_done (ord_fence_done),
    .cfg_init_start (cfg_init_start), .cfg_init_first (cfg_init_first),
    .cfg_init_last (cfg_init_last), .stat_init_done (stat_init_done),
    .stat_corrected (stat_corrected), .stat_uncorrectable (stat_uncorrectable),
    .stat_misrouted (stat_misrouted), .stat_read_hit (stat_read_hit),
    .stat_read_miss (stat_read_miss), .stat_write (stat_write), .stat_writeback (stat_writeback)
  );

  // Gather the output valids
  logic watching = 1'b0;
  wire [VALID_COUNT-1:0] valids = {fab_out_valid, mem_cmd_valid, ldg_req_valid, drn_done_valid, ord_fence_done};
  string valid_names [VALID_COUNT] = '{"fab_out_valid", "mem_cmd_valid", "ldg_req_valid", "drn_done_valid",
                                       "ord_fence_done"};

  // Group the chains by partition
  localparam int GROUP_COUNT = 1;
  string group_names [GROUP_COUNT] = '{"the slice"};
  function automatic int chain_group(int chain);
    return 0;
  endfunction

  `include "scan_check.svh"

  // Hold every functional input idle and shift
  // The chains start unknown. Reset is held low, as on a tester, so that the
  // check does not rely on it to clear the valids.
  task automatic enter_test();
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    fab_in_valid = 1'b0;
    fab_out_ready = 1'b1;
    mem_cmd_ready = 1'b1;
    mem_rd_valid = 1'b0;
    mem_ack_valid = 1'b0;
    ldg_req_ready = 1'b1;
    ldg_rsp_valid = 1'b0;
    drn_req_valid = 1'b0;
    ord_fence_valid = 1'b0;
    cfg_init_start = 1'b0;
  endtask

  // Start the check
  initial begin
    run_scan_check();
  end

endmodule
