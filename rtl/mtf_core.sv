// ============================================================================
// mtf_core.sv
// Muon segment and track finder, top level
// ============================================================================

module mtf_core #(
  parameter int FIT_UNITS = 4
) (
  input  logic [31:0] hit0_data,
  input  logic        hit0_valid,
  input  logic [31:0] hit1_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit2_data,
  input  logic        hit2_valid,
  input  logic [31:0] hit3_data,
  input  logic        hit3_valid,
  output logic [63:0] trk_data,
  output logic        trk_valid,
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic        bx_sync,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import mtf_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  // The core reset is asserted at a clock edge too, so that a reset during
  // a table write or an APB answer changes no register between edges.
  mtf_reset_sync #(.ASYNCHRONOUS_ASSERTION(1'b0)) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mtf_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // ==========================================================================
  // Timebase
  // ==========================================================================

  timebase_t   timebase;
  logic        sync_misplaced;
  logic        sync_missing;
  logic        realign;
  logic        clear_misplaced;
  logic        clear_missing;
  logic [11:0] store_crossing;
  logic [11:0] oldest_crossing;
  logic        readout_phase;
  logic [11:0] output_crossing;
  logic        window_wraps;

  mtf_timebase u_timebase (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bx_sync          (bx_sync),
    .clear_misplaced  (clear_misplaced),
    .clear_missing    (clear_missing),
    .timebase         (timebase),
    .sync_misplaced   (sync_misplaced),
    .sync_missing     (sync_missing),
    .realign          (realign),
    .store_crossing   (store_crossing),
    .oldest_crossing  (oldest_crossing),
    .readout_phase    (readout_phase),
    .output_crossing  (output_crossing),
    .window_wraps     (window_wraps)
  );

  // ==========================================================================
  // Front end: drift, hit buffers, builders, dispatch, fit
  // ==========================================================================

  config_t                   cfg;
  logic [FIT_UNITS-1:0]      segment_valid;
  segment_t [FIT_UNITS-1:0]  segment;
  logic [2:0]                malformed_count;
  logic [2:0]                window_count;
  logic [2:0]                buffer_full_count;
  logic [2:0]                queue_full_count;
  logic [2:0]                fit_reject_count;
  logic [3:0]                deadline_count;
  logic                      fit_issued_event;

  mtf_frontend #(.FIT_UNITS(FIT_UNITS)) u_frontend (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .realign           (realign),
    .hit_data          ({hit3_data, hit2_data, hit1_data, hit0_data}),
    .hit_valid         ({hit3_valid, hit2_valid, hit1_valid, hit0_valid}),
    .timebase          (timebase),
    .cfg               (cfg),
    .segment_valid     (segment_valid),
    .segment           (segment),
    .malformed_count   (malformed_count),
    .window_count      (window_count),
    .buffer_full_count (buffer_full_count),
    .queue_full_count  (queue_full_count),
    .fit_reject_count  (fit_reject_count),
    .deadline_count    (deadline_count),
    .fit_issued_event  (fit_issued_event)
  );

  // ==========================================================================
  // Segment store
  // ==========================================================================

  logic [3:0]                station_busy;
  logic                      readout_busy;
  station_segment_t [3:0]    station_segment;
  logic [4:0]                store_drop_count;

  mtf_segstore #(.FIT_UNITS(FIT_UNITS)) u_segstore (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .realign          (realign),
    .crossing         (store_crossing),
    .oldest_crossing  (oldest_crossing),
    .window_wraps     (window_wraps),
    .readout_phase    (readout_phase),
    .segment_valid    (segment_valid),
    .segment          (segment),
    .station_busy     (station_busy),
    .readout_busy     (readout_busy),
    .station_segment  (station_segment),
    .drop_count       (store_drop_count)
  );

  // ==========================================================================
  // Linker and momentum
  // ==========================================================================

  logic [3:0]               table_gate;
  logic                     table_enable;
  logic                     table_momentum;
  logic [1:0]               table_station;
  logic                     table_write;
  logic [8:0]               table_address;
  logic [31:0]              table_data;
  logic [31:0]              table_read_data;
  logic [1:0]               track_strobe;
  logic                     entry_strobe;
  logic [7:0]               track_valid;
  logic [7:0][3:0]          track_mask;
  logic [7:0][3:0]          track_index;
  logic [7:0][18:0]         track_position;
  logic [7:0][12:0]         track_slope;
  logic [3:0]               second_present;
  logic [3:0][31:0]         momentum_data;
  logic                     track_event;

  mtf_linker u_linker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .station_segment (station_segment),
    .station_busy    (station_busy),
    .readout_busy    (readout_busy),
    .table_gate      (table_gate),
    .table_enable    (table_enable),
    .table_momentum  (table_momentum),
    .table_station   (table_station),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_read_data (table_read_data),
    .track_strobe    (track_strobe),
    .entry_strobe    (entry_strobe),
    .track_valid     (track_valid),
    .track_mask      (track_mask),
    .track_index     (track_index),
    .track_position  (track_position),
    .track_slope     (track_slope),
    .second_present  (second_present),
    .momentum_data   (momentum_data)
  );

  mtf_momentum u_momentum (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .aligned         (timebase.aligned),
    .phase           (timebase.phase),
    .output_crossing (output_crossing),
    .track_strobe    (track_strobe),
    .entry_strobe    (entry_strobe),
    .track_valid     (track_valid),
    .track_mask      (track_mask),
    .track_index     (track_index),
    .track_position  (track_position),
    .track_slope     (track_slope),
    .second_present  (second_present),
    .momentum_data   (momentum_data),
    .trk_valid       (trk_valid),
    .trk_data        (trk_data),
    .track_event     (track_event)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  mtf_apb u_apb (
    .clk             (clk_apb),
    .rst_n           (apb_rst_n),
    .core_reset_n    (core_rst_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  mtf_regfile u_regfile (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .phase             (timebase.phase),
    .aligned           (timebase.aligned),
    .sync_misplaced    (sync_misplaced),
    .sync_missing      (sync_missing),
    .clear_misplaced   (clear_misplaced),
    .clear_missing     (clear_missing),
    .cfg               (cfg),
    .malformed_count   (malformed_count),
    .window_count      (window_count),
    .buffer_full_count (buffer_full_count),
    .queue_full_count  (queue_full_count),
    .deadline_count    (deadline_count),
    .fit_reject_count  (fit_reject_count),
    .store_drop_count  (store_drop_count),
    .track_event       (track_event),
    .fit_issued_event  (fit_issued_event),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .table_gate        (table_gate),
    .table_enable      (table_enable),
    .table_momentum    (table_momentum),
    .table_station     (table_station),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .table_read_data   (table_read_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, so the ports are tied here
  assign scan_out = 8'd0;

endmodule
