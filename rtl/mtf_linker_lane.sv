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
  input  logic [7:0][18:0]       held_position,
  input  logic [7:0][14:0]       held_slope,
  input  logic [7:0]             bin_present,
  input  logic [7:0][4:0]        bin_position,
  input  logic [31:0]            window_data,
  output logic                   momentum_read,
  output logic [8:0]             momentum_address,
  output logic                   track_found,
  output logic [1:0][3:0]        track_mask,
  output logic [1:0][3:0]        track_index,
  output logic [1:0][18:0]       track_position,
  output logic [1:0][12:0]       track_slope
);

  // Other stations in increasing order, as in the window word and the class
  function automatic int other_station(input int field);
    return (field < STATION) ? field : field + 1;
  endfunction

  // ==========================================================================
  // Bends, one cycle ahead of the match
  // ==========================================================================

  // The bend to every segment that can be the partner is registered before
  // the window word arrives, so the match only selects one of them. Segment
  // 0 of the next crossing overwrites its held slope before the second
  // match, so both sets are taken while segment 0 is still held. The
  // registers load at every lane edge and hold the right set in each match
  // cycle. Bend n belongs to segment n % 2 of other station n / 2.
  logic            bend_second;
  logic [5:0][5:0] bend;
  logic [5:0][5:0] bend_next;
  logic [14:0]     bend_source;

  assign bend_source = held_slope[2*STATION+(bend_second ? 1 : 0)];

  // Outer station minus inner station, so one charge gives one sign in
  // every lane
  always_comb begin
    for (int n = 0; n < 6; n++) begin
      logic [14:0] partner;
      partner = held_slope[2*other_station(n/2)+n%2];
      if (other_station(n/2) > STATION) begin
        bend_next[n] = clamp_bend({partner[14], partner} - {bend_source[14], bend_source});
      end else begin
        bend_next[n] = clamp_bend({bend_source[14], bend_source} - {partner[14], partner});
      end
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
  // Match
  // ==========================================================================

  // Segments are numbered 2 * station + index
  logic        match_active;
  logic        match_index;
  logic [3:0]  matched;
  logic [3:0]  use_second;
  logic [2:0]  track_class;
  logic [14:0] source_slope;

  assign match_active = match_schedule[0] | match_schedule[1];
  assign match_index  = match_schedule[1];

  always_comb begin
    matched     = '0;
    use_second  = '0;
    track_class = '0;
    for (int field = 0; field < 3; field++) begin
      int          t;
      logic [4:0]  lowest;
      logic [4:0]  highest;
      logic        first_inside;
      logic        second_inside;
      t                  = other_station(field);
      lowest             = window_data[10*field +: 5];
      highest            = window_data[10*field+5 +: 5];
      first_inside       = bin_present[2*t] && (bin_position[2*t] >= lowest) && (bin_position[2*t] <= highest);
      second_inside      = bin_present[2*t+1] && (bin_position[2*t+1] >= lowest) && (bin_position[2*t+1] <= highest);
      matched[t]         = first_inside | second_inside;
      use_second[t]      = ~first_inside;
      track_class[field] = matched[t];
    end
  end

  assign track_found = match_active && bin_present[2*STATION+(match_index ? 1 : 0)] && (matched != 4'd0);

  // ==========================================================================
  // Partner
  // ==========================================================================

  // The lowest matched station above the lane, else the highest below it.
  // Fields are in increasing station order, so the last assignment of each
  // loop wins.
  logic [5:0] bend_above;
  logic [5:0] bend_below;
  logic       matched_above;
  logic [5:0] partner_bend;

  always_comb begin
    bend_above    = '0;
    bend_below    = '0;
    matched_above = 1'b0;
    for (int field = 2; field >= 0; field--) begin
      int t;
      t = other_station(field);
      if (t > STATION && matched[t]) begin
        bend_above    = bend[2*field+(use_second[t] ? 1 : 0)];
        matched_above = 1'b1;
      end
    end
    for (int field = 0; field < 3; field++) begin
      int t;
      t = other_station(field);
      if (t < STATION && matched[t]) begin
        bend_below = bend[2*field+(use_second[t] ? 1 : 0)];
      end
    end
  end

  assign partner_bend     = matched_above ? bend_above : bend_below;
  assign source_slope     = held_slope[2*STATION+(match_index ? 1 : 0)];
  assign momentum_read    = track_found;
  assign momentum_address = {track_class, partner_bend};

  // ==========================================================================
  // Track record per station segment index
  // ==========================================================================

  // Index bit t is the station segment of station t in the track, valid
  // where its mask bit is set
  logic [3:0] found_mask;
  logic [3:0] found_index;

  always_comb begin
    found_mask           = matched;
    found_index          = use_second & matched;
    found_mask[STATION]  = 1'b1;
    found_index[STATION] = match_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_mask     <= '0;
      track_index    <= '0;
      track_position <= '0;
      track_slope    <= '0;
    end else if (track_found) begin
      track_mask[match_index]     <= found_mask;
      track_index[match_index]    <= found_index;
      track_position[match_index] <= held_position[2*STATION+(match_index ? 1 : 0)];
      track_slope[match_index]    <= clamp_slope(source_slope);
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
