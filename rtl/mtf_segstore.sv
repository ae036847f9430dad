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
  input  logic [11:0]                               oldest_crossing,
  input  logic                                      window_wraps,
  input  logic                                      readout_phase,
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
  // Acceptance, in the cycle of the offer
  // ==========================================================================

  // The store works one cycle behind the offer. Acceptance and the steering
  // onto two write ports are registered, and slots are allocated in the next
  // cycle with the slots freed by the last readout still counted as taken.
  logic [FIT_UNITS-1:0] request;
  logic [FIT_UNITS-1:0] unit_due;

  always_comb begin
    for (int u = 0; u < FIT_UNITS; u++) begin
      logic not_older;
      logic not_newer;
      not_older   = segment[u].crossing >= oldest_crossing;
      not_newer   = segment[u].crossing <= crossing;
      request[u]  = segment_valid[u] & (window_wraps ? (not_older | not_newer) : (not_older & not_newer));
      unit_due[u] = segment[u].crossing[KEY_BITS-1:0] == oldest_crossing[KEY_BITS-1:0];
    end
  end

  // Write ports
  // Fit units are issued one a cycle and finish 24 or 32 cycles later, so at
  // most two segments arrive together. They are steered onto two ports in
  // unit order.
  logic [1:0]                port_valid;
  logic [1:0]                port_due;
  logic [1:0][2:0]           port_target;
  logic [1:0][KEY_BITS-1:0]  port_key;
  logic [1:0][18:0]          port_position;
  logic [1:0][14:0]          port_slope;

  always_comb begin
    logic found;
    port_valid    = '0;
    port_due      = '0;
    port_target   = '0;
    port_key      = '0;
    port_position = '0;
    port_slope    = '0;
    found         = 1'b0;
    for (int u = 0; u < FIT_UNITS; u++) begin
      if (request[u] && found && !port_valid[1]) begin
        port_valid[1]    = 1'b1;
        port_due[1]      = unit_due[u];
        port_target[1]   = {segment[u].station, segment[u].superlayer};
        port_key[1]      = segment[u].crossing[KEY_BITS-1:0];
        port_position[1] = segment[u].position;
        port_slope[1]    = segment[u].slope;
      end
      if (request[u] && !found) begin
        port_valid[0]    = 1'b1;
        port_due[0]      = unit_due[u];
        port_target[0]   = {segment[u].station, segment[u].superlayer};
        port_key[0]      = segment[u].crossing[KEY_BITS-1:0];
        port_position[0] = segment[u].position;
        port_slope[0]    = segment[u].slope;
        found            = 1'b1;
      end
    end
  end

  logic [UNIT_BITS-1:0] offered_count;

  always_comb begin
    offered_count = '0;
    for (int u = 0; u < FIT_UNITS; u++) begin
      offered_count = offered_count + UNIT_BITS'(segment_valid[u]);
    end
  end

  // Staged offer
  logic [1:0]                staged_valid;
  logic [1:0]                staged_due;
  logic [1:0][2:0]           staged_target;
  logic [1:0][KEY_BITS-1:0]  staged_key;
  logic [1:0][18:0]          staged_position;
  logic [1:0][14:0]          staged_slope;
  logic [UNIT_BITS-1:0]      staged_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= '0;
      staged_count <= '0;
    end else begin
      staged_valid <= port_valid;
      staged_count <= offered_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_due      <= '0;
      staged_target   <= '0;
      staged_key      <= '0;
      staged_position <= '0;
      staged_slope    <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (port_valid[p]) begin
          staged_due[p]      <= port_due[p];
          staged_target[p]   <= port_target[p];
          staged_key[p]      <= port_key[p];
          staged_position[p] <= port_position[p];
          staged_slope[p]    <= port_slope[p];
        end
      end
    end
  end

  // ==========================================================================
  // Slot allocation, one cycle after the offer
  // ==========================================================================

  logic [31:0] match;
  logic [31:0] freed;
  logic [31:0] write_first;
  logic [31:0] write_second;
  logic [1:0]  written;

  // Lowest free slot first
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0] free;
      logic       first_here;
      logic       second_here;
      logic [1:0] below;
      free        = ~slot_valid[4*g +: 4] & ~freed[4*g +: 4];
      first_here  = staged_valid[0] && (staged_target[0] == 3'(g));
      second_here = staged_valid[1] && (staged_target[1] == 3'(g));
      below       = '0;
      for (int t = 0; t < 4; t++) begin
        write_first[4*g+t]  = first_here && free[t] && (below == 2'd0);
        write_second[4*g+t] = second_here && free[t] && (below == (first_here ? 2'd1 : 2'd0));
        if (free[t] && (below != 2'd2)) begin
          below = below + 2'd1;
        end
      end
    end
  end

  // Write flags from the free count, kept off the allocation for the drop
  // counter
  always_comb begin
    logic [1:0] free_first;
    logic [1:0] free_second;
    logic       shared;
    free_first  = '0;
    free_second = '0;
    for (int g = 0; g < 8; g++) begin
      logic [3:0] free;
      logic [1:0] count;
      free  = ~slot_valid[4*g +: 4] & ~freed[4*g +: 4];
      count = (free == 4'd0) ? 2'd0 : ($countones(free) == 1) ? 2'd1 : 2'd2;
      if (staged_target[0] == 3'(g)) begin
        free_first = count;
      end
      if (staged_target[1] == 3'(g)) begin
        free_second = count;
      end
    end
    shared     = staged_valid[0] && (staged_target[0] == staged_target[1]);
    written[0] = staged_valid[0] && (free_first != 2'd0);
    written[1] = staged_valid[1] && (shared ? (free_second == 2'd2) : (free_second != 2'd0));
  end

  // ==========================================================================
  // Readout match, phase 0
  // ==========================================================================

  // Each slot carries a flag for a key equal to the oldest crossing. In
  // phase 2 that is the crossing read out in the next cycle, so the readout
  // needs no compare. A segment staged in phase 2 is written in the readout
  // cycle and is matched from its staged flag.
  logic [31:0] slot_due;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      logic due;
      due      = (slot_valid[n] & slot_due[n]) |
                 (write_first[n] & staged_due[0]) |
                 (write_second[n] & staged_due[1]);
      match[n] = readout_phase & due;
    end
  end

  // Slot update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      freed      <= '0;
    end else begin
      slot_valid <= (slot_valid | write_first | write_second) & ~match;
      freed      <= match;
    end
  end

  logic [31:0][KEY_BITS-1:0] key_next;
  logic [31:0][18:0]         position_next;
  logic [31:0][14:0]         slope_next;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      key_next[n]      = slot_key[n];
      position_next[n] = slot_position[n];
      slope_next[n]    = slot_slope[n];
      if (write_first[n]) begin
        key_next[n]      = staged_key[0];
        position_next[n] = staged_position[0];
        slope_next[n]    = staged_slope[0];
      end
      if (write_second[n]) begin
        key_next[n]      = staged_key[1];
        position_next[n] = staged_position[1];
        slope_next[n]    = staged_slope[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_key      <= '0;
      slot_position <= '0;
      slot_slope    <= '0;
      slot_due      <= '0;
    end else begin
      for (int n = 0; n < 32; n++) begin
        slot_key[n]      <= key_next[n];
        slot_position[n] <= position_next[n];
        slot_slope[n]    <= slope_next[n];
        if (write_first[n]) begin
          slot_due[n] <= staged_due[0];
        end else if (write_second[n]) begin
          slot_due[n] <= staged_due[1];
        end else begin
          slot_due[n] <= slot_key[n] == oldest_crossing[KEY_BITS-1:0];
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
      pair_loaded <= readout_phase;
      if (readout_phase) begin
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
        2'd0:    chosen_position = position_next[BASE];
        2'd1:    chosen_position = position_next[BASE+1];
        2'd2:    chosen_position = position_next[BASE+2];
        default: chosen_position = position_next[BASE+3];
      endcase
      case (select_slot[p])
        2'd0:    chosen_slope = slope_next[BASE];
        2'd1:    chosen_slope = slope_next[BASE+1];
        2'd2:    chosen_slope = slope_next[BASE+2];
        default: chosen_slope = slope_next[BASE+3];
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

  // The staged offer already lags by one cycle, so its drops skip the
  // register that the readout drops take.
  logic [UNIT_BITS-1:0] write_drop;
  logic [7:0][1:0]      extra_drop_q;
  logic [4:0]           extra_total;

  assign write_drop = staged_count - UNIT_BITS'(written[0]) - UNIT_BITS'(written[1]);

  always_comb begin
    extra_total = '0;
    for (int g = 0; g < 8; g++) begin
      extra_total = extra_total + 5'(extra_drop_q[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_drop_q <= '0;
      drop_count   <= '0;
    end else begin
      extra_drop_q <= extra_drop;
      drop_count   <= 5'(write_drop) + extra_total;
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
