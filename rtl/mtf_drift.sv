// ============================================================================
// mtf_drift.sv
// Link register, hit checks and drift position
// ============================================================================

module mtf_drift (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               realign,
  input  logic [31:0]        hit_data,
  input  logic               hit_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  mtf_pkg::timebase_t timebase,
  input  mtf_pkg::config_t   cfg,
  // verilator lint_on UNUSEDSIGNAL
  output logic               next_valid,
  output logic               next_superlayer,
  output logic               out_valid,
  output logic               out_superlayer,
  output logic [1:0]         out_layer,
  output logic [7:0]         out_wire,
  output logic [14:0]        out_position,
  output logic [11:0]        out_crossing,
  output logic [6:0]         out_stamp,
  output logic               malformed,
  output logic               window_miss
);

  localparam logic [16:0] TDC_LIMIT       = 17'(mtf_pkg::ORBIT_COUNTS);
  localparam logic [12:0] ORBIT_CROSSINGS = 13'(mtf_pkg::ORBIT_CROSSINGS);
  localparam logic [12:0] WINDOW          = 13'(mtf_pkg::WINDOW_CROSSINGS);
  localparam logic [5:0]  REFERENCE       = 6'(mtf_pkg::REFERENCE_OFFSET);

  // ==========================================================================
  // Link register
  // ==========================================================================

  logic        take;
  logic        link_valid;
  logic [31:0] link_data;
  logic [11:0] link_crossing;

  assign take = hit_valid & cfg.enable & timebase.aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      link_data     <= hit_data;
      link_crossing <= timebase.crossing;
    end
  end

  // ==========================================================================
  // Format and window checks
  // ==========================================================================

  logic [16:0] tdc;
  logic [6:0]  hit_cell;
  logic [11:0] tdc_crossing;
  logic [12:0] age;
  logic        bad_format;
  logic        in_window;
  logic        check_ok;

  assign tdc          = link_data[16:0];
  assign hit_cell     = link_data[23:17];
  assign tdc_crossing = tdc[16:5];
  assign bad_format   = (link_data[31:27] != 5'd0) | (hit_cell > 7'd95) | (tdc >= TDC_LIMIT);

  always_comb begin
    if (link_crossing >= tdc_crossing) begin
      age = {1'b0, link_crossing} - {1'b0, tdc_crossing};
    end else begin
      age = {1'b0, link_crossing} + ORBIT_CROSSINGS - {1'b0, tdc_crossing};
    end
  end

  assign in_window = age <= WINDOW;
  assign check_ok  = link_valid & ~bad_format & in_window;

  logic        check_valid;
  logic        check_superlayer;
  logic [1:0]  check_layer;
  logic [6:0]  check_cell;
  logic [10:0] check_time;
  logic [11:0] check_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      malformed   <= 1'b0;
      window_miss <= 1'b0;
    end else begin
      check_valid <= check_ok;
      malformed   <= link_valid & bad_format;
      window_miss <= link_valid & ~bad_format & ~in_window;
    end
  end

  // Drift time is 32 * (38 - age) + tdc[4:0] once the window check passes.
  // The fields load with every word, so the check result drives only the
  // valid flag.
  always_ff @(posedge clk) begin
    if (link_valid) begin
      check_superlayer <= link_data[26];
      check_layer      <= link_data[25:24];
      check_cell       <= hit_cell;
      check_time       <= {REFERENCE - age[5:0], tdc[4:0]};
      check_crossing   <= link_crossing;
    end
  end

  // ==========================================================================
  // Realignment flush
  // ==========================================================================

  // The copy is 1 two cycles after a misplaced pulse. The check and scaling
  // stages then hold words taken up to the pulse and the link register the
  // first word taken after it, so the scaling and output stages load nothing
  // and the check stage loads as usual. The keep attribute stops synthesis
  // from merging the copies of the units.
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
  // Drift position, multiplier over two stages
  // ==========================================================================

  logic        scale_valid;
  logic        scale_superlayer;
  logic [1:0]  scale_layer;
  logic [6:0]  scale_cell;
  logic [15:0] scale_low;
  logic [15:0] scale_high;
  logic [11:0] scale_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= check_valid & ~flush;
    end
  end

  // Local copy of the drift velocity to keep the shared register off the
  // multiplier path. A write reaches the scaling one cycle later.
  logic [9:0] scale_vdrift;

  always_ff @(posedge clk) begin
    scale_vdrift <= cfg.vdrift;
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      scale_superlayer <= check_superlayer;
      scale_layer      <= check_layer;
      scale_cell       <= check_cell;
      scale_low        <= check_time * scale_vdrift[4:0];
      scale_high       <= check_time * scale_vdrift[9:5];
      scale_crossing   <= check_crossing;
    end
  end

  logic [14:0] scale_position;

  assign scale_position = 15'(({5'd0, scale_low} + {scale_high, 5'd0}) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid & ~flush;
    end
  end

  // The stamp counts every cycle, so the stamp of the port cycle is taken
  // two cycles after it, less 2, instead of being carried along.
  logic [6:0] stamp_behind;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      stamp_behind <= timebase.stamp - 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      out_superlayer <= scale_superlayer;
      out_layer      <= scale_layer;
      out_wire       <= {scale_cell, scale_layer[0]};
      out_position   <= scale_position;
      out_crossing   <= scale_crossing;
      out_stamp      <= stamp_behind;
    end
  end

  // Write lookahead for the hit buffer clock gates
  assign next_valid      = scale_valid;
  assign next_superlayer = scale_superlayer;

endmodule
