// ============================================================================
// mtf_fit.sv
// Left/right combination fit with running best
// ============================================================================

module mtf_fit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                realign,
  // verilator lint_off UNUSEDSIGNAL
  input  mtf_pkg::config_t    cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                issue,
  input  logic                bus_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  mtf_pkg::candidate_t bus_candidate,
  // verilator lint_on UNUSEDSIGNAL
  output logic                segment_valid,
  output mtf_pkg::segment_t   segment,
  output logic                fit_reject
);

  typedef struct packed {
    logic            singular;
    logic [2:0]      denominator;
    logic [1:0]      rsq;
    logic [3:0][3:0] wire_weight;
    logic [3:0][2:0] drift_size;
    logic [3:0]      drift_negative;
    logic [3:0][2:0] residual_wire;
    logic [3:0][1:0] residual_size;
    logic [3:0]      residual_negative;
  } coefficient_t;

  // Denominator codes
  localparam logic [2:0] DIVIDE_2  = 3'd0;
  localparam logic [2:0] DIVIDE_4  = 3'd1;
  localparam logic [2:0] DIVIDE_8  = 3'd2;
  localparam logic [2:0] DIVIDE_6  = 3'd3;
  localparam logic [2:0] DIVIDE_14 = 3'd4;

  // RSQ codes
  localparam logic [1:0] RSQ_128 = 2'd0;
  localparam logic [1:0] RSQ_105 = 2'd1;
  localparam logic [1:0] RSQ_68  = 2'd2;
  localparam logic [1:0] RSQ_57  = 2'd3;

  // ==========================================================================
  // Coefficient tables
  // ==========================================================================

  // A measurement is y = 2048 * dx + s * p, so each weight on y splits into
  // a wire weight on dx and a drift weight on p that carries the sign s.
  // Drift weights are kept as size and sign for the partial products.
  function automatic coefficient_t weights(
    input int          denominator,
    input int          rsq,
    input int          a0,
    input int          a1,
    input int          a2,
    input int          a3,
    input int          n0,
    input int          n1,
    input int          n2,
    input int          n3,
    input logic [3:0]  negative
  );
    coefficient_t    c;
    int              a [4];
    int              n [4];
    logic [3:0][3:0] wire_weight;
    logic [3:0][2:0] drift_size;
    logic [3:0]      drift_negative;
    logic [3:0][2:0] residual_wire;
    logic [3:0][1:0] residual_size;
    logic [3:0]      residual_negative;
    a = '{a0, a1, a2, a3};
    n = '{n0, n1, n2, n3};
    c.singular = 1'b0;
    case (denominator)
      2:       c.denominator = DIVIDE_2;
      4:       c.denominator = DIVIDE_4;
      8:       c.denominator = DIVIDE_8;
      6:       c.denominator = DIVIDE_6;
      default: c.denominator = DIVIDE_14;
    endcase
    case (rsq)
      105:     c.rsq = RSQ_105;
      68:      c.rsq = RSQ_68;
      57:      c.rsq = RSQ_57;
      default: c.rsq = RSQ_128;
    endcase
    for (int l = 0; l < 4; l++) begin
      wire_weight[l]       = 4'(a[l]);
      drift_size[l]        = 3'(a[l] < 0 ? -a[l] : a[l]);
      drift_negative[l]    = (a[l] != 0) && ((a[l] < 0) ^ negative[l]);
      residual_wire[l]     = 3'(n[l]);
      residual_size[l]     = 2'(n[l] < 0 ? -n[l] : n[l]);
      residual_negative[l] = (n[l] != 0) && ((n[l] < 0) ^ negative[l]);
    end
    c.wire_weight       = wire_weight;
    c.drift_size        = drift_size;
    c.drift_negative    = drift_negative;
    c.residual_wire     = residual_wire;
    c.residual_size     = residual_size;
    c.residual_negative = residual_negative;
    return c;
  endfunction

  function automatic coefficient_t four_hit(input logic [3:0] index);
    coefficient_t c;
    case (index)
      4'd1:    c = weights(6, 105, -3, 4, 1, -2, 0, 1, -2, 1, index);
      4'd2:    c = weights(14, 68, 4, -7, 2, 1, 1, 0, -3, 2, index);
      4'd3:    c = weights(4, 128, 1, -3, 3, -1, 1, -1, -1, 1, index);
      4'd4:    c = weights(14, 68, 1, 2, -7, 4, 2, -3, 0, 1, index);
      4'd5:    c = weights(8, 128, -1, 3, -3, 1, 1, -1, -1, 1, index);
      4'd6:    c = weights(4, 57, 1, -1, -1, 1, 1, -3, 3, -1, index);
      4'd7:    c = weights(6, 105, 2, -1, -4, 3, 1, -2, 1, 0, index);
      4'd8:    c = weights(6, 105, -2, 1, 4, -3, 1, -2, 1, 0, index);
      4'd9:    c = weights(4, 57, -1, 1, 1, -1, 1, -3, 3, -1, index);
      4'd10:   c = weights(8, 128, 1, -3, 3, -1, 1, -1, -1, 1, index);
      4'd11:   c = weights(14, 68, -1, -2, 7, -4, 2, -3, 0, 1, index);
      4'd12:   c = weights(4, 128, -1, 3, -3, 1, 1, -1, -1, 1, index);
      4'd13:   c = weights(14, 68, -4, 7, -2, -1, 1, 0, -3, 2, index);
      4'd14:   c = weights(6, 105, 3, -4, -1, 2, 0, 1, -2, 1, index);
      default: begin
        c          = '0;
        c.singular = 1'b1;
      end
    endcase
    return c;
  endfunction

  // Three-hit numerators are the pattern vector times the sign of the row
  function automatic coefficient_t three_hit(input logic [1:0] missing, input logic [2:0] index);
    coefficient_t c;
    int           b [4];
    logic [4:0]   row;
    int           denominator;
    int           sigma;
    logic [3:0]   negative;
    case (missing)
      2'd0:    b = '{0, 1, -2, 1};
      2'd1:    b = '{1, 0, -3, 2};
      2'd2:    b = '{2, -3, 0, 1};
      default: b = '{1, -2, 1, 0};
    endcase
    case ({missing, index})
      {2'd0, 3'd1}: row = {4'd2, 1'b1};
      {2'd0, 3'd2}: row = {4'd4, 1'b0};
      {2'd0, 3'd3}: row = {4'd2, 1'b0};
      {2'd0, 3'd4}: row = {4'd2, 1'b1};
      {2'd0, 3'd5}: row = {4'd4, 1'b1};
      {2'd0, 3'd6}: row = {4'd2, 1'b0};
      {2'd1, 3'd1}: row = {4'd2, 1'b1};
      {2'd1, 3'd2}: row = {4'd6, 1'b0};
      {2'd1, 3'd3}: row = {4'd4, 1'b0};
      {2'd1, 3'd4}: row = {4'd4, 1'b1};
      {2'd1, 3'd5}: row = {4'd6, 1'b1};
      {2'd1, 3'd6}: row = {4'd2, 1'b0};
      {2'd2, 3'd1}: row = {4'd4, 1'b1};
      {2'd2, 3'd2}: row = {4'd6, 1'b0};
      {2'd2, 3'd3}: row = {4'd2, 1'b0};
      {2'd2, 3'd4}: row = {4'd2, 1'b1};
      {2'd2, 3'd5}: row = {4'd6, 1'b1};
      {2'd2, 3'd6}: row = {4'd4, 1'b0};
      {2'd3, 3'd1}: row = {4'd2, 1'b1};
      {2'd3, 3'd2}: row = {4'd4, 1'b0};
      {2'd3, 3'd3}: row = {4'd2, 1'b0};
      {2'd3, 3'd4}: row = {4'd2, 1'b1};
      {2'd3, 3'd5}: row = {4'd4, 1'b1};
      {2'd3, 3'd6}: row = {4'd2, 1'b0};
      default:      row = {4'd0, 1'b0};
    endcase
    denominator = int'(row[4:1]);
    sigma       = row[0] ? -1 : 1;

    // Bit j of the index gives the sign of the j-th present layer
    for (int l = 0; l < 4; l++) begin
      if (2'(l) < missing) begin
        negative[l] = index[l];
      end else if (l > 0) begin
        negative[l] = index[l - 1];
      end else begin
        negative[l] = 1'b0;
      end
    end

    if (denominator == 0) begin
      c          = '0;
      c.singular = 1'b1;
    end else begin
      c = weights(denominator, 128, sigma * b[0], sigma * b[1], sigma * b[2], sigma * b[3],
                  0, 0, 0, 0, negative);
    end
    return c;
  endfunction

  // A drift weight of 1, 2, 3, 4 or 7 as at most two signed rows: a low row
  // of p or 2p and a high row of 4p or 8p, with 3 = 4 - 1 and 7 = 8 - 1.
  // Select 1 takes the smaller of the two shifts and 2 the larger.
  function automatic logic [5:0] split_weight(input logic [2:0] size, input logic negative);
    logic [1:0] low_select;
    logic       low_negative;
    logic [1:0] high_select;
    logic       high_negative;
    low_select    = 2'd0;
    low_negative  = 1'b0;
    high_select   = 2'd0;
    high_negative = 1'b0;
    case (size)
      3'd1: begin
        low_select   = 2'd1;
        low_negative = negative;
      end
      3'd2: begin
        low_select   = 2'd2;
        low_negative = negative;
      end
      3'd3: begin
        low_select    = 2'd1;
        low_negative  = ~negative;
        high_select   = 2'd1;
        high_negative = negative;
      end
      3'd4: begin
        high_select   = 2'd1;
        high_negative = negative;
      end
      3'd7: begin
        low_select    = 2'd1;
        low_negative  = ~negative;
        high_select   = 2'd2;
        high_negative = negative;
      end
      default: begin
        low_select = 2'd0;
      end
    endcase
    return {high_select, high_negative, low_select, low_negative};
  endfunction

  // Sum of up to 18 rows as two rows, three rows folded into two a level
  function automatic logic [1:0][31:0] add_rows(input logic [17:0][31:0] rows, input int count);
    logic [17:0][31:0] level;
    int                size;
    level = rows;
    size  = count;
    while (size > 2) begin
      logic [17:0][31:0] next;
      int                used;
      next = '0;
      used = 0;
      for (int k = 0; k < 18; k += 3) begin
        if (k + 2 < size) begin
          next[used]     = level[k] ^ level[k + 1] ^ level[k + 2];
          next[used + 1] = ((level[k] & level[k + 1]) | (level[k] & level[k + 2])
                         | (level[k + 1] & level[k + 2])) << 1;
          used += 2;
        end else if (k < size) begin
          next[used] = level[k];
          used += 1;
          if (k + 1 < size) begin
            next[used] = level[k + 1];
            used += 1;
          end
        end
      end
      level = next;
      size  = used;
    end
    return level[1:0];
  endfunction

  // ==========================================================================
  // Realignment flush
  // ==========================================================================

  // The copy is 1 two cycles after a misplaced pulse, when the unit holds a
  // candidate of hits taken up to the pulse or none. The combinations in
  // flight and the segment or rejection about to be offered are dropped. The
  // running best is left alone, to keep the compare loop as it is, since the
  // first combination of the next candidate replaces it. The unit gate is open
  // in that cycle whenever one of the cleared flops is set. The keep attribute
  // stops synthesis from merging the copies of the units.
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

  logic       active;
  logic [5:0] stage_valid;
  logic [7:0] finish;
  logic       gate_enable;
  logic       unit_clk;

  // The gate stands open while the reset is held, so every flop behind it
  // is clocked in reset even where the reset arrives without an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= issue | bus_valid | active | (|stage_valid) | (|finish) | segment_valid | fit_reject;
    end
  end

  mtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Candidate capture
  // ==========================================================================

  logic [3:0]       candidate_mask;
  logic [3:0][2:0]  candidate_offset;
  logic [3:0][14:0] candidate_position;
  logic [11:0]      candidate_crossing;
  logic [1:0]       candidate_station;
  logic             candidate_superlayer;
  logic [7:0]       candidate_wire;
  logic             four;
  logic [1:0]       missing;
  logic [3:0]       index;
  logic             index_last;

  assign index_last = four ? (index == 4'd15) : (index == 4'd7);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      index  <= '0;
    end else begin
      if (flush) begin
        active <= 1'b0;
      end else if (bus_valid) begin
        active <= 1'b1;
        index  <= '0;
      end else if (active) begin
        active <= ~index_last;
        index  <= index + 4'd1;
      end
      assert (!bus_valid || !active || index_last);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (bus_valid) begin
      candidate_mask       <= bus_candidate.mask;
      candidate_offset     <= bus_candidate.offset;
      candidate_position   <= bus_candidate.position;
      candidate_crossing   <= bus_candidate.crossing;
      candidate_station    <= bus_candidate.station;
      candidate_superlayer <= bus_candidate.superlayer;
      candidate_wire       <= bus_candidate.anchor_wire;
      four                 <= &bus_candidate.mask;
      missing              <= !bus_candidate.mask[0] ? 2'd0 : !bus_candidate.mask[1] ? 2'd1
                            : !bus_candidate.mask[2] ? 2'd2 : 2'd3;
    end
  end

  // ==========================================================================
  // Local configuration
  // ==========================================================================

  // The copies load on every edge of the unit clock, so they follow the
  // registers one cycle late and are fresh before the first combination.
  logic [12:0] drift_limit;
  logic [11:0] vinv;
  logic [4:0]  phase;

  always_ff @(posedge unit_clk) begin
    drift_limit <= (cfg.vdrift >= 10'd256) ? 13'd2048 : {cfg.vdrift, 3'd0};
    vinv        <= cfg.vinv;
    phase       <= cfg.phase;
  end

  // ==========================================================================
  // Position range of the candidate
  // ==========================================================================

  // The range is folded over one layer an index from index 0 and loaded
  // with index 4, in time for the validity check of combination 1. The last
  // check of the candidate before comes with index 3 at the latest, so one
  // set of registers serves both.
  logic [14:0]        fold_min;
  logic [14:0]        fold_max;
  logic [14:0]        position_min;
  logic signed [15:0] position_low;

  // An absent layer counts as 32767 for the minimum and 0 for the maximum
  always_ff @(posedge unit_clk) begin
    logic [14:0] layer_min;
    logic [14:0] layer_max;
    layer_min = candidate_mask[index[1:0]] ? candidate_position[index[1:0]] : 15'h7fff;
    layer_max = candidate_mask[index[1:0]] ? candidate_position[index[1:0]] : 15'd0;
    if (index == 4'd0 || layer_min < fold_min) begin
      fold_min <= layer_min;
    end
    if (index == 4'd0 || layer_max > fold_max) begin
      fold_max <= layer_max;
    end
    if (active && index == 4'd4) begin
      position_min <= fold_min;
      position_low <= $signed({1'b0, fold_max}) - $signed({3'd0, drift_limit});
    end
  end

  // ==========================================================================
  // Coefficients, one index ahead
  // ==========================================================================

  // The candidate is in the capture registers from the cycle after the bus,
  // which is combination 0 and singular, so the next index can be decoded
  // against it.
  logic [3:0]        index_next;
  coefficient_t      coefficient;

  assign index_next = bus_valid ? 4'd0 : index + 4'd1;

  assign coefficient = four ? four_hit(index_next) : three_hit(missing, index_next[2:0]);

  logic              ahead_first;
  logic              ahead_last;
  logic              ahead_four;
  logic [1:0]        ahead_sign;
  logic              ahead_singular;
  logic [2:0]        ahead_denominator;
  logic [1:0]        ahead_rsq;
  logic [3:0][1:0]   ahead_low_select;
  logic [3:0]        ahead_low_negative;
  logic [3:0][1:0]   ahead_high_select;
  logic [3:0]        ahead_high_negative;
  logic [3:0][1:0]   ahead_residual_size;
  logic [3:0]        ahead_residual_negative;
  logic [3:0][3:0]   ahead_wire_weight;
  logic [3:0][2:0]   ahead_residual_wire;
  logic [3:0][1:0]   low_select;
  logic [3:0]        low_negative;
  logic [3:0][1:0]   high_select;
  logic [3:0]        high_negative;

  always_comb begin
    logic [3:0][2:0] drift_size;
    logic [3:0]      drift_negative;
    drift_size     = coefficient.drift_size;
    drift_negative = coefficient.drift_negative;
    for (int l = 0; l < 4; l++) begin
      logic [5:0] split;
      split            = split_weight(drift_size[l], drift_negative[l]);
      high_select[l]   = split[5:4];
      high_negative[l] = split[3];
      low_select[l]    = split[2:1];
      low_negative[l]  = split[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    ahead_first             <= index_next == 4'd0;
    ahead_last              <= four ? (index_next == 4'd15) : (index_next == 4'd7);
    ahead_four              <= four;
    ahead_sign              <= {four ? index_next[3] : index_next[2], index_next[0]};
    ahead_singular          <= coefficient.singular;
    ahead_denominator       <= coefficient.denominator;
    ahead_rsq               <= coefficient.rsq;
    ahead_low_select        <= low_select;
    ahead_low_negative      <= low_negative;
    ahead_high_select       <= high_select;
    ahead_high_negative     <= high_negative;
    ahead_residual_size     <= coefficient.residual_size;
    ahead_residual_negative <= coefficient.residual_negative;
    ahead_wire_weight       <= coefficient.wire_weight;
    ahead_residual_wire     <= coefficient.residual_wire;
  end

  // ==========================================================================
  // Stage 0: partial products of numerator and residual
  // ==========================================================================

  // A negative row is inverted, and the ones that complete the negation
  // are summed into a row of their own. The wire offsets, in units of 2048,
  // are added in stage 1. The residual is kept modulo 2^17, because a valid
  // combination has every drift inside the cell and its residual is then
  // below 2^16 in magnitude.
  logic signed [6:0] wire_sum;
  logic signed [5:0] residual_wire_sum;
  logic [1:0][31:0]  numerator_pair;
  logic [1:0][31:0]  residual_pair;

  always_comb begin
    logic signed [3:0][6:0] wire_term;
    logic signed [3:0][5:0] residual_term;
    for (int l = 0; l < 4; l++) begin
      wire_term[l]     = 7'($signed(ahead_wire_weight[l]) * $signed(candidate_offset[l]));
      residual_term[l] = 6'($signed(ahead_residual_wire[l]) * $signed(candidate_offset[l]));
    end
    wire_sum          = (wire_term[0] + wire_term[1]) + (wire_term[2] + wire_term[3]);
    residual_wire_sum = (residual_term[0] + residual_term[1]) + (residual_term[2] + residual_term[3]);
  end

  always_comb begin
    logic [17:0][31:0] rows;
    logic [17:0][31:0] residual_rows;
    logic [4:0]        numerator_ones;
    logic [4:0]        residual_ones;
    rows           = '0;
    residual_rows  = '0;
    numerator_ones = '0;
    residual_ones  = '0;
    for (int l = 0; l < 4; l++) begin
      logic [31:0] value;
      value = 32'(candidate_position[l]);
      case (ahead_low_select[l])
        2'd1:    rows[2 * l] = value;
        2'd2:    rows[2 * l] = value << 1;
        default: rows[2 * l] = 32'd0;
      endcase
      case (ahead_high_select[l])
        2'd1:    rows[2 * l + 1] = value << 2;
        2'd2:    rows[2 * l + 1] = value << 3;
        default: rows[2 * l + 1] = 32'd0;
      endcase
      rows[2 * l]     = rows[2 * l] ^ {32{ahead_low_negative[l]}};
      rows[2 * l + 1] = rows[2 * l + 1] ^ {32{ahead_high_negative[l]}};
      numerator_ones  = numerator_ones + 5'(ahead_low_negative[l]) + 5'(ahead_high_negative[l]);

    end

    // Residual weights reach 3 only on layers 1 and 2, so the end layers
    // take a single row of p or 2p.
    for (int l = 0; l < 4; l++) begin
      logic [31:0] value;
      logic [1:0]  residual_size;
      value         = 32'(candidate_position[l]);
      residual_size = ahead_residual_size[l];
      if (l == 0 || l == 3) begin
        residual_rows[l == 0 ? 0 : 5] = (residual_size[1] ? value << 1 : residual_size[0] ? value : 32'd0)
                                      ^ {32{ahead_residual_negative[l]}};
        residual_ones                 = residual_ones + 5'(ahead_residual_negative[l]);
      end else begin
        residual_rows[2 * l - 1] = (residual_size[0] ? value : 32'd0) ^ {32{ahead_residual_negative[l]}};
        residual_rows[2 * l]     = (residual_size[1] ? value << 1 : 32'd0) ^ {32{ahead_residual_negative[l]}};
        residual_ones            = residual_ones + (ahead_residual_negative[l] ? 5'd2 : 5'd0);
      end
    end
    rows[8]          = 32'(numerator_ones);
    residual_rows[6] = 32'(residual_ones);
    numerator_pair   = add_rows(rows, 9);
    residual_pair    = add_rows(residual_rows, 7);
  end

  logic              stage1_first;
  logic              stage1_last;
  logic              stage1_four;
  logic [1:0]        stage1_sign;
  logic              stage1_singular;
  logic [2:0]        stage1_denominator;
  logic [1:0]        stage1_rsq;
  logic [1:0][20:0]  stage1_numerator;
  logic [1:0][16:0]  stage1_residual;
  logic signed [6:0] stage1_wire_sum;
  logic [5:0]        stage1_residual_wire_sum;

  always_ff @(posedge unit_clk) begin
    stage1_first             <= ahead_first;
    stage1_last              <= ahead_last;
    stage1_four              <= ahead_four;
    stage1_sign              <= ahead_sign;
    stage1_singular          <= ahead_singular;
    stage1_denominator       <= ahead_denominator;
    stage1_rsq               <= ahead_rsq;
    stage1_numerator         <= {numerator_pair[1][20:0], numerator_pair[0][20:0]};
    stage1_residual          <= {residual_pair[1][16:0], residual_pair[0][16:0]};
    stage1_wire_sum          <= wire_sum;
    stage1_residual_wire_sum <= residual_wire_sum;
  end

  // ==========================================================================
  // Stage 1: numerator and residual
  // ==========================================================================

  logic [20:0] numerator_sum;
  logic [16:0] residual_sum;

  always_comb begin
    logic [17:0][31:0] rows;
    logic [1:0][31:0]  pair;
    rows          = '0;
    rows[0]       = 32'(stage1_numerator[0]);
    rows[1]       = 32'(stage1_numerator[1]);
    rows[2]       = 32'($signed({stage1_wire_sum, 11'd0}));
    pair          = add_rows(rows, 3);
    numerator_sum = 21'(pair[0] + pair[1]);

    rows[0]       = 32'(stage1_residual[0]);
    rows[1]       = 32'(stage1_residual[1]);
    rows[2]       = {15'd0, stage1_residual_wire_sum, 11'd0};
    pair          = add_rows(rows, 3);
    residual_sum  = 17'(pair[0] + pair[1]);
  end

  logic              stage2_first;
  logic              stage2_last;
  logic              stage2_four;
  logic [1:0]        stage2_sign;
  logic              stage2_singular;
  logic [2:0]        stage2_denominator;
  logic [1:0]        stage2_rsq;
  logic [20:0]       stage2_numerator;
  logic [16:0]       stage2_residual;

  always_ff @(posedge unit_clk) begin
    stage2_first       <= stage1_first;
    stage2_last        <= stage1_last;
    stage2_four        <= stage1_four;
    stage2_sign        <= stage1_sign;
    stage2_singular    <= stage1_singular;
    stage2_denominator <= stage1_denominator;
    stage2_rsq         <= stage1_rsq;
    stage2_numerator   <= numerator_sum;
    stage2_residual    <= residual_sum;
  end

  // ==========================================================================
  // Stage 2: reciprocal and residual products as row pairs
  // ==========================================================================

  // The offset fits 15 bits only for a numerator in [0, limit], so the
  // product N * R_D is taken modulo 2^31 once the range is known, and N
  // has 18 bits for D = 6. R_D is 8192 + 2048 + 512 + 128 + 32 + 8 + 2 + 1
  // for D = 6 and 4096 + 512 + 64 + 8 + 1 for D = 14.
  logic [18:0]      magnitude;
  logic [18:0]      limit;
  logic [1:0][31:0] scale_pair;
  logic [1:0][31:0] key_pair;

  assign magnitude = stage2_numerator[18:0];

  always_comb begin
    case (stage2_denominator)
      DIVIDE_2:  limit = 19'd65535;
      DIVIDE_4:  limit = 19'd131071;
      DIVIDE_8:  limit = 19'd262143;
      DIVIDE_6:  limit = 19'd196602;
      default:   limit = 19'd458766;
    endcase
  end

  always_comb begin
    logic [17:0][31:0] rows;
    logic [31:0]       value;
    rows  = '0;
    value = 32'(magnitude);
    case (stage2_denominator)
      DIVIDE_2: begin
        rows[0] = value << 15;
      end
      DIVIDE_4: begin
        rows[0] = value << 14;
      end
      DIVIDE_8: begin
        rows[0] = value << 13;
      end
      DIVIDE_6: begin
        value   = 32'(magnitude[17:0]);
        rows[0] = value << 13;
        rows[1] = value << 11;
        rows[2] = value << 9;
        rows[3] = value << 7;
        rows[4] = value << 5;
        rows[5] = value << 3;
        rows[6] = value << 1;
        rows[7] = value;
      end
      default: begin
        rows[0] = value << 12;
        rows[1] = value << 9;
        rows[2] = value << 6;
        rows[3] = value << 3;
        rows[4] = value;
      end
    endcase
    scale_pair = add_rows(rows, 8);
  end

  // |R| * RSQ with |R| = (R ^ s) + s, the + s * RSQ taken as a row
  always_comb begin
    logic [17:0][31:0] rows;
    logic [31:0]       value;
    logic              negative;
    rows     = '0;
    negative = stage2_residual[16];
    value    = {16'd0, stage2_residual[15:0] ^ {16{negative}}};
    case (stage2_rsq)
      RSQ_105: begin
        rows[0] = value << 6;
        rows[1] = value << 5;
        rows[2] = value << 3;
        rows[3] = value;
        rows[4] = negative ? 32'd105 : 32'd0;
      end
      RSQ_68: begin
        rows[0] = value << 6;
        rows[1] = value << 2;
        rows[4] = negative ? 32'd68 : 32'd0;
      end
      RSQ_57: begin
        rows[0] = value << 5;
        rows[1] = value << 4;
        rows[2] = value << 3;
        rows[3] = value;
        rows[4] = negative ? 32'd57 : 32'd0;
      end
      default: begin
        rows[0] = value << 7;
        rows[4] = negative ? 32'd128 : 32'd0;
      end
    endcase
    key_pair = add_rows(rows, 5);
  end

  logic              stage3_first;
  logic              stage3_last;
  logic              stage3_four;
  logic [1:0]        stage3_sign;
  logic              stage3_usable;
  logic [1:0][22:0]  stage3_scale;
  logic              stage3_scale_carry;
  logic [1:0][13:0]  stage3_key;
  logic              stage3_key_carry;

  // The low bits of each pair only matter through their carry
  always_ff @(posedge unit_clk) begin
    stage3_first       <= stage2_first;
    stage3_last        <= stage2_last;
    stage3_four        <= stage2_four;
    stage3_sign        <= stage2_sign;
    stage3_usable      <= ~stage2_singular & (stage2_numerator[20:19] == 2'b00) & (magnitude <= limit);
    stage3_scale[0]    <= scale_pair[0][30:8];
    stage3_scale[1]    <= scale_pair[1][30:8];
    stage3_scale_carry <= 1'((9'(scale_pair[0][7:0]) + 9'(scale_pair[1][7:0])) >> 8);
    stage3_key[0]      <= key_pair[0][21:8];
    stage3_key[1]      <= key_pair[1][21:8];
    stage3_key_carry   <= 1'((9'(key_pair[0][7:0]) + 9'(key_pair[1][7:0])) >> 8);
  end

  // ==========================================================================
  // Stage 3: time offset and residual key
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  logic [22:0] scaled;
  // verilator lint_on UNUSEDSIGNAL

  assign scaled = stage3_scale[0] + stage3_scale[1] + 23'(stage3_scale_carry);

  logic        stage4_first;
  logic        stage4_last;
  logic        stage4_four;
  logic [1:0]  stage4_sign;
  logic        stage4_usable;
  logic [14:0] stage4_delta;
  logic [13:0] stage4_key;

  always_ff @(posedge unit_clk) begin
    stage4_first  <= stage3_first;
    stage4_last   <= stage3_last;
    stage4_four   <= stage3_four;
    stage4_sign   <= stage3_sign;
    stage4_usable <= stage3_usable;
    stage4_delta  <= scaled[22:8];
    stage4_key    <= stage3_key[0] + stage3_key[1] + 14'(stage3_key_carry);
  end

  // ==========================================================================
  // Stage 4: validity and time product
  // ==========================================================================

  logic             combination_ok;
  logic [1:0][31:0] time_pair;

  // A valid offset lies between the largest position less DMAX and the smallest
  assign combination_ok = stage4_usable
                        && (stage4_delta <= position_min)
                        && ($signed({1'b0, stage4_delta}) >= position_low);

  // Only the fitted time modulo 32 enters the key, so the product is cut to
  // 15 bits. VINV is taken in radix-4 digits of -2 to 2, one row a digit.
  always_comb begin
    logic [17:0][31:0] rows;
    logic [14:0]       digit_bits;
    logic [31:0]       ones;
    rows       = '0;
    ones       = '0;
    digit_bits = {1'b0, 1'b0, vinv, 1'b0};
    for (int k = 0; k < 7; k++) begin
      logic [2:0]  group;
      logic        negative;
      logic [31:0] value;
      group    = digit_bits[2 * k +: 3];
      negative = group[2] & ~(group[1] & group[0]);
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: value = 32'(stage4_delta);
        3'b011, 3'b100:                 value = 32'(stage4_delta) << 1;
        default:                        value = 32'd0;
      endcase
      rows[k] = ((value ^ {32{negative}}) << (2 * k)) & 32'h7fff;
      ones    = ones | (32'(negative) << (2 * k));
    end
    rows[7]   = ones;
    time_pair = add_rows(rows, 8);
  end

  logic            stage5_first;
  logic            stage5_last;
  logic            stage5_four;
  logic [1:0]      stage5_sign;
  logic            stage5_ok;
  logic [14:0]     stage5_delta;
  logic [13:0]     stage5_key;
  logic [1:0][6:0] stage5_time;
  logic            stage5_time_carry;

  always_ff @(posedge unit_clk) begin
    stage5_first      <= stage4_first;
    stage5_last       <= stage4_last;
    stage5_four       <= stage4_four;
    stage5_sign       <= stage4_sign;
    stage5_ok         <= combination_ok;
    stage5_delta      <= stage4_delta;
    stage5_key        <= stage4_key;
    stage5_time[0]    <= time_pair[0][14:8];
    stage5_time[1]    <= time_pair[1][14:8];
    stage5_time_carry <= 1'((9'(time_pair[0][7:0]) + 9'(time_pair[1][7:0])) >> 8);
  end

  // ==========================================================================
  // Stage 5: compare key
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  time_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  boundary;
  logic [4:0]  key_three;
  logic [13:0] key;

  assign time_high = stage5_time[0] + stage5_time[1] + 7'(stage5_time_carry);
  assign boundary  = time_high[6:2] - phase;

  always_comb begin
    if (boundary <= 5'd16) begin
      key_three = boundary;
    end else begin
      key_three = 5'd0 - boundary;
    end
  end

  assign key = stage5_four ? stage5_key : {9'd0, key_three};

  logic        stage6_first;
  logic        stage6_last;
  logic        stage6_ok;
  logic [1:0]  stage6_sign;
  logic [14:0] stage6_delta;
  logic [13:0] stage6_key;

  always_ff @(posedge unit_clk) begin
    stage6_first <= stage5_first;
    stage6_last  <= stage5_last;
    stage6_ok    <= stage5_ok;
    stage6_sign  <= stage5_sign;
    stage6_delta <= stage5_delta;
    stage6_key   <= key;
  end

  // ==========================================================================
  // Stage 6: running best
  // ==========================================================================

  logic        best_found;
  logic [13:0] best_key;
  logic [14:0] best_delta;
  logic [1:0]  best_sign;
  logic        better;
  logic        take_best;

  // The compare and update form a loop of one cycle with nothing else in it
  assign better    = stage6_ok & (~best_found | (stage6_key < best_key));
  assign take_best = stage_valid[5] & (stage6_first | better);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (take_best) begin
      best_found <= stage6_ok;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_best) begin
      best_key <= stage6_key;
    end
  end

  // The rest of the best combination follows a cycle later, to keep the
  // wide load out of the compare loop.
  logic        take_payload;
  logic [14:0] stage7_delta;
  logic [1:0]  stage7_sign;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_payload <= 1'b0;
    end else begin
      take_payload <= take_best;
    end
  end

  always_ff @(posedge unit_clk) begin
    stage7_delta <= stage6_delta;
    stage7_sign  <= stage6_sign;
    if (take_payload) begin
      best_delta <= stage7_delta;
      best_sign  <= stage7_sign;
    end
  end

  // ==========================================================================
  // Stage valid chain
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= flush ? '0 : {stage_valid[4:0], active};
    end
  end

  // ==========================================================================
  // Candidate tail
  // ==========================================================================

  // The fields of the segment are copied with the last combination, because
  // the next candidate may be captured in the same cycle. The copy is read
  // up to finish step 1, before the next candidate ends 8 cycles later.
  // Position and slope keep their wire parts in units of 1024.
  logic [11:0]        tail_crossing;
  logic [1:0]         tail_station;
  logic               tail_superlayer;
  logic               tail_four;
  logic               tail_span_three;
  logic [14:0]        tail_position_first;
  logic [14:0]        tail_position_last;
  logic signed [10:0] tail_position_wire;
  logic signed [5:0]  tail_slope_wire;

  always_ff @(posedge unit_clk) begin
    if (active && index_last) begin
      logic signed [2:0] offset_first;
      logic signed [2:0] offset_last;
      logic signed [3:0] offset_span;
      offset_first        = candidate_mask[0] ? candidate_offset[0] : candidate_offset[1];
      offset_last         = candidate_mask[3] ? candidate_offset[3] : candidate_offset[2];
      offset_span         = 4'(offset_last) - 4'(offset_first);

      tail_crossing       <= candidate_crossing;
      tail_station        <= candidate_station;
      tail_superlayer     <= candidate_superlayer;
      tail_four           <= four;
      tail_span_three     <= candidate_mask[0] & candidate_mask[3];
      tail_position_first <= candidate_mask[0] ? candidate_position[0] : candidate_position[1];
      tail_position_last  <= candidate_mask[3] ? candidate_position[3] : candidate_position[2];
      tail_position_wire  <= 11'(offset_first) + 11'(offset_last) + $signed({2'b00, candidate_wire, 1'b0});
      tail_slope_wire     <= (candidate_mask[0] & candidate_mask[3]) ? 6'(offset_span) <<< 1
                                                                     : 6'(offset_span) * 6'sd3;
    end
  end

  // ==========================================================================
  // Segment
  // ==========================================================================

  // The best combination is taken in finish steps 0 (found flag) and 1
  // (payload), before the next candidate's first compare replaces it, and
  // the next candidate takes its own 8 steps later at the earliest. The
  // segment register is loaded from step 1 on, after the offer of the
  // candidate before has gone.
  logic        result_found;
  logic [14:0] result_delta;
  logic [1:0]  result_sign;
  logic [11:0] result_drift_first;
  logic [11:0] result_drift_last;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish        <= '0;
      result_found  <= 1'b0;
      segment_valid <= 1'b0;
      fit_reject    <= 1'b0;
    end else begin
      finish        <= flush ? '0 : {finish[6:0], stage_valid[5] & stage6_last};
      segment_valid <= ~flush & finish[7] & result_found;
      fit_reject    <= ~flush & finish[7] & ~result_found;
      if (finish[0]) begin
        result_found <= best_found;
      end
    end
  end

  // A valid combination has its drifts in [0, 2048], so 12 bits hold them.
  // The drifts and signs are used in the next step only.
  // The offset for the crossing is taken in step 0 as the payload will
  // stand in step 1.
  always_ff @(posedge unit_clk) begin
    if (finish[0]) begin
      result_delta <= take_payload ? stage7_delta : best_delta;
    end
    result_sign        <= best_sign;
    result_drift_first <= 12'(tail_position_first - best_delta);
    result_drift_last  <= 12'(tail_position_last - best_delta);
  end

  // Drift parts of position and slope, s * d for each end layer
  logic signed [13:0] drift_sum;
  logic signed [13:0] drift_difference;

  always_comb begin
    logic [17:0][31:0] rows;
    logic [1:0][31:0]  pair;
    rows             = '0;
    rows[0]          = {20'd0, result_drift_first} ^ {32{result_sign[0]}};
    rows[1]          = {20'd0, result_drift_last} ^ {32{result_sign[1]}};
    rows[2]          = 32'(result_sign[0]) + 32'(result_sign[1]);
    pair             = add_rows(rows, 3);
    drift_sum        = 14'(pair[0] + pair[1]);

    rows[0]          = {20'd0, result_drift_first} ^ {32{!result_sign[0]}};
    rows[2]          = 32'(!result_sign[0]) + 32'(result_sign[1]);
    pair             = add_rows(rows, 3);
    drift_difference = 14'(pair[0] + pair[1]);
  end

  logic signed [13:0] position_drift;
  logic signed [13:0] slope_drift;
  logic signed [10:0] position_wire;
  logic signed [5:0]  slope_wire;
  logic               span_three;

  always_ff @(posedge unit_clk) begin
    position_drift <= drift_sum;
    slope_drift    <= drift_difference;
    if (finish[1]) begin
      position_wire <= tail_position_wire;
      slope_wire    <= tail_slope_wire;
      span_three    <= tail_span_three;
    end
  end

  // A span of two layers is scaled to three: 3 * d >> 1 is d + (d >> 1)
  logic [14:0] slope_sum;

  always_comb begin
    logic [17:0][31:0] rows;
    logic [1:0][31:0]  pair;
    rows      = '0;
    rows[0]   = 32'({slope_wire, 10'd0});
    rows[1]   = 32'(slope_drift);
    rows[2]   = span_three ? 32'd0 : 32'(slope_drift >>> 1);
    pair      = add_rows(rows, 3);
    slope_sum = 15'(pair[0] + pair[1]);
  end

  logic signed [20:0] position_half;

  assign position_half = 21'(position_drift >>> 1) + 21'({position_wire, 10'd0});

  // Fitted crossing
  //
  // The crossing offset ((t - PHASE + 16) >> 5) with t = (delta * VINV) >> 10
  // equals (delta * VINV + 1024 * (16 - PHASE)) >> 15. The product is formed
  // two bits of VINV a step over steps 1 to 6 with a right shift of two a
  // step, and the last >> 3 is taken when the anchor crossing is added.
  logic signed [17:0] accumulator;
  logic [11:0]        multiplier;
  logic signed [17:0] product_step;
  logic signed [5:0]  phase_offset;
  logic [11:0]        crossing_wrapped;

  assign phase_offset = 6'sd16 - $signed({1'b0, phase});

  always_comb begin
    logic [17:0][31:0] rows;
    logic [1:0][31:0]  pair;
    rows         = '0;
    rows[0]      = 32'(accumulator);
    rows[1]      = multiplier[0] ? 32'(result_delta) : 32'd0;
    rows[2]      = multiplier[1] ? 32'(result_delta) << 1 : 32'd0;
    pair         = add_rows(rows, 3);
    product_step = 18'($signed(18'(pair[0] + pair[1])) >>> 2);
  end

  always_ff @(posedge unit_clk) begin
    if (finish[0]) begin
      accumulator <= {{2{phase_offset[5]}}, phase_offset, 10'd0};
      multiplier  <= vinv;
    end else begin
      accumulator <= product_step;
      multiplier  <= multiplier >> 2;
    end
  end

  // The wrap of C_a - 38 + offset into the orbit is chosen from four sums
  always_comb begin
    logic signed [14:0] offset;
    logic signed [14:0] sum [4];
    offset = 15'(accumulator >>> 3);
    for (int m = 0; m < 4; m++) begin
      sum[m] = $signed({3'd0, segment.crossing}) + offset + 15'(3526 - 3564 * m);
    end
    if (!sum[3][14]) begin
      crossing_wrapped = 12'(sum[3]);
    end else if (!sum[2][14]) begin
      crossing_wrapped = 12'(sum[2]);
    end else if (!sum[1][14]) begin
      crossing_wrapped = 12'(sum[1]);
    end else begin
      crossing_wrapped = 12'(sum[0]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (finish[1]) begin
      segment.crossing   <= tail_crossing;
      segment.station    <= tail_station;
      segment.superlayer <= tail_superlayer;
      segment.hits       <= tail_four ? 3'd4 : 3'd3;
    end
    if (finish[3]) begin
      segment.slope <= slope_sum;
      if (position_half < 0) begin
        segment.position <= '0;
      end else if (position_half > 21'sd524287) begin
        segment.position <= 19'd524287;
      end else begin
        segment.position <= position_half[18:0];
      end
    end
    if (finish[7]) begin
      segment.crossing <= crossing_wrapped;
    end
  end

endmodule
