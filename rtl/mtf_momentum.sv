// ============================================================================
// mtf_momentum.sv
// Best-two track selection and track words
// ============================================================================

module mtf_momentum (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     aligned,
  input  logic [11:0]              output_crossing,
  input  logic [1:0]               track_strobe,
  input  logic                     entry_strobe,
  // Entries 6 and 7 belong to lane 3, which never reports a track
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               track_valid,
  input  logic [7:0][3:0]          track_mask,
  input  logic [7:0][18:0]         track_position,
  input  logic [7:0][12:0]         track_slope,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][31:0]         momentum_data,
  output logic                     trk_valid,
  output logic [63:0]              trk_data,
  output logic                     track_event
);

  // ==========================================================================
  // Tracks of one crossing
  // ==========================================================================

  // Entry 2 * lane + index, so a lower entry wins a tie. Lane 3 never reports
  // a track, so only lanes 0 to 2 have entries, and each mask is kept as its
  // class above the lane's own station.
  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][3:0]  entry_quality;
  logic [ENTRIES-1:0][8:0]  entry_pt;
  logic [ENTRIES-1:0]       entry_charge;
  logic [ENTRIES-1:0][2:0]  entry_class;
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
        entry_class[n]    <= '0;
        entry_position[n] <= '0;
        entry_slope[n]    <= '0;
      end else if (track_strobe[n%2]) begin
        entry_valid[n] <= track_valid[n];
        if (track_valid[n]) begin
          entry_pt[n]       <= momentum_word[8:0];
          entry_charge[n]   <= momentum_word[9];
          entry_quality[n]  <= momentum_word[13:10];
          entry_class[n]    <= 3'(track_mask[n] >> (LANE + 1));
          entry_position[n] <= track_position[n];
          entry_slope[n]    <= track_slope[n];
        end
      end
    end
  end

  // ==========================================================================
  // Pairwise order
  // ==========================================================================

  logic               compare_strobe;
  logic               select_strobe;
  logic               second_strobe;
  logic [ENTRIES*ENTRIES-1:0] wins;
  logic [ENTRIES*ENTRIES-1:0] wins_q;

  // Bit 6a + b, a below b: entry a is ranked above entry b
  always_comb begin
    wins = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        wins[ENTRIES*a+b] = entry_valid[a] &&
                     (!entry_valid[b] ||
                      ({entry_quality[a], entry_pt[a]} >= {entry_quality[b], entry_pt[b]}));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_strobe <= 1'b0;
      select_strobe  <= 1'b0;
      second_strobe  <= 1'b0;
      wins_q         <= '0;
    end else begin
      compare_strobe <= track_strobe[1];
      select_strobe  <= compare_strobe;
      second_strobe  <= select_strobe;
      if (compare_strobe) begin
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
      logic [3:0]  mask;
      logic [51:0] word;
      losses = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          losses = losses + {2'd0, wins_q[ENTRIES*j+i]};
        end
        if (j > i) begin
          losses = losses + {2'd0, entry_valid[j] & ~wins_q[ENTRIES*i+j]};
        end
      end
      mask      = 4'({entry_class[i], 1'b1} << (i / 2));
      best[i]   = entry_valid[i] && (losses == 3'd0);
      second[i] = entry_valid[i] && (losses == 3'd1);
      word = {2'(i / 2), mask, entry_pt[i], entry_charge[i],
              entry_quality[i], entry_position[i], entry_slope[i]};
      best_word   = best_word   | ({52{best[i]}}   & word);
      second_word = second_word | ({52{second[i]}} & word);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic        second_valid;
  logic [51:0] second_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid    <= 1'b0;
      trk_data     <= '0;
      second_valid <= 1'b0;
      second_held  <= '0;
    end else begin
      trk_valid <= 1'b0;
      if (select_strobe) begin
        trk_valid    <= (|best) & aligned;
        trk_data     <= {output_crossing, best_word};
        second_valid <= |second;
        second_held  <= second_word;
      end
      if (second_strobe) begin
        trk_valid <= second_valid & aligned;
        trk_data  <= {trk_data[63:52], second_held};
      end
    end
  end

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
