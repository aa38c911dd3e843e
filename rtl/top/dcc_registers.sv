// AXI4-Lite register block
module dcc_registers (
  input  logic              axil_clk,
  input  logic              axil_rst_n,
  input  logic              test_mode,

  // AXI4-Lite port
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  // region commands to the drain engine
  output logic              command_request,
  output logic [1:0]        command_code,
  output logic [29:0]       command_region,
  input  logic              command_reply,
  input  logic              command_error,

  // initialization
  output logic [3:0]        init_start,
  output logic [3:0][24:0]  init_first,
  output logic [3:0][24:0]  init_last,
  output logic [7:0]        status_clear,

  // core-domain status
  input  logic [3:0]        init_done,
  input  logic              drain_busy,
  input  logic              ledger_ready,
  input  logic [10:0]       occupancy,
  input  logic [3:0]        sticky_uncorrectable,
  input  logic [3:0]        sticky_misrouted,
  input  logic [23:0][31:0] counters
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // word addresses
  localparam logic [9:0] ADDR_REGION_ADDR = 10'h000;
  localparam logic [9:0] ADDR_REGION_CMD  = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_OCCUPANCY   = 10'h003;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [29:0] w_data;
  logic        b_valid;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        r_valid;
  logic        config_clk;
  logic        config_load;

  // Accept one write and one read at a time
  assign s_axil_awready = axil_rst_n & ~aw_held & ~b_valid;
  assign s_axil_wready = axil_rst_n & ~w_held & ~b_valid;
  assign s_axil_arready = axil_rst_n & ~ar_held & ~r_valid;
  assign s_axil_bvalid = b_valid & axil_rst_n & ~test_mode;
  assign s_axil_rvalid = r_valid & axil_rst_n & ~test_mode;

  // Decode the held write
  // Only REGION_ADDR, REGION_CMD, STATUS and the initialization registers take writes.
  logic       write_ready;
  logic       write_region_addr;
  logic       write_region_cmd;
  logic       write_status;
  logic       write_known;
  logic       command_needed;
  logic [3:0] write_first;
  logic [3:0] write_last;
  logic [3:0] write_control;

  always_comb begin
    write_ready = aw_held & w_held & ~b_valid;
    write_region_addr = aw_word == ADDR_REGION_ADDR;
    write_region_cmd = aw_word == ADDR_REGION_CMD;
    write_status = aw_word == ADDR_STATUS;
    for (int s = 0; s < 4; s++) begin
      write_first[s] = aw_word == 10'(4 + 4 * s);
      write_last[s] = aw_word == 10'(5 + 4 * s);
      write_control[s] = aw_word == 10'(6 + 4 * s);
    end
    write_known = write_region_addr | write_region_cmd | write_status |
                  (|write_first) | (|write_last) | (|write_control);
    command_needed = write_region_cmd & (w_data[1:0] != 2'd0);
  end

  // Launch a region command on the edge that completes AW and W
  // The held address and data are bypassed here, so an AXI4-Lite reset just after that edge cannot
  // drop a command whose transfers were taken.
  logic       aw_complete;
  logic       w_complete;
  logic [9:0] aw_word_next;
  logic [1:0] command_code_next;
  logic       command_launch;

  always_comb begin
    aw_complete = aw_held | (s_axil_awvalid & s_axil_awready);
    w_complete = w_held | (s_axil_wvalid & s_axil_wready);
    aw_word_next = aw_held ? aw_word : s_axil_awaddr[11:2];
    command_code_next = w_held ? w_data[1:0] : s_axil_wdata[1:0];
    command_launch = aw_complete & w_complete & ~b_valid & ~command_request & ~command_reply &
                     (aw_word_next == ADDR_REGION_CMD) & (command_code_next != 2'd0);
  end

  // Capture write address and data
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      command_request <= 1'b0;
      init_start <= '0;
      status_clear <= '0;
    end else begin
      init_start <= '0;
      status_clear <= '0;
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
        aw_word <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
        w_data <= s_axil_wdata[29:0];
      end

      if (command_launch) begin
        command_request <= 1'b1;
        command_code <= command_code_next;
      end

      // Perform the write
      if (write_ready) begin
        if (command_needed) begin
          if (command_request && command_reply) begin
            command_request <= 1'b0;
            b_valid <= 1'b1;
            s_axil_bresp <= command_error ? RESP_SLVERR : RESP_OKAY;
            aw_held <= 1'b0;
            w_held <= 1'b0;
          end
        end else begin
          b_valid <= 1'b1;
          s_axil_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
          aw_held <= 1'b0;
          w_held <= 1'b0;
          if (write_status) begin
            status_clear <= w_data[15:8];
          end
          for (int s = 0; s < 4; s++) begin
            if (write_control[s] && w_data[0]) begin
              init_start[s] <= 1'b1;
            end
          end
        end
      end

      // Complete the write response
      if (b_valid && s_axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // Update configuration registers
  // Byte strobes are ignored, so every write replaces the whole register.
  assign config_load = write_ready & (write_region_addr | (|write_first) | (|write_last));

  dcc_clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (config_load | ~axil_rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axil_rst_n) begin
      command_region <= '0;
      init_first <= '0;
      init_last <= '0;
    end else begin
      if (write_region_addr) begin
        command_region <= w_data[29:0];
      end
      for (int s = 0; s < 4; s++) begin
        if (write_first[s]) begin
          init_first[s] <= w_data[24:0];
        end
        if (write_last[s]) begin
          init_last[s] <= w_data[24:0];
        end
      end
    end
  end

  // Select the read word
  logic [31:0] read_word;
  logic        read_known;
  logic [2:0]  counter_kind;

  always_comb begin
    read_word = 32'd0;
    read_known = 1'b1;
    counter_kind = 3'(ar_word[5:2] - 4'd5);
    if (ar_word == ADDR_REGION_ADDR) begin
      read_word = {2'd0, command_region};
    end else if (ar_word == ADDR_REGION_CMD) begin
      read_known = 1'b0;
    end else if (ar_word == ADDR_STATUS) begin
      read_word = {16'd0, sticky_misrouted, sticky_uncorrectable, 2'd0, ledger_ready, drain_busy, init_done};
    end else if (ar_word == ADDR_OCCUPANCY) begin
      read_word = {21'd0, occupancy};
    end else if (ar_word <= 10'h013) begin
      case (ar_word[1:0])
        2'd0: read_word = {7'd0, init_first[ar_word[3:2] - 2'd1]};
        2'd1: read_word = {7'd0, init_last[ar_word[3:2] - 2'd1]};
        2'd2: read_word = {31'd0, init_done[ar_word[3:2] - 2'd1]};
        default: read_known = 1'b0;
      endcase
    end else if (ar_word <= 10'h02B) begin
      read_word = counters[{counter_kind, ar_word[1:0]}];
    end else begin
      read_known = 1'b0;
    end
  end

  // Answer reads one cycle after the address
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ar_held <= 1'b0;
      r_valid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held <= 1'b1;
        ar_word <= s_axil_araddr[11:2];
      end
      if (ar_held) begin
        ar_held <= 1'b0;
        r_valid <= 1'b1;
        s_axil_rdata <= read_known ? read_word : 32'd0;
        s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      end
      if (r_valid && s_axil_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

endmodule
