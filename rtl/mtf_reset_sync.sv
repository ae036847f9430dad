// ============================================================================
// mtf_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module mtf_reset_sync #(
  parameter bit ASYNCHRONOUS_ASSERTION = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  if (ASYNCHRONOUS_ASSERTION) begin : g_asynchronous
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end else begin : g_synchronous
    // The port is sampled as data, so the reset changes only just after a
    // clock edge, when asserted as when released, and no register of the
    // domain sees its inputs switch between edges.
    always_ff @(posedge clk) begin
      first_stage  <= rst_in_n;
      second_stage <= first_stage;
    end
  end

  // In test mode the port drives the reset, so shifted data cannot reset
  // the chains.
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
