// Drain engine
module dcc_drain_engine (
  input  logic             clk,
  input  logic             rst_n,

  // region commands from the register block
  input  logic             command_request,
  input  logic [1:0]       command_code,
  input  logic [29:0]      command_region,
  output logic             command_reply,
  output logic             command_error,

  // ledger operations
  input  logic             ledger_ready,
  output logic             engine_request,
  output logic [2:0]       engine_op,
  output logic [7:0]       engine_set,
  output logic [21:0]      engine_region_tag,
  output logic [1:0]       engine_way,
  input  logic             engine_grant,
  input  logic             engine_done,
  input  logic [3:0]       engine_hit,
  input  logic [127:0]     engine_entries,
  input  logic [63:0]      engine_mask,

  // ordering fence
  output logic             fence_start,
  output logic [29:0]      fence_region,
  input  logic [3:0]       fence_done,

  // write-backs
  output logic [3:0]       writeback_load,
  output logic [35:0]      writeback_addr,
  input  logic [3:0]       writeback_taken,
  input  logic [3:0]       writeback_done,

  // status
  output logic             busy,
  output logic [10:0]      occupancy
);

  // ledger operation codes
  localparam logic [2:0] OP_LOOKUP    = 3'd3;
  localparam logic [2:0] OP_INSTALL   = 3'd4;
  localparam logic [2:0] OP_MARK      = 3'd5;
  localparam logic [2:0] OP_READ_MASK = 3'd6;
  localparam logic [2:0] OP_FREE      = 3'd7;

  // region commands
  localparam logic [1:0] COMMAND_ENABLE    = 2'd1;
  localparam logic [1:0] COMMAND_FLUSH     = 2'd2;
  localparam logic [1:0] COMMAND_FLUSH_ALL = 2'd3;

  // Answers of requests that read the tags before the mark reach the slices within this many cycles
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    DECIDE,
    INSTALL,
    MARK,
    SETTLE,
    FENCE,
    FENCE_WAIT,
    READ_MASK,
    WALK,
    COMPLETE,
    FREE
  } state_t;

  state_t          state;
  logic            issued;
  logic            command_pending;
  logic [1:0]      mode;
  logic [7:0]      current_set;
  logic [21:0]     command_tag;
  logic [1:0]      drain_way;
  logic [21:0]     drain_tag;
  logic [1:0]      install_way;
  logic [3:0]      settle_count;
  logic [3:0]      fence_seen;
  logic [5:0]      walk_index;
  logic [3:0]      writeback_busy;
  logic [3:0][4:0] outstanding;

  // Unpack the looked-up ways
  logic [3:0]       way_valid;
  logic [3:0]       way_draining;
  logic [3:0][1:0]  way_age;
  logic [3:0][21:0] way_tag;
  logic [3:0]       way_candidate;
  logic             free_found;
  logic [1:0]       free_way;
  logic             victim_found;
  logic [1:0]       victim_way;
  logic             valid_found;
  logic [1:0]       valid_way;
  logic [1:0]       hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_tag[w] = engine_entries[32*w +: 22];
      way_valid[w] = engine_entries[32*w+22];
      way_draining[w] = engine_entries[32*w+23];
      way_age[w] = engine_entries[32*w+24 +: 2];
      way_candidate[w] = way_valid[w] & ~way_draining[w];
    end
  end

  // Find free, oldest, first valid and hit ways
  always_comb begin
    free_found = 1'b0;
    free_way = 2'd0;
    victim_found = 1'b0;
    victim_way = 2'd0;
    valid_found = 1'b0;
    valid_way = 2'd0;
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[w]) begin
        free_found = 1'b1;
        free_way = 2'(w);
      end
      if (way_valid[w]) begin
        valid_found = 1'b1;
        valid_way = 2'(w);
      end
      if (engine_hit[w]) begin
        hit_way = 2'(w);
      end
      if (way_candidate[w] && (!victim_found || way_age[w] > way_age[victim_way])) begin
        victim_found = 1'b1;
        victim_way = 2'(w);
      end
    end
  end

  // Issue ledger operations
  logic operation_state;

  assign operation_state = (state == LOOKUP) | (state == INSTALL) | (state == MARK) |
                           (state == READ_MASK) | (state == FREE);
  assign engine_request = operation_state & ~issued;
  assign engine_set = current_set;
  assign engine_region_tag = command_tag;
  assign engine_way = (state == INSTALL) ? install_way : drain_way;

  always_comb begin
    case (state)
      INSTALL: engine_op = OP_INSTALL;
      MARK: engine_op = OP_MARK;
      READ_MASK: engine_op = OP_READ_MASK;
      FREE: engine_op = OP_FREE;
      default: engine_op = OP_LOOKUP;
    endcase
  end

  // Walk the mask
  logic       walk_bit;
  logic [1:0] walk_slice;
  logic       walk_advance;
  logic [3:0] walk_load;
  logic       writebacks_finished;

  assign walk_bit = engine_mask[walk_index];
  assign walk_slice = walk_index[1:0];
  assign walk_advance = (state == WALK) & (~walk_bit | ~writeback_busy[walk_slice]);
  assign fence_region = {drain_tag, current_set};
  assign fence_start = (state == FENCE);
  assign busy = (state != IDLE);

  always_comb begin
    writebacks_finished = (writeback_busy == 4'd0);
    for (int s = 0; s < 4; s++) begin
      walk_load[s] = (state == WALK) & walk_bit & ~writeback_busy[s] & (walk_slice == 2'(s));
      if (outstanding[s] != 5'd0) begin
        writebacks_finished = 1'b0;
      end
    end
  end

  // Register write-backs before they leave the strip
  // The channel register of an outer slice is across the inner slice, so the walk logic gets a
  // cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_load <= '0;
    end else begin
      writeback_load <= walk_load;
    end
  end

  always_ff @(posedge clk) begin
    writeback_addr <= {drain_tag, current_set, walk_index};
  end

  // Count write-backs in flight per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_busy <= '0;
      outstanding <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (walk_load[s]) begin
          writeback_busy[s] <= 1'b1;
        end else if (writeback_taken[s]) begin
          writeback_busy[s] <= 1'b0;
        end
        outstanding[s] <= outstanding[s] + 5'(writeback_taken[s]) - 5'(writeback_done[s]);
      end
    end
  end

  // Sequence commands and drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issued <= 1'b0;
      command_pending <= 1'b0;
      command_reply <= 1'b0;
      command_error <= 1'b0;
      occupancy <= 11'd0;
      fence_seen <= '0;
      settle_count <= '0;
      walk_index <= '0;
    end else begin
      // Release the reply once the request drops
      if (!command_request) begin
        command_reply <= 1'b0;
      end

      // Refuse a command that arrives while busy
      if (command_request && !command_reply && !command_pending && state != IDLE) begin
        command_reply <= 1'b1;
        command_error <= 1'b1;
      end

      // Track the ledger operation in flight
      if (engine_grant) begin
        issued <= 1'b1;
      end
      if (engine_done) begin
        issued <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (command_request && !command_reply) begin
            mode <= command_code;
            current_set <= command_region[7:0];
            command_tag <= command_region[29:8];
            if (command_code == 2'd0) begin
              command_reply <= 1'b1;
              command_error <= 1'b0;
            end else if (!ledger_ready) begin
              command_reply <= 1'b1;
              command_error <= 1'b1;
            end else if (command_code == COMMAND_FLUSH_ALL) begin
              command_reply <= 1'b1;
              command_error <= 1'b0;
              current_set <= 8'd0;
              state <= LOOKUP;
            end else begin
              command_pending <= 1'b1;
              state <= LOOKUP;
            end
          end
        end

        LOOKUP: begin
          if (engine_done) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          // Reply only while the request stands, because an AXI4-Lite reset drops the request and
          // a stale reply would complete the next command unperformed.
          command_pending <= 1'b0;
          if (command_pending && command_request) begin
            command_reply <= 1'b1;
            command_error <= 1'b0;
          end
          case (mode)
            COMMAND_ENABLE: begin
              if (engine_hit != 4'd0) begin
                state <= IDLE;
              end else if (free_found) begin
                install_way <= free_way;
                state <= INSTALL;
              end else if (victim_found) begin
                drain_way <= victim_way;
                drain_tag <= way_tag[victim_way];
                install_way <= victim_way;
                state <= MARK;
              end else begin
                command_error <= 1'b1;
                state <= IDLE;
              end
            end
            COMMAND_FLUSH: begin
              if (engine_hit != 4'd0) begin
                drain_way <= hit_way;
                drain_tag <= command_tag;
                state <= MARK;
              end else begin
                state <= IDLE;
              end
            end
            default: begin
              if (valid_found) begin
                drain_way <= valid_way;
                drain_tag <= way_tag[valid_way];
                state <= MARK;
              end else if (current_set == 8'd255) begin
                state <= IDLE;
              end else begin
                current_set <= current_set + 8'd1;
                state <= LOOKUP;
              end
            end
          endcase
        end

        INSTALL: begin
          if (engine_done) begin
            occupancy <= occupancy + 11'd1;
            state <= IDLE;
          end
        end

        MARK: begin
          if (engine_done) begin
            settle_count <= SETTLE_CYCLES;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd1) begin
            state <= FENCE;
          end
        end

        FENCE: begin
          fence_seen <= '0;
          state <= FENCE_WAIT;
        end

        FENCE_WAIT: begin
          fence_seen <= fence_seen | fence_done;
          if ((fence_seen | fence_done) == 4'hf) begin
            state <= READ_MASK;
          end
        end

        READ_MASK: begin
          if (engine_done) begin
            walk_index <= 6'd0;
            state <= WALK;
          end
        end

        WALK: begin
          if (walk_advance) begin
            walk_index <= walk_index + 6'd1;
            if (walk_index == 6'd63) begin
              state <= COMPLETE;
            end
          end
        end

        COMPLETE: begin
          if (writebacks_finished) begin
            state <= FREE;
          end
        end

        FREE: begin
          if (engine_done) begin
            occupancy <= occupancy - 11'd1;
            if (mode == COMMAND_ENABLE) begin
              state <= INSTALL;
            end else if (mode == COMMAND_FLUSH) begin
              state <= IDLE;
            end else begin
              state <= LOOKUP;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
