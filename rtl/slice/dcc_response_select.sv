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

  logic [SOURCES-1:0] offer;
  logic [SOURCES-1:0] priority_pick;
  logic [SOURCES-1:0] held_pick;
  logic               held;
  logic [SOURCES-1:0] pick;
  logic               transfer;

  // Drive fab_out straight from the source registers
  // Every source holds its payload until its transfer, so the port needs no data register of its own.
  assign offer[FETCH] = fetch_valid;
  assign offer[RETURN] = return_valid;
  assign offer[INTAKE] = intake_valid;
  assign offer[STAGING] = staging_valid;

  // Pick by priority: the return path, read data and errors, fetches, then tracker transfers
  always_comb begin
    priority_pick = '0;
    if (fetch_valid) begin
      priority_pick[FETCH] = 1'b1;
    end else if (return_valid) begin
      priority_pick[RETURN] = 1'b1;
    end else if (intake_valid && (intake_first_class || !(staging_valid && staging_first_class))) begin
      priority_pick[INTAKE] = 1'b1;
    end else if (staging_valid) begin
      priority_pick[STAGING] = 1'b1;
    end
  end

  // Keep the offered transfer until it is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else begin
      held <= out_valid && !out_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_pick <= pick;
  end

  assign pick = held ? held_pick : priority_pick;
  assign out_valid = (|offer) && !test_mode;
  assign transfer = out_valid && out_ready;
  assign fetch_taken = transfer && pick[FETCH];
  assign return_taken = transfer && pick[RETURN];
  assign intake_taken = transfer && pick[INTAKE];
  assign staging_taken = transfer && pick[STAGING];

  // Select the fields
  always_comb begin
    out_op = staging_op;
    out_id = staging_id;
    out_address = staging_address;
    if (pick[FETCH]) begin
      out_op = FAB_OUT_FETCH;
      out_id = fetch_slot;
      out_address = fetch_address;
    end else if (pick[RETURN]) begin
      out_op = return_hit ? FAB_OUT_READ_DATA : FAB_OUT_ERROR;
      out_id = return_id;
      out_address = 36'd0;
    end else if (pick[INTAKE]) begin
      out_op = intake_op;
      out_id = intake_id;
      out_address = intake_address;
    end
  end

  assign out_data = (return_data & {512{pick[RETURN] && return_hit}})
                    | (intake_data & {512{pick[INTAKE] && intake_fill}})
                    | (staging_data & {512{pick[STAGING] && staging_has_data}});

  // Report the transfer to the trackers
  assign release_valid = (return_taken || (intake_taken && intake_fill));
  assign release_slot = pick[RETURN] ? return_slot : intake_slot;
  assign event_valid = staging_taken;
  assign event_type = staging_event;
  assign event_entry = staging_entry;
  assign writeback_pulse = transfer && (out_op == FAB_OUT_WRITE_BACK);

endmodule
