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
  input  logic                       realign,
  input  logic [6:0]                 stamp,
  input  logic [9:0]                 vdrift,
  input  logic [1:0]                 anchor_next,
  input  logic [1:0]                 anchor_valid,
  input  logic [1:0][1:0]            anchor_layer,
  input  logic [1:0][7:0]            anchor_wire,
  input  logic [1:0][14:0]           anchor_position,
  input  logic [1:0][11:0]           anchor_crossing,
  input  logic [1:0]                 form,
  input  logic [1:0][3:0]            found,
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
  // Realignment flush
  // ==========================================================================

  // The copy is 1 two cycles after a misplaced pulse. Every anchor, group and
  // queue entry then comes from hits taken up to the pulse, and all of them
  // are dropped. The unit gate is open in that cycle whenever one of them is
  // held. The keep attribute stops synthesis from merging the copies.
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
  // Anchor and partner capture, cycle a
  // ==========================================================================

  // The hit buffers pick the partners and mark them used. The buffer
  // without the anchor drives zeros, so the two sides are merged by an OR
  // and anchor_valid stays off the wide data.
  logic       anchor_any;
  logic [1:0] anchor_layer_any;

  assign anchor_any       = |anchor_valid;
  assign anchor_layer_any = anchor_layer[0] | anchor_layer[1];

  logic             select_side;
  logic [3:0]       select_mask;
  logic [1:0]       select_layer;
  logic [7:0]       select_wire;
  logic [14:0]      select_position;
  logic [11:0]      select_crossing;
  logic [6:0]       select_stamp;
  logic [3:0][14:0] select_read_position;
  logic [3:0][2:0]  select_read_wire;
  logic [3:0][5:0]  select_read_crossing;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= ~flush & (|form);
      assert (!(anchor_valid[0] && anchor_valid[1]));
      assert (anchor_valid[0] || (found[0] == '0 && anchor_wire[0] == '0 && read_position[0] == '0));
      assert (anchor_valid[1] || (found[1] == '0 && anchor_wire[1] == '0 && read_position[1] == '0));
    end
  end

  // Captured for every anchor, so the wide enable does not wait for form
  always_ff @(posedge unit_clk) begin
    if (anchor_any) begin
      select_side          <= anchor_valid[1];
      select_mask          <= found[0] | found[1] | (4'd1 << anchor_layer_any);
      select_layer         <= anchor_layer_any;
      select_wire          <= anchor_wire[0] | anchor_wire[1];
      select_position      <= anchor_position[0] | anchor_position[1];
      select_crossing      <= anchor_crossing[0] | anchor_crossing[1];
      select_stamp         <= stamp;
      select_read_position <= read_position[0] | read_position[1];
      select_read_wire     <= read_wire[0] | read_wire[1];
      select_read_crossing <= read_crossing[0] | read_crossing[1];
    end
  end

  // ==========================================================================
  // Offsets, ages and products, cycle a + 1
  // ==========================================================================

  // Local copy of the drift velocity to keep the shared register off the
  // rebasing. A write reaches the rebasing one cycle later.
  logic [9:0] rebase_vdrift;

  always_ff @(posedge unit_clk) begin
    rebase_vdrift <= vdrift;
  end

  // Orbit end
  //
  // A difference of the low crossing bits is off by 20 (3564 mod 64) when
  // the partner lies past the orbit end. The orbit is 55 blocks of 64
  // crossings and 44 more, so only an anchor in block 54 or 55 can see that,
  // and the borrow of the low difference decides it. Both differences are
  // formed at once to keep the multiplier input early.
  localparam logic [5:0] ORBIT_BLOCKS = 6'(mtf_pkg::ORBIT_CROSSINGS / 64);
  localparam logic [5:0] ORBIT_REST   = 6'(mtf_pkg::ORBIT_CROSSINGS % 64);
  localparam logic [4:0] ORBIT_SLIP   = 5'(64 - mtf_pkg::ORBIT_CROSSINGS % 64);

  logic       last_block;
  logic       next_to_last_block;
  logic [4:0] slipped_crossing;

  assign last_block         = select_crossing[11:6] == ORBIT_BLOCKS;
  assign next_to_last_block = select_crossing[11:6] == ORBIT_BLOCKS - 6'd1;
  assign slipped_crossing   = select_crossing[4:0] + ORBIT_SLIP;

  // Multiples of the drift velocity
  //
  // They are formed beside the age logic, so the age only selects one.
  logic [12:0] multiple [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      multiple[k] = 13'(k) * {3'd0, rebase_vdrift};
    end
  end

  logic [3:0][14:0] partner_position;
  logic [3:0][2:0]  partner_offset;
  logic [3:0][12:0] partner_low;
  logic [3:0][1:0]  partner_high;

  for (genvar l = 0; l < 4; l++) begin : g_partner
    logic       borrow;
    logic       upper;
    logic       past_end;
    logic [4:0] difference;
    logic [4:0] slipped;
    logic [4:0] age;

    assign borrow     = select_read_crossing[l] < select_crossing[5:0];
    assign upper      = select_read_crossing[l] >= ORBIT_REST;
    assign past_end   = (last_block & (borrow | upper)) | (next_to_last_block & borrow & upper);
    assign difference = select_read_crossing[l][4:0] - select_crossing[4:0];
    assign slipped    = select_read_crossing[l][4:0] - slipped_crossing[4:0];

    always_comb begin
      if (select_layer == 2'(l)) begin
        partner_position[l] = select_position;
        partner_offset[l]   = 3'd0;
        age                 = 5'd0;
      end else if (select_mask[l]) begin
        partner_position[l] = select_read_position[l];
        partner_offset[l]   = select_read_wire[l] - select_wire[2:0];
        age                 = past_end ? slipped : difference;
      end else begin
        partner_position[l] = '0;
        partner_offset[l]   = '0;
        age                 = '0;
      end
    end

    // The product of the low three age bits is formed here, and the two
    // high bits join the position add in the next cycle
    assign partner_low[l]  = multiple[age[2:0]];
    assign partner_high[l] = age[4:3];
  end

  logic [3:0][14:0] rebase_position;
  logic [3:0][2:0]  rebase_offset;
  logic [3:0][12:0] rebase_low;
  logic [3:0][1:0]  rebase_high;
  logic [3:0]       rebase_mask;
  logic             rebase_superlayer;
  logic [7:0]       rebase_wire;
  logic [11:0]      rebase_crossing;
  logic [6:0]       rebase_stamp;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_valid <= 1'b0;
    end else begin
      rebase_valid <= select_valid & ~flush;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (select_valid) begin
      rebase_position   <= partner_position;
      rebase_offset     <= partner_offset;
      rebase_low        <= partner_low;
      rebase_high       <= partner_high;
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

  mtf_pkg::candidate_t built;

  logic [3:0][14:0]    rebased;

  for (genvar l = 0; l < 4; l++) begin : g_rebase
    logic [16:0] eighth;
    logic [16:0] sixteenth;

    assign eighth     = rebase_high[l][0] ? {4'd0, rebase_vdrift, 3'd0} : '0;
    assign sixteenth  = rebase_high[l][1] ? {3'd0, rebase_vdrift, 4'd0} : '0;
    assign rebased[l] = 15'(({1'b0, rebase_position[l], 1'b0} + {4'd0, rebase_low[l]} + eighth + sixteenth) >> 1);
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
  //
  // An entry holds every field of the candidate but the station number,
  // which is this builder's parameter and joins the head again. Registers
  // that held it would hold a constant, and synthesis would remove them.
  localparam int LOW_BITS = $bits(mtf_pkg::candidate_t) - 14;

  logic [11:0]         slot_crossing [DEPTH];
  logic [LOW_BITS-1:0] slot_fields   [DEPTH];
  logic [6:0]          slot_expiry   [DEPTH];
  logic [DEPTH-1:0]    slot_old;
  logic                push;
  logic [DEPTH-1:0]    old_now;
  logic [DEPTH-1:0]    valid_above;
  logic [DEPTH-1:0]    old_above;
  logic [DEPTH-1:0]    target_hold;
  logic [DEPTH-1:0]    target_pop;
  logic [DEPTH-1:0]    target;

  // Fullness is judged on the queue at the start of the cycle
  assign push       = rebase_valid & ~(&slot_valid);
  assign queue_full = rebase_valid & (&slot_valid);

  assign head_valid   = slot_valid[0];
  assign head         = {slot_crossing[0], STATION, slot_fields[0]};
  assign head_expired = slot_old[0];

  // Age flags
  //
  // slot_old is 1 when the entry has waited at least FIT_DEADLINE cycles since
  // its anchor slot, which is the expiry that the dispatcher gives an arrival.
  // The flag is sticky because the 7-bit stamp difference wraps. Each slot
  // holds the stamp at which it expires, so the shared stamp meets only an
  // equality.
  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      old_now[q] = slot_valid[q] & (slot_old[q] | (slot_expiry[q] == stamp));
    end
  end

  // Shift on pop, append behind the last valid entry
  //
  // The append position is worked out for both outcomes of pop, which comes
  // late from the dispatcher and then only chooses between them.
  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      valid_above[q] = (q < DEPTH - 1) ? slot_valid[(q + 1) % DEPTH] : 1'b0;
      old_above[q]   = (q < DEPTH - 1) ? old_now[(q + 1) % DEPTH] : 1'b0;
    end
    for (int q = 0; q < DEPTH; q++) begin
      target_hold[q] = push & ~slot_valid[q] & ((q == 0) | slot_valid[(q + DEPTH - 1) % DEPTH]);
      target_pop[q]  = push & ~valid_above[q] & ((q == 0) | valid_above[(q + DEPTH - 1) % DEPTH]);
    end
  end

  assign target = pop ? target_pop : target_hold;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_old   <= '0;
    end else begin
      if (flush) begin
        slot_valid <= '0;
        slot_old   <= '0;
      end else if (pop) begin
        slot_valid <= valid_above | target_pop;
        slot_old   <= old_above & ~target_pop;
      end else begin
        slot_valid <= slot_valid | target_hold;
        slot_old   <= old_now & ~target_hold;
      end
      assert (!pop || head_valid);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int q = 0; q < DEPTH; q++) begin
      if (target[q]) begin
        slot_crossing[q] <= built.crossing;
        slot_fields[q]   <= built[LOW_BITS-1:0];
        slot_expiry[q]   <= rebase_stamp + 7'(mtf_pkg::FIT_DEADLINE - 1);
      end else if (pop && q < DEPTH - 1) begin
        slot_crossing[q] <= slot_crossing[(q + 1) % DEPTH];
        slot_fields[q]   <= slot_fields[(q + 1) % DEPTH];
        slot_expiry[q]   <= slot_expiry[(q + 1) % DEPTH];
      end
    end
  end

endmodule
