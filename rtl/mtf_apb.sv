// ============================================================================
// mtf_apb.sv
// APB3 slave and request side of the clock crossing
// ============================================================================

module mtf_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_running;
  logic acknowledge_seen;

  // Core state, without reset
  // The core reset is synchronized as data, so core_running changes only at
  // an APB edge and never switches the inputs of the registers below inside
  // their setup window. The APB reset leaves it as it is, so an access in
  // the first cycle after that reset sees the core correctly.
  mtf_sync #(.CLEARED(1'b0)) u_core_running (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_running)
  );

  mtf_sync u_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // ==========================================================================
  // Launch
  // ==========================================================================

  logic draining;
  logic ready;
  logic pending;
  logic launch;
  logic refuse;

  assign pending = apb_sel & apb_enable & ~ready & ~request & ~draining & ~acknowledge_seen;
  assign launch  = pending & core_running;
  assign refuse  = pending & ~core_running;

  // Held access, no reset
  // These registers change only at a launch, so the core can copy them at
  // any time while the request stands, whichever reset has acted.
  always_ff @(posedge clk) begin
    if (launch) begin
      request_address <= apb_addr;
      request_write   <= apb_write;
      request_data    <= apb_wdata;
    end
  end

  // ==========================================================================
  // Handshake and completion
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request    <= 1'b0;
      draining   <= 1'b0;
      ready      <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      ready <= 1'b0;
      if (launch) begin
        request <= 1'b1;
      end
      if (refuse) begin
        ready      <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
      end
      if (request && !core_running) begin
        request    <= 1'b0;
        draining   <= 1'b1;
        ready      <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
      end else if (request && acknowledge_seen) begin
        request    <= 1'b0;
        draining   <= 1'b1;
        ready      <= 1'b1;
        apb_slverr <= response_error;
        apb_rdata  <= response_data;
      end
      if (draining && !acknowledge_seen) begin
        draining <= 1'b0;
      end
    end
  end

  assign apb_ready = ready;

endmodule
