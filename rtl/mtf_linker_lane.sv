// ============================================================================
// mtf_linker_lane.sv
// Linker lane of one source station
// ============================================================================

module mtf_linker_lane #(
  parameter int STATION = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [4:0]                      schedule,
  input  logic                            incoming_valid,
  input  logic [4:0]                      incoming_position_bin,
  input  logic [4:0]                      incoming_slope_coarse,
  input  logic [7:0][18:0]                held_position,
  input  logic [7:0][14:0]                held_slope,
  input  logic [7:0]                      bin_present,
  input  logic [7:0][4:0]                 bin_position,
  input  logic [31:0]                     window_data,
  output logic                            window_read,
  output logic [8:0]                      window_address,
  output logic                            momentum_read,
  output logic [8:0]                      momentum_address,
  output logic [1:0]                      track_valid,
  output logic [1:0][3:0]                 track_mask,
  output logic [1:0][18:0]                track_position,
  output logic [1:0][12:0]                track_slope
);

  // ==========================================================================
  // Window address, phases 0 and 1
  // ==========================================================================

  logic signed [5:0] slope_bin_raw;
  logic [3:0]        slope_bin;

  assign slope_bin_raw = 6'(signed'(incoming_slope_coarse)) + 6'sd8;
  assign slope_bin     = slope_bin_raw[5] ? 4'd0 :
                         slope_bin_raw[4] ? 4'd15 :
                                            slope_bin_raw[3:0];

  assign window_read    = (schedule[0] | schedule[1]) & incoming_valid;
  assign window_address = {slope_bin, incoming_position_bin};

  // ==========================================================================
  // Bend candidates, one cycle before each match
  // ==========================================================================

  // Candidates are numbered 2 * station + index like the held segments
  logic [7:0][5:0] bend;
  logic [7:0][5:0] bend_next;
  logic [14:0]     source_slope;

  assign source_slope = schedule[3] ? held_slope[2*STATION+1] : held_slope[2*STATION];

  always_comb begin
    bend_next = '0;
    for (int n = 2 * STATION + 2; n < 8; n++) begin
      logic [14:0] partner_slope;
      partner_slope = held_slope[n];
      bend_next[n]  = clamp_bend({partner_slope[14], partner_slope} - {source_slope[14], source_slope});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bend <= '0;
    end else if (schedule[2] || schedule[3]) begin
      bend <= bend_next;
    end
  end

  function automatic logic [5:0] clamp_bend(input logic [15:0] difference);
    logic signed [7:0] scaled;
    scaled = 8'(signed'(difference) >>> 8);
    if (scaled < -8'sd32) begin
      return 6'b100000;
    end
    if (scaled > 8'sd31) begin
      return 6'b011111;
    end
    return scaled[5:0];
  endfunction

  // ==========================================================================
  // Match and ghost removal
  // ==========================================================================

  logic        match_active;
  logic        match_index;
  logic [3:0]  matched;
  logic [3:0]  use_second;
  logic        matched_below;
  logic        matched_above;
  logic        track_found;
  logic [3:0]  mask;
  logic [5:0]  partner_bend;

  assign match_active = schedule[3] | schedule[4];
  assign match_index  = schedule[4];

  always_comb begin
    matched       = '0;
    use_second    = '0;
    matched_below = 1'b0;
    matched_above = 1'b0;
    partner_bend  = '0;
    for (int t = 0; t < 4; t++) begin
      if (t != STATION) begin
        int          field;
        logic [4:0]  lowest;
        logic [4:0]  highest;
        logic        first_inside;
        logic        second_inside;
        field         = (t < STATION) ? t : t - 1;
        lowest        = window_data[10*field +: 5];
        highest       = window_data[10*field+5 +: 5];
        first_inside  = bin_present[2*t] && (bin_position[2*t] >= lowest) && (bin_position[2*t] <= highest);
        second_inside = bin_present[2*t+1] && (bin_position[2*t+1] >= lowest) && (bin_position[2*t+1] <= highest);
        matched[t]    = first_inside | second_inside;
        use_second[t] = ~first_inside;
        if (t < STATION) begin
          matched_below = matched_below | matched[t];
        end else begin
          matched_above = matched_above | matched[t];
        end
      end
    end
    for (int t = 3; t > STATION; t--) begin
      if (matched[t]) begin
        partner_bend = bend[2*t+(use_second[t] ? 1 : 0)];
      end
    end
  end

  assign track_found = match_active && bin_present[2*STATION+(match_index ? 1 : 0)] && matched_above && !matched_below;
  assign mask        = matched | 4'(1 << STATION);

  assign momentum_read    = track_found;
  assign momentum_address = {3'(mask >> (STATION + 1)), partner_bend};

  // ==========================================================================
  // Track record per station segment index
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid    <= '0;
      track_mask     <= '0;
      track_position <= '0;
      track_slope    <= '0;
    end else if (match_active) begin
      track_valid[match_index] <= track_found;
      if (track_found) begin
        track_mask[match_index]     <= mask;
        track_position[match_index] <= held_position[2*STATION+(match_index ? 1 : 0)];
        track_slope[match_index]    <= clamp_slope(held_slope[2*STATION+(match_index ? 1 : 0)]);
      end
    end
  end

  function automatic logic [12:0] clamp_slope(input logic [14:0] slope);
    if (slope[14] && (slope[13:12] != 2'b11)) begin
      return 13'h1000;
    end
    if (!slope[14] && (slope[13:12] != 2'b00)) begin
      return 13'h0fff;
    end
    return slope[12:0];
  endfunction

endmodule
