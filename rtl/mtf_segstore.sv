// ============================================================================
// mtf_segstore.sv
// Superlayer segment store and station segment readout
// ============================================================================

module mtf_segstore #(
  parameter int FIT_UNITS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      realign,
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

  // The key keeps the whole crossing. A slot is freed by the readout of its
  // key, or with every other slot by a realignment, so no key is held longer
  // than the 80 crossings of the acceptance window.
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
  // Realignment flush
  // ==========================================================================

  // The copy is 1 two cycles after a misplaced pulse. The offer of that
  // cycle, the staged offer and every slot then hold segments of hits taken
  // up to the pulse, and all of them are dropped without a count. The
  // readout pipeline is left alone, so a readout made before the pulse still
  // forms its station segments. The keep attribute stops synthesis from
  // merging the copies of the units.
  logic flush;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= realign;
    end
  end

  // ==========================================================================
  // Offer, in its own cycle
  // ==========================================================================

  // Fit units are issued one a cycle and finish 24 or 32 cycles later, so at
  // most two segments arrive together. They are steered onto two ports in
  // unit order by their valid flags alone, and the window test runs beside
  // the steering.
  logic [FIT_UNITS-1:0] request;
  logic [FIT_UNITS-1:0] unit_due;

  always_comb begin
    for (int u = 0; u < FIT_UNITS; u++) begin
      logic not_older;
      logic not_newer;
      not_older   = segment[u].crossing >= oldest_crossing;
      not_newer   = segment[u].crossing <= crossing;
      request[u]  = window_wraps ? (not_older | not_newer) : (not_older & not_newer);
      unit_due[u] = segment[u].crossing[KEY_BITS-1:0] == oldest_crossing[KEY_BITS-1:0];
    end
  end

  // Write ports
  // Each port is a chain of multiplexers selected by the valid flags
  // themselves, lowest unit first.
  logic [1:0]                port_accepted;
  logic [1:0]                port_due;
  logic [1:0][7:0]           port_group;
  logic [1:0][KEY_BITS-1:0]  port_key;
  logic [1:0][18:0]          port_position;
  logic [1:0][14:0]          port_slope;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_accepted[p] = 1'b0;
      port_due[p]      = 1'b0;
      port_group[p]    = '0;
      port_key[p]      = segment[FIT_UNITS-1].crossing[KEY_BITS-1:0];
      port_position[p] = segment[FIT_UNITS-1].position;
      port_slope[p]    = segment[FIT_UNITS-1].slope;
    end
    for (int u = FIT_UNITS - 1; u >= 0; u--) begin
      if (segment_valid[u]) begin
        port_accepted[1] = port_accepted[0];
        port_due[1]      = port_due[0];
        port_group[1]    = port_group[0];
        port_key[1]      = port_key[0];
        port_position[1] = port_position[0];
        port_slope[1]    = port_slope[0];
        port_accepted[0] = request[u];
        port_due[0]      = unit_due[u];
        port_group[0]    = 8'd1 << {segment[u].station, segment[u].superlayer};
        port_key[0]      = segment[u].crossing[KEY_BITS-1:0];
        port_position[0] = segment[u].position;
        port_slope[0]    = segment[u].slope;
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
  logic [1:0]                staged_due;
  logic [1:0][KEY_BITS-1:0]  staged_key;
  logic [1:0][18:0]          staged_position;
  logic [1:0][14:0]          staged_slope;
  logic [UNIT_BITS-1:0]      staged_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_count <= '0;
    end else begin
      staged_count <= flush ? '0 : offered_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_due      <= '0;
      staged_key      <= '0;
      staged_position <= '0;
      staged_slope    <= '0;
    end else begin
      // The ports load in every cycle. They are used only with their write
      // flags, and a load enable would fan out from the valid flags.
      staged_due      <= port_due;
      staged_key      <= port_key;
      staged_position <= port_position;
      staged_slope    <= port_slope;
    end
  end

  // ==========================================================================
  // Slot allocation, in the cycle of the offer
  // ==========================================================================

  // The staged offer is written one cycle after the offer. A slot is free
  // for it when it is neither valid nor written now, which also keeps the
  // slots of a readout in this cycle taken for one more cycle.
  logic [31:0] write_first;
  logic [31:0] write_second;

  // Lowest free slot first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first  <= '0;
      write_second <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        logic [3:0] free;
        logic [3:0] lowest;
        logic [3:0] above_lowest;
        logic [3:0] next_lowest;
        logic       first_here;
        logic       second_here;
        free         = ~slot_valid[4*g +: 4] & ~write_first[4*g +: 4] & ~write_second[4*g +: 4];
        lowest       = free & ~(free - 4'd1);
        above_lowest = free & ~lowest;
        next_lowest  = above_lowest & ~(above_lowest - 4'd1);
        first_here   = port_accepted[0] & ~flush & port_group[0][g];
        second_here  = port_accepted[1] & ~flush & port_group[1][g];
        write_first[4*g +: 4]  <= {4{first_here}} & lowest;
        write_second[4*g +: 4] <= {4{second_here}} & (first_here ? next_lowest : lowest);
      end
    end
  end

  // ==========================================================================
  // Slot update
  // ==========================================================================

  // Each slot carries a flag for a key equal to the oldest crossing. In
  // phase 2 that is the crossing read out in the next cycle, so the readout
  // needs no compare. A segment staged in phase 2 is written in the readout
  // cycle and is matched from its staged flag.
  logic [31:0] slot_due;
  logic [31:0] match;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      match[n] = readout_phase & ((slot_valid[n] & slot_due[n]) |
                                  (write_first[n] & staged_due[0]) |
                                  (write_second[n] & staged_due[1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= flush ? '0 : (slot_valid | write_first | write_second) & ~match;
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
        if (write_first[n]) begin
          slot_key[n]      <= staged_key[0];
          slot_position[n] <= staged_position[0];
          slot_slope[n]    <= staged_slope[0];
          slot_due[n]      <= staged_due[0];
        end else if (write_second[n]) begin
          slot_key[n]      <= staged_key[1];
          slot_position[n] <= staged_position[1];
          slot_slope[n]    <= staged_slope[1];
          slot_due[n]      <= staged_due[1];
        end else begin
          slot_due[n]      <= slot_key[n] == oldest_crossing[KEY_BITS-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Position order within each superlayer
  // ==========================================================================

  // Bit k of a superlayer is set when the higher slot of pair k holds the
  // lower position. It is found when the later of the two is written, so the
  // readout needs no compare of its own.
  localparam logic [11:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [47:0]     order;
  logic [47:0]     order_next;
  logic [7:0]      below;
  logic [7:0]      above;
  logic            ports_reversed;

  // Staged segment against the slots of its superlayer
  // The superlayer and position of each port are also held active low. The
  // compare takes its loads from both copies, so that no register drives all
  // four position buses, and synthesis would merge two identical copies.
  logic [1:0][7:0]  staged_group;
  logic [1:0][7:0]  staged_group_n;
  logic [1:0][18:0] staged_position_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_group      <= '0;
      staged_group_n    <= '1;
      staged_position_n <= '1;
    end else begin
      staged_group      <= port_group;
      staged_group_n    <= ~port_group;
      staged_position_n <= ~port_position;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 4; t++) begin
        logic [18:0] resident;
        logic [7:0]  group;
        group    = (t < 2) ? staged_group[p] : ~staged_group_n[p];
        resident = '0;
        for (int g = 0; g < 8; g++) begin
          resident = resident | ({19{group[g]}} & slot_position[4*g+t]);
        end
        below[4*p+t] = resident < ~staged_position_n[p];
        above[4*p+t] = ~staged_position_n[p] < resident;
      end
    end
  end

  assign ports_reversed = ~staged_position_n[1] < ~staged_position_n[0];

  // When both slots of a pair are written together, port 0 holds the lower
  // slot.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 6; k++) begin
        int   low;
        int   high;
        logic low_first;
        logic low_second;
        logic high_first;
        logic high_second;
        low         = int'(PAIR_LOW[2*k +: 2]);
        high        = int'(PAIR_HIGH[2*k +: 2]);
        low_first   = write_first[4*g+low];
        low_second  = write_second[4*g+low];
        high_first  = write_first[4*g+high];
        high_second = write_second[4*g+high];
        if ((low_first || low_second) && (high_first || high_second)) begin
          order_next[6*g+k] = ports_reversed;
        end else if (low_first) begin
          order_next[6*g+k] = below[high];
        end else if (low_second) begin
          order_next[6*g+k] = below[4+high];
        end else if (high_first) begin
          order_next[6*g+k] = above[low];
        end else if (high_second) begin
          order_next[6*g+k] = above[4+low];
        end else begin
          order_next[6*g+k] = order[6*g+k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // ==========================================================================
  // Readout match, phase 0
  // ==========================================================================

  // The two lowest matching slots of each superlayer, in position order
  logic [31:0]     source_first;
  logic [31:0]     source_second;
  logic [15:0]     select_valid;
  logic [7:0][1:0] extra_drop;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0] found;
      logic [3:0] rest;
      logic [3:0] lowest;
      logic [3:0] next_lowest;
      logic       swap;
      found       = match[4*g +: 4];
      rest        = found & (found - 4'd1);
      lowest      = found & ~rest;
      next_lowest = rest & ~(rest - 4'd1);
      swap        = 1'b0;
      for (int k = 0; k < 6; k++) begin
        swap = swap | (lowest[PAIR_LOW[2*k +: 2]] & next_lowest[PAIR_HIGH[2*k +: 2]] & order_next[6*g+k]);
      end
      source_first[4*g +: 4]  = swap ? next_lowest : lowest;
      source_second[4*g +: 4] = swap ? lowest : next_lowest;
      select_valid[2*g]   = |found;
      select_valid[2*g+1] = |rest;
      case (found)
        4'b0111, 4'b1011, 4'b1101, 4'b1110: extra_drop[g] = 2'd1;
        4'b1111:                            extra_drop[g] = 2'd2;
        default:                            extra_drop[g] = 2'd0;
      endcase
    end
  end

  // The matched slots keep their contents for two more cycles, because a
  // freed slot is written three cycles after the readout at the earliest.
  // The source of index 0 is used in the first of them and that of index 1
  // in the second.
  logic              pair_loaded;
  logic [31:0]       source_now;
  logic [31:0]       source_later;
  logic [3:0]        present_now;
  logic [3:0]        present_later;
  logic [3:0]        both_now;
  logic [3:0]        both_later;
  logic [3:0]        forming;
  logic [3:0]        lone_later;
  logic [31:0]       lone_kept;
  logic [3:0]        split;
  logic [3:0]        unpaired_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_loaded   <= 1'b0;
      source_now    <= '0;
      source_later  <= '0;
      present_now   <= '0;
      present_later <= '0;
      both_now      <= '0;
      both_later    <= '0;
    end else begin
      pair_loaded <= readout_phase;
      if (readout_phase) begin
        source_now   <= source_first;
        source_later <= source_second;
        for (int s = 0; s < 4; s++) begin
          present_now[s]   <= select_valid[4*s] | select_valid[4*s+2];
          present_later[s] <= select_valid[4*s+1] | select_valid[4*s+3];
          both_now[s]      <= select_valid[4*s] & select_valid[4*s+2];
          both_later[s]    <= select_valid[4*s+1] & select_valid[4*s+3];
        end
      end else if (pair_loaded) begin
        source_now  <= source_later | (source_now & lone_kept);
        present_now <= present_later | split;
        both_now    <= both_later | lone_later;
      end
    end
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // The busy flags and the forming strobes, one a station, are registers of
  // their own, since they fan out to the linker and to every station segment
  // bit.
  logic [3:0] station_present;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      station_present[s] = select_valid[4*s] | select_valid[4*s+2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_busy <= '0;
      readout_busy <= 1'b0;
      forming      <= '0;
    end else begin
      station_busy <= {4{readout_phase}} & station_present;
      readout_busy <= readout_phase & (|station_present);
      forming      <= ({4{readout_phase}} & station_present) | station_busy;
    end
  end

  // ==========================================================================
  // Station segments, index 0 then 1
  // ==========================================================================

  // An absent superlayer segment reads as zero, so the sum is the lone
  // segment itself and is halved only when both are present.
  //
  // Where one superlayer has two segments a <= b and the other one segment
  // c, c pairs with a when 2c <= a + b and with b otherwise. The test is a
  // three-input sum in the cycle of index 0, beside the adder of the pair
  // and fed by the same position selects, because the readout cycle before
  // it holds the longest path of the store. When c pairs with b, index 0
  // takes a alone and c keeps its source for index 1.
  //
  // A pair whose position bins differ by two or more comes from two muons.
  // Its superlayer-0 segment stands alone, and the superlayer-1 segment
  // moves to index 1 when that is free, or is dropped. The test takes the
  // bins alone, so that it adds no carry chain to the cycle, and the drop
  // is counted a cycle later, off the path of the lone segment test.
  for (genvar s = 0; s < 4; s++) begin : g_station
    logic [1:0][18:0]   position;
    logic [1:0][14:0]   slope;
    logic [19:0]        position_sum;
    logic [15:0]        slope_sum;
    logic [18:0]        later_position;
    logic               lone;
    logic               pair_low;
    logic [18:0]        pair_position;
    logic [14:0]        pair_slope;
    logic [18:0]        single_position;
    logic signed [20:0] margin;
    logic signed [5:0]  bin_distance;
    logic               far;

    always_comb begin
      for (int i = 0; i < 2; i++) begin
        position[i] = '0;
        slope[i]    = '0;
        for (int t = 0; t < 4; t++) begin
          if (source_now[8*s+4*i+t]) begin
            position[i] = position[i] | slot_position[8*s+4*i+t];
            slope[i]    = slope[i] | slot_slope[8*s+4*i+t];
          end
        end
      end
    end

    assign position_sum = {1'b0, position[0]} + {1'b0, position[1]};
    assign slope_sum    = {slope[0][14], slope[0]} + {slope[1][14], slope[1]};

    // Lone segment test, index 0 only
    always_comb begin
      later_position = '0;
      for (int t = 0; t < 8; t++) begin
        if (source_later[8*s+t]) begin
          later_position = later_position | slot_position[8*s+t];
        end
      end
    end

    assign lone                = pair_loaded & both_now[s] & present_later[s] & ~both_later[s];
    assign pair_low            = |source_later[8*s +: 4];
    assign pair_position       = pair_low ? position[0] : position[1];
    assign pair_slope          = pair_low ? slope[0] : slope[1];
    assign single_position     = pair_low ? position[1] : position[0];
    assign margin              = $signed({2'b00, pair_position}) + $signed({2'b00, later_position})
                               - $signed({1'b0, single_position, 1'b0});
    assign lone_later[s]       = lone & (margin < 0);
    assign lone_kept[8*s +: 8] = {{4{(lone_later[s] & pair_low) | split[s]}}, {4{lone_later[s] & ~pair_low}}};

    // Pair distance test
    assign bin_distance     = $signed({1'b0, position[0][18:14]}) - $signed({1'b0, position[1][18:14]});
    assign far              = forming[s] & both_now[s] & ((bin_distance > 6'sd1) | (bin_distance < -6'sd1));
    assign split[s]         = far & pair_loaded & ~present_later[s];
    assign unpaired_drop[s] = far & ~lone_later[s] & ~split[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        station_segment[s] <= '0;
      end else begin
        station_segment[s].valid <= forming[s] & present_now[s];
        if (forming[s] && lone_later[s]) begin
          station_segment[s].position <= pair_position;
          station_segment[s].slope    <= pair_slope;
        end else if (far) begin
          station_segment[s].position <= position[0];
          station_segment[s].slope    <= slope[0];
        end else if (forming[s]) begin
          station_segment[s].position <= both_now[s] ? position_sum[19:1] : position_sum[18:0];
          station_segment[s].slope    <= both_now[s] ? slope_sum[15:1] : slope_sum[14:0];
        end
      end
    end
  end

  // ==========================================================================
  // Drop events
  // ==========================================================================

  // The staged offer already lags by one cycle, so its drops skip the
  // register that the readout drops take.
  logic [UNIT_BITS-1:0] write_drop;
  logic [7:0][1:0]      extra_drop_q;
  logic [4:0]           extra_total;
  logic [3:0]           unpaired_drop_q;
  logic [2:0]           unpaired_total;

  assign write_drop = staged_count - UNIT_BITS'(|write_first) - UNIT_BITS'(|write_second);

  always_comb begin
    extra_total = '0;
    for (int g = 0; g < 8; g++) begin
      extra_total = extra_total + 5'(extra_drop_q[g]);
    end
    unpaired_total = '0;
    for (int s = 0; s < 4; s++) begin
      unpaired_total = unpaired_total + 3'(unpaired_drop_q[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_drop_q    <= '0;
      unpaired_drop_q <= '0;
      drop_count      <= '0;
    end else begin
      extra_drop_q    <= extra_drop;
      unpaired_drop_q <= unpaired_drop;
      drop_count      <= (flush ? 5'd0 : 5'(write_drop)) + extra_total + 5'(unpaired_total);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(segment_valid) <= 2);
    end
  end

endmodule
