// ============================================================================
// mtf_timebase.sv
// Crossing and phase counters with bx_sync alignment
// ============================================================================

module mtf_timebase (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bx_sync,
  input  logic                clear_misplaced,
  input  logic                clear_missing,
  output mtf_pkg::timebase_t  timebase,
  output logic                sync_misplaced,
  output logic                sync_missing,
  output logic                realign,
  output logic [11:0]         store_crossing,
  output logic [11:0]         oldest_crossing,
  output logic                readout_phase,
  output logic [11:0]         output_crossing,
  output logic                window_wraps
);

  import mtf_pkg::*;

  // Offsets of the derived crossing counters
  localparam logic [11:0] LAST_CROSSING  = 12'(ORBIT_CROSSINGS - 1);
  localparam logic [11:0] OLDEST_ORIGIN  = 12'(ORBIT_CROSSINGS - (READOUT_DELAY - 1));
  localparam logic [11:0] OUTPUT_ORIGIN  = 12'(ORBIT_CROSSINGS - 83);

  function automatic logic [11:0] next_crossing(input logic [11:0] value);
    return (value == LAST_CROSSING) ? 12'd0 : value + 12'd1;
  endfunction

  logic [11:0] crossing;
  logic [1:0]  phase;
  logic        aligned;
  logic [6:0]  stamp;
  logic        at_origin;
  logic        crossing_ends;
  logic [11:0] crossing_next;

  assign at_origin     = (phase == 2'd0) && (crossing == 12'd0);
  assign crossing_ends = (phase == 2'd2);
  assign crossing_next = bx_sync       ? 12'd0 :
                         crossing_ends ? next_crossing(crossing) :
                                         crossing;

  // Phase and crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= 2'd0;
      crossing <= 12'd0;
      aligned  <= 1'b0;
      stamp    <= 7'd0;
    end else begin
      if (bx_sync) begin
        phase <= 2'd1;
      end else if (crossing_ends) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
      crossing <= crossing_next;
      aligned  <= aligned | bx_sync;
      stamp    <= stamp + 7'd1;
    end
  end

  // Derived counters
  // They run at fixed offsets from the crossing so that the store and the
  // output stage compare against registers instead of subtracting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_crossing <= OLDEST_ORIGIN;
      output_crossing <= OUTPUT_ORIGIN;
      window_wraps    <= 1'b1;
      readout_phase   <= 1'b1;
    end else begin
      if (bx_sync) begin
        oldest_crossing <= OLDEST_ORIGIN;
        output_crossing <= OUTPUT_ORIGIN;
      end else if (crossing_ends) begin
        oldest_crossing <= next_crossing(oldest_crossing);
        output_crossing <= next_crossing(output_crossing);
      end
      window_wraps  <= (crossing_next < 12'(READOUT_DELAY - 1));
      readout_phase <= crossing_ends & ~bx_sync;
    end
  end

  // Store copy of the crossing
  // The store compares every offered segment against the crossing, so it
  // gets its own register next to it. The keep attribute stops synthesis
  // from merging it back into the shared counter.
  (* keep *) logic [11:0] store_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_copy <= 12'd0;
    end else begin
      store_copy <= crossing_next;
    end
  end

  assign store_crossing = store_copy;

  // Sticky sync errors
  logic misplaced;

  assign misplaced = aligned & bx_sync & ~at_origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_misplaced <= 1'b0;
      sync_missing   <= 1'b0;
    end else begin
      if (misplaced) begin
        sync_misplaced <= 1'b1;
      end else if (clear_misplaced) begin
        sync_misplaced <= 1'b0;
      end
      if (aligned && !bx_sync && at_origin) begin
        sync_missing <= 1'b1;
      end else if (clear_missing) begin
        sync_missing <= 1'b0;
      end
    end
  end

  // Realignment strobe
  // It is 1 in the cycle after a misplaced pulse. The units register their
  // own copies of it, so their clears fan out from flops beside them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign <= 1'b0;
    end else begin
      realign <= misplaced;
    end
  end

  assign timebase.crossing = crossing;
  assign timebase.phase    = phase;
  assign timebase.aligned  = aligned;
  assign timebase.stamp    = stamp;

endmodule
