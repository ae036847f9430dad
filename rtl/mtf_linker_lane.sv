// ============================================================================
// mtf_linker_lane.sv
// Match and momentum address of one source station
// ============================================================================

module mtf_linker_lane #(
  parameter int STATION = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bend_schedule,
  input  logic [1:0]             match_schedule,
  input  logic [5:0][18:0]       held_position,
  input  logic [7:0][14:0]       held_slope,
  input  logic [7:0]             bin_present,
  input  logic [7:0][4:0]        bin_position,
  input  logic [31:0]            window_data,
  output logic                   momentum_read,
  output logic [8:0]             momentum_address,
  output logic                   track_found,
  output logic [1:0][3:0]        track_mask,
  output logic [1:0][18:0]       track_position,
  output logic [1:0][12:0]       track_slope
);

  // ==========================================================================
  // Bends, one cycle ahead of the match
  // ==========================================================================

  // The bend to every segment that can be the partner is registered before
  // the window word arrives, so the match only selects one of them. Segment
  // 0 of the next crossing overwrites its held slope before the second
  // match, so both sets are taken while segment 0 is still held. The
  // registers load at every lane edge and hold the right set in each match
  // cycle.
  logic                      bend_second;
  logic [5-2*STATION:0][5:0] bend;
  logic [5-2*STATION:0][5:0] bend_next;
  logic [14:0]               bend_source;

  assign bend_source = held_slope[2*STATION+(bend_second ? 1 : 0)];

  always_comb begin
    for (int n = 0; n < 6 - 2 * STATION; n++) begin
      logic [14:0] partner;
      partner      = held_slope[2*STATION+2+n];
      bend_next[n] = clamp_bend({partner[14], partner} - {bend_source[14], bend_source});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bend_second <= 1'b0;
      bend        <= '0;
    end else begin
      bend_second <= bend_schedule;
      bend        <= bend_next;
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

  // Segments are numbered 2 * station + index
  logic        match_active;
  logic        match_index;
  logic [3:0]  matched;
  logic [3:0]  use_second;
  logic        matched_below;
  logic        matched_above;
  logic [2:0]  track_class;
  logic [14:0] source_slope;
  logic [5:0]  partner_bend;

  assign match_active = match_schedule[0] | match_schedule[1];
  assign match_index  = match_schedule[1];

  always_comb begin
    matched       = '0;
    use_second    = '0;
    matched_below = 1'b0;
    matched_above = 1'b0;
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
  end

  assign track_found = match_active && bin_present[2*STATION+(match_index ? 1 : 0)] && matched_above && !matched_below;
  assign track_class = 3'(matched >> (STATION + 1));

  // The partner is the lowest matched station above the source
  always_comb begin
    partner_bend = '0;
    for (int t = 3; t > STATION; t--) begin
      if (matched[t]) begin
        partner_bend = bend[2*(t-STATION-1)+(use_second[t] ? 1 : 0)];
      end
    end
  end

  assign source_slope     = held_slope[2*STATION+(match_index ? 1 : 0)];
  assign momentum_read    = track_found;
  assign momentum_address = {track_class, partner_bend};

  // ==========================================================================
  // Track record per station segment index
  // ==========================================================================

  // The mask is kept as its class, since the source is always in it and no
  // station below it is.
  logic [1:0][2:0] stored_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_class   <= '0;
      track_position <= '0;
      track_slope    <= '0;
    end else if (track_found) begin
      stored_class[match_index]   <= track_class;
      track_position[match_index] <= held_position[2*STATION+(match_index ? 1 : 0)];
      track_slope[match_index]    <= clamp_slope(source_slope);
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      track_mask[i] = 4'({stored_class[i], 1'b1} << STATION);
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
