// ============================================================================
// mtf_hitbuf.sv
// Sixteen-entry hit buffer of one superlayer
// ============================================================================

module mtf_hitbuf #(
  parameter logic SUPERLAYER = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  realign,
  input  logic [6:0]            stamp,
  input  logic                  next_valid,
  input  logic                  next_superlayer,
  input  logic                  write_valid,
  input  logic                  write_superlayer,
  input  logic [1:0]            write_layer,
  input  logic [7:0]            write_wire,
  input  logic [14:0]           write_position,
  input  logic [11:0]           write_crossing,
  input  logic [6:0]            write_stamp,
  output logic                  full_drop,
  output logic                  anchor_next,
  output logic                  anchor_valid,
  output logic [1:0]            anchor_layer,
  output logic [7:0]            anchor_wire,
  output logic [14:0]           anchor_position,
  output logic [11:0]           anchor_crossing,
  output logic                  form,
  output logic [3:0]            found,
  output logic [3:0][14:0]      read_position,
  output logic [3:0][2:0]       read_wire,
  output logic [3:0][5:0]       read_crossing
);

  localparam int ENTRIES = mtf_pkg::HITBUF_ENTRIES;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_used;
  logic [1:0]         entry_layer    [ENTRIES];
  logic [6:0]         entry_cell     [ENTRIES];
  logic [14:0]        entry_position [ENTRIES];
  logic [11:0]        entry_crossing [ENTRIES];
  logic [6:0]         entry_stamp    [ENTRIES];

  // ==========================================================================
  // Realignment flush
  // ==========================================================================

  // The copy is 1 two cycles after a misplaced pulse, when every entry and
  // every write still holds a hit taken up to the pulse. The buffer then
  // empties as after a reset and the anchor pipeline drops its anchors. The
  // unit gate is open in that cycle whenever one of the cleared flops is set.
  // The keep attribute stops synthesis from merging the copies of the units.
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
  // Unit clock gate
  // ==========================================================================

  logic write_next;
  logic write_enable;
  logic gate_enable;
  logic unit_clk;

  assign write_next = next_valid & (next_superlayer == SUPERLAYER);

  // The write enable is registered here from the link's lookahead, which
  // announces every write one cycle ahead, so the link's valid and
  // superlayer are not decoded again behind the crossing.
  //
  // The gate stands open while the reset is held, so every flop behind it
  // is clocked in reset even where the reset arrives without an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      gate_enable  <= 1'b1;
    end else begin
      write_enable <= write_next & ~flush;
      gate_enable  <= (|entry_valid) | write_enable | write_next;
      assert (write_enable == (write_valid & (write_superlayer == SUPERLAYER)));
    end
  end

  mtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Allocation of the lowest free entry
  // ==========================================================================

  // The pick is made a cycle ahead from the entry state of the next cycle,
  // so a write needs only the registered select. The select is all zero
  // while the buffer is full, and free_below marks the entries below it.
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] free_below;
  logic               buffer_full;
  logic [ENTRIES-1:0] write_here;

  assign full_drop  = write_enable & buffer_full;
  assign write_here = write_enable ? free_select : '0;

  // ==========================================================================
  // Anchor slot detection
  // ==========================================================================

  // Local stamp copy
  //
  // Each buffer registers the stamp next to its compares. The copies sit
  // behind different unit gates, so synthesis keeps all eight. A copy stops
  // while its gate is closed, but the gate was open in the cycle before
  // every cycle with a valid entry, so the copy is then one cycle behind.
  // It resets to one behind the stamp's reset value for the same reason.
  logic [6:0] stamp_copy;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_copy <= 7'h7f;
    end else begin
      stamp_copy <= stamp;
      assert (!(|entry_valid) || (stamp_copy == stamp - 7'd1));
    end
  end

  // The due flag is raised three cycles before the anchor slot, so the
  // compare, the window bounds and the partner qualification get a cycle
  // each. A raised flag cannot go stale, because an entry is released only
  // at its own anchor slot and a write takes only a free entry.
  localparam logic [6:0] EARLY_OFFSET = 7'(mtf_pkg::ANCHOR_DELAY - 4);

  logic [6:0]         due_stamp;
  logic [ENTRIES-1:0] early_d;
  logic [ENTRIES-1:0] early_q;
  logic [ENTRIES-1:0] due_q;
  logic [ENTRIES-1:0] anchor_select;

  assign due_stamp = stamp_copy - EARLY_OFFSET;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      early_d[e] = entry_valid[e] & (entry_stamp[e] == due_stamp);
    end
  end

  assign anchor_next = |due_q;

  // Wire window against the coming anchor
  //
  // |X - X_anchor| <= 2 is X - (X_anchor - 2) in 0..4 modulo 512. The
  // difference is split at bit 2, so each entry needs two 7-bit equalities
  // against shared bounds instead of a subtraction.
  logic [7:0] due_wire;
  logic [1:0] due_layer_d;
  logic [1:0] due_layer;
  logic [8:0] window_low;
  logic [6:0] window_next;
  logic [8:0] window_low_d;
  logic [6:0] window_next_d;

  always_comb begin
    due_wire    = '0;
    due_layer_d = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      due_wire    = due_wire | ({8{early_q[e]}} & {entry_cell[e], entry_layer[e][0]});
      due_layer_d = due_layer_d | ({2{early_q[e]}} & entry_layer[e]);
    end
  end

  assign window_low_d  = {1'b0, due_wire} - 9'd2;
  assign window_next_d = window_low_d[8:2] + 7'd1;

  function automatic logic wire_close(input logic [7:0] index, input logic [8:0] low, input logic [6:0] next);
    logic [8:0] extended;
    extended = {1'b0, index};
    return ((extended[8:2] == low[8:2]) && (extended[1:0] >= low[1:0]))
        || ((extended[8:2] == next) && (extended[1:0] <= low[1:0]));
  endfunction

  // Closeness of every entry and of the incoming hit
  logic [ENTRIES-1:0] near_entry;
  logic               near_write;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      near_entry[e] = wire_close({entry_cell[e], entry_layer[e][0]}, window_low, window_next);
    end
  end

  assign near_write = wire_close(write_wire, window_low, window_next);

  // ==========================================================================
  // Partner pick and used marks, anchor slot
  // ==========================================================================

  // The picks, found flags and form are registered a cycle ahead, so the
  // reads for the builder start at flops. Only the buffer that holds the
  // anchor has picks, with its own layer already left out.
  logic [3:0][ENTRIES-1:0] partner_pick;
  logic [ENTRIES-1:0]      mark;

  assign mark = form ? (partner_pick[0] | partner_pick[1] | partner_pick[2] | partner_pick[3]) : '0;

  // Anchor read
  always_comb begin
    anchor_wire     = '0;
    anchor_position = '0;
    anchor_crossing = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      anchor_wire     = anchor_wire | ({8{anchor_select[e]}} & {entry_cell[e], entry_layer[e][0]});
      anchor_position = anchor_position | ({15{anchor_select[e]}} & entry_position[e]);
      anchor_crossing = anchor_crossing | ({12{anchor_select[e]}} & entry_crossing[e]);
    end
  end

  // Partner read, one-hot select per layer. The builder needs only the low
  // bits of wire and crossing, since a partner lies within two half cells
  // and 22 crossings of its anchor.
  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic [14:0] position;
    logic [2:0]  wire_low;
    logic [5:0]  crossing_low;

    always_comb begin
      position     = '0;
      wire_low     = '0;
      crossing_low = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        position     = position | ({15{partner_pick[l][e]}} & entry_position[e]);
        wire_low     = wire_low | ({3{partner_pick[l][e]}} & {entry_cell[e][1:0], entry_layer[e][0]});
        crossing_low = crossing_low | ({6{partner_pick[l][e]}} & entry_crossing[e][5:0]);
      end
    end

    assign read_position[l] = position;
    assign read_wire[l]     = wire_low;
    assign read_crossing[l] = crossing_low;
  end

  // ==========================================================================
  // Entry state of the next cycle
  // ==========================================================================

  logic [ENTRIES-1:0] release_select;
  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] used_next;

  assign release_select = anchor_valid ? anchor_select : '0;
  assign kept           = entry_valid & ~release_select;
  assign valid_next     = flush ? '0 : (kept | write_here);
  assign used_next      = (entry_used | mark) & ~write_here;

  // Lowest free entry of the next cycle
  logic [ENTRIES-1:0] free_next;
  logic [ENTRIES-1:0] below_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      below_next[e] = &(valid_next | ~((ENTRIES'(2) << e) - 1'b1));
      free_next[e]  = ~valid_next[e] & ~(|(~valid_next & ((ENTRIES'(1) << e) - 1'b1)));
    end
  end

  // ==========================================================================
  // Partner qualification for the coming anchor
  // ==========================================================================

  // Every term is taken from the entry state of the next cycle, so used
  // marks set by the current anchor already count.
  //
  // A hit written in this cycle can only land in the registered free entry,
  // so the stored entries are picked without it and the incoming hit then
  // takes the pick where no stored entry below the free one qualifies. This
  // keeps the link write off the priority picks.
  logic                    due_used;
  logic [3:0][ENTRIES-1:0] stored_d;
  logic [3:0]              write_d;
  logic [3:0][ENTRIES-1:0] pick_d;
  logic [3:0]              found_d;
  logic [2:0]              found_count;
  logic                    form_d;

  assign due_used = |(due_q & (entry_used | mark));

  for (genvar l = 0; l < 4; l++) begin : g_eligible
    logic               wanted;
    logic [ENTRIES-1:0] layer_match;
    logic [ENTRIES-1:0] stored_pick;

    assign wanted = (|due_q) & ~flush & (due_layer != 2'(l));

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        layer_match[e] = entry_layer[e] == 2'(l);
      end
    end

    assign stored_d[l] = {ENTRIES{wanted}} & kept & ~(entry_used | mark) & near_entry & layer_match;
    assign write_d[l]  = wanted & write_enable & (|free_select) & near_write & (write_layer == 2'(l));

    // Lowest-numbered qualifying entry, each bit seeing all lower bits at once
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      if (e == 0) begin : g_first
        assign stored_pick[e] = stored_d[l][e];
      end else begin : g_later
        assign stored_pick[e] = stored_d[l][e] & ~(|stored_d[l][e-1:0]);
      end
    end

    assign pick_d[l]  = (write_d[l] && !(|(stored_d[l] & free_below))) ? free_select : stored_pick;
    assign found_d[l] = (|stored_d[l]) | write_d[l];
  end

  assign found_count = 3'(found_d[0]) + 3'(found_d[1]) + 3'(found_d[2]) + 3'(found_d[3]);
  assign form_d      = ~due_used & (found_count >= 3'd2);

  // ==========================================================================
  // Anchor pipeline
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_q         <= '0;
      due_q           <= '0;
      due_layer       <= '0;
      window_low      <= 9'h1fe;
      window_next     <= '0;
      anchor_select   <= '0;
      anchor_valid    <= 1'b0;
      anchor_layer    <= '0;
      partner_pick    <= '0;
      found           <= '0;
      form            <= 1'b0;
    end else begin
      early_q         <= flush ? '0 : early_d;
      due_q           <= flush ? '0 : early_q;
      due_layer       <= due_layer_d;
      window_low      <= window_low_d;
      window_next     <= window_next_d;
      anchor_select   <= flush ? '0 : due_q;
      anchor_valid    <= ~flush & (|due_q);
      anchor_layer    <= due_layer;
      partner_pick    <= pick_d;
      found           <= found_d;
      form            <= form_d;
      assert ((early_q & (early_q - 1'b1)) == '0);
      assert ((early_q & ~entry_valid) == '0);
      assert ((due_q & ~entry_valid) == '0);
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_used  <= '0;
      free_select <= ENTRIES'(1);
      free_below  <= '0;
      buffer_full <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_used  <= used_next;
      free_select <= free_next;
      free_below  <= below_next;
      buffer_full <= &valid_next;
      assert ((free_select == '0) || (free_below == free_select - 1'b1));
      assert ((mark & ~entry_valid) == '0);
      assert ((mark & release_select) == '0);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_here[e]) begin
        entry_layer[e]    <= write_layer;
        entry_cell[e]     <= write_wire[7:1];
        entry_position[e] <= write_position;
        entry_crossing[e] <= write_crossing;
        entry_stamp[e]    <= write_stamp;
      end
    end
  end

endmodule
