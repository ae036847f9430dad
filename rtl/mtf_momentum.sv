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
  input  logic [7:0]               track_valid,
  input  logic [7:0][3:0]          track_mask,
  input  logic [7:0][18:0]         track_position,
  input  logic [7:0][12:0]         track_slope,
  input  logic [3:0][31:0]         momentum_data,
  output logic                     trk_valid,
  output logic [63:0]              trk_data,
  output logic                     track_event
);

  // ==========================================================================
  // Tracks of one crossing
  // ==========================================================================

  // Entry 2 * lane + index, so a lower entry wins a tie
  logic [7:0]       entry_valid;
  logic [7:0][3:0]  entry_quality;
  logic [7:0][8:0]  entry_pt;
  logic [7:0]       entry_charge;
  logic [7:0][3:0]  entry_mask;
  logic [7:0][18:0] entry_position;
  logic [7:0][12:0] entry_slope;

  for (genvar n = 0; n < 8; n++) begin : g_entry
    logic [13:0] momentum_word;
    assign momentum_word = momentum_data[n/2][13:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[n]    <= 1'b0;
        entry_quality[n]  <= '0;
        entry_pt[n]       <= '0;
        entry_charge[n]   <= 1'b0;
        entry_mask[n]     <= '0;
        entry_position[n] <= '0;
        entry_slope[n]    <= '0;
      end else if (track_strobe[n%2]) begin
        entry_valid[n] <= track_valid[n];
        if (track_valid[n]) begin
          entry_pt[n]       <= momentum_word[8:0];
          entry_charge[n]   <= momentum_word[9];
          entry_quality[n]  <= momentum_word[13:10];
          entry_mask[n]     <= track_mask[n];
          entry_position[n] <= track_position[n];
          entry_slope[n]    <= track_slope[n];
        end
      end
    end
  end

  // ==========================================================================
  // Pairwise order
  // ==========================================================================

  logic            compare_strobe;
  logic            select_strobe;
  logic            second_strobe;
  logic [63:0]     wins;
  logic [63:0]     wins_q;

  // Bit 8a + b, a below b: entry a is ranked above entry b
  always_comb begin
    wins = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        wins[8*a+b] = (b > a) && entry_valid[a] &&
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

  logic [7:0]  best;
  logic [7:0]  second;
  logic [63:0] best_word;
  logic [63:0] second_word;

  always_comb begin
    best_word   = '0;
    second_word = '0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0]  losses;
      logic [63:0] word;
      losses = '0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          losses = losses + {2'd0, wins_q[8*j+i]};
        end
        if (j > i) begin
          losses = losses + {2'd0, entry_valid[j] & ~wins_q[8*i+j]};
        end
      end
      best[i]   = entry_valid[i] && (losses == 3'd0);
      second[i] = entry_valid[i] && (losses == 3'd1);
      word = {output_crossing, 2'(i / 2), entry_mask[i], entry_pt[i], entry_charge[i],
              entry_quality[i], entry_position[i], entry_slope[i]};
      best_word   = best_word   | ({64{best[i]}}   & word);
      second_word = second_word | ({64{second[i]}} & word);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic        second_valid;
  logic [63:0] second_held;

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
        trk_data     <= best_word;
        second_valid <= |second;
        second_held  <= second_word;
      end
      if (second_strobe) begin
        trk_valid <= second_valid & aligned;
        trk_data  <= second_held;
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
    if (trk_valid && second_strobe) begin
      assert (entry_history[7]);
    end
    if (trk_valid && !second_strobe) begin
      assert (entry_history[8]);
    end
  end

endmodule
