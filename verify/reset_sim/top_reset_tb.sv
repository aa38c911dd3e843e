// Top reset check
`timescale 1ns/1ps

module top_reset_tb;

  // Set the cycle counts
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 700;
  localparam int TEST_CYCLES = 64;
  localparam int CONTROL_COUNT = 28;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire  [35:0] scan_out;
  wire  axil_aclk;
  logic axil_aresetn;
  logic s_axil_awvalid;
  wire  s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire  s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire  s_axil_bvalid;
  logic s_axil_bready;
  wire  [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire  s_axil_arready;
  logic [11:0] s_axil_araddr;
  wire  s_axil_rvalid;
  logic s_axil_rready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0] s_axil_rresp;

  logic [3:0] fab_in_valid;
  wire  [3:0] fab_in_ready;
  logic [1:0] fab_in_op [4];
  logic [35:0] fab_in_addr [4];
  logic [5:0] fab_in_id [4];
  logic [511:0] fab_in_data [4];
  wire  [3:0] fab_out_valid;
  logic [3:0] fab_out_ready;
  wire  [2:0] fab_out_op [4];
  wire  [35:0] fab_out_addr [4];
  wire  [5:0] fab_out_id [4];
  wire  [511:0] fab_out_data [4];
  wire  [3:0] mem_cmd_valid;
  logic [3:0] mem_cmd_ready;
  wire  [3:0] mem_cmd_write;
  wire  [24:0] mem_cmd_index [4];
  wire  [7:0] mem_cmd_id [4];
  wire  [575:0] mem_cmd_data [4];
  logic [3:0] mem_rd_valid;
  wire  [3:0] mem_rd_ready;
  logic [7:0] mem_rd_id [4];
  logic [575:0] mem_rd_data [4];
  logic [3:0] mem_ack_valid;
  wire  [3:0] mem_ack_ready;
  logic [7:0] mem_ack_id [4];

  // Connect one slice's ports
  `define SLICE_PORTS(n) \
    .fab``n``_in_valid (fab_in_valid[n]), .fab``n``_in_ready (fab_in_ready[n]), \
    .fab``n``_in_op (fab_in_op[n]), .fab``n``_in_addr (fab_in_addr[n]), \
    .fab``n``_in_id (fab_in_id[n]), .fab``n``_in_data (fab_in_data[n]), \
    .fab``n``_out_valid (fab_out_valid[n]), .fab``n``_out_ready (fab_out_ready[n]), \
    .fab``n``_out_op (fab_out_op[n]), .fab``n``_out_addr (fab_out_addr[n]), \
    .fab``n``_out_id (fab_out_id[n]), .fab``n``_out_data (fab_out_data[n]), \
    .mem``n``_cmd_valid (mem_cmd_valid[n]), .mem``n``_cmd_ready (mem_cmd_ready[n]), \
    .mem``n``_cmd_write (mem_cmd_write[n]), .mem``n``_cmd_index (mem_cmd_index[n]), \
    .mem``n``_cmd_id (mem_cmd_id[n]), .mem``n``_cmd_data (mem_cmd_data[n]), \
    .mem``n``_rd_valid (mem_rd_valid[n]), .mem``n``_rd_ready (mem_rd_ready[n]), \
    .mem``n``_rd_id (mem_rd_id[n]), .mem``n``_rd_data (mem_rd_data[n]), \
    .mem``n``_ack_valid (mem_ack_valid[n]), .mem``n``_ack_ready (mem_ack_ready[n]), \
    .mem``n``_ack_id (mem_ack_id[n])

  // Connect the top
  dcc dut (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .scan_in (scan_in), .scan_out (scan_out),
    .axil_aclk (axil_aclk), .axil_aresetn (axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready), .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid), .s_axil_wready (s_axil_wready), .s_axil_wdata (s_axil_wdata),
    .s_axil_wstrb (s_axil_wstrb), .s_axil_bvalid (s_axil_bvalid), .s_axil_bready (s_axil_bready),
    .s_axil_bresp (s_axil_bresp), .s_axil_arvalid (s_axil_arvalid), .s_axil_arready (s_axil_arready),
    .s_axil_araddr (s_axil_araddr), .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready),
    .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp),
    `SLICE_PORTS(0), `SLICE_PORTS(1), `SLICE_PORTS(2), `SLICE_PORTS(3)
  );

  // Run the clock at 1 GHz
  always #0.5 clk = ~clk;

  // Gather the control outputs
  wire [CONTROL_COUNT-1:0] control = {
    axil_aclk, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    fab_in_ready, fab_out_valid, mem_cmd_valid, mem_rd_ready, mem_ack_ready,
    |scan_out, &scan_out};
  wire [CONTROL_COUNT-1:0] output_valid = {
    6'd0, 4'd0, fab_out_valid, mem_cmd_valid, 8'd0, 2'd0};
  string names [CONTROL_COUNT] = '{
    "axil_aclk", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "fab3_in_ready", "fab2_in_ready", "fab1_in_ready", "fab0_in_ready",
    "fab3_out_valid", "fab2_out_valid", "fab1_out_valid", "fab0_out_valid",
    "mem3_cmd_valid", "mem2_cmd_valid", "mem1_cmd_valid", "mem0_cmd_valid",
    "mem3_rd_ready", "mem2_rd_ready", "mem1_rd_ready", "mem0_rd_ready",
    "mem3_ack_ready", "mem2_ack_ready", "mem1_ack_ready", "mem0_ack_ready",
    "scan_out (any bit)", "scan_out (all bits)"};

  `include "reset_check.svh"

  // Drive the idle inputs
  // Data, addresses and identifiers stay unknown on purpose: no control
  // output may depend on them while their valid is low.
  task automatic drive_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    fab_in_valid = 4'd0;
    fab_out_ready = 4'hf;
    mem_cmd_ready = 4'hf;
    mem_rd_valid = 4'd0;
    mem_ack_valid = 4'd0;
  endtask

  // Assert and release both resets together
  task automatic set_reset(logic level);
    rst_n = level;
    axil_aresetn = level;
  endtask

  // Shift zeros in test mode
  task automatic enter_test();
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 36'd0;
  endtask

  // Start the check
  initial begin
    run_reset_check();
  end

endmodule
