// ============================================================================
// mtf_core_scan_shift_tb.sv
// Shift a 0011 pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module mtf_core_scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  PATTERN_BITS = 8;
  localparam int  TAIL_CYCLES  = 12;

  logic [31:0] hit0_data;
  logic        hit0_valid;
  logic [31:0] hit1_data;
  logic        hit1_valid;
  logic [31:0] hit2_data;
  logic        hit2_valid;
  logic [31:0] hit3_data;
  logic        hit3_valid;
  wire  [63:0] trk_data;
  wire         trk_valid;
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
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  mtf_core dut (.*);

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int value;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      invert[i] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        length[i] = value;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        invert[i] = value;
      end
      if (length[i] < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain is first flushed with zeros for its own length, then takes
  // 0011 twice followed by zeros. scan_in is driven and scan_out sampled on
  // the falling edge, so cycle k sees the bit shifted in at cycle k - length.
  function automatic logic shift_bit(input int chain, input int cycle);
    int offset;
    offset = cycle - length[chain];
    if (offset >= 0 && offset < PATTERN_BITS) begin
      return offset % 4 >= 2;
    end
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed;

  initial begin
    clk_core   = 1'b0;
    clk_apb    = 1'b0;
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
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
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      compared[i]   = 0;
    end
    #1.0;

    for (int cycle = 0; cycle < 2 * longest + PATTERN_BITS + TAIL_CYCLES; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = shift_bit(i, cycle);
      end
      #(SHIFT_PERIOD / 2 - 1.0);

      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle < 2 * length[i] + PATTERN_BITS + TAIL_CYCLES) begin
          compared[i]++;
          if (scan_out[i] !== (shift_bit(i, cycle - length[i]) ^ invert[i][0])) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b",
                       i, cycle, scan_out[i], shift_bit(i, cycle - length[i]) ^ invert[i][0]);
            end
          end
        end
      end
      #1.0;
      clk_core = 1'b1;
      clk_apb  = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
      clk_apb  = 1'b0;
    end

    // Verdict
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %0d length %0d, %0d bits compared, %0d wrong",
               i, length[i], compared[i], mismatches[i]);
      if (mismatches[i] > 0 || compared[i] < length[i] + PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains did not shift 0011 in their length", failed, CHAINS);
    end else begin
      $display("PASS scan_shift: 0011 through all %0d chains in exactly their lengths (longest %0d)",
               CHAINS, longest);
    end
    $finish;
  end

endmodule
