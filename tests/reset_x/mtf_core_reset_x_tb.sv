// ============================================================================
// mtf_core_reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module mtf_core_reset_x_tb;

  localparam real CORE_PERIOD   = 8.316;
  localparam real APB_PERIOD    = 20.0;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  ACCESS_CYCLES = 64;

  logic [31:0] hit0_data;
  logic        hit0_valid;
  logic [31:0] hit1_data;
  logic        hit1_valid;
  logic [31:0] hit2_data;
  logic        hit2_valid;
  logic [31:0] hit3_data;
  logic        hit3_valid;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic        clk_core;
  logic        clk_apb;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        bx_sync;
  logic [15:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mtf_core dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The clocks start at different offsets, so their edges never line up.
  initial begin
    clk_core = 1'b0;
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #3.7;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Each domain's outputs are sampled on the falling edge of its clock, once
  // its reset has been asserted for SETTLE_CYCLES cycles.
  logic core_watch;
  logic apb_watch;
  int   core_samples;
  int   apb_samples;
  int   unknown_samples;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("reset_x: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_watch) begin
      core_samples++;
      report_unknown("trk_valid", trk_valid);
      for (int i = 0; i < 7; i++) begin
        report_unknown($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
    end
  end

  always @(negedge clk_apb) begin
    if (apb_watch) begin
      apb_samples++;
      report_unknown("apb_ready", apb_ready);
      report_unknown("apb_slverr", apb_slverr);
      report_unknown("scan_out[7]", scan_out[7]);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Idle inputs
  initial begin
    hit0_data  = '0;
    hit0_valid = 1'b0;
    hit1_data  = '0;
    hit1_valid = 1'b0;
    hit2_data  = '0;
    hit2_valid = 1'b0;
    hit3_data  = '0;
    hit3_valid = 1'b0;
    bx_sync    = 1'b0;
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // The resets are asserted from the start, with every flop unknown and the
  // clocks running, and released apart, each after more than its minimum of
  // 200 ns.
  // The core reset synchronizer has no clear, and Icarus runs the first
  // clk_core edge with its unknown output as if the reset were released, so
  // a register without reset would look cleared. Test mode therefore holds
  // the port on the core's clears until the synchronizer holds the reset.
  initial begin
    core_watch = 1'b0;
    apb_watch  = 1'b0;
    test_mode  = 1'b1;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        test_mode  = 1'b0;
        core_watch = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_apb);
        apb_watch = 1'b1;
      end
    join
    #250.0;
    rst_core_n = 1'b1;
    #67.9;
    rst_apb_n = 1'b1;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] id_value;
  logic        id_error;
  logic        id_done;
  int          id_wait;

  initial begin
    core_samples    = 0;
    apb_samples     = 0;
    unknown_samples = 0;
    id_value        = 'x;
    id_error        = 1'bx;
    id_done         = 1'b0;
    id_wait         = 0;

    wait (rst_core_n === 1'b1 && rst_apb_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // One register read shows that the outputs are live, not stuck
    @(posedge clk_apb);
    #1.0;
    apb_addr  = 16'h0000;
    apb_write = 1'b0;
    apb_sel   = 1'b1;
    @(posedge clk_apb);
    #1.0;
    apb_enable = 1'b1;
    do begin
      @(posedge clk_apb);
      id_wait++;
    end while (apb_ready !== 1'b1 && id_wait < ACCESS_CYCLES);
    id_done  = apb_ready === 1'b1;
    id_value = apb_rdata;
    id_error = apb_slverr;
    #1.0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    repeat (IDLE_CYCLES / 4) @(posedge clk_apb);

    $display("reset_x: %0d core samples, %0d APB samples, ID read 0x%08h in %0d APB cycles",
             core_samples, apb_samples, id_value, id_wait);
    if (unknown_samples > 0) begin
      $display("FAIL reset_x: %0d unknown control output samples after reset", unknown_samples);
    end else if (core_samples < IDLE_CYCLES || apb_samples < IDLE_CYCLES / 4) begin
      $display("FAIL reset_x: too few samples (%0d core, %0d APB)", core_samples, apb_samples);
    end else if (!id_done) begin
      $display("FAIL reset_x: ID read got no apb_ready within %0d APB cycles", ACCESS_CYCLES);
    end else if (id_error !== 1'b0 || id_value !== 32'h4D544602) begin
      $display("FAIL reset_x: ID read returned 0x%08h with apb_slverr %b", id_value, id_error);
    end else begin
      $display("PASS reset_x: 0 unknown samples of trk_valid, apb_ready, apb_slverr, scan_out in %0d core and %0d APB cycles",
               core_samples, apb_samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("FAIL reset_x: time-out");
    $finish;
  end

endmodule
