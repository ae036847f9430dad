// ============================================================================
// mtf_sync.sv
// Two-stage bit synchronizer
// ============================================================================

module mtf_sync #(
  parameter bit CLEARED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  if (CLEARED) begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= 1'b0;
        q           <= 1'b0;
      end else begin
        first_stage <= d;
        q           <= first_stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
