// Slice testbench
`timescale 1ns/1ps

module dcc_slice_tb;

  localparam logic [1:0] SLICE = 2'd2;
  localparam int WT_DEPTH = 27;
  localparam logic [5:0] INIT_SLOT = 6'd63;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Writes wait while 128 of their epoch are unacknowledged, and two more can be in the command stage
  localparam int ACK_BOUND = 130;

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_FILL     = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [2:0] RSP_READ_DATA     = 3'd0;
  localparam logic [2:0] RSP_WRITE_DONE    = 3'd1;
  localparam logic [2:0] RSP_ERROR         = 3'd2;
  localparam logic [2:0] RSP_FETCH         = 3'd3;
  localparam logic [2:0] RSP_WRITE_THROUGH = 3'd4;
  localparam logic [2:0] RSP_WRITE_BACK    = 3'd5;

  localparam logic [1:0] LEDGER_QUERY = 2'd0;
  localparam logic [1:0] LEDGER_SET   = 2'd1;
  localparam logic [1:0] LEDGER_CLEAR = 2'd2;

  // clock, reset and test
  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [1:0]   slice_id;

  // fabric
  logic         fab_in_valid;
  logic         fab_in_ready;
  logic [1:0]   fab_in_op;
  logic [35:0]  fab_in_addr;
  logic [5:0]   fab_in_id;
  logic [511:0] fab_in_data;
  logic         fab_out_valid;
  logic         fab_out_ready;
  logic [2:0]   fab_out_op;
  logic [35:0]  fab_out_addr;
  logic [5:0]   fab_out_id;
  logic [511:0] fab_out_data;

  // memory link
  logic         mem_cmd_valid;
  logic         mem_cmd_ready;
  logic         mem_cmd_write;
  logic [24:0]  mem_cmd_index;
  logic [7:0]   mem_cmd_id;
  logic [575:0] mem_cmd_data;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [7:0]   mem_rd_id;
  logic [575:0] mem_rd_data;
  logic         mem_ack_valid;
  logic         mem_ack_ready;
  logic [7:0]   mem_ack_id;

  // ledger
  logic         ldg_req_valid;
  logic         ldg_req_ready;
  logic [1:0]   ldg_req_op;
  logic [35:0]  ldg_req_addr;
  logic [5:0]   ldg_req_tag;
  logic         ldg_rsp_valid;
  logic [5:0]   ldg_rsp_tag;
  logic         ldg_rsp_held;

  // drain, fence and initialization
  logic         drn_req_valid;
  logic         drn_req_ready;
  logic [35:0]  drn_req_addr;
  logic         drn_done_valid;
  logic         drn_done_error;
  logic         ord_fence_valid;
  logic [29:0]  ord_fence_region;
  logic         ord_fence_done;
  logic         cfg_init_start;
  logic [24:0]  cfg_init_first;
  logic [24:0]  cfg_init_last;
  logic         stat_init_done;

  // status pulses
  logic         stat_corrected;
  logic         stat_uncorrectable;
  logic         stat_misrouted;
  logic         stat_read_hit;
  logic         stat_read_miss;
  logic         stat_write;
  logic         stat_writeback;

  dcc_slice dut (.*);

  // Run state
  string  test_name;
  string  phase;
  real    period_ns;
  longint cycle;
  int     errors;
  longint first_fail_cycle;
  longint watchdog_cycles;
  bit     finishing;
  bit     trace;
  event   stepped;

  // Report a failed check
  function automatic void fail(input string text);
    errors++;
    if (errors == 1)
      first_fail_cycle = cycle;
    if (errors <= 40)
      $display("BENCH FAIL %0.1f ns cycle %0d [%s] %s", $realtime, cycle, phase, text);
  endfunction

  // End the run with its verdict
  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("progress: %0d requests, %0d fab_out transfers (%0d FETCH, %0d WRITE_THROUGH, %0d WRITE_DONE, %0d WRITE_BACK), %0d HBM commands (%0d tracker writes), %0d drain completions, %0d fences, %0d resets",
             requests_taken, responses_taken, fetches, write_throughs, write_dones, write_backs, commands, tracker_writes,
             drains_done, fences_done, reset_count);
    $display("progress: %0d read hits, %0d read misses, %0d corrected tag words", read_hits, read_misses, corrections);
    $display("progress: %0d uncorrectable tag words returned, %0d requests answered ERROR for them, %0d drain completions with the error flag",
             spoiled_returns, error_answers, drain_errors);
    $display("progress: test %s ends at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // Clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Tag word code
  function automatic logic [63:0] encode(input logic [56:0] payload);
    logic [5:0] check;
    logic [62:0] word;
    int data_bit;
    check = '0;
    data_bit = 0;
    for (int position = 1; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j++)
          if (((position >> j) & 1) == 1)
            check[j] ^= payload[data_bit];
        data_bit++;
      end
    word = {check, payload};
    return {^word, word};
  endfunction

  function automatic bit clean_word(input logic [63:0] word);
    return word == encode(word[56:0]);
  endfunction

  // Flip two bits of a tag word, either two check bits or a payload bit and the parity
  function automatic logic [63:0] spoil(input logic [63:0] word, input int way, input int index);
    if (way == 0) begin
      word[57] ^= 1'b1;
      word[58] ^= 1'b1;
    end else begin
      word[index % 11] ^= 1'b1;
      word[63] ^= 1'b1;
    end
    return word;
  endfunction

  function automatic bit double_error(input logic [63:0] word);
    return (word[62:57] != encode(word[56:0])[62:57]) && (^word == 1'b0);
  endfunction

  // Lines and regions
  function automatic logic [35:0] line(input int tag, input int index);
    return {tag[8:0], index[24:0], SLICE};
  endfunction

  function automatic logic [29:0] region_of(input logic [35:0] address);
    return address[35:6];
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [511:0] host_default(input logic [35:0] address);
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = address[31:0] * 32'h9e37_79b1 + w * 32'h7f4a_7c15 + {28'd0, address[35:32]};
    return value;
  endfunction

  // Host copies, every value each line has held, the newest write of each line since the last reset,
  // and the lines answered WRITE_DONE since their last write-back
  logic [511:0] host [logic [35:0]];
  logic [511:0] line_values [logic [35:0]][$];
  logic [511:0] newest [logic [35:0]];
  bit           dirty [logic [35:0]];
  logic [511:0] read_expect [int];
  bit           read_back;

  function automatic logic [511:0] host_value(input logic [35:0] address);
    if (host.exists(address))
      return host[address];
    return host_default(address);
  endfunction

  function automatic void add_value(input logic [35:0] address, input logic [511:0] data);
    line_values[address].push_back(data);
  endfunction

  function automatic bit known_value(input logic [35:0] address, input logic [511:0] data);
    if (data == host_default(address))
      return 1;
    if (!line_values.exists(address))
      return 0;
    foreach (line_values[address][k])
      if (line_values[address][k] == data)
        return 1;
    return 0;
  endfunction

  // Regions the ledger answers held, and lines that had a held answer since the last reset
  bit held_every;
  bit held_tag [int];
  bit draining [logic [29:0]];
  bit held_line [logic [35:0]];

  function automatic bit region_held(input logic [35:0] address);
    if (draining.exists(region_of(address)))
      return 0;
    return held_every || held_tag.exists(int'(address[35:27]));
  endfunction

  // Reset state
  bit     in_reset;
  longint reset_assert_at;
  longint reset_release_at;
  longint low_from;
  longint released_at;
  longint first_ready_at;
  int     reset_count;

  // Fabric state
  typedef struct {
    logic [1:0]   op;
    logic [35:0]  addr;
    logic [511:0] data;
    int           label;
  } request_t;

  typedef struct {
    logic [5:0]   slot;
    logic [35:0]  addr;
    logic [511:0] data;
    longint       due;
  } fill_t;

  request_t     request_queue [$];
  fill_t        fill_queue [$];
  bit           presenting;
  bit           shown_fill;
  request_t     shown;
  logic [5:0]   shown_id;
  int           id_state [64];
  logic [35:0]  id_addr [64];
  logic [511:0] id_data [64];
  int           id_label [64];
  bit           id_had_newest [64];
  logic [511:0] id_old_newest [64];
  int           open_ids;
  bit           fetch_open [64];
  logic [35:0]  fetch_line [64];
  int           next_label;
  longint       label_accepted [int];
  longint       label_answered [int];
  int           fab_out_ready_percent;
  int           fill_delay;
  bit           out_stalled;
  logic [2:0]   out_last_op;
  logic [35:0]  out_last_addr;
  logic [5:0]   out_last_id;
  logic [511:0] out_last_data;
  longint       requests_taken;
  longint       responses_taken;
  longint       write_throughs;
  longint       write_dones;
  longint       fetches;
  longint       write_backs;
  longint       read_hits;
  longint       read_misses;
  longint       corrections;

  localparam int ID_FREE  = 0;
  localparam int ID_READ  = 1;
  localparam int ID_WRITE = 2;
  localparam int ID_ERROR = 3;

  // Memory state
  typedef struct {
    longint       due;
    logic [7:0]   id;
    logic [575:0] data;
    bit           corrupted;
    bit           uncorrectable;
  } return_t;

  typedef struct {
    longint       due;
    logic [7:0]   id;
    longint       sequence_number;
    bit           held;
    bit           state;
    logic [29:0]  region;
  } ack_t;

  logic [575:0] hbm [logic [24:0]];
  return_t      read_returns [$];
  ack_t         acks [$];
  longint       presented_ack;
  longint       write_sequence;
  int           unacked [2];
  int           most_unacked;
  int           most_sharing;
  int           cmd_ready_percent;
  int           read_latency;
  int           read_spread;
  int           ack_latency;
  int           ack_spread;
  int           corrupt_percent;
  bit           ack_hold;
  int           hold_idle_limit;
  longint       last_write_cycle;
  longint       last_return_due;
  bit           cmd_stalled;
  bit           cmd_last_write;
  logic [24:0]  cmd_last_index;
  logic [7:0]   cmd_last_id;
  logic [575:0] cmd_last_data;
  bit           epoch_known;
  logic         epoch_now;
  int           fences_started;
  int           epoch_flips;
  longint       commands;
  longint       tracker_writes;

  // Ledger state
  typedef struct {
    longint      drive_at;
    logic [5:0]  tag;
    bit          held;
    logic [1:0]  op;
    logic [35:0] addr;
  } answer_t;

  answer_t answers [$];
  int      ledger_latency;
  int      ledger_ready_percent;
  bit      update_taken;
  longint  ledger_sets;
  longint  ledger_clears;
  longint  ledger_queries;
  int      reset_before_answer;
  int      reset_length_after_answer;
  longint  answers_dropped;

  // Drain, fence and initialization state
  logic [35:0] drain_queue [$];
  int          drain_credit;
  longint      drains_done;
  bit          fence_open;
  longint      fence_pulse_at;
  longint      fence_sequence;
  logic [29:0] fence_region_value;
  longint      fences_done;
  longint      init_pulse_at;
  logic [24:0] init_first_value;
  logic [24:0] init_last_value;
  bit          init_expect;
  int          init_first_expected;
  int          init_last_expected;
  int          init_count;
  int          init_written;
  bit          init_seen [int];
  bit          init_done_seen;

  // Indices whose read returns (kind 0) or tag reads (kind 1) come back uncorrectable, the requests
  // that must end in ERROR, and the data of writes answered ERROR
  int           spoil_read [logic [24:0]];
  int           spoil_tag [logic [24:0]];
  bit           expect_error [int];
  logic [511:0] refused [logic [35:0]];
  longint       spoiled_returns;
  longint       error_answers;
  longint       drain_errors;

  // Status pulses still owed by the slice
  int write_credit;
  int misroute_credit;
  int return_credit;
  int corrected_credit;
  int writeback_credit;
  int uncorrectable_credit;
  int drain_error_credit;

  // Forget everything in flight, as the neighbours do in a core reset
  function automatic void drop_in_flight();
    request_queue.delete();
    fill_queue.delete();
    presenting = 0;
    for (int i = 0; i < 64; i++) begin
      id_state[i] = ID_FREE;
      fetch_open[i] = 0;
    end
    open_ids = 0;
    out_stalled = 0;
    read_returns.delete();
    answers_dropped += answers.size();
    answers.delete();
    acks.delete();
    unacked[0] = 0;
    unacked[1] = 0;
    cmd_stalled = 0;
    epoch_known = 0;
    fences_started = 0;
    epoch_flips = 0;
    last_return_due = 0;
    drain_queue.delete();
    drain_credit = 0;
    fence_open = 0;
    fence_pulse_at = -1;
    init_pulse_at = -1;
    init_expect = 0;
    init_done_seen = 0;
    init_seen.delete();
    held_line.delete();
    draining.delete();
    newest.delete();
    dirty.delete();
    read_expect.delete();
    write_credit = 0;
    misroute_credit = 0;
    return_credit = 0;
    corrected_credit = 0;
    writeback_credit = 0;
    uncorrectable_credit = 0;
    drain_error_credit = 0;
    update_taken = 0;
  endfunction

  // Queue requests for fab_in
  function automatic int push_request(input logic [1:0] op, input logic [35:0] address, input logic [511:0] data);
    request_t r;
    next_label++;
    r.op = op;
    r.addr = address;
    r.data = data;
    if (op == OP_READ)
      r.data = '0;
    r.label = next_label;
    request_queue.push_back(r);
    return next_label;
  endfunction

  function automatic int push_read(input logic [35:0] address);
    return push_request(OP_READ, address, '0);
  endfunction

  function automatic int push_write(input logic [35:0] address);
    return push_request(OP_WRITE, address, random_line());
  endfunction

  // Record a request taken by the slice
  function automatic void take_request();
    if (trace)
      $display("trace: cycle %0d fab_in op %0d id %0d addr %h data %h", cycle, shown.op, shown_id, shown.addr, shown.data[63:0]);
    if (shown_fill) begin
      if (fetch_open[shown_id] && fetch_line[shown_id] == shown.addr)
        fetch_open[shown_id] = 0;
      else
        misroute_credit++;
      return;
    end
    requests_taken++;
    label_accepted[shown.label] = cycle;
    id_addr[shown_id] = shown.addr;
    id_data[shown_id] = shown.data;
    id_label[shown_id] = shown.label;
    open_ids++;
    if (shown.op == OP_RESERVED || shown.addr[1:0] != SLICE) begin
      id_state[shown_id] = ID_ERROR;
      misroute_credit++;
    end else if (shown.op == OP_READ) begin
      id_state[shown_id] = ID_READ;
    end else begin
      id_state[shown_id] = ID_WRITE;
      id_had_newest[shown_id] = newest.exists(shown.addr);
      if (newest.exists(shown.addr))
        id_old_newest[shown_id] = newest[shown.addr];
      add_value(shown.addr, shown.data);
      newest[shown.addr] = shown.data;
      write_credit++;
    end
  endfunction

  // Close a request with its final transfer
  function automatic void close_id(input logic [5:0] id);
    label_answered[id_label[id]] = cycle;
    id_state[id] = ID_FREE;
    open_ids--;
  endfunction

  // Check a transfer on fab_out
  function automatic void take_response();
    logic [2:0] op;
    logic [35:0] a;
    logic [5:0] id;
    logic [511:0] d;
    op = fab_out_op;
    a = fab_out_addr;
    id = fab_out_id;
    d = fab_out_data;
    if (trace)
      $display("trace: cycle %0d fab_out op %0d id %0d addr %h data %h", cycle, op, id, a, d[63:0]);
    responses_taken++;
    case (op)
      RSP_READ_DATA: begin
        if (id_state[id] != ID_READ) begin
          fail($sformatf("READ_DATA id %0d matches no read accepted since the last reset", id));
        end else begin
          if (expect_error.exists(id_label[id]))
            fail($sformatf("READ_DATA id %0d of %h, whose HBM return carried an uncorrectable tag word", id, id_addr[id]));
          if (a != '0)
            fail($sformatf("READ_DATA id %0d carries addr %h, zero expected", id, a));
          if (!known_value(id_addr[id], d))
            fail($sformatf("READ_DATA id %0d of line %h carries data the line never held (%h)", id, id_addr[id], d[63:0]));
          else if (read_expect.exists(id_label[id])) begin
            if (d != read_expect[id_label[id]])
              fail($sformatf("READ_DATA id %0d of line %h carries %h, the newest write is %h", id, id_addr[id], d[63:0],
                             read_expect[id_label[id]][63:0]));
          end
          close_id(id);
        end
      end
      RSP_WRITE_DONE, RSP_WRITE_THROUGH: begin
        if (id_state[id] != ID_WRITE) begin
          fail($sformatf("%s id %0d matches no write accepted since the last reset",
                         op == RSP_WRITE_DONE ? "WRITE_DONE" : "WRITE_THROUGH", id));
        end else begin
          if (expect_error.exists(id_label[id]))
            fail($sformatf("%s id %0d of %h, whose tag read carried an uncorrectable tag word",
                           op == RSP_WRITE_DONE ? "WRITE_DONE" : "WRITE_THROUGH", id, a));
          if (a != id_addr[id])
            fail($sformatf("write answer id %0d carries addr %h, %h expected", id, a, id_addr[id]));
          if (op == RSP_WRITE_DONE) begin
            write_dones++;
            if (d != '0)
              fail($sformatf("WRITE_DONE id %0d with nonzero data", id));
            if (!held_line.exists(a))
              fail($sformatf("WRITE_DONE for %h with no held ledger answer for the line", a));
            dirty[a] = 1;
          end else begin
            write_throughs++;
            if (d != id_data[id])
              fail($sformatf("WRITE_THROUGH id %0d of %h carries %h, the write's data is %h", id, a, d[63:0], id_data[id][63:0]));
            host[a] = d;
            dirty.delete(a);
          end
          close_id(id);
        end
      end
      RSP_ERROR: begin
        if (a != '0 || d != '0)
          fail($sformatf("ERROR id %0d with nonzero addr %h or data", id, a));
        if (id_state[id] == ID_ERROR) begin
          close_id(id);
        end else if (id_state[id] != ID_FREE && expect_error.exists(id_label[id])) begin
          error_answers++;

          // Undo a write answered ERROR, which must never reach HBM or the host
          if (id_state[id] == ID_WRITE) begin
            refused[id_addr[id]] = id_data[id];
            if (id_had_newest[id])
              newest[id_addr[id]] = id_old_newest[id];
            else
              newest.delete(id_addr[id]);
          end
          close_id(id);
        end else begin
          fail($sformatf("ERROR id %0d, which no misrouted or reserved request or uncorrectable tag word since the last reset explains", id));
        end
      end
      RSP_FETCH: begin
        bit wanted;
        fetches++;
        wanted = 0;
        for (int i = 0; i < 64; i++)
          if (id_state[i] == ID_READ && id_addr[i] == a) begin
            wanted = 1;
            if (expect_error.exists(id_label[i]))
              fail($sformatf("FETCH slot %0d of %h for read id %0d, whose HBM return carried an uncorrectable tag word", id, a, i));
          end
        if (d != '0)
          fail($sformatf("FETCH slot %0d with nonzero data", id));
        if (!wanted)
          fail($sformatf("FETCH slot %0d of %h, which no read accepted since the last reset wants", id, a));
        if (fetch_open[id])
          fail($sformatf("FETCH slot %0d reused while its FILL is outstanding", id));
        if (read_back && in_hbm(a))
          fail($sformatf("FETCH slot %0d of %h, which HBM holds valid", id, a));
        if (wanted && !fetch_open[id]) begin
          fill_t f;
          fetch_open[id] = 1;
          fetch_line[id] = a;
          f.slot = id;
          f.addr = a;
          f.data = host_value(a);
          f.due = cycle + fill_delay + $urandom_range(4);
          fill_queue.push_back(f);
        end
      end
      RSP_WRITE_BACK: begin
        write_backs++;
        writeback_credit++;
        if (id != '0 || a[1:0] != SLICE)
          fail($sformatf("WRITE_BACK id %0d addr %h", id, a));
        if (spoil_tag.exists(a[26:2]))
          fail($sformatf("WRITE_BACK of %h, whose index returns uncorrectable tag words", a));
        if (!known_value(a, d))
          fail($sformatf("WRITE_BACK of %h carries data the line never held (%h)", a, d[63:0]));
        host[a] = d;
        dirty.delete(a);
      end
      default: fail($sformatf("fab_out op %0d is undefined", op));
    endcase
  endfunction

  // Choose the next transfer for fab_in
  function automatic void present_request();
    if (!presenting) begin
      if (fill_queue.size() > 0 && fill_queue[0].due <= cycle) begin
        fill_t f;
        f = fill_queue.pop_front();
        shown_fill = 1;
        shown_id = f.slot;
        shown.op = OP_FILL;
        shown.addr = f.addr;
        shown.data = f.data;
        shown.label = 0;
        presenting = 1;
      end else if (request_queue.size() > 0) begin
        int free_id;
        free_id = -1;
        for (int i = 0; i < 64 && free_id < 0; i++)
          if (id_state[i] == ID_FREE)
            free_id = i;
        if (free_id >= 0) begin
          shown = request_queue.pop_front();
          shown_fill = 0;
          shown_id = free_id[5:0];
          presenting = 1;
        end
      end
    end
    fab_in_valid <= presenting;
    if (presenting) begin
      fab_in_op <= shown.op;
      fab_in_addr <= shown.addr;
      fab_in_id <= shown_id;
      fab_in_data <= shown.data;
    end
  endfunction

  // Perform a memory command
  function automatic void take_command();
    logic [24:0] index;
    logic [7:0] id;
    logic [575:0] d;
    index = mem_cmd_index;
    id = mem_cmd_id;
    d = mem_cmd_data;
    if (trace)
      $display("trace: cycle %0d mem_cmd write %0d index %0d id %h tag word %h data %h", cycle, mem_cmd_write, index, id,
               d[575:512], d[63:0]);
    commands++;
    if (init_done_seen && init_written < init_count && !(mem_cmd_write && id[5:0] == INIT_SLOT))
      fail($sformatf("command id %h index %0d leaves ahead of initialization writes (%0d of %0d written)",
                     id, index, init_written, init_count));
    if (mem_cmd_write) begin
      ack_t a;
      int sharing;
      if (!id[7])
        fail($sformatf("HBM write of index %0d with read-tracker id %h", index, id));
      if (id[5:0] == INIT_SLOT) begin
        if (!init_expect)
          fail($sformatf("initialization write of index %0d with no start taken since the last reset", index));
        else if (int'(index) < init_first_expected || int'(index) > init_last_expected)
          fail($sformatf("initialization write of index %0d outside %0d to %0d", index, init_first_expected, init_last_expected));
        else if (init_seen.exists(int'(index)))
          fail($sformatf("initialization wrote index %0d twice", index));
        if (d != '0)
          fail($sformatf("initialization write of index %0d is not all zero", index));
        init_seen[int'(index)] = 1;
        init_written++;
      end else begin
        logic [63:0] word;
        logic [35:0] written_line;
        tracker_writes++;
        word = d[575:512];
        written_line = {word[8:0], index, SLICE};
        if (!init_done_seen)
          fail($sformatf("tracker write id %h of index %0d before initialization since the last reset", id, index));
        if (spoil_tag.exists(index))
          fail($sformatf("tracker write id %h of index %0d, whose tag reads return uncorrectable tag words", id, index));
        if (refused.exists(written_line) && refused[written_line] == d[511:0])
          fail($sformatf("tracker write of %h with the data of a write answered ERROR", written_line));
        if (id[5:0] >= WT_DEPTH)
          fail($sformatf("tracker write with entry %0d", id[5:0]));
        if (!clean_word(word) || !word[9])
          fail($sformatf("tracker write of index %0d with tag word %h that is not a clean valid codeword", index, word));
        else if (!known_value(written_line, d[511:0]))
          fail($sformatf("tracker write of %h with data the line never held (%h)", written_line, d[63:0]));
        if (word[10] && !held_line.exists(written_line))
          fail($sformatf("tracker write of %h with state 1 and no held ledger answer for the line", written_line));
      end
      if (!epoch_known) begin
        epoch_known = 1;
        epoch_now = 1'b0;
      end
      if (id[6] != epoch_now) begin
        if (epoch_flips >= fences_started)
          fail($sformatf("write id %h carries epoch %0d with no fence to flip it", id, id[6]));
        epoch_flips++;
        epoch_now = id[6];
      end
      sharing = 0;
      foreach (acks[k])
        if (acks[k].id == id)
          sharing++;
      if (sharing + 1 > most_sharing)
        most_sharing = sharing + 1;
      hbm[index] = d;
      write_sequence++;
      a.id = id;
      a.sequence_number = write_sequence;
      a.held = ack_hold;
      a.due = ack_hold ? NEVER : cycle + ack_latency + $urandom_range(ack_spread);
      a.state = d[512 + 10];
      a.region = region_of({d[520:512], index, SLICE});
      acks.push_back(a);
      unacked[id[6]]++;
      if (unacked[id[6]] > most_unacked)
        most_unacked = unacked[id[6]];
      last_write_cycle = cycle;
    end else begin
      return_t r;
      if (id[6])
        fail($sformatf("HBM read id %h carries an epoch", id));
      if (d != '0)
        fail($sformatf("HBM read id %h with nonzero data", id));
      if (id[7] && id[5:0] >= WT_DEPTH)
        fail($sformatf("tag read with entry %0d", id[5:0]));
      if (!init_done_seen)
        fail($sformatf("HBM read id %h of index %0d before initialization since the last reset", id, index));
      if (!hbm.exists(index))
        hbm[index] = {encode({46'd0, 2'b11, 9'h1ff}), random_line()};
      r.id = id;
      r.data = hbm[index];
      r.corrupted = 0;
      r.uncorrectable = 0;
      if (id[7] ? spoil_tag.exists(index) : spoil_read.exists(index)) begin
        r.data[575:512] = spoil(r.data[575:512], id[7] ? spoil_tag[index] : spoil_read[index], int'(index));
        r.uncorrectable = 1;
        spoiled_returns++;
      end else if ($urandom_range(99) < corrupt_percent) begin
        int flipped;
        flipped = 512 + $urandom_range(63);
        r.data[flipped] ^= 1'b1;
        r.corrupted = 1;
      end
      r.due = cycle + read_latency + $urandom_range(read_spread);
      if (r.due < last_return_due)
        r.due = last_return_due;
      last_return_due = r.due;
      read_returns.push_back(r);
    end
  endfunction

  // Release every held acknowledgment within 1 to 40 cycles
  function automatic int release_acks();
    int n;
    n = 0;
    foreach (acks[k])
      if (acks[k].held) begin
        acks[k].held = 0;
        acks[k].due = cycle + $urandom_range(1, 40);
        n++;
      end
    return n;
  endfunction

  function automatic int held_acks();
    int n;
    n = 0;
    foreach (acks[k])
      n += acks[k].held ? 1 : 0;
    return n;
  endfunction

  // Take a ledger request and plan its answer
  function automatic void take_ledger_request();
    answer_t a;
    if (ldg_req_op == 2'd3)
      fail("ledger request with op 3");
    if (ldg_req_addr[1:0] != SLICE)
      fail($sformatf("ledger request for %h of another slice", ldg_req_addr));
    if (ldg_req_op != LEDGER_CLEAR && ldg_req_tag >= WT_DEPTH)
      fail($sformatf("ledger request with tracker entry %0d", ldg_req_tag));
    if (spoil_tag.exists(ldg_req_addr[26:2]))
      fail($sformatf("ledger request op %0d for %h, whose index returns uncorrectable tag words", ldg_req_op, ldg_req_addr));
    case (ldg_req_op)
      LEDGER_QUERY: ledger_queries++;
      LEDGER_SET: ledger_sets++;
      default: ledger_clears++;
    endcase
    a.drive_at = cycle + ledger_latency - 1;
    a.tag = ldg_req_tag;
    a.op = ldg_req_op;
    a.addr = ldg_req_addr;
    a.held = (ldg_req_op != LEDGER_CLEAR) && region_held(ldg_req_addr);
    answers.push_back(a);
  endfunction

  // Check that every port ready and valid is low
  function automatic void check_closed();
    string names [16] = '{"fab_in_ready", "fab_out_valid", "mem_cmd_valid", "mem_rd_ready", "mem_ack_ready",
                          "ldg_req_valid", "drn_req_ready", "drn_done_valid", "ord_fence_done", "stat_corrected",
                          "stat_uncorrectable", "stat_misrouted", "stat_read_hit", "stat_read_miss", "stat_write",
                          "stat_writeback"};
    logic [15:0] high;
    string list;
    high = {stat_writeback, stat_write, stat_read_miss, stat_read_hit, stat_misrouted, stat_uncorrectable,
            stat_corrected, ord_fence_done, drn_done_valid, drn_req_ready, ldg_req_valid,
            mem_ack_ready, mem_rd_ready, mem_cmd_valid, fab_out_valid, fab_in_ready};
    if (high == '0)
      return;
    list = "";
    for (int i = 0; i < 16; i++)
      if (high[i])
        list = {list, " ", names[i]};
    if (in_reset)
      fail($sformatf("high with rst_n low since cycle %0d:%s", low_from, list));
    else
      fail($sformatf("high before the ports open (rst_n low from cycle %0d to %0d):%s", low_from, released_at, list));
  endfunction

  // Check the status pulses against the events that owe them
  function automatic void check_pulses();
    read_hits += stat_read_hit;
    read_misses += stat_read_miss;
    corrections += stat_corrected;
    if (stat_write) begin
      if (write_credit == 0)
        fail("stat_write pulse with no WRITE accepted since the last reset");
      else
        write_credit--;
    end
    if (stat_misrouted) begin
      if (misroute_credit == 0)
        fail("stat_misrouted pulse with no misrouted request since the last reset");
      else
        misroute_credit--;
    end
    if (stat_read_hit && stat_read_miss)
      fail("stat_read_hit and stat_read_miss together");
    if (stat_read_hit || stat_read_miss) begin
      if (return_credit == 0)
        fail("read hit or miss pulse with no HBM read return since the last reset");
      else
        return_credit--;
    end
    if (stat_corrected) begin
      if (corrected_credit == 0)
        fail("stat_corrected pulse with no corrupted tag word returned since the last reset");
      else
        corrected_credit--;
    end
    if (stat_uncorrectable) begin
      if (uncorrectable_credit == 0)
        fail("stat_uncorrectable pulse with no uncorrectable tag word returned since the last reset");
      else
        uncorrectable_credit--;
    end
    if (stat_writeback) begin
      if (writeback_credit == 0)
        fail("stat_writeback pulse with no WRITE_BACK taken since the last reset");
      else
        writeback_credit--;
    end
    if (drn_done_valid) begin
      if (drn_done_error) begin
        drain_errors++;
        if (drain_error_credit == 0)
          fail("drain completion with the error flag and no uncorrectable tag word owed to a drain");
        else
          drain_error_credit--;
      end
      if (drain_credit == 0)
        fail("drain completion with no drain write-back accepted since the last reset");
      else
        drain_credit--;
      drains_done++;
    end
  endfunction

  // Fabric, memory and ledger models, one step a cycle
  always @(posedge clk) begin
    cycle++;
    if (!finishing && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
    if (!finishing && errors > 0 && cycle >= first_fail_cycle + 40)
      finish_run();

    // Drop rst_n one or two cycles before a ledger answer is due
    if (reset_before_answer > 0 && !in_reset && reset_assert_at <= released_at)
      foreach (answers[k])
        if (answers[k].drive_at + 1 - reset_before_answer == cycle) begin
          $display("progress: cycle %0d rst_n falls %0d cycle(s) before the answer to tag %0d (op %0d) is due at cycle %0d",
                   cycle, reset_before_answer, answers[k].tag, answers[k].op, answers[k].drive_at + 1);
          reset_assert_at = cycle;
          reset_release_at = cycle + reset_length_after_answer;
          reset_before_answer = 0;
          break;
        end

    // Assert or release the core reset, shared with the neighbours
    if (cycle == reset_assert_at) begin
      rst_n <= 1'b0;
      in_reset = 1;
      low_from = cycle + 1;
      reset_count++;
      drop_in_flight();
    end else if (cycle == reset_release_at && in_reset) begin
      rst_n <= 1'b1;
      in_reset = 0;
      released_at = cycle;
      first_ready_at = -1;
    end

    // Check that the ports stay closed until the synchronizer releases
    if ((in_reset && cycle >= low_from) || (!in_reset && cycle <= released_at + 2))
      check_closed();
    if (!in_reset && cycle > released_at + 2) begin
      if (!mem_ack_ready)
        fail("mem_ack_ready low out of reset");
      if (first_ready_at < 0 && fab_in_ready)
        first_ready_at = cycle;
    end

    // Keep fab_out_ready and mem_cmd_ready high through the reset, so a valid that stays high transfers
    if (in_reset) begin
      fab_in_valid <= 1'b0;
      fab_out_ready <= 1'b1;
      mem_cmd_ready <= 1'b1;
      mem_rd_valid <= 1'b0;
      mem_ack_valid <= 1'b0;
      ldg_req_ready <= 1'b0;
      ldg_rsp_valid <= 1'b0;
      drn_req_valid <= 1'b0;
      ord_fence_valid <= 1'b0;
      cfg_init_start <= 1'b0;
    end else if (cycle > released_at + 2) begin
      check_pulses();

      // Follow initialization
      if (stat_init_done && !init_done_seen) begin
        if (!init_expect) begin
          fail("stat_init_done high with no start taken since the last reset");
        end else if (init_written < init_count - 2) begin
          fail($sformatf("stat_init_done rose after %0d of the %0d initialization writes of %0d to %0d",
                         init_written, init_count, init_first_expected, init_last_expected));
        end
        init_done_seen = 1;
        $display("progress: cycle %0d stat_init_done rose, %0d of %0d initialization writes transferred",
                 cycle, init_written, init_count);
      end else if (!stat_init_done && init_done_seen) begin
        fail("stat_init_done fell outside a reset");
        init_done_seen = 0;
      end

      // Take a request or fill
      if (fab_in_valid && fab_in_ready) begin
        take_request();
        presenting = 0;
      end

      // Check and take fab_out
      if (out_stalled && (!fab_out_valid || fab_out_op != out_last_op || fab_out_addr != out_last_addr
                          || fab_out_id != out_last_id || fab_out_data != out_last_data))
        fail("fab_out valid or payload changed before its transfer");
      out_stalled = fab_out_valid && !fab_out_ready;
      out_last_op = fab_out_op;
      out_last_addr = fab_out_addr;
      out_last_id = fab_out_id;
      out_last_data = fab_out_data;
      if (fab_out_valid && fab_out_ready)
        take_response();

      // Check and take mem_cmd
      if (cmd_stalled && (!mem_cmd_valid || mem_cmd_write != cmd_last_write || mem_cmd_index != cmd_last_index
                          || mem_cmd_id != cmd_last_id || mem_cmd_data != cmd_last_data))
        fail("mem_cmd valid or payload changed before its transfer");
      cmd_stalled = mem_cmd_valid && !mem_cmd_ready;
      cmd_last_write = mem_cmd_write;
      cmd_last_index = mem_cmd_index;
      cmd_last_id = mem_cmd_id;
      cmd_last_data = mem_cmd_data;
      if (mem_cmd_valid && mem_cmd_ready)
        take_command();

      // Take a read return
      if (mem_rd_valid && mem_rd_ready) begin
        return_t r;
        r = read_returns.pop_front();
        if (trace)
          $display("trace: cycle %0d mem_rd id %h tag word %h data %h", cycle, r.id, r.data[575:512], r.data[63:0]);
        if (r.uncorrectable)
          uncorrectable_credit++;
        else if (!r.id[7])
          return_credit++;
        if (r.corrupted)
          corrected_credit++;
      end

      // Take an acknowledgment
      if (mem_ack_valid && mem_ack_ready) begin
        foreach (acks[k])
          if (acks[k].sequence_number == presented_ack) begin
            unacked[acks[k].id[6]]--;
            acks.delete(k);
            break;
          end
      end

      // Take a ledger request
      update_taken = 0;
      if (ldg_req_valid && ldg_req_ready) begin
        take_ledger_request();
        update_taken = ldg_req_op != LEDGER_QUERY;
      end

      // Take a drain write-back
      if (drn_req_valid && drn_req_ready) begin
        void'(drain_queue.pop_front());
        drain_credit++;
      end

      // Note the fence and check its completion
      if (cycle == fence_pulse_at + 1) begin
        fence_sequence = write_sequence;
        fences_started++;
      end
      if (ord_fence_done) begin
        if (!fence_open) begin
          fail("ord_fence_done with no fence open since the last reset");
        end else begin
          int early;
          int marked;
          early = 0;
          marked = 0;
          foreach (acks[k]) begin
            if (acks[k].sequence_number <= fence_sequence)
              early++;
            if (acks[k].state && acks[k].region == fence_region_value)
              marked++;
          end
          if (early > 0 || marked > 0)
            fail($sformatf("ord_fence_done while %0d writes transferred before the fence and %0d state-1 writes of its region are unacknowledged",
                           early, marked));
          $display("progress: cycle %0d ord_fence_done, %0d cycles after the fence", cycle, cycle - fence_pulse_at - 1);
          fence_open = 0;
          fences_done++;
        end
      end

      // Release held acknowledgments once writes have stopped
      if (ack_hold && cycle - last_write_cycle >= hold_idle_limit && held_acks() > 0)
        $display("progress: cycle %0d no write for %0d cycles, %0d held acknowledgments released (%0d and %0d unacknowledged in epochs 0 and 1)",
                 cycle, hold_idle_limit, release_acks(), unacked[0], unacked[1]);
    end

    if (!in_reset) begin
      // Present the fabric's next transfer
      present_request();
      fab_out_ready <= $urandom_range(99) < fab_out_ready_percent;

      // Present the memory's next transfers
      mem_cmd_ready <= $urandom_range(99) < cmd_ready_percent;
      if (!(mem_rd_valid && !mem_rd_ready)) begin
        if (read_returns.size() > 0 && read_returns[0].due <= cycle) begin
          mem_rd_valid <= 1'b1;
          mem_rd_id <= read_returns[0].id;
          mem_rd_data <= read_returns[0].data;
        end else begin
          mem_rd_valid <= 1'b0;
        end
      end
      if (!(mem_ack_valid && !mem_ack_ready)) begin
        int pick;
        int due;
        pick = -1;
        due = 0;
        foreach (acks[k])
          if (acks[k].due <= cycle) begin
            due++;
            if ($urandom_range(due - 1) == 0)
              pick = k;
          end
        if (pick >= 0) begin
          mem_ack_valid <= 1'b1;
          mem_ack_id <= acks[pick].id;
          presented_ack = acks[pick].sequence_number;
        end else begin
          mem_ack_valid <= 1'b0;
        end
      end

      // Answer the ledger and grant at most one update every other cycle
      if (answers.size() > 0 && answers[0].drive_at == cycle) begin
        answer_t a;
        a = answers.pop_front();
        if (a.held)
          held_line[a.addr] = 1;
        ldg_rsp_valid <= 1'b1;
        ldg_rsp_tag <= a.tag;
        ldg_rsp_held <= a.held;
      end else begin
        ldg_rsp_valid <= 1'b0;
      end
      ldg_req_ready <= !update_taken && ($urandom_range(99) < ledger_ready_percent);

      // Present the next drain write-back
      drn_req_valid <= drain_queue.size() > 0;
      if (drain_queue.size() > 0)
        drn_req_addr <= drain_queue[0];

      // Drive the fence and initialization ports
      ord_fence_valid <= cycle == fence_pulse_at;
      ord_fence_region <= fence_region_value;
      cfg_init_start <= cycle == init_pulse_at;
      cfg_init_first <= init_first_value;
      cfg_init_last <= init_last_value;
    end
    -> stepped;
  end

  // Wait for steps of the models
  task automatic wait_cycles(input int n);
    repeat (n) @(stepped);
  endtask

  // Count what is still in flight
  function automatic int open_items();
    int n;
    n = request_queue.size() + fill_queue.size() + open_ids + read_returns.size() + acks.size() + drain_queue.size()
        + drain_credit + answers.size();
    n += presenting + fence_open + mem_rd_valid + mem_ack_valid + fab_out_valid + mem_cmd_valid;
    for (int i = 0; i < 64; i++)
      n += fetch_open[i];
    return n;
  endfunction

  function automatic void show_open();
    $display("  open: queued %0d presenting %0d fills %0d ids %0d returns %0d acks %0d (held %0d) drains %0d/%0d answers %0d fence %0d",
             request_queue.size(), presenting, fill_queue.size(), open_ids, read_returns.size(), acks.size(),
             held_acks(), drain_queue.size(), drain_credit, answers.size(), fence_open);
    $display("  owed pulses: write %0d misrouted %0d returns %0d corrected %0d write-back %0d uncorrectable %0d drain errors %0d",
             write_credit, misroute_credit, return_credit, corrected_credit, writeback_credit, uncorrectable_credit,
             drain_error_credit);
    for (int i = 0; i < 64; i++)
      if (id_state[i] != ID_FREE)
        $display("    id %0d kind %0d addr %h", i, id_state[i], id_addr[i]);
  endfunction

  // Wait until every request is answered and every pulse has come
  task automatic wait_quiet(input int limit);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 12 && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (open_items() == 0 && write_credit == 0 && misroute_credit == 0 && return_credit == 0
          && corrected_credit == 0 && writeback_credit == 0 && uncorrectable_credit == 0)
        calm++;
      else
        calm = 0;
    end
    if (calm < 12) begin
      fail($sformatf("traffic still open after %0d cycles", limit));
      show_open();
    end
  endtask

  // Start the sequencer over a range that it must take
  task automatic start_init(input int first, input int last);
    init_first_value = first[24:0];
    init_last_value = last[24:0];
    init_expect = 1;
    init_first_expected = first;
    init_last_expected = last;
    init_count = (last >= first) ? last - first + 1 : 0;
    init_written = 0;
    init_seen.delete();
    init_pulse_at = cycle + 1;
    $display("progress: cycle %0d initialization of %0d to %0d started", cycle, first, last);
  endtask

  // Wait until the sequencer has written its whole range
  task automatic wait_init(input int limit);
    int waited;
    waited = 0;
    while (!(init_done_seen && init_written == init_count) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!init_done_seen)
      fail($sformatf("stat_init_done not high %0d cycles into initialization (%0d of %0d written)", limit, init_written, init_count));
    else if (init_written != init_count)
      fail($sformatf("initialization wrote %0d of its %0d indices", init_written, init_count));
  endtask

  task automatic initialize(input int first, input int last);
    start_init(first, last);
    wait_init(4 * (last - first + 1) + 400);
  endtask

  // Check that the range stays as written, each index once
  function automatic void check_init_range();
    int missing;
    missing = 0;
    for (int i = init_first_expected; i <= init_last_expected; i++)
      if (!init_seen.exists(i))
        missing++;
    if (missing > 0 || init_written != init_count)
      fail($sformatf("initialization of %0d to %0d wrote %0d indices, %0d of the range missing",
                     init_first_expected, init_last_expected, init_written, missing));
    else
      $display("progress: cycle %0d every index of %0d to %0d written exactly once", cycle, init_first_expected,
               init_last_expected);
  endfunction

  // Tell whether HBM holds a line valid
  function automatic bit in_hbm(input logic [35:0] address);
    logic [63:0] word;
    if (!hbm.exists(address[26:2]))
      return 0;
    word = hbm[address[26:2]][575:512];
    return clean_word(word) && word[9] && word[8:0] == address[35:27];
  endfunction

  // Check that the newest write of every line is in the host, or held dirty in HBM
  function automatic void check_lines();
    int held_dirty;
    int bad;
    held_dirty = 0;
    bad = 0;
    foreach (newest[a]) begin
      logic [575:0] stored;
      stored = '0;
      if (hbm.exists(a[26:2]))
        stored = hbm[a[26:2]];
      if (dirty.exists(a)) begin
        held_dirty++;
        if (!in_hbm(a) || !stored[512 + 10] || stored[511:0] != newest[a]) begin
          bad++;
          fail($sformatf("line %h answered WRITE_DONE is neither written back nor held with state 1 and its newest data in HBM", a));
        end
      end else if (host_value(a) != newest[a]) begin
        bad++;
        fail($sformatf("host copy of %h is not its newest write", a));
      end
      if (in_hbm(a) && stored[511:0] != newest[a]) begin
        bad++;
        fail($sformatf("HBM holds an older copy of %h", a));
      end
    end
    $display("progress: cycle %0d %0d written lines checked, %0d held dirty in HBM, %0d wrong", cycle, newest.size(),
             held_dirty, bad);
  endfunction

  // Read back every written line, which must hit when HBM holds it and return its newest write
  task automatic read_back_lines();
    int label;
    read_back = 1;
    foreach (newest[a]) begin
      label = push_read(a);
      read_expect[label] = newest[a];
    end
    wait_quiet(4000);
    read_back = 0;
    $display("progress: cycle %0d %0d lines read back", cycle, newest.size());
  endtask

  // Mark a region draining, then fence it once every answer from before the mark has arrived
  task automatic start_fence(input logic [29:0] region);
    draining[region] = 1;
    wait_cycles(ledger_latency + 1);
    fence_region_value = region;
    fence_open = 1;
    fence_pulse_at = cycle + 1;
  endtask

  // Queue mixed traffic over indices 0 to span-1 and tags 1 to 4
  task automatic push_mixed(input int count, input int span);
    for (int k = 0; k < count; k++) begin
      int pick;
      logic [35:0] a;
      pick = $urandom_range(99);
      a = line($urandom_range(1, 4), $urandom_range(span - 1));
      if (pick < 44)
        void'(push_read(a));
      else if (pick < 88)
        void'(push_write(a));
      else if (pick < 91)
        void'(push_request($urandom_range(1) ? OP_READ : OP_WRITE, {a[35:2], a[1:0] ^ 2'(1 + $urandom_range(2))}, random_line()));
      else if (pick < 93)
        void'(push_request(OP_RESERVED, a, random_line()));
      else
        drain_queue.push_back(line(2 + 2 * $urandom_range(1), $urandom_range(span - 1)));
    end
  endtask

  // Power up with the neighbours in reset
  task automatic power_up();
    while (!(released_at > 0 && cycle > released_at + 2))
      wait_cycles(1);
    $display("progress: cycle %0d reset released, ports open", cycle);
  endtask

  // Reset the core with traffic in flight, and present a request in the first cycle after it
  int first_label;

  task automatic core_reset(input int length, input logic [1:0] first_op, input int init_offset = -1,
                            input bit init_taken = 0);
    longint assert_step;
    assert_step = cycle + 1;
    $display("progress: cycle %0d rst_n falls for %0d cycle(s) with %0d items in flight", assert_step, length, open_items());
    reset_assert_at = assert_step;
    reset_release_at = assert_step + length;
    while (!in_reset)
      wait_cycles(1);
    first_label = push_request(first_op, line(3, 7 + reset_count), random_line());
    if (init_offset >= 0) begin
      init_first_value = 25'd0;
      init_last_value = 25'd63;
      init_pulse_at = reset_release_at + init_offset;
      if (init_taken) begin
        init_expect = 1;
        init_first_expected = 0;
        init_last_expected = 63;
        init_count = 64;
        init_written = 0;
      end
      if (init_taken)
        $display("progress: cfg_init_start pulse in cycle %0d after rst_n rises, to be taken", init_offset + 1);
      else
        $display("progress: cfg_init_start pulse in cycle %0d after rst_n rises, to be ignored", init_offset + 1);
    end
    while (in_reset)
      wait_cycles(1);
    wait_first_request();
  endtask

  // Check that the request presented after the reset is taken as ready rises, then answered
  task automatic wait_first_request();
    int waited;
    waited = 0;
    while (!label_accepted.exists(first_label) && waited < 20) begin
      wait_cycles(1);
      waited++;
    end
    if (!label_accepted.exists(first_label))
      fail("request presented in the first cycle after the reset never accepted");
    else if (label_accepted[first_label] != first_ready_at)
      fail($sformatf("request presented after the reset accepted at cycle %0d, fab_in_ready first high at cycle %0d",
                     label_accepted[first_label], first_ready_at));
    waited = 0;
    while (!label_answered.exists(first_label) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (!label_answered.exists(first_label))
      fail("request presented in the first cycle after the reset never answered");
    else
      $display("progress: cycle %0d first request after the reset accepted %0d cycles after rst_n rose, answered %0d cycles later",
               cycle, label_accepted[first_label] - released_at, label_answered[first_label] - label_accepted[first_label]);
  endtask

  // Initialization range changed while the sequencer runs
  task automatic run_init_change(input int first, input int last, input int wait_before, input int new_last);
    phase = "initialization";
    cmd_ready_percent = 85;
    power_up();
    start_init(first, last);
    wait_cycles(wait_before);
    $display("progress: cycle %0d index %0d reached, cfg_init_last set to %0d and cfg_init_start pulsed again",
             cycle, first + init_written, new_last);
    init_last_value = new_last[24:0];
    init_pulse_at = cycle + 1;
    wait_init(4 * (last - first + 1) + 400);
    wait_cycles(100);
    check_init_range();

    // Start again after stat_init_done with another range
    phase = "start after done";
    init_first_value = 25'd0;
    init_last_value = 25'd5;
    init_pulse_at = cycle + 1;
    wait_cycles(200);
    if (!stat_init_done)
      fail("stat_init_done low after an ignored start");
    check_init_range();
    wait_quiet(500);
  endtask

  // Core resets of one to four cycles at different points of the traffic
  task automatic run_reset_short();
    int lengths [8] = '{1, 2, 3, 4, 2, 1, 4, 3};
    int offsets [8] = '{37, 150, 5, 260, 90, 12, 200, 61};
    held_tag[2] = 1;
    power_up();
    for (int round = 0; round < 8; round++) begin
      phase = $sformatf("round %0d", round);
      initialize(0, 63);
      push_mixed(150, 64);
      if (round % 2 == 1)
        start_fence(region_of(line(2, 5)));
      wait_cycles(offsets[round]);
      core_reset(lengths[round], (round % 2 == 0) ? OP_READ : OP_WRITE, -1);
      wait_quiet(400);
    end
    phase = "after the resets";
    initialize(0, 63);
    push_mixed(200, 64);
    wait_quiet(6000);
    check_lines();
    read_back_lines();
  endtask

  // Long resets, resets in initialization and in a fence, and the first start after a reset
  task automatic run_reset_long();
    held_tag[2] = 1;
    power_up();

    phase = "long reset";
    initialize(0, 127);
    push_mixed(300, 128);
    wait_cycles(120);
    core_reset(100, OP_WRITE, 0);
    wait_cycles(60);
    $display("progress: cycle %0d start in the first cycle after the reset was ignored", cycle);
    wait_quiet(400);

    phase = "reset in initialization";
    start_init(0, 255);
    wait_cycles(60);
    core_reset(5, OP_READ, 1);
    wait_cycles(60);
    $display("progress: cycle %0d start in the second cycle after the reset was ignored", cycle);
    wait_quiet(400);

    phase = "reset in a fence";
    initialize(0, 127);
    push_mixed(300, 128);
    wait_cycles(80);
    start_fence(region_of(line(2, 9)));
    wait_cycles(3);
    core_reset(20, OP_WRITE, -1);
    wait_quiet(400);

    phase = "start in the third cycle";
    wait_cycles(40);
    core_reset(3, OP_WRITE, 2, 1);
    wait_init(600);
    $display("progress: cycle %0d start in the third cycle after the reset was taken", cycle);

    phase = "traffic with drains";
    push_mixed(400, 64);
    for (int i = 0; i < 20; i++)
      drain_queue.push_back(line(2, i));
    wait_cycles(150);
    core_reset(2, OP_READ, -1);
    wait_quiet(400);
    initialize(0, 63);
    push_mixed(200, 64);
    wait_quiet(6000);
    check_lines();
    read_back_lines();
  endtask

  // Writes held at 128 unacknowledged, then a fence with the held acknowledgments out of order
  task automatic run_ack_count();
    logic [35:0] held_address;
    read_latency = 20;
    read_spread = 10;
    power_up();
    phase = "initialization";
    initialize(0, 511);
    wait_quiet(2000);

    phase = "writes with acknowledgments held";
    held_address = line(5, 400);
    held_tag[5] = 1;
    ack_hold = 1;
    most_unacked = 0;
    most_sharing = 0;
    for (int i = 0; i < 320; i++)
      void'(push_write(line(1, i)));
    while (write_throughs < 320 && cycle < watchdog_cycles)
      wait_cycles(1);
    $display("progress: cycle %0d 320 writes answered WRITE_THROUGH, %0d and %0d unacknowledged in epochs 0 and 1",
             cycle, unacked[0], unacked[1]);

    phase = "held write and fence";
    void'(push_write(held_address));
    while (!held_line.exists(held_address) && cycle < watchdog_cycles)
      wait_cycles(1);
    start_fence(region_of(held_address));
    wait_cycles(1);
    $display("progress: cycle %0d fence for region %h, %0d acknowledgments released (%0d and %0d unacknowledged in epochs 0 and 1)",
             cycle, region_of(held_address), release_acks(), unacked[0], unacked[1]);
    ack_hold = 0;
    wait_quiet(4000);
    check_lines();
    read_back_lines();
    if (fences_done != 1)
      fail("fence never completed");
    if (write_dones != 1)
      fail($sformatf("%0d WRITE_DONE answers, one expected for the write to the held region", write_dones));
    $display("progress: most unacknowledged writes of one epoch %0d", most_unacked);
    if (most_unacked > ACK_BOUND)
      fail($sformatf("%0d writes of one epoch unacknowledged at the memory, at most %0d expected", most_unacked, ACK_BOUND));

    // Count shared command IDs without failing them, because a tracker entry may be reused before its
    // earlier write is acknowledged
    $display("progress: most unacknowledged writes sharing one command ID %0d", most_sharing);
  endtask

  // Ledger answers dropped by a core reset one or two cycles before they are due
  task automatic run_ledger_reset();
    int early [5] = '{1, 2, 1, 2, 1};
    int lengths [5] = '{2, 1, 5, 3, 1};
    longint start_cycle;
    longint start_updates;
    ledger_latency = 8;
    held_every = 1;
    read_latency = 4;
    read_spread = 2;
    power_up();
    for (int round = 0; round < 5; round++) begin
      phase = $sformatf("round %0d", round);
      initialize(0, 63);
      start_cycle = cycle;
      start_updates = ledger_sets + ledger_clears;
      for (int pass = 0; pass < 4; pass++)
        for (int i = 0; i < 64; i++)
          void'(push_write(line(1 + (pass + round) % 6, i)));
      wait_cycles(150);
      $display("progress: cycle %0d %0d SETs and CLEARs in %0d cycles", cycle, ledger_sets + ledger_clears - start_updates,
               cycle - start_cycle);
      reset_length_after_answer = lengths[round];
      reset_before_answer = early[round];
      while (!in_reset && cycle < watchdog_cycles)
        wait_cycles(1);
      first_label = push_write(line(7, 3));
      while (in_reset)
        wait_cycles(1);
      wait_first_request();
      wait_quiet(600);
    end
    phase = "after the resets";
    initialize(0, 63);
    for (int i = 0; i < 128; i++)
      void'(push_write(line(1 + i / 64, i % 64)));
    wait_quiet(4000);
    check_lines();
    read_back_lines();
    $display("progress: %0d SETs, %0d CLEARs and %0d QUERYs accepted, %0d answers dropped by resets",
             ledger_sets, ledger_clears, ledger_queries, answers_dropped);
  endtask

  // Random traffic with stalls on every port, held regions, drains, fences and corrected tag words
  task automatic run_traffic();
    held_tag[2] = 1;
    held_tag[4] = 1;
    fab_out_ready_percent = 70;
    cmd_ready_percent = 75;
    ledger_ready_percent = 80;
    fill_delay = 10;
    read_spread = 40;
    power_up();
    phase = "initialization";
    initialize(0, 127);
    for (int burst = 0; burst < 6; burst++) begin
      phase = $sformatf("burst %0d", burst);
      push_mixed(250, (burst % 2 == 0) ? 32 : 128);
      wait_cycles(100 + 50 * burst);
      start_fence(region_of(line(2 + 2 * (burst % 2), 16 * (burst % 2))));
      wait_quiet(8000);
      check_lines();
    end
    phase = "read back";
    read_back_lines();
    check_lines();
  endtask

  // Check the number of outcomes of a phase
  function automatic void check_count(input string what, input longint seen, input longint expected);
    if (seen != expected)
      fail($sformatf("%0d %s, %0d expected", seen, what, expected));
    else
      $display("progress: cycle %0d %0d %s", cycle, seen, what);
  endfunction

  // Uncorrectable tag words on read returns and on the tag reads of writes, fills and drains
  task automatic run_uncorrectable();
    longint start_errors;
    longint start_returns;
    longint start_write_backs;
    held_tag[2] = 1;
    fab_out_ready_percent = 80;
    cmd_ready_percent = 85;
    read_latency = 40;
    read_spread = 8;
    power_up();
    phase = "initialization";
    initialize(0, 127);

    // Write clean lines with state 0 and dirty lines of a held region
    phase = "clean and dirty lines";
    for (int i = 64; i <= 90; i++)
      void'(push_write(line(1, i)));
    wait_quiet(3000);
    for (int i = 0; i < 32; i++)
      void'(push_write(line(2, i)));
    wait_quiet(3000);
    check_count("WRITE_DONE answers for the held region", write_dones, 32);

    // Rewrite the clean lines over tag words that decode as hits with state 0 but fail the check,
    // after the held writes have left state 1 in every tracker entry
    phase = "writes of uncorrectable tag words";
    start_errors = error_answers;
    start_returns = spoiled_returns;
    for (int i = 64; i <= 90; i++)
      spoil_tag[25'(i)] = 0;
    for (int i = 64; i <= 90; i++)
      expect_error[push_write(line(1, i))] = 1;
    wait_quiet(3000);
    spoil_tag.delete();
    check_count("writes answered ERROR", error_answers - start_errors, 27);
    check_count("uncorrectable tag reads", spoiled_returns - start_returns, 27);

    phase = "writes after the errors";
    for (int i = 64; i <= 90; i++)
      void'(push_write(line(1, i)));
    wait_quiet(3000);

    // Read hits and misses over both kinds of double error, beside clean hits
    phase = "reads of uncorrectable tag words";
    start_errors = error_answers;
    for (int i = 64; i < 80; i++)
      spoil_read[25'(i)] = i % 2;
    for (int i = 64; i < 80; i++)
      expect_error[push_read(line(i % 4 < 2 ? 1 : 3, i))] = 1;
    for (int i = 80; i <= 90; i++)
      void'(push_read(line(1, i)));
    wait_quiet(3000);
    spoil_read.delete();
    check_count("reads answered ERROR", error_answers - start_errors, 16);

    // Let read misses fetch their lines, and spoil the tag reads of the fills
    phase = "fills of uncorrectable tag words";
    start_returns = spoiled_returns;
    for (int i = 96; i < 104; i++)
      spoil_tag[25'(i)] = i % 2;
    for (int i = 96; i < 104; i++)
      void'(push_read(line(5, i)));
    wait_quiet(3000);
    spoil_tag.delete();
    check_count("uncorrectable tag reads of fills", spoiled_returns - start_returns, 8);

    // Drain dirty lines, half of them over uncorrectable tag words, then drain that half again
    phase = "drains of uncorrectable tag words";
    start_write_backs = write_backs;
    for (int i = 0; i < 16; i++)
      spoil_tag[25'(i)] = i % 2;
    drain_error_credit = 16;
    for (int i = 0; i < 32; i++)
      drain_queue.push_back(line(2, i));
    wait_quiet(3000);
    spoil_tag.delete();
    check_count("drain completions with the error flag", drain_errors, 16);
    check_count("drain write-backs", write_backs - start_write_backs, 16);
    for (int i = 0; i < 16; i++)
      drain_queue.push_back(line(2, i));
    wait_quiet(3000);
    check_count("drain write-backs after the errors", write_backs - start_write_backs, 32);

    phase = "read back";
    read_back_lines();
    check_lines();
  endtask

  // Default settings and power-up
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    slice_id = SLICE;
    fab_in_valid = 1'b0;
    fab_in_op = '0;
    fab_in_addr = '0;
    fab_in_id = '0;
    fab_in_data = '0;
    fab_out_ready = 1'b0;
    mem_cmd_ready = 1'b0;
    mem_rd_valid = 1'b0;
    mem_rd_id = '0;
    mem_rd_data = '0;
    mem_ack_valid = 1'b0;
    mem_ack_id = '0;
    ldg_req_ready = 1'b0;
    ldg_rsp_valid = 1'b0;
    ldg_rsp_tag = '0;
    ldg_rsp_held = 1'b0;
    drn_req_valid = 1'b0;
    drn_req_addr = '0;
    ord_fence_valid = 1'b0;
    ord_fence_region = '0;
    cfg_init_start = 1'b0;
    cfg_init_first = '0;
    cfg_init_last = '0;

    cycle = 0;
    errors = 0;
    first_fail_cycle = 0;
    finishing = 0;
    phase = "power-up";
    // Judge the ports from the third edge, because a netlist's registers start at random values
    in_reset = 1;
    reset_assert_at = -1;
    reset_release_at = 10;
    low_from = 3;
    released_at = -100;
    first_ready_at = -1;
    reset_count = 0;
    held_every = 0;
    next_label = 0;
    fab_out_ready_percent = 100;
    fill_delay = 4;
    requests_taken = 0;
    responses_taken = 0;
    write_throughs = 0;
    write_dones = 0;
    fetches = 0;
    write_backs = 0;
    read_hits = 0;
    read_misses = 0;
    corrections = 0;
    spoiled_returns = 0;
    error_answers = 0;
    drain_errors = 0;
    write_sequence = 0;
    most_unacked = 0;
    most_sharing = 0;
    cmd_ready_percent = 100;
    read_latency = 12;
    read_spread = 20;
    ack_latency = 10;
    ack_spread = 50;
    corrupt_percent = 0;
    ack_hold = 0;
    hold_idle_limit = 200;
    last_write_cycle = 0;
    commands = 0;
    tracker_writes = 0;
    ledger_latency = 5;
    ledger_ready_percent = 100;
    ledger_sets = 0;
    ledger_clears = 0;
    ledger_queries = 0;
    reset_before_answer = 0;
    reset_length_after_answer = 1;
    answers_dropped = 0;
    drains_done = 0;
    fences_done = 0;
    init_count = 0;
    init_written = 0;
    init_first_expected = 0;
    init_last_expected = -1;
    init_first_value = '0;
    init_last_value = '0;
    fence_region_value = '0;
    drop_in_flight();

    // Check the code against the examples of the interface
    if (encode(57'h200) != 64'h1C00000000000200 || encode(57'h7A5) != 64'h9E000000000007A5
        || !double_error(spoil(encode(57'h7A5), 0, 4)) || !double_error(spoil(encode(57'h7A5), 1, 7))) begin
      fail("bench tag word code disagrees with the interface examples");
      finish_run();
    end

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_short";
    $display("progress: test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "init_extend": begin
        watchdog_cycles = 3000;
        run_init_change(1000, 1399, 100, 1500);
      end
      "init_shorten": begin
        watchdog_cycles = 3000;
        run_init_change(1000, 1399, 100, 1010);
      end
      "init_cut": begin
        watchdog_cycles = 4000;
        run_init_change(2000, 2599, 200, 2300);
      end
      "reset_short": begin
        watchdog_cycles = 30000;
        corrupt_percent = 3;
        run_reset_short();
      end
      "reset_long": begin
        watchdog_cycles = 30000;
        corrupt_percent = 3;
        run_reset_long();
      end
      "ack_count": begin
        watchdog_cycles = 20000;
        run_ack_count();
      end
      "ledger_reset": begin
        watchdog_cycles = 20000;
        run_ledger_reset();
      end
      "traffic": begin
        watchdog_cycles = 40000;
        corrupt_percent = 3;
        run_traffic();
      end
      "uncorrectable": begin
        watchdog_cycles = 20000;
        run_uncorrectable();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
