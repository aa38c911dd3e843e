// Cache slice
module dcc_slice #(
  parameter int WT_DEPTH = 32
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

endmodule
