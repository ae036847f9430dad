// ============================================================================
// mtf_linker.sv
// Station segment linker with window and momentum tables
// ============================================================================

module mtf_linker (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  mtf_pkg::station_segment_t [3:0]  station_segment,
  input  logic [3:0]                       station_busy,
  input  logic                             readout_busy,
  input  logic [3:0]                       table_gate,
  input  logic                             table_enable,
  input  logic                             table_momentum,
  input  logic [1:0]                       table_station,
  input  logic                             table_write,
  input  logic [8:0]                       table_address,
  input  logic [31:0]                      table_data,
  output logic [31:0]                      table_read_data,
  output logic [1:0]                       track_strobe,
  output logic                             entry_strobe,
  output logic [7:0]                       track_valid,
  output logic [7:0][3:0]                  track_mask,
  output logic [7:0][3:0]                  track_index,
  output logic [7:0][18:0]                 track_position,
  output logic [7:0][12:0]                 track_slope,
  output logic [3:0]                       second_present,
  output logic [3:0][31:0]                 momentum_data
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Bit k is active k + 1 cycles after the store has read out a crossing
  // with at least one segment. Bits 0 and 1 present station segments 0 and 1.
  logic [7:0] schedule;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule <= '0;
    end else if (readout_busy || (schedule != 8'd0)) begin
      schedule <= {schedule[6:0], readout_busy};
    end
  end

  assign entry_strobe = schedule[2];
  assign track_strobe = schedule[7:6];

  // ==========================================================================
  // Station segments of the crossing
  // ==========================================================================

  // Numbered 2 * station + index
  logic [7:0]       held_valid;
  logic [7:0][18:0] held_position;
  logic [7:0][14:0] held_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid    <= '0;
      held_position <= '0;
      held_slope    <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (schedule[n%2]) begin
          held_valid[n] <= station_segment[n/2].valid;
          if (station_segment[n/2].valid) begin
            held_position[n] <= station_segment[n/2].position;
            held_slope[n]    <= station_segment[n/2].slope;
          end
        end
      end
    end
  end

  // Segment 0 of the next crossing overwrites its held entries before the
  // second match, so the bins of segment 0 are copied.
  logic [7:0]       bin_present;
  logic [7:0][4:0]  bin_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_present  <= '0;
      bin_position <= '0;
    end else if (schedule[2]) begin
      bin_present <= held_valid;
      for (int n = 0; n < 8; n++) begin
        bin_position[n] <= 5'(held_position[n] >> 14);
      end
    end
  end

  // ==========================================================================
  // Window addresses, phases 0 and 1
  // ==========================================================================

  logic [3:0]       window_read;
  logic [3:0][8:0]  window_address;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic signed [5:0] slope_bin_raw;
      logic [3:0]        slope_bin;
      slope_bin_raw     = 6'(signed'(station_segment[s].slope[14:10])) + 6'sd8;
      slope_bin         = slope_bin_raw[5] ? 4'd0 : slope_bin_raw[4] ? 4'd15 : slope_bin_raw[3:0];
      window_read[s]    = (schedule[0] | schedule[1]) & station_segment[s].valid;
      window_address[s] = {slope_bin, station_segment[s].position[18:14]};
    end
  end

  // ==========================================================================
  // Lane clock gates
  // ==========================================================================

  // Pins and gate enables take a fully synchronous reset, so the reset is
  // registered once more here before it reaches them. The gates stand open
  // while it is held, so the pin registers behind them are clocked into
  // their reset state.
  logic            memory_reset_n;
  logic [3:0]      gate_open;
  logic [3:0]      lane_clk;
  logic [3:0][2:0] gate_remaining;
  logic [3:0]      lane_reset_n;

  always_ff @(posedge clk) begin
    memory_reset_n <= rst_n;
  end

  // Each lane takes its own copy for the pins of its two SRAMs, so that no
  // single register drives every pin register. The keep attribute stops
  // synthesis from merging the copies.
  for (genvar s = 0; s < 4; s++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset_n[s] <= rst_n;
    end
  end

  // A lane works from the cycle after its station is found busy for seven
  // edges: two window reads, two momentum reads and their captures.
  always_ff @(posedge clk) begin
    if (!memory_reset_n) begin
      gate_open      <= '1;
      gate_remaining <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        gate_open[s] <= station_busy[s] | (gate_remaining[s] != 3'd0) | table_gate[s];
        if (station_busy[s]) begin
          gate_remaining[s] <= 3'd6;
        end else if (gate_remaining[s] != 3'd0) begin
          gate_remaining[s] <= gate_remaining[s] - 3'd1;
        end
      end
    end
  end

  mtf_clock_gate u_lane_gate0 (.clk(clk), .enable(gate_open[0]), .test_enable(scan_en), .gated_clk(lane_clk[0]));
  mtf_clock_gate u_lane_gate1 (.clk(clk), .enable(gate_open[1]), .test_enable(scan_en), .gated_clk(lane_clk[1]));
  mtf_clock_gate u_lane_gate2 (.clk(clk), .enable(gate_open[2]), .test_enable(scan_en), .gated_clk(lane_clk[2]));
  mtf_clock_gate u_lane_gate3 (.clk(clk), .enable(gate_open[3]), .test_enable(scan_en), .gated_clk(lane_clk[3]));

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0][31:0] window_data;
  logic [3:0]       momentum_read;
  logic [3:0][8:0]  momentum_address;
  logic [3:0]       track_found;

  for (genvar s = 0; s < 4; s++) begin : g_lane
    mtf_linker_lane #(.STATION(s)) u_lane (
      .clk              (lane_clk[s]),
      .rst_n            (rst_n),
      .bend_schedule    (schedule[2]),
      .match_schedule   (schedule[4:3]),
      .held_position    (held_position),
      .held_slope       (held_slope),
      .bin_present      (bin_present),
      .bin_position     (bin_position),
      .window_data      (window_data[s]),
      .momentum_read    (momentum_read[s]),
      .momentum_address (momentum_address[s]),
      .track_found      (track_found[s]),
      .track_mask       (track_mask[2*s+1:2*s]),
      .track_index      (track_index[2*s+1:2*s]),
      .track_position   (track_position[2*s+1:2*s]),
      .track_slope      (track_slope[2*s+1:2*s])
    );
  end

  // ==========================================================================
  // Track flags
  // ==========================================================================

  // The flags run on the free clock and are written at both matches of every
  // crossing with segments. A lane whose gate stays closed for a crossing
  // would otherwise still show the track of its last busy crossing.
  logic [7:0] track_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_flag <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (schedule[3 + n % 2]) begin
          track_flag[n] <= track_found[n/2];
        end
      end
    end
  end

  assign track_valid = track_flag;

  // Bit t is set when station t has segment 1. It loads with the flags of
  // segment 1, so it stays in step with the tracks of its crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_present <= '0;
    end else if (schedule[4]) begin
      for (int t = 0; t < 4; t++) begin
        second_present[t] <= bin_present[2*t+1];
      end
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [3:0] window_access;
  logic [3:0] momentum_access;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      window_access[s]   = table_enable && !table_momentum && (table_station == 2'(s));
      momentum_access[s] = table_enable && table_momentum && (table_station == 2'(s));
    end
  end

  assign table_read_data = table_momentum ? momentum_data[table_station] : window_data[table_station];

  mtf_sram_512x32 u_window_ram0 (
    .clk            (lane_clk[0]),
    .reset_n        (lane_reset_n[0]),
    .scan_en        (scan_en),
    .read_enable    (window_read[0]),
    .read_address   (window_address[0]),
    .access_enable  (window_access[0]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (window_data[0])
  );

  mtf_sram_512x32 u_window_ram1 (
    .clk            (lane_clk[1]),
    .reset_n        (lane_reset_n[1]),
    .scan_en        (scan_en),
    .read_enable    (window_read[1]),
    .read_address   (window_address[1]),
    .access_enable  (window_access[1]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (window_data[1])
  );

  mtf_sram_512x32 u_window_ram2 (
    .clk            (lane_clk[2]),
    .reset_n        (lane_reset_n[2]),
    .scan_en        (scan_en),
    .read_enable    (window_read[2]),
    .read_address   (window_address[2]),
    .access_enable  (window_access[2]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (window_data[2])
  );

  mtf_sram_512x32 u_window_ram3 (
    .clk            (lane_clk[3]),
    .reset_n        (lane_reset_n[3]),
    .scan_en        (scan_en),
    .read_enable    (window_read[3]),
    .read_address   (window_address[3]),
    .access_enable  (window_access[3]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (window_data[3])
  );

  mtf_sram_512x32 u_momentum_ram0 (
    .clk            (lane_clk[0]),
    .reset_n        (lane_reset_n[0]),
    .scan_en        (scan_en),
    .read_enable    (momentum_read[0]),
    .read_address   (momentum_address[0]),
    .access_enable  (momentum_access[0]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (momentum_data[0])
  );

  mtf_sram_512x32 u_momentum_ram1 (
    .clk            (lane_clk[1]),
    .reset_n        (lane_reset_n[1]),
    .scan_en        (scan_en),
    .read_enable    (momentum_read[1]),
    .read_address   (momentum_address[1]),
    .access_enable  (momentum_access[1]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (momentum_data[1])
  );

  mtf_sram_512x32 u_momentum_ram2 (
    .clk            (lane_clk[2]),
    .reset_n        (lane_reset_n[2]),
    .scan_en        (scan_en),
    .read_enable    (momentum_read[2]),
    .read_address   (momentum_address[2]),
    .access_enable  (momentum_access[2]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (momentum_data[2])
  );

  mtf_sram_512x32 u_momentum_ram3 (
    .clk            (lane_clk[3]),
    .reset_n        (lane_reset_n[3]),
    .scan_en        (scan_en),
    .read_enable    (momentum_read[3]),
    .read_address   (momentum_address[3]),
    .access_enable  (momentum_access[3]),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (table_data),
    .read_data      (momentum_data[3])
  );

endmodule
