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
  input  logic         read_blocked,
  output logic         read_queue_full,
  output logic         read_issued,
  output logic [5:0]   read_issued_slot,
  output logic         read_issued_blocked,

  // tracker allocations, which block the misses of queued reads on their index
  input  logic         track_allocate,
  input  logic [24:0]  track_index,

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
  output logic         init_done_next,
  output logic         init_running,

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
  logic [READ_DEPTH-1:0] queue_blocked;
  logic [1:0]  queue_read_pointer;
  logic [1:0]  queue_write_pointer;
  logic [2:0]  queue_count;
  logic        queue_valid;
  logic        pick_read;
  logic        select_read;
  logic        select_tag_read;
  logic        pick_tag_read;
  logic        pick_init;
  logic        prefer_tag_read;
  logic        epoch;
  logic [7:0]  outstanding [2];
  logic        write_room;
  logic [24:0] init_index;
  logic        init_request;
  logic        count_write;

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

  // Mark queued reads whose index gets a tracker entry before their HBM read issues
  always_ff @(posedge clk) begin
    for (int q = 0; q < READ_DEPTH; q++) begin
      if (read_push && (queue_write_pointer == q[1:0])) begin
        queue_blocked[q] <= read_blocked;
      end else if (track_allocate && (queue_index[q] == track_index)) begin
        queue_blocked[q] <= 1'b1;
      end
    end
  end

  assign read_issued = pick_read;
  assign read_issued_slot = queue_slot[queue_read_pointer];
  assign read_issued_blocked = queue_blocked[queue_read_pointer] || (track_allocate && (queue_index[queue_read_pointer] == track_index));

  // Command output stage
  // The output register drives the link, and a spare register takes a command that finds it blocked,
  // so the sources see registers only and the link's ready reaches only the output register's hold,
  // the data pointer, the data selects and the valid registers. The command's data is zero unless it
  // is a tracker write. The write tracker keeps the write's data in its staging register until that
  // data is in a data slot, and learns so a cycle later.
  logic         out_valid;
  logic         out_write;
  logic         spare_valid;
  logic         spare_write;
  logic         spare_tracker_write;
  logic [24:0]  spare_index;
  logic [7:0]   spare_id;
  logic         open;
  logic         out_open;
  logic         out_load;
  logic         transfer;
  logic         select_write;
  logic         select_init;
  logic         select_any;
  logic         accept;
  logic         accept_write;
  logic         next_tracker_write;
  logic         write_captured;
  logic         new_write;
  logic [24:0]  new_index;
  logic [7:0]   new_id;

  assign cmd_valid = out_valid;
  assign cmd_write = out_write;
  assign transfer = out_valid && cmd_ready;
  assign out_open = !out_valid || cmd_ready;
  assign open = !spare_valid;

  // Hold every write while 128 of the current epoch are unacknowledged
  // The count is eight bits and up to three more writes can be staged ahead of it, so it never wraps.
  assign write_room = !outstanding[epoch][7];

  // Arbitrate: tracker writes first, then reads and tag reads in turn, then initialization
  // A tracker write is not offered again in the cycle after its data reached the output register.
  assign init_request = init_running && write_room;
  assign select_write = write_valid && !write_captured && write_room;
  assign select_read = !select_write && queue_valid && (!tag_read_valid || !prefer_tag_read);
  assign select_tag_read = !select_write && tag_read_valid && (!queue_valid || prefer_tag_read);
  assign select_init = !select_write && !queue_valid && !tag_read_valid && init_request;
  assign select_any = select_write || queue_valid || tag_read_valid || init_request;
  assign accept = open && select_any;
  assign accept_write = open && select_write;
  assign pick_read = open && select_read;
  assign pick_tag_read = open && select_tag_read;
  assign pick_init = open && select_init;
  assign tag_read_taken = pick_tag_read;
  assign write_taken = write_captured;
  assign count_write = transfer && out_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_tag_read <= 1'b0;
    end else if (pick_read || pick_tag_read) begin
      prefer_tag_read <= pick_read;
    end
  end

  always_comb begin
    if (select_write) begin
      new_index = write_index;
      new_id = {1'b1, epoch, write_entry};
    end else if (select_read) begin
      new_index = queue_index[queue_read_pointer];
      new_id = {2'b00, queue_slot[queue_read_pointer]};
    end else if (select_tag_read) begin
      new_index = tag_read_index;
      new_id = {2'b10, tag_read_entry};
    end else begin
      new_index = init_index;
      new_id = {1'b1, epoch, INIT_SLOT};
    end
  end

  assign new_write = select_write || select_init;

  // Load the spare register
  logic spare_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= !out_open && (spare_valid || accept);
    end
  end

  // Load the spare register while it is empty
  // Its fields are read only while it holds a command, so a load without one overwrites nothing.
  dcc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_write <= new_write;
    spare_tracker_write <= select_write;
    spare_index <= new_index;
    spare_id <= new_id;
  end

  // Load the output register, from the spare register first
  logic out_clk;

  assign out_load = out_open && (spare_valid || accept);
  assign next_tracker_write = spare_valid ? spare_tracker_write : accept_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      write_captured <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid <= spare_valid || accept;
      end
      write_captured <= out_load && next_tracker_write;
    end
  end

  // Keep the link's ready off the clock gate
  // The gate opens whenever a command is at hand, and the ready selects the hold inside it, because
  // the port arrives too late for the gate's setup.
  dcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (spare_valid || select_any),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_open) begin
      if (spare_valid) begin
        out_write <= spare_write;
        cmd_index <= spare_index;
        cmd_id <= spare_id;
      end else begin
        out_write <= new_write;
        cmd_index <= new_index;
        cmd_id <= new_id;
      end
    end
  end

  // Hold the command data in two slots
  // The link reads the slot that the data pointer names, and the other slot loads on every cycle, so
  // a load of the output register only flips the pointer and the selects. The link's ready then
  // reaches those registers and not 576 hold multiplexers.
  localparam int DATA_GROUP = 32;
  localparam int DATA_GROUPS = 576 / DATA_GROUP;

  logic         data_pointer;
  logic [575:0] data_slot [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      data_pointer <= 1'b0;
    end else if (out_load) begin
      data_pointer <= !data_pointer;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_data_slot
    logic         slot_clk;
    logic [575:0] data;

    dcc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (data_pointer != s[0]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= write_data;
    end

    assign data_slot[s] = data;
  end

  // Select the link's data by groups of 32 bits
  // Each group has its own pair of select registers, and a select is high only while its slot holds
  // the output register's tracker write, so a read sends zero data. The keep attribute stops
  // synthesis from merging the equal registers.
  logic [DATA_GROUPS-1:0] select_low;
  logic [DATA_GROUPS-1:0] select_high;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data_select
    logic low;
    logic high;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        low <= 1'b0;
      end else if (out_load) begin
        low <= data_pointer && next_tracker_write;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        high <= 1'b0;
      end else if (out_load) begin
        high <= !data_pointer && next_tracker_write;
      end
    end

    assign select_low[g] = low;
    assign select_high[g] = high;
  end

  always_comb begin
    for (int i = 0; i < 576; i++) begin
      cmd_data[i] = (data_slot[0][i] && select_low[i / DATA_GROUP])
                    || (data_slot[1][i] && select_high[i / DATA_GROUP]);
    end
  end

  // Count outstanding writes in each acknowledgment epoch
  // Transfers and acknowledgments are registered first, because both follow late port inputs.
  logic write_sent;
  logic write_sent_epoch;
  logic ack_seen;
  logic ack_seen_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_sent <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      write_sent <= count_write;
      ack_seen <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_sent_epoch <= cmd_id[ID_EPOCH];
    ack_seen_epoch <= ack_id[ID_EPOCH];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding[0] <= 8'd0;
      outstanding[1] <= 8'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        outstanding[i] <= outstanding[i]
                          + {7'd0, write_sent && (write_sent_epoch == i[0])}
                          - {7'd0, ack_seen && (ack_seen_epoch == i[0])};
      end
    end
  end

  // Step the initialization sequencer
  // A start while the sequencer runs or after it has finished is ignored. The next state of
  // init_done goes to intake, which registers its query select from it.
  logic init_begin;

  assign init_begin = init_start && !init_running && !init_done;
  assign init_done_next = init_begin ? (init_first > init_last) : (init_done || (pick_init && (init_index == init_last)));

  always_ff @(posedge clk) begin
    if (reset) begin
      init_running <= 1'b0;
      init_done <= 1'b0;
      init_index <= 25'd0;
    end else begin
      init_done <= init_done_next;
      if (init_begin) begin
        init_running <= init_first <= init_last;
        init_index <= init_first;
      end else if (pick_init) begin
        init_index <= init_index + 25'd1;
        if (init_index == init_last) begin
          init_running <= 1'b0;
        end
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
  logic         write_staged;
  logic [1:0]   fence_queued;
  logic         fence_start;
  logic         fence_finish;

  assign write_staged = (out_valid && out_write) || (spare_valid && spare_write) || (accept && new_write);
  assign fence_start = (fence_state == FENCE_IDLE) && (fence_queued != 2'd0);
  assign fence_mark = fence_start;
  assign fence_finish = (fence_state == FENCE_DRAIN) && (outstanding[!epoch] == 8'd0) && !write_sent;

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
        // Flip the epoch only while no write waits in the output stage, because its ID carries the epoch
        FENCE_ISSUE: begin
          if (!fence_pending && !write_staged) begin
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
