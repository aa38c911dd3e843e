// Memory-side issue
module dcc_memory_issue
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // read command queue from intake
  input  logic         read_push,
  input  logic [5:0]   read_slot,
  input  logic [24:0]  read_index,
  output logic         read_queue_full,

  // tag reads and writes from the write tracker
  input  logic         tag_read_valid,
  input  logic [5:0]   tag_read_entry,
  input  logic [24:0]  tag_read_index,
  output logic         tag_read_taken,
  input  logic         write_valid,
  input  logic [5:0]   write_entry,
  input  logic [24:0]  write_index,
  input  logic [575:0] write_data,
  output logic         write_taken,

  // initialization
  input  logic         init_start,
  input  logic [24:0]  init_first,
  input  logic [24:0]  init_last,
  output logic         init_done,

  // ordering fence
  input  logic         fence_valid,
  output logic         fence_mark,
  input  logic         fence_pending,
  output logic         fence_done,

  // memory link
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [24:0]  cmd_index,
  output logic [7:0]   cmd_id,
  output logic [575:0] cmd_data,
  input  logic         ack_valid,
  input  logic [7:0]   ack_id
);

  localparam int READ_DEPTH = 4;

  logic [5:0]  queue_slot [READ_DEPTH];
  logic [24:0] queue_index [READ_DEPTH];
  logic [1:0]  queue_read_pointer;
  logic [1:0]  queue_write_pointer;
  logic [2:0]  queue_count;
  logic        queue_valid;
  logic        cmd_open;
  logic        pick_write;
  logic        pick_read;
  logic        pick_tag_read;
  logic        pick_init;
  logic        prefer_tag_read;
  logic        epoch;
  logic [7:0]  outstanding [2];
  logic        init_running;
  logic [24:0] init_index;
  logic        init_request;
  logic        count_write;
  logic        data_clk;

  // Queue HBM reads
  assign queue_valid = queue_count != 3'd0;
  assign read_queue_full = queue_count == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read_pointer <= 2'd0;
      queue_write_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (read_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (pick_read) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, read_push} - {2'd0, pick_read};
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      queue_slot[queue_write_pointer] <= read_slot;
      queue_index[queue_write_pointer] <= read_index;
    end
  end

  // Arbitrate the command link
  // Staged writes go first because they hold the tracker's SRAM output path; reads and tag reads alternate.
  assign cmd_open = !cmd_valid || cmd_ready;
  assign init_request = init_running && !outstanding[epoch][7];
  assign pick_write = cmd_open && write_valid;
  assign pick_read = cmd_open && !write_valid && queue_valid && (!tag_read_valid || !prefer_tag_read);
  assign pick_tag_read = cmd_open && !write_valid && tag_read_valid && (!queue_valid || prefer_tag_read);
  assign pick_init = cmd_open && !write_valid && !queue_valid && !tag_read_valid && init_request;
  assign write_taken = pick_write;
  assign tag_read_taken = pick_tag_read;
  assign count_write = pick_write || pick_init;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_tag_read <= 1'b0;
    end else if (pick_read || pick_tag_read) begin
      prefer_tag_read <= pick_read;
    end
  end

  // Load the command register
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_index <= 25'd0;
      cmd_id <= 8'd0;
    end else if (cmd_open) begin
      cmd_valid <= pick_write || pick_read || pick_tag_read || pick_init;
      cmd_write <= pick_write || pick_init;
      if (pick_write) begin
        cmd_index <= write_index;
        cmd_id <= {1'b1, epoch, write_entry};
      end else if (pick_read) begin
        cmd_index <= queue_index[queue_read_pointer];
        cmd_id <= {2'b00, queue_slot[queue_read_pointer]};
      end else if (pick_tag_read) begin
        cmd_index <= tag_read_index;
        cmd_id <= {2'b10, tag_read_entry};
      end else if (pick_init) begin
        cmd_index <= init_index;
        cmd_id <= {1'b1, epoch, INIT_SLOT};
      end
    end
  end

  // Carry write data only with writes
  // An initialization write is an all-zero line with the invalid tag word, which encodes as zero.
  dcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cmd_open),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_data <= write_data & {576{pick_write}};
  end

  // Count outstanding writes in each acknowledgment epoch
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding[0] <= 8'd0;
      outstanding[1] <= 8'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        outstanding[i] <= outstanding[i]
                          + {7'd0, count_write && (epoch == i[0])}
                          - {7'd0, ack_valid && (ack_id[ID_EPOCH] == i[0])};
      end
    end
  end

  // Step the initialization sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      init_running <= 1'b0;
      init_done <= 1'b0;
      init_index <= 25'd0;
    end else if (init_start) begin
      init_running <= init_first <= init_last;
      init_done <= init_first > init_last;
      init_index <= init_first;
    end else if (pick_init) begin
      init_index <= init_index + 25'd1;
      if (init_index == init_last) begin
        init_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Run ordering fences one at a time
  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_ISSUE,
    FENCE_DRAIN
  } fence_state_t;

  fence_state_t fence_state;
  logic [1:0]   fence_queued;
  logic         fence_start;
  logic         fence_finish;

  assign fence_start = (fence_state == FENCE_IDLE) && (fence_queued != 2'd0);
  assign fence_mark = fence_start;
  assign fence_finish = (fence_state == FENCE_DRAIN) && (outstanding[!epoch] == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_state <= FENCE_IDLE;
      fence_queued <= 2'd0;
      fence_done <= 1'b0;
      epoch <= 1'b0;
    end else begin
      fence_queued <= fence_queued + {1'b0, fence_valid && (fence_queued != 2'd3)} - {1'b0, fence_finish};
      fence_done <= fence_finish;
      case (fence_state)
        FENCE_IDLE: begin
          if (fence_start) begin
            fence_state <= FENCE_ISSUE;
          end
        end
        FENCE_ISSUE: begin
          if (!fence_pending) begin
            epoch <= !epoch;
            fence_state <= FENCE_DRAIN;
          end
        end
        default: begin
          if (fence_finish) begin
            fence_state <= FENCE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
