// ============================================================================
// mtf_segstore.sv
// Superlayer segment store and station segment readout
// ============================================================================

module mtf_segstore #(
  parameter int FIT_UNITS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [11:0]                               crossing,
  input  logic [1:0]                                phase,
  input  logic [11:0]                               oldest_crossing,
  input  logic [11:0]                               readout_crossing,
  input  logic                                      window_wraps,
  input  logic [FIT_UNITS-1:0]                      segment_valid,
  input  mtf_pkg::segment_t [FIT_UNITS-1:0]         segment,
  output logic [3:0]                                station_busy,
  output logic                                      readout_busy,
  output mtf_pkg::station_segment_t [3:0]           station_segment,
  output logic [4:0]                                drop_count
);

  import mtf_pkg::*;

  // The key keeps the whole crossing. A shorter key would alias the slots
  // left behind by a realignment before their crossing comes round again.
  localparam int KEY_BITS  = 12;
  localparam int UNIT_BITS = $clog2(FIT_UNITS + 1);

  // ==========================================================================
  // Slots, numbered 4 * superlayer + slot
  // ==========================================================================

  logic [31:0]               slot_valid;
  logic [31:0][KEY_BITS-1:0] slot_key;
  logic [31:0][18:0]         slot_position;
  logic [31:0][14:0]         slot_slope;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic [FIT_UNITS-1:0] request;

  always_comb begin
    for (int u = 0; u < FIT_UNITS; u++) begin
      logic not_older;
      logic not_newer;
      not_older  = segment[u].crossing >= oldest_crossing;
      not_newer  = segment[u].crossing <= crossing;
      request[u] = segment_valid[u] & (window_wraps ? (not_older | not_newer) : (not_older & not_newer));
    end
  end

  // ==========================================================================
  // Write ports
  // ==========================================================================

  // Fit units are issued one a cycle and finish 24 or 32 cycles later, so at
  // most two segments arrive together. They are steered onto two ports in
  // unit order.
  logic [1:0]       port_valid;
  logic [1:0][2:0]  port_target;
  logic [1:0][11:0] port_crossing;
  logic [1:0][18:0] port_position;
  logic [1:0][14:0] port_slope;

  always_comb begin
    logic found;
    port_valid[0]   = 1'b0;
    port_valid[1]   = 1'b0;
    port_target     = '0;
    port_crossing   = '0;
    port_position   = '0;
    port_slope      = '0;
    found           = 1'b0;
    for (int u = 0; u < FIT_UNITS; u++) begin
      if (request[u] && found && !port_valid[1]) begin
        port_valid[1]   = 1'b1;
        port_target[1]   = {segment[u].station, segment[u].superlayer};
        port_crossing[1] = segment[u].crossing;
        port_position[1] = segment[u].position;
        port_slope[1]    = segment[u].slope;
      end
      if (request[u] && !found) begin
        port_valid[0]   = 1'b1;
        port_target[0]   = {segment[u].station, segment[u].superlayer};
        port_crossing[0] = segment[u].crossing;
        port_position[0] = segment[u].position;
        port_slope[0]    = segment[u].slope;
        found           = 1'b1;
      end
    end
  end

  // Slot allocation, lowest free slot first
  logic [31:0] write_first;
  logic [31:0] write_second;
  logic [1:0]  written;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0] free;
      logic       first_here;
      logic       second_here;
      logic [1:0] below;
      free        = ~slot_valid[4*g +: 4];
      first_here  = port_valid[0] && (port_target[0] == 3'(g));
      second_here = port_valid[1] && (port_target[1] == 3'(g));
      below       = '0;
      for (int t = 0; t < 4; t++) begin
        write_first[4*g+t]  = first_here && free[t] && (below == 2'd0);
        write_second[4*g+t] = second_here && free[t] && (below == (first_here ? 2'd1 : 2'd0));
        if (free[t] && (below != 2'd2)) begin
          below = below + 2'd1;
        end
      end
    end
    written[0] = |write_first;
    written[1] = |write_second;
  end

  // ==========================================================================
  // Readout match, phase 0
  // ==========================================================================

  logic        readout_now;
  logic [31:0] match;

  assign readout_now = (phase == 2'd0);

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      match[n] = readout_now && slot_valid[n] && (slot_key[n] == readout_crossing[KEY_BITS-1:0]);
    end
  end

  // Slot update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~match) | write_first | write_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_key      <= '0;
      slot_position <= '0;
      slot_slope    <= '0;
    end else begin
      for (int n = 0; n < 32; n++) begin
        if (write_first[n] || write_second[n]) begin
          slot_key[n]      <= write_second[n] ? port_crossing[1][KEY_BITS-1:0] : port_crossing[0][KEY_BITS-1:0];
          slot_position[n] <= write_second[n] ? port_position[1] : port_position[0];
          slot_slope[n]    <= write_second[n] ? port_slope[1] : port_slope[0];
        end
      end
    end
  end

  // ==========================================================================
  // Pairs, numbered 2 * superlayer + index
  // ==========================================================================

  // The two lowest matching slots of each superlayer
  logic [15:0]      select_valid;
  logic [15:0][1:0] select_slot;
  logic [7:0][1:0]  extra_drop;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0] found;
      logic [3:0] rest;
      found = match[4*g +: 4];
      select_valid[2*g] = |found;
      select_slot[2*g]  = found[0] ? 2'd0 : found[1] ? 2'd1 : found[2] ? 2'd2 : 2'd3;
      rest              = found & ~(4'd1 << select_slot[2*g]);
      select_valid[2*g+1] = |rest;
      select_slot[2*g+1]  = rest[1] ? 2'd1 : rest[2] ? 2'd2 : 2'd3;
      case (found)
        4'b0111, 4'b1011, 4'b1101, 4'b1110: extra_drop[g] = 2'd1;
        4'b1111:                            extra_drop[g] = 2'd2;
        default:                            extra_drop[g] = 2'd0;
      endcase
    end
  end

  logic              pair_loaded;
  logic [15:0]       pair_valid;
  logic [15:0][18:0] pair_position;
  logic [15:0][14:0] pair_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_loaded <= 1'b0;
      pair_valid  <= '0;
    end else begin
      pair_loaded <= readout_now;
      if (readout_now) begin
        pair_valid <= select_valid;
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_pair
    localparam int BASE = 4 * (p / 2);

    logic [18:0] chosen_position;
    logic [14:0] chosen_slope;

    always_comb begin
      case (select_slot[p])
        2'd0:    chosen_position = slot_position[BASE];
        2'd1:    chosen_position = slot_position[BASE+1];
        2'd2:    chosen_position = slot_position[BASE+2];
        default: chosen_position = slot_position[BASE+3];
      endcase
      case (select_slot[p])
        2'd0:    chosen_slope = slot_slope[BASE];
        2'd1:    chosen_slope = slot_slope[BASE+1];
        2'd2:    chosen_slope = slot_slope[BASE+2];
        default: chosen_slope = slot_slope[BASE+3];
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_position[p] <= '0;
        pair_slope[p]    <= '0;
      end else if (select_valid[p]) begin
        pair_position[p] <= chosen_position;
        pair_slope[p]    <= chosen_slope;
      end
    end
  end

  // ==========================================================================
  // Pair order and schedule
  // ==========================================================================

  // The pair registers hold until the next readout three cycles on, so the
  // station segments are formed from them directly with a registered swap.
  logic [7:0] swap;
  logic       present_first;
  logic       present_second;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      station_busy[s] = pair_loaded & (pair_valid[4*s] | pair_valid[4*s+2]);
    end
  end

  assign readout_busy = |station_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap           <= '0;
      present_first  <= 1'b0;
      present_second <= 1'b0;
    end else begin
      present_first  <= readout_busy;
      present_second <= present_first;
      if (readout_busy) begin
        for (int g = 0; g < 8; g++) begin
          swap[g] <= pair_valid[2*g+1] && (pair_position[2*g+1] < pair_position[2*g]);
        end
      end
    end
  end

  // ==========================================================================
  // Station segments, index 0 then 1
  // ==========================================================================

  // A lone superlayer segment is averaged with itself, so one adder serves
  // both cases.
  for (genvar s = 0; s < 4; s++) begin : g_station
    logic        valid_inner;
    logic        valid_outer;
    logic [1:0]  inner;
    logic [1:0]  outer;
    logic [1:0]  left;
    logic [1:0]  right;
    logic [18:0] position_left;
    logic [18:0] position_right;
    logic [14:0] slope_left;
    logic [14:0] slope_right;
    logic [19:0] position_sum;
    logic [15:0] slope_sum;

    assign inner       = {1'b0, swap[2*s] ^ present_second};
    assign outer       = {1'b1, swap[2*s+1] ^ present_second};
    assign valid_inner = present_second ? pair_valid[4*s+1] : pair_valid[4*s];
    assign valid_outer = present_second ? pair_valid[4*s+3] : pair_valid[4*s+2];
    assign left        = valid_inner ? inner : outer;
    assign right       = valid_outer ? outer : inner;

    always_comb begin
      case (left)
        2'd0:    position_left = pair_position[4*s];
        2'd1:    position_left = pair_position[4*s+1];
        2'd2:    position_left = pair_position[4*s+2];
        default: position_left = pair_position[4*s+3];
      endcase
      case (right)
        2'd0:    position_right = pair_position[4*s];
        2'd1:    position_right = pair_position[4*s+1];
        2'd2:    position_right = pair_position[4*s+2];
        default: position_right = pair_position[4*s+3];
      endcase
      case (left)
        2'd0:    slope_left = pair_slope[4*s];
        2'd1:    slope_left = pair_slope[4*s+1];
        2'd2:    slope_left = pair_slope[4*s+2];
        default: slope_left = pair_slope[4*s+3];
      endcase
      case (right)
        2'd0:    slope_right = pair_slope[4*s];
        2'd1:    slope_right = pair_slope[4*s+1];
        2'd2:    slope_right = pair_slope[4*s+2];
        default: slope_right = pair_slope[4*s+3];
      endcase
    end

    assign position_sum = {1'b0, position_left} + {1'b0, position_right};
    assign slope_sum    = {slope_left[14], slope_left} + {slope_right[14], slope_right};

    assign station_segment[s].valid    = (present_first | present_second) & (valid_inner | valid_outer);
    assign station_segment[s].position = 19'(position_sum >> 1);
    assign station_segment[s].slope    = 15'(slope_sum >> 1);
    assign station_segment[s].quality  = '0;
  end

  // ==========================================================================
  // Drop events
  // ==========================================================================

  logic [UNIT_BITS-1:0] offered_count;
  logic [UNIT_BITS-1:0] write_drop;
  logic [UNIT_BITS-1:0] write_drop_q;
  logic [7:0][1:0]      extra_drop_q;

  always_comb begin
    offered_count = '0;
    for (int u = 0; u < FIT_UNITS; u++) begin
      offered_count = offered_count + UNIT_BITS'(segment_valid[u]);
    end
    write_drop = offered_count - UNIT_BITS'(written[0]) - UNIT_BITS'(written[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_drop_q <= '0;
      extra_drop_q <= '0;
      drop_count   <= '0;
    end else begin
      write_drop_q <= write_drop;
      extra_drop_q <= extra_drop;
      drop_count   <= 5'(write_drop_q) + 5'(extra_drop_q[0]) + 5'(extra_drop_q[1]) + 5'(extra_drop_q[2]) +
                      5'(extra_drop_q[3]) + 5'(extra_drop_q[4]) + 5'(extra_drop_q[5]) +
                      5'(extra_drop_q[6]) + 5'(extra_drop_q[7]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(request) <= 2);
    end
  end

endmodule
