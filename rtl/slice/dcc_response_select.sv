// Response select
module dcc_response_select
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // return path
  input  logic         e3_valid,
  input  logic [2:0]   e3_op,
  input  logic [5:0]   e3_id,
  input  logic [35:0]  e3_address,
  input  logic         e3_has_data,
  input  logic         e3_release,
  input  logic [5:0]   e3_slot,
  input  logic [511:0] e3_data,
  output logic         e3_taken,

  // intake responses
  input  logic         intake_valid,
  input  logic [2:0]   intake_op,
  input  logic [5:0]   intake_id,
  input  logic [35:0]  intake_address,
  input  logic         intake_has_data,
  input  logic         intake_release,
  input  logic [5:0]   intake_slot,
  input  logic [511:0] intake_data,
  output logic         intake_taken,

  // write tracker staging
  input  logic         staging_valid,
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

  logic out_register_valid;
  logic transfer;
  logic out_release;
  logic out_event;
  logic out_open;
  logic intake_first_class;
  logic staging_first_class;
  logic pick_e3;
  logic pick_intake;
  logic pick_staging;
  logic load;
  logic data_clk;

  // Hold the valid low in test mode
  assign out_valid = out_register_valid && !test_mode;
  assign transfer = out_valid && out_ready;
  assign out_open = !out_register_valid || out_ready;

  // Pick by priority: return path, read data and errors, fetches, then write-tracker transfers
  assign intake_first_class = intake_op != FAB_OUT_FETCH;
  assign staging_first_class = (staging_op == FAB_OUT_READ_DATA) || (staging_op == FAB_OUT_ERROR);
  assign pick_e3 = out_open && e3_valid;
  assign pick_intake = out_open && !e3_valid && intake_valid
                       && (intake_first_class || !(staging_valid && staging_first_class));
  assign pick_staging = out_open && !e3_valid && staging_valid && !pick_intake;
  assign load = pick_e3 || pick_intake || pick_staging;
  assign e3_taken = pick_e3;
  assign intake_taken = pick_intake;
  assign staging_taken = pick_staging;

  // Load the west output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_register_valid <= 1'b0;
      out_release <= 1'b0;
      out_event <= 1'b0;
    end else if (out_open) begin
      out_register_valid <= load;
      out_release <= (pick_e3 && e3_release) || (pick_intake && intake_release);
      out_event <= pick_staging;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (pick_e3) begin
        out_op <= e3_op;
        out_id <= e3_id;
        out_address <= e3_address;
        release_slot <= e3_slot;
      end else if (pick_intake) begin
        out_op <= intake_op;
        out_id <= intake_id;
        out_address <= intake_address;
        release_slot <= intake_slot;
      end else begin
        out_op <= staging_op;
        out_id <= staging_id;
        out_address <= staging_address;
        release_slot <= 6'd0;
      end
      event_type <= staging_event;
      event_entry <= staging_entry;
    end
  end

  dcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= (e3_data & {512{pick_e3 && e3_has_data}})
                | (intake_data & {512{pick_intake && intake_has_data}})
                | (staging_data & {512{pick_staging && staging_has_data}});
  end

  // Report the transfer to the trackers
  assign release_valid = transfer && out_release;
  assign event_valid = transfer && out_event;
  assign writeback_pulse = transfer && (out_op == FAB_OUT_WRITE_BACK);

endmodule
