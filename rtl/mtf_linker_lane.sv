// ============================================================================
// mtf_linker_lane.sv
// Match and momentum address of one source station
// ============================================================================

module mtf_linker_lane #(
  parameter int STATION = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             match_schedule,
  input  logic [5:0][18:0]       held_position,
  input  logic [7:0][14:0]       held_slope,
  input  logic [3:1][14:0]       first_slope,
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
  logic [14:0] partner_slope;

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

  // ==========================================================================
  // Bend to the partner
  // ==========================================================================

  // The partner is the lowest matched station above the source
  always_comb begin
    partner_slope = '0;
    for (int t = 3; t > STATION; t--) begin
      if (matched[t]) begin
        partner_slope = use_second[t] ? held_slope[2*t+1] : first_slope[t];
      end
    end
  end

  assign source_slope = held_slope[2*STATION+(match_index ? 1 : 0)];

  assign momentum_read    = track_found;
  assign momentum_address = {track_class, clamp_bend({partner_slope[14], partner_slope} - {source_slope[14], source_slope})};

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
