// ============================================================================
// mtf_core_reset_race_asynchronous.sv
// Core reset synchronizer set back to asynchronous assertion
// ============================================================================

module mtf_core_reset_race_asynchronous;

  defparam mtf_core_reset_race_tb.dut.u_core_reset.ASYNCHRONOUS_ASSERTION = 1'b1;

endmodule
