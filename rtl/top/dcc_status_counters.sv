// Status counters and sticky bits
module dcc_status_counters (
  input  logic              clk,
  input  logic              rst_n,

  // slice status pulses from the channel registers
  input  logic [3:0][6:0]   status_pulses,

  // pulses from the register block, two core cycles wide
  input  logic [3:0]        init_start_wide,
  input  logic [7:0]        status_clear_wide,

  output logic [3:0]        init_start,
  output logic [3:0]        sticky_uncorrectable,
  output logic [3:0]        sticky_misrouted,
  output logic [23:0][31:0] counters
);

  // status pulse positions
  localparam int CORRECTED     = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int MISROUTED     = 2;

  logic [3:0] init_start_delayed;
  logic [7:0] status_clear_delayed;
  logic [7:0] status_clear;

  // Find rising edges of register block pulses
  // The delayed copies follow their inputs during reset, so a pulse held across a core reset
  // does not fire again when the reset ends.
  always_ff @(posedge clk) begin
    init_start_delayed <= init_start_wide;
    status_clear_delayed <= status_clear_wide;
  end

  assign init_start = init_start_wide & ~init_start_delayed & {4{rst_n}};
  assign status_clear = status_clear_wide & ~status_clear_delayed;

  // Set and clear sticky bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_uncorrectable <= '0;
      sticky_misrouted <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (status_pulses[s][UNCORRECTABLE]) begin
          sticky_uncorrectable[s] <= 1'b1;
        end else if (status_clear[s]) begin
          sticky_uncorrectable[s] <= 1'b0;
        end
        if (status_pulses[s][MISROUTED]) begin
          sticky_misrouted[s] <= 1'b1;
        end else if (status_clear[4 + s]) begin
          sticky_misrouted[s] <= 1'b0;
        end
      end
    end
  end

  // Count status pulses
  // Counter kind k of slice s sits at 4k+s, in the order of the register map.
  logic [5:0][3:0] count_pulse;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count_pulse[0][s] = status_pulses[s][CORRECTED];
      count_pulse[1][s] = status_pulses[s][UNCORRECTABLE];
      count_pulse[2][s] = status_pulses[s][3];
      count_pulse[3][s] = status_pulses[s][4];
      count_pulse[4][s] = status_pulses[s][5];
      count_pulse[5][s] = status_pulses[s][6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        for (int s = 0; s < 4; s++) begin
          if (count_pulse[k][s]) begin
            counters[4*k+s] <= counters[4*k+s] + 32'd1;
          end
        end
      end
    end
  end

endmodule
