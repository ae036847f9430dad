// ============================================================================
// mtf_momentum.sv
// Best-two track selection and track words
// ============================================================================

module mtf_momentum (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     aligned,
  input  logic [1:0]               phase,
  input  logic [11:0]              output_crossing,
  input  logic [1:0]               track_strobe,
  input  logic                     entry_strobe,
  input  logic [7:0]               track_valid,
  input  logic [7:0][3:0]          track_mask,
  input  logic [7:0][3:0]          track_index,
  input  logic [7:0][18:0]         track_position,
  input  logic [7:0][12:0]         track_slope,
  input  logic [3:0]               second_present,
  input  logic [3:0][31:0]         momentum_data,
  output logic                     trk_valid,
  output logic [63:0]              trk_data,
  output logic                     track_event
);

  // ==========================================================================
  // Tracks of one crossing
  // ==========================================================================

  // Entry 2 * lane + index, which is also the order of copy removal and
  // of ties in the rank
  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][3:0]  entry_quality;
  logic [ENTRIES-1:0][8:0]  entry_pt;
  logic [ENTRIES-1:0]       entry_charge;
  logic [ENTRIES-1:0][3:0]  entry_mask;
  logic [ENTRIES-1:0][3:0]  entry_index;
  logic [ENTRIES-1:0][18:0] entry_position;
  logic [ENTRIES-1:0][12:0] entry_slope;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    localparam int LANE = n / 2;

    logic [13:0] momentum_word;
    assign momentum_word = momentum_data[LANE][13:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[n]    <= 1'b0;
        entry_quality[n]  <= '0;
        entry_pt[n]       <= '0;
        entry_charge[n]   <= 1'b0;
        entry_mask[n]     <= '0;
        entry_index[n]    <= '0;
        entry_position[n] <= '0;
        entry_slope[n]    <= '0;
      end else if (track_strobe[n%2]) begin
        entry_valid[n] <= track_valid[n];
        if (track_valid[n]) begin
          entry_pt[n]       <= momentum_word[8:0];
          entry_charge[n]   <= momentum_word[9];
          entry_quality[n]  <= momentum_word[13:10];
          entry_mask[n]     <= track_mask[n];
          entry_index[n]    <= track_index[n];
          entry_position[n] <= track_position[n];
          entry_slope[n]    <= track_slope[n];
        end
      end
    end
  end

  // Stations with segment 1
  logic [3:0] station_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_second <= '0;
    end else if (track_strobe[1]) begin
      station_second <= second_present;
    end
  end

  // ==========================================================================
  // Copy removal and pairwise order
  // ==========================================================================

  // Entry a holds entry b when the reporting segment of b, station b / 2
  // with index b % 2, is in the mask of a. Holding in both directions marks
  // copies of one muon, holding in one direction a wrong pairing. An entry
  // with a one-way relation to an earlier entry removes only its own
  // copies.
  logic                       compare_strobe;
  logic                       select_strobe;
  logic                       second_strobe;
  logic [ENTRIES*ENTRIES-1:0] holds;
  logic [ENTRIES*ENTRIES-1:0] differs;
  logic [ENTRIES*ENTRIES-1:0] contested;
  logic [ENTRIES-1:0]         can_remove;
  logic [ENTRIES-1:0]         removed;
  logic [ENTRIES-1:0]         passes_on;
  logic [ENTRIES-1:0]         removed_passed;
  logic [ENTRIES-1:0]         removes_copies;
  logic [ENTRIES-1:0]         removed_copy;
  logic [ENTRIES-1:0]         kept;
  logic [ENTRIES-1:0]         kept_q;
  logic [ENTRIES*ENTRIES-1:0] wins;
  logic [ENTRIES*ENTRIES-1:0] wins_q;

  // Bit 8a + b: entry a holds the reporting segment of entry b
  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      logic [3:0] mask;
      logic [3:0] index;
      mask  = entry_mask[a];
      index = entry_index[a];
      for (int b = 0; b < ENTRIES; b++) begin
        holds[ENTRIES*a+b] = mask[b/2] && (index[b/2] == 1'(b % 2));
      end
    end
  end

  // Bit 8a + b: entries a and b hold different segments of one station
  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        differs[ENTRIES*a+b] = |(entry_mask[a] & entry_mask[b] & (entry_index[a] ^ entry_index[b]));
      end
    end
  end

  // Bit 8a + b: a valid entry other than a holds the reporting segment of a
  // and differs from entry b
  always_comb begin
    contested = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        for (int m = 0; m < ENTRIES; m++) begin
          if ((m != a) && entry_valid[m] && holds[ENTRIES*m+a] && differs[ENTRIES*m+b]) begin
            contested[ENTRIES*a+b] = 1'b1;
          end
        end
      end
    end
  end

  // A direct removal passes on to the copies of the removed track when it
  // came through the muon's own segments: the removed track holds the
  // remover's reporting segment and no other holder of that segment pairs
  // it differently, or the remover holds the removed track's reporting
  // segment and that segment is alone in its station. The remover must not
  // be removed itself. A track that cannot remove others, and that neither
  // kind of removal takes out, still removes its own copies. Only direct
  // removals pass on, so the terms keep a fixed depth.
  always_comb begin
    can_remove     = '1;
    removed        = '0;
    passes_on      = '0;
    removed_passed = '0;
    removes_copies = '0;
    removed_copy   = '0;

    // Two tracks of one lane never hold each other's reporting segment, so
    // each track is compared with the tracks of earlier lanes only.
    for (int b = 2; b < ENTRIES; b++) begin
      for (int a = 0; a < 2 * (b / 2); a++) begin
        if (entry_valid[a] && (holds[ENTRIES*a+b] != holds[ENTRIES*b+a])) begin
          can_remove[b] = 1'b0;
        end
      end
    end
    for (int b = 2; b < ENTRIES; b++) begin
      for (int a = 0; a < 2 * (b / 2); a++) begin
        if (entry_valid[a] && can_remove[a] && (holds[ENTRIES*a+b] || holds[ENTRIES*b+a])) begin
          removed[b] = 1'b1;
        end
      end
    end

    // Removal passed on. The station of a track of segment 1 always has its
    // bit set, so the bit alone tells that a reporting segment is alone.
    for (int b = 2; b < ENTRIES - 2; b++) begin
      for (int a = 0; a < 2 * (b / 2); a++) begin
        if (entry_valid[a] && can_remove[a] && !removed[a] && entry_valid[b] &&
            ((holds[ENTRIES*b+a] && !contested[ENTRIES*a+b]) ||
             (holds[ENTRIES*a+b] && !station_second[b/2]))) begin
          passes_on[b] = 1'b1;
        end
      end
    end
    for (int b = 4; b < ENTRIES; b++) begin
      for (int a = 2; a < 2 * (b / 2); a++) begin
        if (passes_on[a] && holds[ENTRIES*a+b] && holds[ENTRIES*b+a]) begin
          removed_passed[b] = 1'b1;
        end
      end
    end

    // Copies of a kept track that cannot remove
    for (int a = 2; a < ENTRIES - 2; a++) begin
      removes_copies[a] = entry_valid[a] && !can_remove[a] && !removed[a] && !removed_passed[a];
    end
    for (int b = 4; b < ENTRIES; b++) begin
      for (int a = 2; a < 2 * (b / 2); a++) begin
        if (removes_copies[a] && holds[ENTRIES*a+b] && holds[ENTRIES*b+a]) begin
          removed_copy[b] = 1'b1;
        end
      end
    end

    kept = entry_valid & ~removed & ~removed_passed & ~removed_copy;
  end

  // Bit 8a + b, a below b: entry a is ranked above entry b
  always_comb begin
    wins = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        wins[ENTRIES*a+b] = {entry_quality[a], entry_pt[a]} >= {entry_quality[b], entry_pt[b]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_strobe <= 1'b0;
      select_strobe  <= 1'b0;
      second_strobe  <= 1'b0;
      kept_q         <= '0;
      wins_q         <= '0;
    end else begin
      compare_strobe <= track_strobe[1];
      select_strobe  <= compare_strobe;
      second_strobe  <= select_strobe;
      if (compare_strobe) begin
        kept_q <= kept;
        wins_q <= wins;
      end
    end
  end

  // ==========================================================================
  // Best and second
  // ==========================================================================

  // Words without the crossing. The counter moves on before the second word
  // leaves, so that word reuses the crossing of the best word.
  logic [ENTRIES-1:0] best;
  logic [ENTRIES-1:0] second;
  logic [51:0]        best_word;
  logic [51:0]        second_word;

  always_comb begin
    best_word   = '0;
    second_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [2:0]  losses;
      logic [51:0] word;
      losses = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          losses = losses + {2'd0, kept_q[j] & wins_q[ENTRIES*j+i]};
        end
        if (j > i) begin
          losses = losses + {2'd0, kept_q[j] & ~wins_q[ENTRIES*i+j]};
        end
      end
      best[i]   = kept_q[i] && (losses == 3'd0);
      second[i] = kept_q[i] && (losses == 3'd1);
      word = {2'(i / 2), entry_mask[i], entry_pt[i], entry_charge[i],
              entry_quality[i], entry_position[i], entry_slope[i]};
      best_word   = best_word   | ({52{best[i]}}   & word);
      second_word = second_word | ({52{second[i]}} & word);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic        word_valid;
  logic        second_valid;
  logic [51:0] second_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      trk_data     <= '0;
      second_valid <= 1'b0;
      second_held  <= '0;
    end else begin
      word_valid <= 1'b0;
      if (select_strobe) begin
        word_valid   <= (|best) & aligned;
        trk_data     <= {output_crossing, best_word};
        second_valid <= |second;
        second_held  <= second_word;
      end
      if (second_strobe) begin
        word_valid <= second_valid & aligned;
        trk_data   <= {trk_data[63:52], second_held};
      end
    end
  end

  // The phase counter reads, in each cycle, the phase of the edge that ends
  // it, which is the edge that samples the word, so the gate follows the
  // register. Gating at the register would need bx_sync of that edge, and
  // its port budget has too little slack to reach this unit.
  assign trk_valid   = word_valid && (phase != 2'd2);
  assign track_event = trk_valid;

  // ==========================================================================
  // Latency check
  // ==========================================================================

  // Best word 8 cycles and second word 9 cycles after station segment 1
  // entered the linker. The history register serves only this check.
  logic [8:0] entry_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_history <= '0;
    end else begin
      entry_history <= {entry_history[7:0], entry_strobe};
    end
  end

  always @(posedge clk) begin
    if (rst_n && trk_valid && second_strobe) begin
      assert (entry_history[7]);
    end
    if (rst_n && trk_valid && !second_strobe) begin
      assert (entry_history[8]);
    end
  end

endmodule
