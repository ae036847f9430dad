// ============================================================================
// mtf_sram_512x32.sv
// Wrapper of the 512x32 single-port SRAM macro
// ============================================================================

module mtf_sram_512x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_strobe;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_data;

  // Pin registers
  // A synchronous reset keeps address and enables coherent when the core
  // reset arrives during a write, so no other word can be disturbed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_strobe   <= 1'b0;
      address       <= 9'd0;
      write_data    <= 32'd0;
    end else begin
      memory_enable <= read_enable | access_enable;
      write_enable  <= access_enable & access_write;
      read_strobe   <= read_enable | (access_enable & ~access_write);
      if (access_enable) begin
        address <= access_address;
      end else if (read_enable) begin
        address <= read_address;
      end
      if (access_enable && access_write) begin
        write_data <= access_data;
      end
    end
  end

  // Read capture, straight from the macro outputs
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable & ~scan_en),
    .A_WEN       (write_enable),
    .A_REN       (read_strobe),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
