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

  localparam int UNIT_BITS = $clog2(FIT_UNITS + 1);

  // ==========================================================================
  // Slots, numbered 4 * superlayer + slot
  // ==========================================================================

  logic [31:0]       slot_valid;
  logic [31:0][11:0] slot_crossing;
  logic [31:0][18:0] slot_position;
  logic [31:0][14:0] slot_slope;
  logic [31:0][2:0]  slot_hits;

  // ==========================================================================
  // Acceptance and slot allocation
  // ==========================================================================

  logic [FIT_UNITS-1:0][2:0]            target;
  logic [FIT_UNITS-1:0]                 request;
  logic [FIT_UNITS-1:0][UNIT_BITS-1:0]  earlier;
  logic [31:0][1:0]                     free_rank;
  logic [31:0]                          write_slot;
  logic [31:0][11:0]                    write_crossing;
  logic [31:0][18:0]                    write_position;
  logic [31:0][14:0]                    write_slope;
  logic [31:0][2:0]                     write_hits;
  logic [FIT_UNITS-1:0]                 accepted;
  logic [FIT_UNITS-1:0]                 write_drop;

  // Crossing window
  always_comb begin
    for (int u = 0; u < FIT_UNITS; u++) begin
      logic [11:0] offered;
      logic        not_older;
      logic        not_newer;
      offered    = segment[u].crossing;
      target[u]  = {segment[u].station, segment[u].superlayer};
      not_older  = offered >= oldest_crossing;
      not_newer  = offered <= crossing;
      request[u] = segment_valid[u] & (window_wraps ? (not_older | not_newer) : (not_older & not_newer));
    end
  end

  // Rank of each writer among earlier writers of its superlayer
  always_comb begin
    for (int u = 0; u < FIT_UNITS; u++) begin
      earlier[u] = '0;
      for (int v = 0; v < FIT_UNITS; v++) begin
        if ((v < u) && request[v] && (target[v] == target[u])) begin
          earlier[u] = earlier[u] + 1'b1;
        end
      end
    end
  end

  // Free slots of the superlayer below each slot
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      free_rank[n] = '0;
      for (int t = 0; t < 3; t++) begin
        if (4 * (n / 4) + t < n) begin
          free_rank[n] = free_rank[n] + {1'b0, ~slot_valid[4*(n/4)+t]};
        end
      end
    end
  end

  // Slot selection and write data
  always_comb begin
    accepted = '0;
    for (int n = 0; n < 32; n++) begin
      logic [FIT_UNITS-1:0] selects;
      write_crossing[n] = '0;
      write_position[n] = '0;
      write_slope[n]    = '0;
      write_hits[n]     = '0;
      for (int u = 0; u < FIT_UNITS; u++) begin
        selects[u] = request[u] && (target[u] == 3'(n / 4)) && !slot_valid[n] &&
                     (earlier[u] == UNIT_BITS'(free_rank[n]));
        write_crossing[n] = write_crossing[n] | ({12{selects[u]}} & segment[u].crossing);
        write_position[n] = write_position[n] | ({19{selects[u]}} & segment[u].position);
        write_slope[n]    = write_slope[n]    | ({15{selects[u]}} & segment[u].slope);
        write_hits[n]     = write_hits[n]     | ({3{selects[u]}}  & segment[u].hits);
      end
      accepted      = accepted | selects;
      write_slot[n] = |selects;
    end
    write_drop = segment_valid & ~accepted;
  end

  // ==========================================================================
  // Readout match, phase 0
  // ==========================================================================

  logic        readout_now;
  logic [31:0] match;
  logic [31:0] select_first;
  logic [31:0] select_second;
  logic [15:0] select_valid;
  logic [7:0][1:0] extra_drop;

  assign readout_now = (phase == 2'd0);

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      match[n] = readout_now && slot_valid[n] && (slot_crossing[n] == readout_crossing);
    end
  end

  // Two lowest matching slots of each superlayer
  always_comb begin
    select_first  = '0;
    select_second = '0;
    for (int g = 0; g < 8; g++) begin
      logic [2:0] found;
      found = '0;
      for (int s = 0; s < 4; s++) begin
        if (match[4*g+s]) begin
          select_first[4*g+s]  = (found == 3'd0);
          select_second[4*g+s] = (found == 3'd1);
          found                = found + 3'd1;
        end
      end
      select_valid[2*g]   = found != 3'd0;
      select_valid[2*g+1] = found > 3'd1;
      extra_drop[g]       = (found > 3'd2) ? 2'(found - 3'd2) : 2'd0;
    end
  end

  // Slot update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_crossing <= '0;
      slot_position <= '0;
      slot_slope    <= '0;
      slot_hits     <= '0;
    end else begin
      for (int n = 0; n < 32; n++) begin
        if (match[n]) begin
          slot_valid[n] <= 1'b0;
        end else if (write_slot[n]) begin
          slot_valid[n] <= 1'b1;
        end
        if (write_slot[n]) begin
          slot_crossing[n] <= write_crossing[n];
          slot_position[n] <= write_position[n];
          slot_slope[n]    <= write_slope[n];
          slot_hits[n]     <= write_hits[n];
        end
      end
    end
  end

  // ==========================================================================
  // Pairs, numbered 2 * superlayer + index
  // ==========================================================================

  logic              pair_loaded;
  logic [15:0]       pair_valid;
  logic [15:0][18:0] pair_position;
  logic [15:0][14:0] pair_slope;
  logic [15:0][2:0]  pair_hits;
  logic [15:0][18:0] select_position;
  logic [15:0][14:0] select_slope;
  logic [15:0][2:0]  select_hits;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [31:0] chosen;
      chosen             = (p % 2 == 0) ? select_first : select_second;
      select_position[p] = '0;
      select_slope[p]    = '0;
      select_hits[p]     = '0;
      for (int s = 0; s < 4; s++) begin
        int n;
        n = 4 * (p / 2) + s;
        select_position[p] = select_position[p] | ({19{chosen[n]}} & slot_position[n]);
        select_slope[p]    = select_slope[p]    | ({15{chosen[n]}} & slot_slope[n]);
        select_hits[p]     = select_hits[p]     | ({3{chosen[n]}}  & slot_hits[n]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_loaded   <= 1'b0;
      pair_valid    <= '0;
      pair_position <= '0;
      pair_slope    <= '0;
      pair_hits     <= '0;
    end else begin
      pair_loaded <= readout_now;
      if (readout_now) begin
        pair_valid <= select_valid;
      end
      for (int p = 0; p < 16; p++) begin
        if (select_valid[p]) begin
          pair_position[p] <= select_position[p];
          pair_slope[p]    <= select_slope[p];
          pair_hits[p]     <= select_hits[p];
        end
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

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      station_segment_t formed;
      logic        valid_inner;
      logic        valid_outer;
      logic [18:0] position_inner;
      logic [18:0] position_outer;
      logic [14:0] slope_inner;
      logic [14:0] slope_outer;
      logic [2:0]  hits_inner;
      logic [2:0]  hits_outer;
      logic [19:0] position_sum;
      logic [15:0] slope_sum;
      logic [18:0] position_mean;
      logic [14:0] slope_mean;
      int          inner;
      int          outer;

      inner          = 4 * s + ((swap[2*s] ^ present_second) ? 1 : 0);
      outer          = 4 * s + 2 + ((swap[2*s+1] ^ present_second) ? 1 : 0);
      valid_inner    = present_second ? pair_valid[4*s+1] : pair_valid[4*s];
      valid_outer    = present_second ? pair_valid[4*s+3] : pair_valid[4*s+2];
      position_inner = pair_position[inner];
      position_outer = pair_position[outer];
      slope_inner    = pair_slope[inner];
      slope_outer    = pair_slope[outer];
      hits_inner     = pair_hits[inner];
      hits_outer     = pair_hits[outer];
      position_sum   = {1'b0, position_inner} + {1'b0, position_outer};
      slope_sum      = {slope_inner[14], slope_inner} + {slope_outer[14], slope_outer};
      position_mean  = 19'(position_sum >> 1);
      slope_mean     = 15'(slope_sum >> 1);

      formed.valid = (present_first | present_second) & (valid_inner | valid_outer);
      if (valid_inner && valid_outer) begin
        formed.position = position_mean;
        formed.slope    = slope_mean;
        formed.quality  = {1'b0, hits_inner} + {1'b0, hits_outer};
      end else if (valid_inner) begin
        formed.position = position_inner;
        formed.slope    = slope_inner;
        formed.quality  = {1'b0, hits_inner};
      end else begin
        formed.position = position_outer;
        formed.slope    = slope_outer;
        formed.quality  = {1'b0, hits_outer};
      end
      station_segment[s] = formed;
    end
  end

  // ==========================================================================
  // Drop events
  // ==========================================================================

  logic [FIT_UNITS-1:0] write_drop_q;
  logic [7:0][1:0]      extra_drop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_drop_q <= '0;
      extra_drop_q <= '0;
      drop_count   <= '0;
    end else begin
      write_drop_q <= write_drop;
      extra_drop_q <= extra_drop;
      drop_count   <= drop_count_sum(write_drop_q, extra_drop_q);
    end
  end

  function automatic logic [4:0] drop_count_sum(input logic [FIT_UNITS-1:0] writes,
                                                input logic [7:0][1:0]      extras);
    logic [4:0] total;
    total = '0;
    for (int u = 0; u < FIT_UNITS; u++) begin
      total = total + {4'd0, writes[u]};
    end
    for (int g = 0; g < 8; g++) begin
      total = total + {3'd0, extras[g]};
    end
    return total;
  endfunction

endmodule
