// ============================================================================
// sg13g2_slgcp_1.v
// Scan clock gate model for netlist simulation
// ============================================================================

// Yosys builds no model of this cell from the Liberty view, since its
// function is a state table. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
