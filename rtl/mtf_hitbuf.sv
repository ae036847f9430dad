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
  output logic [3:0][15:0]      eligible,
  input  logic [15:0]           mark,
  input  logic [3:0][15:0]      read_select,
  output logic [3:0][14:0]      read_position,
  output logic [3:0][2:0]       read_wire,
  output logic [3:0][5:0]       read_crossing
);

  localparam int ENTRIES = mtf_pkg::HITBUF_ENTRIES;

  // Anchor processing runs 70 cycles after the port cycle. The due flag is
  // raised two cycles ahead so that the wire compare gets a cycle of its own.
  localparam logic [6:0] DUE_OFFSET = 7'(mtf_pkg::ANCHOR_DELAY - 2);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_used;
  logic [1:0]         entry_layer    [ENTRIES];
  logic [6:0]         entry_cell     [ENTRIES];
  logic [14:0]        entry_position [ENTRIES];
  logic [11:0]        entry_crossing [ENTRIES];
  logic [6:0]         entry_stamp    [ENTRIES];

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic write_enable;
  logic gate_enable;
  logic unit_clk;

  assign write_enable = write_valid & (write_superlayer == SUPERLAYER);

  // The gate stands open while the reset is held, so every flop behind it
  // is clocked in reset even where the reset arrives without an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (|entry_valid) | write_enable | (next_valid & (next_superlayer == SUPERLAYER));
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

  logic [ENTRIES-1:0] write_select;
  logic               store;

  // Each bit sees its own OR of the lower entries, so the pick stays
  // shallow instead of rippling through all sixteen.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_select[e] = ~entry_valid[e] & ~(|(~entry_valid & ((ENTRIES'(1) << e) - 1'b1)));
    end
  end

  assign store     = write_enable & ~(&entry_valid);
  assign full_drop = write_enable & (&entry_valid);

  // ==========================================================================
  // Anchor slot detection
  // ==========================================================================

  logic [6:0]         due_stamp;
  logic [ENTRIES-1:0] due_d;
  logic [ENTRIES-1:0] due_q;
  logic [ENTRIES-1:0] anchor_select;

  assign due_stamp = stamp - DUE_OFFSET;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      due_d[e] = entry_valid[e] & (entry_stamp[e] == due_stamp);
    end
  end

  assign anchor_next = |due_q;

  // Wire window against the coming anchor
  logic [7:0]         due_wire;
  logic [ENTRIES-1:0] near_d;

  // |X - X_anchor| <= 2 is X - (X_anchor - 2) in 0..4 modulo 512. The
  // difference is split at bit 2, so each entry needs two 7-bit equalities
  // against shared bounds instead of a subtraction.
  logic [8:0] window_low;
  logic [6:0] window_next;
  logic [8:0] window_low_d;
  logic [6:0] window_next_d;

  assign window_low_d  = {1'b0, due_wire} - 9'd2;
  assign window_next_d = window_low_d[8:2] + 7'd1;

  function automatic logic wire_close(input logic [7:0] index, input logic [8:0] low, input logic [6:0] next);
    logic [8:0] extended;
    extended = {1'b0, index};
    return ((extended[8:2] == low[8:2]) && (extended[1:0] >= low[1:0]))
        || ((extended[8:2] == next) && (extended[1:0] <= low[1:0]));
  endfunction

  // The window bounds are registered with the due flags. A due entry is
  // valid, so its wire cannot be overwritten before the flags take effect.
  always_comb begin
    due_wire = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      due_wire = due_wire | ({8{due_d[e]}} & {entry_cell[e], entry_layer[e][0]});
    end
  end

  // An entry written in this cycle is compared with the incoming hit
  logic near_write;

  assign near_write = wire_close(write_wire, window_low, window_next);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (store && write_select[e]) begin
        near_d[e] = near_write;
      end else begin
        near_d[e] = wire_close({entry_cell[e], entry_layer[e][0]}, window_low, window_next);
      end
    end
  end

  // Entry state of the next cycle
  logic [ENTRIES-1:0] release_select;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] used_next;
  logic [1:0]         layer_next [ENTRIES];

  assign release_select = anchor_valid ? anchor_select : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (store && write_select[e]) begin
        valid_next[e] = 1'b1;
        used_next[e]  = 1'b0;
        layer_next[e] = write_layer;
      end else begin
        valid_next[e] = entry_valid[e] & ~release_select[e];
        used_next[e]  = entry_used[e] | mark[e];
        layer_next[e] = entry_layer[e];
      end
    end
  end

  // Partner qualification for the coming anchor
  //
  // Every term is taken from the entry state of the next cycle, so used
  // marks set by the current anchor already count. The anchor cycle is left
  // with the priority pick only.
  logic [1:0]              due_layer;
  logic                    due_used;
  logic [3:0][ENTRIES-1:0] eligible_d;

  logic [1:0]              due_layer_d;

  always_comb begin
    due_layer_d = '0;
    due_used    = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      due_layer_d = due_layer_d | ({2{due_d[e]}} & entry_layer[e]);
      due_used    = due_used | (due_q[e] & used_next[e]);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_eligible
    logic [ENTRIES-1:0] layer_match;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        layer_match[e] = layer_next[e] == 2'(l);
      end
    end

    assign eligible_d[l] = {ENTRIES{(|due_q) & ~due_used & (due_layer != 2'(l))}}
                         & valid_next & ~used_next & near_d & layer_match;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      due_q         <= '0;
      due_layer     <= '0;
      window_low    <= 9'h1fe;
      window_next   <= '0;
      anchor_select <= '0;
      anchor_valid  <= 1'b0;
      eligible      <= '0;
    end else begin
      due_q         <= due_d;
      due_layer     <= due_layer_d;
      window_low    <= window_low_d;
      window_next   <= window_next_d;
      anchor_select <= due_q;
      anchor_valid  <= |due_q;
      eligible      <= eligible_d;
      assert ((due_q & (due_q - 1'b1)) == '0);
    end
  end


  // ==========================================================================
  // Anchor and partner view for the builder
  // ==========================================================================

  always_comb begin
    anchor_layer    = '0;
    anchor_wire     = '0;
    anchor_position = '0;
    anchor_crossing = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      anchor_layer    = anchor_layer | ({2{anchor_select[e]}} & entry_layer[e]);
      anchor_wire     = anchor_wire | ({8{anchor_select[e]}} & {entry_cell[e], entry_layer[e][0]});
      anchor_position = anchor_position | ({15{anchor_select[e]}} & entry_position[e]);
      anchor_crossing = anchor_crossing | ({12{anchor_select[e]}} & entry_crossing[e]);
    end
  end

  // Partner read port, one-hot select per layer. The builder needs only the
  // low bits of wire and crossing, since a partner lies within two half
  // cells and 22 crossings of its anchor.
  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic [15:0] select;
    logic [14:0] position;
    logic [2:0]  wire_low;
    logic [5:0]  crossing_low;

    assign select = read_select[l];

    always_comb begin
      position     = '0;
      wire_low     = '0;
      crossing_low = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        position       = position | ({15{select[e]}} & entry_position[e]);
        wire_low       = wire_low | ({3{select[e]}} & {entry_cell[e][1:0], entry_layer[e][0]});
        crossing_low   = crossing_low | ({6{select[e]}} & entry_crossing[e][5:0]);
      end
    end

    assign read_position[l] = position;
    assign read_wire[l]     = wire_low;
    assign read_crossing[l] = crossing_low;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================


  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_used  <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_used  <= used_next;
      assert ((mark & ~entry_valid) == '0);
      assert ((mark & release_select) == '0);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (store && write_select[e]) begin
        entry_layer[e]    <= write_layer;
        entry_cell[e]     <= write_wire[7:1];
        entry_position[e] <= write_position;
        entry_crossing[e] <= write_crossing;
        entry_stamp[e]    <= write_stamp;
      end
    end
  end

endmodule
