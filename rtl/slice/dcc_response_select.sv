// Response select
module dcc_response_select
  import dcc_pkg::*;
(
  input  logic         test_mode,
  input  logic         clk,
  input  logic         reset,

  // return path fetches and responses
  input  logic         fetch_valid,
  input  logic [5:0]   fetch_slot,
  input  logic [35:0]  fetch_address,
  output logic         fetch_taken,
  input  logic         return_valid,
  input  logic         return_hit,
  input  logic [5:0]   return_id,
  input  logic [5:0]   return_slot,
  input  logic [511:0] return_data,
  output logic         return_taken,

  // intake responses
  input  logic         intake_valid,
  input  logic         intake_first_class,
  input  logic         intake_fill,
  input  logic [2:0]   intake_op,
  input  logic [5:0]   intake_id,
  input  logic [35:0]  intake_address,
  input  logic [5:0]   intake_slot,
  input  logic [511:0] intake_data,
  output logic         intake_taken,

  // write tracker staging
  input  logic         staging_valid,
  input  logic         staging_first_class,
  input  logic [2:0]   staging_op,
  input  logic [5:0]   staging_id,
  input  logic [35:0]  staging_address,
  input  logic         staging_has_data,
  input  logic [1:0]   staging_event,
  input  logic [5:0]   staging_entry,
  input  logic [511:0] staging_data,
  output logic         staging_taken,

  // fabric out
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_op,
  output logic [5:0]   out_id,
  output logic [35:0]  out_address,
  output logic [511:0] out_data,

  // transfer events
  output logic         release_valid,
  output logic [5:0]   release_slot,
  output logic         event_valid,
  output logic [1:0]   event_type,
  output logic [5:0]   event_entry,
  output logic         writeback_pulse
);

  localparam int SOURCES = 4;
  localparam int FETCH   = 0;
  localparam int RETURN  = 1;
  localparam int INTAKE  = 2;
  localparam int STAGING = 3;

  logic [SOURCES-1:0] pick;
  logic               offer;
  logic               out_register_valid;
  logic               out_open;
  logic               load;
  logic               transfer;
  logic               out_release;
  logic               out_event;
  logic               data_clk;

  // Hold the valid low in test mode
  assign out_valid = out_register_valid && !test_mode;
  assign transfer = out_valid && out_ready;
  assign out_open = !out_register_valid || out_ready;

  // Pick by priority: the return path, read data and errors, fetches, then tracker transfers
  // Every offer comes from a register, and fab_out_ready enters only through the load enable.
  always_comb begin
    pick = '0;
    if (fetch_valid) begin
      pick[FETCH] = 1'b1;
    end else if (return_valid) begin
      pick[RETURN] = 1'b1;
    end else if (intake_valid && (intake_first_class || !(staging_valid && staging_first_class))) begin
      pick[INTAKE] = 1'b1;
    end else if (staging_valid) begin
      pick[STAGING] = 1'b1;
    end
  end

  assign offer = fetch_valid || return_valid || intake_valid || staging_valid;
  assign load = out_open && offer;
  assign fetch_taken = out_open && pick[FETCH];
  assign return_taken = out_open && pick[RETURN];
  assign intake_taken = out_open && pick[INTAKE];
  assign staging_taken = out_open && pick[STAGING];

  // Load the west output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_register_valid <= 1'b0;
      out_release <= 1'b0;
      out_event <= 1'b0;
    end else if (out_open) begin
      out_register_valid <= offer;
      out_release <= pick[RETURN] || (pick[INTAKE] && intake_fill);
      out_event <= pick[STAGING];
    end
  end

  dcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (pick[FETCH]) begin
      out_op <= FAB_OUT_FETCH;
      out_id <= fetch_slot;
      out_address <= fetch_address;
    end else if (pick[RETURN]) begin
      out_op <= return_hit ? FAB_OUT_READ_DATA : FAB_OUT_ERROR;
      out_id <= return_id;
      out_address <= 36'd0;
    end else if (pick[INTAKE]) begin
      out_op <= intake_op;
      out_id <= intake_id;
      out_address <= intake_address;
    end else begin
      out_op <= staging_op;
      out_id <= staging_id;
      out_address <= staging_address;
    end
    release_slot <= pick[RETURN] ? return_slot : intake_slot;
    event_type <= staging_event;
    event_entry <= staging_entry;

    out_data <= (return_data & {512{pick[RETURN] && return_hit}})
                | (intake_data & {512{pick[INTAKE] && intake_fill}})
                | (staging_data & {512{pick[STAGING] && staging_has_data}});
  end

  // Report the transfer to the trackers
  assign release_valid = transfer && out_release;
  assign event_valid = transfer && out_event;
  assign writeback_pulse = transfer && (out_op == FAB_OUT_WRITE_BACK);

endmodule
