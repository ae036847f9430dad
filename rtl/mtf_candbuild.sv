// ============================================================================
// mtf_candbuild.sv
// Candidate builder and output queue of one station
// ============================================================================

module mtf_candbuild #(
  parameter logic [1:0] STATION = 2'd0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [6:0]                 stamp,
  input  logic [9:0]                 vdrift,
  input  logic [1:0]                 anchor_next,
  input  logic [1:0]                 anchor_valid,
  input  logic [1:0][1:0]            anchor_layer,
  input  logic [1:0][7:0]            anchor_wire,
  input  logic [1:0][14:0]           anchor_position,
  input  logic [1:0][11:0]           anchor_crossing,
  input  logic [1:0][3:0][15:0]      eligible,
  output logic [1:0][15:0]           mark,
  output logic [1:0][3:0][15:0]      read_select,
  input  logic [1:0][3:0][14:0]      read_position,
  input  logic [1:0][3:0][2:0]       read_wire,
  input  logic [1:0][3:0][5:0]       read_crossing,
  output logic                       head_valid,
  output mtf_pkg::candidate_t        head,
  output logic                       head_expired,
  input  logic                       pop,
  output logic                       queue_full
);

  localparam int DEPTH = mtf_pkg::BUILDER_QUEUE;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic             select_valid;
  logic             rebase_valid;
  logic [DEPTH-1:0] slot_valid;
  logic             gate_enable;
  logic             unit_clk;

  // The gate stands open while the reset is held, so every flop behind it
  // is clocked in reset even where the reset arrives without an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (|anchor_next) | (|anchor_valid) | select_valid | rebase_valid | (|slot_valid);
    end
  end

  mtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Partner selection, cycle a
  // ==========================================================================

  logic             side;
  logic             anchor_any;
  logic [1:0]       anchor_layer_sel;
  logic [3:0][15:0] partner_pick;
  logic [3:0]       partner_found;
  logic [2:0]       partner_count;
  logic             form;

  // Only the buffer that holds the anchor has eligible entries, and its own
  // layer and used mark are already applied there.
  assign side             = anchor_valid[1];
  assign anchor_any       = |anchor_valid;
  assign anchor_layer_sel = anchor_layer[0] | anchor_layer[1];

  // Lowest-numbered qualifying entry of every other layer
  for (genvar l = 0; l < 4; l++) begin : g_pick
    logic [15:0] qualify;

    assign qualify          = eligible[0][l] | eligible[1][l];
    assign partner_found[l] = |qualify;

    // Each bit sees all lower bits at once, so the pick is two levels deep
    for (genvar e = 0; e < 16; e++) begin : g_entry
      if (e == 0) begin : g_first
        assign partner_pick[l][e] = qualify[e];
      end else begin : g_later
        assign partner_pick[l][e] = qualify[e] & ~(|qualify[e-1:0]);
      end
    end
  end

  assign partner_count = 3'(partner_found[0]) + 3'(partner_found[1]) + 3'(partner_found[2]) + 3'(partner_found[3]);
  assign form          = partner_count >= 3'd2;

  logic [15:0] mark_all;

  assign mark_all = partner_pick[0] | partner_pick[1] | partner_pick[2] | partner_pick[3];
  assign mark[0]  = (form && anchor_valid[0]) ? mark_all : 16'd0;
  assign mark[1]  = (form && anchor_valid[1]) ? mark_all : 16'd0;

  logic             select_side;
  logic [3:0][15:0] select_pick;
  logic [3:0]       select_mask;
  logic [1:0]       select_layer;
  logic [7:0]       select_wire;
  logic [14:0]      select_position;
  logic [11:0]      select_crossing;
  logic [6:0]       select_stamp;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= form;
      assert (!(anchor_valid[0] && anchor_valid[1]));
    end
  end

  // Captured for every anchor, so the wide enable does not wait for form
  always_ff @(posedge unit_clk) begin
    if (anchor_any) begin
      select_side     <= side;
      select_pick     <= partner_pick;
      select_mask     <= partner_found | (4'd1 << anchor_layer_sel);
      select_layer    <= anchor_layer_sel;
      select_wire     <= anchor_wire[0] | anchor_wire[1];
      select_position <= anchor_position[0] | anchor_position[1];
      select_crossing <= anchor_crossing[0] | anchor_crossing[1];
      select_stamp    <= stamp;
    end
  end

  // ==========================================================================
  // Partner read, offsets and crossing differences, cycle a + 1
  // ==========================================================================

  assign read_select[0] = (select_valid && !select_side) ? select_pick : '0;
  assign read_select[1] = (select_valid && select_side) ? select_pick : '0;

  logic [3:0][14:0] partner_position;
  logic [3:0][2:0]  partner_offset;
  logic [3:0][4:0]  partner_age;

  for (genvar l = 0; l < 4; l++) begin : g_partner
    logic [2:0]  partner_wire;
    logic [5:0]  difference;
    logic [12:0] reach;

    assign partner_wire = read_wire[0][l] | read_wire[1][l];
    assign difference   = (read_crossing[0][l] | read_crossing[1][l]) - select_crossing[5:0];
    assign reach        = {1'b0, select_crossing} + {7'd0, difference};

    always_comb begin
      if (select_layer == 2'(l)) begin
        partner_position[l] = select_position;
        partner_offset[l]   = 3'd0;
        partner_age[l]      = 5'd0;
      end else if (select_mask[l]) begin
        partner_position[l] = read_position[0][l] | read_position[1][l];
        partner_offset[l]   = partner_wire - select_wire[2:0];
        // A difference that reaches past the orbit end is off by 3564 mod 64
        partner_age[l]      = (reach > 13'd3563) ? 5'(difference - 6'd20) : 5'(difference);
      end else begin
        partner_position[l] = '0;
        partner_offset[l]   = '0;
        partner_age[l]      = '0;
      end
    end
  end

  logic [3:0][14:0] rebase_position;
  logic [3:0][2:0]  rebase_offset;
  logic [3:0][4:0]  rebase_age;
  logic [3:0]       rebase_mask;
  logic             rebase_superlayer;
  logic [7:0]       rebase_wire;
  logic [11:0]      rebase_crossing;
  logic [6:0]       rebase_stamp;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_valid <= 1'b0;
    end else begin
      rebase_valid <= select_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (select_valid) begin
      rebase_position   <= partner_position;
      rebase_offset     <= partner_offset;
      rebase_age        <= partner_age;
      rebase_mask       <= select_mask;
      rebase_superlayer <= select_side;
      rebase_wire       <= select_wire;
      rebase_crossing   <= select_crossing;
      rebase_stamp      <= select_stamp;
    end
  end

  // ==========================================================================
  // Rebasing to the anchor crossing, cycle a + 2
  // ==========================================================================

  // Local copy of the drift velocity to keep the shared register off the
  // multiplier path. A write reaches the rebasing one cycle later.
  logic [9:0] rebase_vdrift;

  always_ff @(posedge unit_clk) begin
    rebase_vdrift <= vdrift;
  end

  mtf_pkg::candidate_t built;

  logic [3:0][14:0]    rebased;

  for (genvar l = 0; l < 4; l++) begin : g_rebase
    logic [14:0] shift;

    assign shift      = 15'(({10'd0, rebase_age[l]} * {5'd0, rebase_vdrift}) >> 1);
    assign rebased[l] = rebase_position[l] + shift;
  end

  assign built.crossing    = rebase_crossing;
  assign built.station     = STATION;
  assign built.superlayer  = rebase_superlayer;
  assign built.anchor_wire = rebase_wire;
  assign built.mask        = rebase_mask;
  assign built.offset      = rebase_offset;
  assign built.position    = rebased;
  assign built.stamp       = rebase_stamp;

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The queue shifts towards slot 0 on every pop, so the head, its valid bit
  // and its expiry leave the builder straight from flops.
  mtf_pkg::candidate_t slot       [DEPTH];
  logic [6:0]          slot_stamp [DEPTH];
  logic [DEPTH-1:0]    slot_old;
  logic                push;
  logic [6:0]          old_stamp;
  logic [DEPTH-1:0]    old_now;
  logic [DEPTH-1:0]    shifted_valid;
  logic [DEPTH-1:0]    shifted_old;
  logic [DEPTH-1:0]    target;

  // Fullness is judged on the queue at the start of the cycle
  assign push       = rebase_valid & ~(&slot_valid);
  assign queue_full = rebase_valid & (&slot_valid);

  assign head_valid   = slot_valid[0];
  assign head         = slot[0];
  assign head_expired = slot_old[0];

  // Age flags
  //
  // slot_old is 1 when the entry has waited at least FIT_DEADLINE cycles since
  // its anchor slot, which is the expiry that the dispatcher gives an arrival.
  // The flag is sticky because the 7-bit stamp difference wraps.
  assign old_stamp = stamp - 7'(mtf_pkg::FIT_DEADLINE - 1);

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      old_now[q] = slot_valid[q] & (slot_old[q] | (slot_stamp[q] == old_stamp));
    end
  end

  // Shift on pop, append behind the last valid entry
  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      if (pop) begin
        shifted_valid[q] = (q < DEPTH - 1) ? slot_valid[(q + 1) % DEPTH] : 1'b0;
        shifted_old[q]   = (q < DEPTH - 1) ? old_now[(q + 1) % DEPTH] : 1'b0;
      end else begin
        shifted_valid[q] = slot_valid[q];
        shifted_old[q]   = old_now[q];
      end
    end
    for (int q = 0; q < DEPTH; q++) begin
      target[q] = push & ~shifted_valid[q] & ((q == 0) | shifted_valid[(q + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_old   <= '0;
    end else begin
      slot_valid <= shifted_valid | target;
      slot_old   <= shifted_old & ~target;
      assert (!pop || head_valid);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int q = 0; q < DEPTH; q++) begin
      if (target[q]) begin
        slot[q]       <= built;
        slot_stamp[q] <= rebase_stamp;
      end else if (pop && q < DEPTH - 1) begin
        slot[q]       <= slot[(q + 1) % DEPTH];
        slot_stamp[q] <= slot_stamp[(q + 1) % DEPTH];
      end
    end
  end

endmodule
