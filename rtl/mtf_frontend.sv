// ============================================================================
// mtf_frontend.sv
// Hit links to superlayer segments
// ============================================================================

module mtf_frontend #(
  parameter int FIT_UNITS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              realign,
  input  logic [3:0][31:0]                  hit_data,
  input  logic [3:0]                        hit_valid,
  input  mtf_pkg::timebase_t                timebase,
  input  mtf_pkg::config_t                  cfg,
  output logic [FIT_UNITS-1:0]              segment_valid,
  output mtf_pkg::segment_t [FIT_UNITS-1:0] segment,
  output logic [2:0]                        malformed_count,
  output logic [2:0]                        window_count,
  output logic [2:0]                        buffer_full_count,
  output logic [2:0]                        queue_full_count,
  output logic [2:0]                        fit_reject_count,
  output logic [3:0]                        deadline_count,
  output logic                              fit_issued_event
);

  localparam int STATIONS    = mtf_pkg::STATIONS;
  localparam int SUPERLAYERS = mtf_pkg::SUPERLAYERS;

  // ==========================================================================
  // Drift units
  // ==========================================================================

  logic [STATIONS-1:0]        next_valid;
  logic [STATIONS-1:0]        next_superlayer;
  logic [STATIONS-1:0]        drift_valid;
  logic [STATIONS-1:0]        drift_superlayer;
  logic [1:0]                 drift_layer    [STATIONS];
  logic [7:0]                 drift_wire     [STATIONS];
  logic [14:0]                drift_position [STATIONS];
  logic [11:0]                drift_crossing [STATIONS];
  logic [6:0]                 drift_stamp    [STATIONS];
  logic [STATIONS-1:0]        malformed;
  logic [STATIONS-1:0]        window_miss;

  for (genvar s = 0; s < STATIONS; s++) begin : g_drift
    mtf_drift u_drift (
      .clk             (clk),
      .rst_n           (rst_n),
      .realign         (realign),
      .hit_data        (hit_data[s]),
      .hit_valid       (hit_valid[s]),
      .timebase        (timebase),
      .cfg             (cfg),
      .next_valid      (next_valid[s]),
      .next_superlayer (next_superlayer[s]),
      .out_valid       (drift_valid[s]),
      .out_superlayer  (drift_superlayer[s]),
      .out_layer       (drift_layer[s]),
      .out_wire        (drift_wire[s]),
      .out_position    (drift_position[s]),
      .out_crossing    (drift_crossing[s]),
      .out_stamp       (drift_stamp[s]),
      .malformed       (malformed[s]),
      .window_miss     (window_miss[s])
    );
  end

  // ==========================================================================
  // Hit buffers, two a station
  // ==========================================================================

  logic [SUPERLAYERS-1:0]     full_drop;
  logic [SUPERLAYERS-1:0]     anchor_next;
  logic [SUPERLAYERS-1:0]     anchor_valid;
  logic [SUPERLAYERS-1:0][1:0]  anchor_layer;
  logic [SUPERLAYERS-1:0][7:0]  anchor_wire;
  logic [SUPERLAYERS-1:0][14:0] anchor_position;
  logic [SUPERLAYERS-1:0][11:0] anchor_crossing;
  logic [SUPERLAYERS-1:0]            form;
  logic [SUPERLAYERS-1:0][3:0]       found;
  logic [SUPERLAYERS-1:0][3:0][14:0] read_position;
  logic [SUPERLAYERS-1:0][3:0][2:0]  read_wire;
  logic [SUPERLAYERS-1:0][3:0][5:0]  read_crossing;

  for (genvar b = 0; b < SUPERLAYERS; b++) begin : g_hitbuf
    mtf_hitbuf #(
      .SUPERLAYER (1'(b % 2))
    ) u_hitbuf (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .realign         (realign),
      .stamp           (timebase.stamp),
      .next_valid      (next_valid[b / 2]),
      .next_superlayer (next_superlayer[b / 2]),
      .write_valid      (drift_valid[b / 2]),
      .write_superlayer (drift_superlayer[b / 2]),
      .write_layer      (drift_layer[b / 2]),
      .write_wire       (drift_wire[b / 2]),
      .write_position   (drift_position[b / 2]),
      .write_crossing   (drift_crossing[b / 2]),
      .write_stamp      (drift_stamp[b / 2]),
      .full_drop       (full_drop[b]),
      .anchor_next     (anchor_next[b]),
      .anchor_valid    (anchor_valid[b]),
      .anchor_layer    (anchor_layer[b]),
      .anchor_wire     (anchor_wire[b]),
      .anchor_position (anchor_position[b]),
      .anchor_crossing (anchor_crossing[b]),
      .form            (form[b]),
      .found           (found[b]),
      .read_position   (read_position[b]),
      .read_wire       (read_wire[b]),
      .read_crossing   (read_crossing[b])
    );
  end

  // ==========================================================================
  // Candidate builders
  // ==========================================================================

  logic [STATIONS-1:0]                 builder_valid;
  mtf_pkg::candidate_t [STATIONS-1:0]  builder_head;
  logic [STATIONS-1:0]                 builder_expired;
  logic [STATIONS-1:0]                 builder_pop;
  logic [STATIONS-1:0]                 queue_full;

  for (genvar s = 0; s < STATIONS; s++) begin : g_build
    mtf_candbuild #(
      .STATION (2'(s))
    ) u_build (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .realign         (realign),
      .stamp           (timebase.stamp),
      .vdrift          (cfg.vdrift),
      .anchor_next     (anchor_next[2 * s +: 2]),
      .anchor_valid    (anchor_valid[2 * s +: 2]),
      .anchor_layer    (anchor_layer[2 * s +: 2]),
      .anchor_wire     (anchor_wire[2 * s +: 2]),
      .anchor_position (anchor_position[2 * s +: 2]),
      .anchor_crossing (anchor_crossing[2 * s +: 2]),
      .form            (form[2 * s +: 2]),
      .found           (found[2 * s +: 2]),
      .read_position   (read_position[2 * s +: 2]),
      .read_wire       (read_wire[2 * s +: 2]),
      .read_crossing   (read_crossing[2 * s +: 2]),
      .head_valid      (builder_valid[s]),
      .head            (builder_head[s]),
      .head_expired    (builder_expired[s]),
      .pop             (builder_pop[s]),
      .queue_full      (queue_full[s])
    );
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [FIT_UNITS-1:0] issue;
  logic [FIT_UNITS-1:0] bus_valid;
  mtf_pkg::candidate_t  bus_candidate;
  logic [3:0]           deadline_drop;

  mtf_dispatch #(
    .FIT_UNITS (FIT_UNITS)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .realign         (realign),
    .stamp           (timebase.stamp),
    .builder_valid   (builder_valid),
    .builder_head    (builder_head),
    .builder_expired (builder_expired),
    .builder_pop     (builder_pop),
    .issue           (issue),
    .bus_valid       (bus_valid),
    .bus_candidate   (bus_candidate),
    .deadline_count  (deadline_drop)
  );

  // ==========================================================================
  // Fit units
  // ==========================================================================

  logic [FIT_UNITS-1:0] fit_reject;

  for (genvar u = 0; u < FIT_UNITS; u++) begin : g_fit
    mtf_fit u_fit (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .realign       (realign),
      .cfg           (cfg),
      .issue         (issue[u]),
      .bus_valid     (bus_valid[u]),
      .bus_candidate (bus_candidate),
      .segment_valid (segment_valid[u]),
      .segment       (segment[u]),
      .fit_reject    (fit_reject[u])
    );
  end

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  function automatic logic [2:0] ones(input logic [7:0] events);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(events[i]);
    end
    return total[2:0];
  endfunction

  // Events in the cycle of the realignment strobe and the next belong to work
  // that the units drop, so they are not counted. Malformed and window counts
  // stay, since they belong to the port cycles of their words. The keep
  // attribute stops synthesis from merging this copy with those of the units.
  logic flush;
  logic dropped;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= realign;
    end
  end

  assign dropped = realign | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count   <= '0;
      window_count      <= '0;
      buffer_full_count <= '0;
      queue_full_count  <= '0;
      fit_reject_count  <= '0;
      deadline_count    <= '0;
      fit_issued_event  <= 1'b0;
    end else begin
      malformed_count   <= ones(8'(malformed));
      window_count      <= ones(8'(window_miss));
      buffer_full_count <= dropped ? '0 : ones(full_drop);
      queue_full_count  <= dropped ? '0 : ones(8'(queue_full));
      fit_reject_count  <= dropped ? '0 : ones(8'(fit_reject));
      deadline_count    <= dropped ? '0 : deadline_drop;
      fit_issued_event  <= ~dropped & (|issue);
    end
  end

endmodule
