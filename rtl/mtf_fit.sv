// ============================================================================
// mtf_fit.sv
// Left/right combination fit with running best
// ============================================================================

module mtf_fit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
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
    logic [3:0]      denominator;
    logic [7:0]      rsq;
    logic [3:0][3:0] a;
    logic [3:0][2:0] n;
  } coefficient_t;

  typedef struct packed {
    logic [3:0] denominator;
    logic       negative;
  } row_t;

  typedef struct packed {
    logic [7:0]  anchor_wire;
    logic [12:0] crossing_base;
    logic [14:0] position_min;
    logic [14:0] position_max;
    logic [1:0]  station;
    logic        superlayer;
    logic        four;
    logic        span_three;
  } context_t;

  // ==========================================================================
  // Coefficient tables
  // ==========================================================================

  // Table entries are typed as integers in layer order
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [3:0][3:0] by_layer(input int a0, input int a1, input int a2, input int a3);
    by_layer[0] = 4'(a0);
    by_layer[1] = 4'(a1);
    by_layer[2] = 4'(a2);
    by_layer[3] = 4'(a3);
  endfunction

  function automatic logic [3:0][2:0] residual(input int n0, input int n1, input int n2, input int n3);
    residual[0] = 3'(n0);
    residual[1] = 3'(n1);
    residual[2] = 3'(n2);
    residual[3] = 3'(n3);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic coefficient_t four_hit(input logic [3:0] index);
    coefficient_t c;
    c.singular    = 1'b0;
    c.denominator = 4'd0;
    c.rsq         = 8'd0;
    c.a           = '0;
    c.n           = '0;
    case (index)
      4'd1: begin
        c.denominator = 4'd6;
        c.a           = by_layer(-3, 4, 1, -2);
        c.n           = residual(0, 1, -2, 1);
        c.rsq         = 8'd105;
      end
      4'd2: begin
        c.denominator = 4'd14;
        c.a           = by_layer(4, -7, 2, 1);
        c.n           = residual(1, 0, -3, 2);
        c.rsq         = 8'd68;
      end
      4'd3: begin
        c.denominator = 4'd4;
        c.a           = by_layer(1, -3, 3, -1);
        c.n           = residual(1, -1, -1, 1);
        c.rsq         = 8'd128;
      end
      4'd4: begin
        c.denominator = 4'd14;
        c.a           = by_layer(1, 2, -7, 4);
        c.n           = residual(2, -3, 0, 1);
        c.rsq         = 8'd68;
      end
      4'd5: begin
        c.denominator = 4'd8;
        c.a           = by_layer(-1, 3, -3, 1);
        c.n           = residual(1, -1, -1, 1);
        c.rsq         = 8'd128;
      end
      4'd6: begin
        c.denominator = 4'd4;
        c.a           = by_layer(1, -1, -1, 1);
        c.n           = residual(1, -3, 3, -1);
        c.rsq         = 8'd57;
      end
      4'd7: begin
        c.denominator = 4'd6;
        c.a           = by_layer(2, -1, -4, 3);
        c.n           = residual(1, -2, 1, 0);
        c.rsq         = 8'd105;
      end
      4'd8: begin
        c.denominator = 4'd6;
        c.a           = by_layer(-2, 1, 4, -3);
        c.n           = residual(1, -2, 1, 0);
        c.rsq         = 8'd105;
      end
      4'd9: begin
        c.denominator = 4'd4;
        c.a           = by_layer(-1, 1, 1, -1);
        c.n           = residual(1, -3, 3, -1);
        c.rsq         = 8'd57;
      end
      4'd10: begin
        c.denominator = 4'd8;
        c.a           = by_layer(1, -3, 3, -1);
        c.n           = residual(1, -1, -1, 1);
        c.rsq         = 8'd128;
      end
      4'd11: begin
        c.denominator = 4'd14;
        c.a           = by_layer(-1, -2, 7, -4);
        c.n           = residual(2, -3, 0, 1);
        c.rsq         = 8'd68;
      end
      4'd12: begin
        c.denominator = 4'd4;
        c.a           = by_layer(-1, 3, -3, 1);
        c.n           = residual(1, -1, -1, 1);
        c.rsq         = 8'd128;
      end
      4'd13: begin
        c.denominator = 4'd14;
        c.a           = by_layer(-4, 7, -2, -1);
        c.n           = residual(1, 0, -3, 2);
        c.rsq         = 8'd68;
      end
      4'd14: begin
        c.denominator = 4'd6;
        c.a           = by_layer(3, -4, -1, 2);
        c.n           = residual(0, 1, -2, 1);
        c.rsq         = 8'd105;
      end
      default: begin
        c.singular = 1'b1;
      end
    endcase
    return c;
  endfunction

  // Three-hit numerators are the pattern vector times the sign of the row
  function automatic coefficient_t three_hit(input logic [1:0] missing, input logic [2:0] index);
    coefficient_t c;
    logic [3:0][3:0] pattern;
    row_t            row;
    c.rsq = 8'd0;
    c.n   = '0;
    case (missing)
      2'd0:    pattern = by_layer(0, 1, -2, 1);
      2'd1:    pattern = by_layer(1, 0, -3, 2);
      2'd2:    pattern = by_layer(2, -3, 0, 1);
      default: pattern = by_layer(1, -2, 1, 0);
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
    c.singular    = row.denominator == 4'd0;
    c.denominator = row.denominator;
    c.a[0] = row.negative ? 4'(-$signed(pattern[0])) : pattern[0];
    c.a[1] = row.negative ? 4'(-$signed(pattern[1])) : pattern[1];
    c.a[2] = row.negative ? 4'(-$signed(pattern[2])) : pattern[2];
    c.a[3] = row.negative ? 4'(-$signed(pattern[3])) : pattern[3];
    return c;
  endfunction

  // R_D = round(65536 / D)
  function automatic logic [15:0] reciprocal(input logic [3:0] denominator);
    case (denominator)
      4'd2:    return 16'd32768;
      4'd4:    return 16'd16384;
      4'd6:    return 16'd10923;
      4'd8:    return 16'd8192;
      4'd14:   return 16'd4681;
      default: return 16'd0;
    endcase
  endfunction

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic       active;
  logic [6:0] stage_valid;
  logic [6:0] finish;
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
  // Candidate capture and context
  // ==========================================================================

  // Two context entries alternate between candidates. An entry is rewritten
  // at the earliest 8 cycles after the last combination of the candidate
  // before, and stages 1 to 7 read it, so no stage sees a newer candidate.

  logic [3:0]          candidate_mask;
  logic [3:0][2:0]     candidate_offset;
  logic [3:0][14:0]    candidate_position;
  context_t            context_even;
  context_t            context_odd;
  logic                parity;
  logic [3:0]          index;
  logic                index_last;

  logic [3:0]       bus_present;
  logic [3:0][14:0] bus_position;
  logic [14:0]      bus_min;
  logic [14:0]      bus_max;
  context_t         bus_context;

  assign bus_present  = bus_candidate.mask;
  assign bus_position = bus_candidate.position;

  // Minimum and maximum of the present positions from a full compare matrix
  logic [14:0] position_list [4];
  logic [3:0]  is_min;
  logic [3:0]  is_max;

  for (genvar j = 0; j < 4; j++) begin : g_extreme
    logic [3:0] lower_equal;
    logic [3:0] higher_equal;

    assign position_list[j] = bus_position[j];

    // Ties go to the lowest layer for the minimum and the highest for the maximum
    for (genvar k = 0; k < 4; k++) begin : g_pair
      if (k == j) begin : g_self
        assign lower_equal[k]  = 1'b1;
        assign higher_equal[k] = 1'b1;
      end else if (k > j) begin : g_above
        assign lower_equal[k]  = ~bus_present[k] | (bus_position[j] <= bus_position[k]);
        assign higher_equal[k] = ~bus_present[k] | (bus_position[j] > bus_position[k]);
      end else begin : g_below
        assign lower_equal[k]  = ~bus_present[k] | (bus_position[j] < bus_position[k]);
        assign higher_equal[k] = ~bus_present[k] | (bus_position[j] >= bus_position[k]);
      end
    end

    assign is_min[j] = bus_present[j] & (&lower_equal);
    assign is_max[j] = bus_present[j] & (&higher_equal);
  end

  always_comb begin
    bus_min = '0;
    bus_max = '0;
    for (int j = 0; j < 4; j++) begin
      bus_min = bus_min | ({15{is_min[j]}} & position_list[j]);
      bus_max = bus_max | ({15{is_max[j]}} & position_list[j]);
    end
  end

  // Crossing base is C_a - 38 + 3564, which keeps the fitted crossing positive
  assign bus_context.anchor_wire   = bus_candidate.anchor_wire;
  assign bus_context.crossing_base = {1'b0, bus_candidate.crossing} + 13'd3526;
  assign bus_context.position_min  = bus_min;
  assign bus_context.position_max  = bus_max;
  assign bus_context.station       = bus_candidate.station;
  assign bus_context.superlayer    = bus_candidate.superlayer;
  assign bus_context.four          = &bus_present;
  assign bus_context.span_three    = bus_present[0] & bus_present[3];

  assign index_last = (candidate_mask == 4'hf) ? (index == 4'd15) : (index == 4'd7);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      parity <= 1'b0;
      index  <= '0;
    end else begin
      if (bus_valid) begin
        active <= 1'b1;
        parity <= ~parity;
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
      candidate_mask         <= bus_candidate.mask;
      candidate_offset       <= bus_candidate.offset;
      candidate_position     <= bus_candidate.position;
      if (parity) begin
        context_even <= bus_context;
      end else begin
        context_odd <= bus_context;
      end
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
  // Stage 0: signs, measurements and coefficients
  // ==========================================================================

  logic [1:0]              missing;
  logic                    four;
  logic [3:0]              sign;
  logic signed [17:0]      measure [4];
  coefficient_t            coefficient;
  logic                    sign_first;
  logic                    sign_last;

  assign four = candidate_mask == 4'hf;

  always_comb begin
    missing = 2'd3;
    for (int l = 2; l >= 0; l--) begin
      if (!candidate_mask[l]) begin
        missing = 2'(l);
      end
    end
  end

  // Bit j of the index gives the sign of the j-th present layer
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (four || 2'(l) < missing) begin
        sign[l] = index[l];
      end else if (l > 0) begin
        sign[l] = index[l - 1];
      end else begin
        sign[l] = 1'b0;
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_measure
    logic signed [17:0] wire_offset;
    logic signed [17:0] drift;

    assign wire_offset = {{4{candidate_offset[l][2]}}, candidate_offset[l], 11'd0};
    assign drift       = {3'd0, candidate_position[l]};

    always_comb begin
      if (!candidate_mask[l]) begin
        measure[l] = '0;
      end else if (sign[l]) begin
        measure[l] = wire_offset - drift;
      end else begin
        measure[l] = wire_offset + drift;
      end
    end
  end

  assign coefficient = four ? four_hit(index) : three_hit(missing, index[2:0]);
  assign sign_first  = candidate_mask[0] ? sign[0] : sign[1];
  assign sign_last   = candidate_mask[3] ? sign[3] : sign[2];

  logic                    stage1_first;
  logic                    stage1_last;
  logic                    stage1_parity;
  logic signed [17:0]      stage1_measure [4];
  coefficient_t            stage1_coefficient;
  logic                    stage1_sign_first;
  logic                    stage1_sign_last;
  logic                    stage1_first_layer;
  logic                    stage1_last_layer;

  always_ff @(posedge unit_clk) begin
    if (active) begin
      stage1_first       <= index == 4'd0;
      stage1_last        <= index_last;
      stage1_parity      <= parity;
      for (int l = 0; l < 4; l++) begin
        stage1_measure[l] <= measure[l];
      end
      stage1_coefficient <= coefficient;
      stage1_sign_first  <= sign_first;
      stage1_sign_last   <= sign_last;
      stage1_first_layer <= ~candidate_mask[0];
      stage1_last_layer  <= candidate_mask[3];
    end
  end

  // ==========================================================================
  // Stage 1: pair sums and segment terms
  // ==========================================================================

  logic signed [21:0]      pair_numerator [2];
  logic signed [21:0]      pair_residual [2];
  logic signed [17:0]      measure_first;
  logic signed [17:0]      measure_last;
  logic signed [18:0]      position_term;
  logic signed [18:0]      slope_term;

  for (genvar h = 0; h < 2; h++) begin : g_pair_sum
    assign pair_numerator[h] = $signed(stage1_coefficient.a[2 * h]) * stage1_measure[2 * h]
                             + $signed(stage1_coefficient.a[2 * h + 1]) * stage1_measure[2 * h + 1];
    assign pair_residual[h]  = $signed(stage1_coefficient.n[2 * h]) * stage1_measure[2 * h]
                             + $signed(stage1_coefficient.n[2 * h + 1]) * stage1_measure[2 * h + 1];
  end

  // The anchor wire is added to the position after the running best
  assign measure_first = stage1_first_layer ? stage1_measure[1] : stage1_measure[0];
  assign measure_last  = stage1_last_layer ? stage1_measure[3] : stage1_measure[2];
  assign position_term = 19'(measure_first) + 19'(measure_last);
  assign slope_term    = 19'(measure_last) - 19'(measure_first);

  logic                    stage2_first;
  logic                    stage2_last;
  logic                    stage2_parity;
  logic signed [21:0]      stage2_numerator [2];
  logic signed [21:0]      stage2_residual [2];
  logic                    stage2_singular;
  logic [3:0]              stage2_denominator;
  logic [7:0]              stage2_rsq;
  logic                    stage2_sign_first;
  logic                    stage2_sign_last;
  logic signed [18:0]      stage2_position;
  logic signed [18:0]      stage2_slope;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[0]) begin
      stage2_first       <= stage1_first;
      stage2_last        <= stage1_last;
      stage2_parity      <= stage1_parity;
      for (int h = 0; h < 2; h++) begin
        stage2_numerator[h] <= pair_numerator[h];
        stage2_residual[h]  <= pair_residual[h];
      end
      stage2_singular    <= stage1_coefficient.singular;
      stage2_denominator <= stage1_coefficient.denominator;
      stage2_rsq         <= stage1_coefficient.rsq;
      stage2_sign_first  <= stage1_sign_first;
      stage2_sign_last   <= stage1_sign_last;
      stage2_position    <= position_term;
      stage2_slope       <= slope_term;
    end
  end

  // ==========================================================================
  // Stage 2: numerator, residual and reciprocal select
  // ==========================================================================

  // Reciprocal select, one-hot: D = 2, 4, 8, 6, 14
  logic [4:0] reciprocal_select;

  always_comb begin
    reciprocal_select = '0;
    case (stage2_denominator)
      4'd2:    reciprocal_select[0] = 1'b1;
      4'd4:    reciprocal_select[1] = 1'b1;
      4'd8:    reciprocal_select[2] = 1'b1;
      4'd6:    reciprocal_select[3] = 1'b1;
      4'd14:   reciprocal_select[4] = 1'b1;
      default: reciprocal_select = '0;
    endcase
  end

  logic                stage3_first;
  logic                stage3_last;
  logic                stage3_parity;
  logic signed [21:0]  stage3_numerator;
  logic signed [21:0]  stage3_residual;
  logic                stage3_singular;
  logic [4:0]          stage3_select;
  logic [7:0]          stage3_rsq;
  logic                stage3_sign_first;
  logic                stage3_sign_last;
  logic signed [18:0]  stage3_position;
  logic signed [18:0]  stage3_slope;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[1]) begin
      stage3_first      <= stage2_first;
      stage3_last       <= stage2_last;
      stage3_parity     <= stage2_parity;
      stage3_numerator  <= stage2_numerator[0] + stage2_numerator[1];
      stage3_residual   <= stage2_residual[0] + stage2_residual[1];
      stage3_singular   <= stage2_singular;
      stage3_select     <= reciprocal_select;
      stage3_rsq        <= stage2_rsq;
      stage3_sign_first <= stage2_sign_first;
      stage3_sign_last  <= stage2_sign_last;
      stage3_position   <= stage2_position;
      stage3_slope      <= stage2_slope;
    end
  end

  // ==========================================================================
  // Stage 3: reciprocal product, first half
  // ==========================================================================

  // R_D split in bytes: 32768, 16384 and 8192 are shifts, 10923 is
  // 42 * 256 + 171 and 4681 is 18 * 256 + 73, each a short shift-add.
  logic signed [30:0] numerator_wide;
  logic signed [30:0] scale_high;
  logic signed [30:0] scale_low;
  logic [19:0]        residual_magnitude;

  assign numerator_wide = 31'(stage3_numerator);

  always_comb begin
    scale_high = '0;
    scale_low  = '0;
    if (stage3_select[0]) begin
      scale_high = numerator_wide <<< 7;
    end
    if (stage3_select[1]) begin
      scale_high = numerator_wide <<< 6;
    end
    if (stage3_select[2]) begin
      scale_high = numerator_wide <<< 5;
    end
    if (stage3_select[3]) begin
      scale_high = (numerator_wide <<< 5) + (numerator_wide <<< 3) + (numerator_wide <<< 1);
      scale_low  = (numerator_wide <<< 7) + (numerator_wide <<< 5) + (numerator_wide <<< 3)
                 + (numerator_wide <<< 1) + numerator_wide;
    end
    if (stage3_select[4]) begin
      scale_high = (numerator_wide <<< 4) + (numerator_wide <<< 1);
      scale_low  = (numerator_wide <<< 6) + (numerator_wide <<< 3) + numerator_wide;
    end
  end

  assign residual_magnitude = stage3_residual[21] ? 20'(-stage3_residual) : stage3_residual[19:0];

  logic                stage4_first;
  logic                stage4_last;
  logic                stage4_parity;
  logic signed [30:0]  stage4_scale_high;
  logic signed [30:0]  stage4_scale_low;
  logic [19:0]         stage4_residual;
  logic                stage4_singular;
  logic [7:0]          stage4_rsq;
  logic                stage4_sign_first;
  logic                stage4_sign_last;
  logic signed [18:0]  stage4_position;
  logic signed [18:0]  stage4_slope;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[2]) begin
      stage4_first      <= stage3_first;
      stage4_last       <= stage3_last;
      stage4_parity     <= stage3_parity;
      stage4_scale_high <= scale_high;
      stage4_scale_low  <= scale_low;
      stage4_residual   <= residual_magnitude;
      stage4_singular   <= stage3_singular;
      stage4_rsq        <= stage3_rsq;
      stage4_sign_first <= stage3_sign_first;
      stage4_sign_last  <= stage3_sign_last;
      stage4_position   <= stage3_position;
      stage4_slope      <= stage3_slope;
    end
  end

  // ==========================================================================
  // Stage 4: time offset and residual key
  // ==========================================================================

  logic signed [38:0] scaled;
  logic signed [22:0] delta;
  logic [27:0]        residual_product;
  logic [17:0]        key_four;

  assign scaled = (39'(stage4_scale_high) <<< 8) + 39'(stage4_scale_low);
  assign delta  = 23'(scaled >>> 16);

  // The four RSQ values are constants, so each product is a short shift-add
  always_comb begin
    case (stage4_rsq)
      8'd105:  residual_product = {8'd0, stage4_residual} * 28'd105;
      8'd68:   residual_product = {8'd0, stage4_residual} * 28'd68;
      8'd57:   residual_product = {8'd0, stage4_residual} * 28'd57;
      default: residual_product = {1'b0, stage4_residual, 7'd0};
    endcase
  end

  assign key_four = 18'(residual_product >> 8);

  logic                stage5_first;
  logic                stage5_last;
  logic                stage5_parity;
  logic signed [22:0]  stage5_delta;
  logic [17:0]         stage5_key;
  logic                stage5_singular;
  logic                stage5_sign_first;
  logic                stage5_sign_last;
  logic signed [18:0]  stage5_position;
  logic signed [18:0]  stage5_slope;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[3]) begin
      stage5_first      <= stage4_first;
      stage5_last       <= stage4_last;
      stage5_parity     <= stage4_parity;
      stage5_delta      <= delta;
      stage5_key        <= key_four;
      stage5_singular   <= stage4_singular;
      stage5_sign_first <= stage4_sign_first;
      stage5_sign_last  <= stage4_sign_last;
      stage5_position   <= stage4_position;
      stage5_slope      <= stage4_slope;
    end
  end

  // ==========================================================================
  // Stage 5: validity and low bits of the time product
  // ==========================================================================

  logic [14:0] position_min;
  logic [14:0] position_max;
  logic        delta_fits;
  logic        combination_ok;
  logic [14:0] time_low;
  logic [8:0]  time_high;

  assign position_min = stage5_parity ? context_odd.position_min : context_even.position_min;
  assign position_max = stage5_parity ? context_odd.position_max : context_even.position_max;

  // A valid offset lies between the largest position less DMAX and the smallest
  assign delta_fits     = (stage5_delta[22:15] == 8'd0)
                        && (stage5_delta[14:0] <= position_min)
                        && ({1'b0, stage5_delta[14:0]} + {3'd0, drift_limit} >= {1'b0, position_max});
  assign combination_ok = ~stage5_singular & delta_fits;

  // Only the fitted time modulo 32 enters the key, so the product is cut to 15 bits
  assign time_low  = 15'(stage5_delta[14:0] * vinv[5:0]);
  assign time_high = 9'(stage5_delta[8:0] * vinv[11:6]);

  logic                stage6_first;
  logic                stage6_last;
  logic                stage6_parity;
  logic                stage6_ok;
  logic [14:0]         stage6_time_low;
  logic [8:0]          stage6_time_high;
  logic [17:0]         stage6_key;
  logic [14:0]         stage6_delta;
  logic                stage6_sign_first;
  logic                stage6_sign_last;
  logic signed [18:0]  stage6_position;
  logic signed [18:0]  stage6_slope;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[4]) begin
      stage6_first      <= stage5_first;
      stage6_last       <= stage5_last;
      stage6_parity     <= stage5_parity;
      stage6_ok         <= combination_ok;
      stage6_time_low   <= time_low;
      stage6_time_high  <= time_high;
      stage6_key        <= stage5_key;
      stage6_delta      <= stage5_delta[14:0];
      stage6_sign_first <= stage5_sign_first;
      stage6_sign_last  <= stage5_sign_last;
      stage6_position   <= stage5_position;
      stage6_slope      <= stage5_slope;
    end
  end

  // ==========================================================================
  // Stage 6: compare key
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] time_modulo;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  boundary;
  logic [4:0]  key_three;
  logic        context_four;
  logic [17:0] key;

  assign time_modulo  = stage6_time_low + {stage6_time_high, 6'd0};
  assign boundary     = time_modulo[14:10] - phase;
  assign context_four = stage6_parity ? context_odd.four : context_even.four;

  always_comb begin
    if (boundary <= 5'd16) begin
      key_three = boundary;
    end else begin
      key_three = 5'd0 - boundary;
    end
  end

  assign key = context_four ? stage6_key : {13'd0, key_three};

  logic                stage7_first;
  logic                stage7_last;
  logic                stage7_parity;
  logic                stage7_ok;
  logic [17:0]         stage7_key;
  logic [14:0]         stage7_delta;
  logic                stage7_sign_first;
  logic                stage7_sign_last;
  logic signed [18:0]  stage7_position;
  logic signed [18:0]  stage7_slope;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[5]) begin
      stage7_first      <= stage6_first;
      stage7_last       <= stage6_last;
      stage7_parity     <= stage6_parity;
      stage7_ok         <= stage6_ok;
      stage7_key        <= key;
      stage7_delta      <= stage6_delta;
      stage7_sign_first <= stage6_sign_first;
      stage7_sign_last  <= stage6_sign_last;
      stage7_position   <= stage6_position;
      stage7_slope      <= stage6_slope;
    end
  end

  // ==========================================================================
  // Stage 7: running best
  // ==========================================================================

  logic        best_found;
  logic [17:0] best_key;
  logic        better;
  logic        take_best;

  // The compare and update form a loop of one cycle with nothing else in it
  assign better    = stage7_ok & (~best_found | (stage7_key < best_key));
  assign take_best = stage_valid[6] & (stage7_first | better);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (take_best) begin
      best_found <= stage7_ok;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_best) begin
      best_key <= stage7_key;
    end
  end

  // The rest of the best combination follows a cycle later, to keep the
  // wide load out of the compare loop.
  logic               take_payload;
  logic [14:0]        stage8_delta;
  logic               stage8_sign_first;
  logic               stage8_sign_last;
  logic signed [18:0] stage8_position;
  logic signed [18:0] stage8_slope;
  logic [14:0]        best_delta;
  logic               best_sign_first;
  logic               best_sign_last;
  logic signed [18:0] best_position;
  logic signed [18:0] best_slope;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_payload <= 1'b0;
    end else begin
      take_payload <= take_best;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[6]) begin
      stage8_delta      <= stage7_delta;
      stage8_sign_first <= stage7_sign_first;
      stage8_sign_last  <= stage7_sign_last;
      stage8_position   <= stage7_position;
      stage8_slope      <= stage7_slope;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_payload) begin
      best_delta      <= stage8_delta;
      best_sign_first <= stage8_sign_first;
      best_sign_last  <= stage8_sign_last;
      best_position   <= stage8_position;
      best_slope      <= stage8_slope;
    end
  end

  // ==========================================================================
  // Stage valid chain
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], active};
      if (bus_valid) begin
        assert (!(stage_valid[0] && stage1_parity != parity));
        assert (!(stage_valid[1] && stage2_parity != parity));
        assert (!(stage_valid[2] && stage3_parity != parity));
        assert (!(stage_valid[3] && stage4_parity != parity));
        assert (!(stage_valid[4] && stage5_parity != parity));
        assert (!(stage_valid[5] && stage6_parity != parity));
      end
    end
  end

  // ==========================================================================
  // Segment
  // ==========================================================================

  // The segment fields are worked out from the best combination in the free
  // cycles between the last compare and the offer. The next candidate
  // finishes at least 8 cycles later, so one set of registers is enough,
  // but its first compare can come in the cycle after the last one here.

  logic        result_parity;
  logic        result_found;
  logic        result_four;
  logic        result_span_three;
  logic [14:0] result_delta;
  logic [12:0] crossing_base;
  logic [7:0]  anchor_wire;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish        <= '0;
      result_parity <= 1'b0;
      result_found  <= 1'b0;
      segment_valid <= 1'b0;
      fit_reject    <= 1'b0;
    end else begin
      finish        <= {finish[5:0], stage_valid[6] & stage7_last};
      segment_valid <= finish[6] & result_found;
      fit_reject    <= finish[6] & ~result_found;
      if (stage_valid[6] & stage7_last) begin
        result_parity <= stage7_parity;
      end
      if (finish[0]) begin
        result_found <= best_found;
      end
    end
  end

  // Best combination and candidate context
  logic signed [23:0] position_sum;
  logic signed [23:0] slope_difference;

  always_comb begin
    case ({best_sign_first, best_sign_last})
      2'b00:   position_sum = 24'(best_position) - 24'({best_delta, 1'b0});
      2'b11:   position_sum = 24'(best_position) + 24'({best_delta, 1'b0});
      default: position_sum = 24'(best_position);
    endcase
    case ({best_sign_first, best_sign_last})
      2'b10:   slope_difference = 24'(best_slope) - 24'({best_delta, 1'b0});
      2'b01:   slope_difference = 24'(best_slope) + 24'({best_delta, 1'b0});
      default: slope_difference = 24'(best_slope);
    endcase
  end

  logic signed [23:0] result_position;
  logic signed [23:0] result_slope;
  logic [1:0]         result_station;
  logic               result_superlayer;

  // The context is taken first, because the candidate after next may
  // overwrite it from the next cycle on.
  always_ff @(posedge unit_clk) begin
    if (finish[0]) begin
      result_four       <= result_parity ? context_odd.four : context_even.four;
      result_span_three <= result_parity ? context_odd.span_three : context_even.span_three;
      result_station    <= result_parity ? context_odd.station : context_even.station;
      result_superlayer <= result_parity ? context_odd.superlayer : context_even.superlayer;
      crossing_base     <= result_parity ? context_odd.crossing_base : context_even.crossing_base;
      anchor_wire       <= result_parity ? context_odd.anchor_wire : context_even.anchor_wire;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (finish[1]) begin
      result_delta    <= best_delta;
      result_position <= position_sum;
      result_slope    <= slope_difference;
    end
  end

  // Fitted time products, position and slope
  logic [20:0]        time_product_low;
  logic [20:0]        time_product_high;
  logic signed [23:0] position_half;
  logic [14:0]        slope_scaled;

  always_ff @(posedge unit_clk) begin
    if (finish[2]) begin
      time_product_low  <= result_delta * vinv[5:0];
      time_product_high <= result_delta * vinv[11:6];
    end
  end

  assign position_half = (result_position >>> 1) + $signed({5'd0, anchor_wire, 11'd0});

  // A span of two layers is scaled to three, 3 * difference >> 1
  always_comb begin
    if (result_span_three) begin
      slope_scaled = 15'(result_slope);
    end else begin
      slope_scaled = 15'((26'(result_slope) + (26'(result_slope) <<< 1)) >>> 1);
    end
  end

  logic [18:0] position_clamped;

  always_ff @(posedge unit_clk) begin
    if (finish[2]) begin
      if (position_half < 0) begin
        position_clamped <= '0;
      end else if (position_half > 24'sd524287) begin
        position_clamped <= 19'd524287;
      end else begin
        position_clamped <= position_half[18:0];
      end
    end
  end

  // Fitted time and rounded crossing
  logic [16:0] fitted_time;

  always_ff @(posedge unit_clk) begin
    if (finish[3]) begin
      fitted_time <= 17'(({7'd0, time_product_low} + {1'b0, time_product_high, 6'd0}) >> 10);
    end
  end

  logic signed [18:0] rounded;
  logic [13:0]        crossing_sum;

  assign rounded = $signed({2'b00, fitted_time}) + 19'sd16 - $signed({14'd0, phase});

  always_ff @(posedge unit_clk) begin
    if (finish[4]) begin
      crossing_sum <= {1'b0, crossing_base} + 14'(rounded >>> 5);
    end
  end

  logic [11:0] crossing_wrapped;

  always_comb begin
    if (crossing_sum >= 14'd10692) begin
      crossing_wrapped = 12'(crossing_sum - 14'd10692);
    end else if (crossing_sum >= 14'd7128) begin
      crossing_wrapped = 12'(crossing_sum - 14'd7128);
    end else if (crossing_sum >= 14'd3564) begin
      crossing_wrapped = 12'(crossing_sum - 14'd3564);
    end else begin
      crossing_wrapped = 12'(crossing_sum);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (finish[5]) begin
      segment.crossing   <= crossing_wrapped;
      segment.station    <= result_station;
      segment.superlayer <= result_superlayer;
      segment.position   <= position_clamped;
      segment.slope      <= slope_scaled;
      segment.hits       <= result_four ? 3'd4 : 3'd3;
    end
  end

endmodule
