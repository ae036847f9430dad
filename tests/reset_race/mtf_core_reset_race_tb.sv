// ============================================================================
// mtf_core_reset_race_tb.sv
// One run of the core reset race simulation
// ============================================================================

`timescale 1ns / 1ps

module mtf_core_reset_race_tb;

  localparam real CORE_PERIOD   = 8.316;
  localparam real APB_PERIOD    = 20.0;
  localparam real CORE_RELEASE  = 250.0;
  localparam real APB_RELEASE   = 317.9;
  localparam real SAMPLE_START  = 380.0;
  localparam real ACCESS_START  = 400.0;
  localparam real RUN_END       = 1000.0;
  localparam real DRIVE_SKEW    = 1.0;
  localparam int  ACCESS_CYCLES = 64;
  localparam int  TABLES        = 8;
  localparam int  WORDS         = 512;
  localparam int  WRONG_SHOWN   = 8;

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
  // Run options
  // ==========================================================================

  int          log;
  string       log_name;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  longint      fall_ps;
  longint      core_release_ps;
  longint      apb_release_ps;
  longint      deposit_ps;
  bit          options_read;

  function automatic longint ps_now();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic real ns(input longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  // Every word starts distinct, so a stray write shows wherever it lands
  function automatic logic [31:0] pattern(input int table_number, input int word);
    return 32'h9E3779B9 * 32'(1 + word + WORDS * table_number);
  endfunction

  function automatic logic [31:0] memory_word(input int table_number, input int word);
    case (table_number)
      0:       return dut.u_linker.u_window_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1:       return dut.u_linker.u_window_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2:       return dut.u_linker.u_window_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3:       return dut.u_linker.u_window_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      4:       return dut.u_linker.u_momentum_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      5:       return dut.u_linker.u_momentum_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      6:       return dut.u_linker.u_momentum_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.u_linker.u_momentum_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  task automatic load_tables();
    for (int word = 0; word < WORDS; word++) begin
      dut.u_linker.u_window_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]   = pattern(0, word);
      dut.u_linker.u_window_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]   = pattern(1, word);
      dut.u_linker.u_window_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]   = pattern(2, word);
      dut.u_linker.u_window_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]   = pattern(3, word);
      dut.u_linker.u_momentum_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = pattern(4, word);
      dut.u_linker.u_momentum_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = pattern(5, word);
      dut.u_linker.u_momentum_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = pattern(6, word);
      dut.u_linker.u_momentum_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = pattern(7, word);
    end
  endtask

  function automatic string table_name(input int table_number);
    return $sformatf("%s%0d", table_number < 4 ? "window" : "momentum", table_number % 4);
  endfunction

  // ==========================================================================
  // Register snapshots
  // ==========================================================================

  // Each line holds the registers as they enter one clock edge
  function automatic string pin_set(input string name, input logic memory_enable, input logic write_enable,
                                    input logic read_strobe, input logic [8:0] address,
                                    input logic [31:0] write_data);
    return $sformatf(" %s.memory_enable=%h %s.write_enable=%h %s.read_strobe=%h %s.address=%h %s.write_data=%h",
                     name, memory_enable, name, write_enable, name, read_strobe, name, address, name, write_data);
  endfunction

  function automatic string core_snapshot();
    string line;
    line = $sformatf(" u_regfile.state=%h u_regfile.table_step=%h u_regfile.access_address=%h u_regfile.access_write=%h u_regfile.access_data=%h",
                     dut.u_regfile.state, dut.u_regfile.table_step, dut.u_regfile.access_address,
                     dut.u_regfile.access_write, dut.u_regfile.access_data);
    line = {line, $sformatf(" u_regfile.u_request.first_stage=%h u_regfile.request_seen=%h",
                            dut.u_regfile.u_request.first_stage, dut.u_regfile.request_seen)};
    line = {line, $sformatf(" u_linker.memory_reset_n=%h u_linker.lane_reset_n=%h u_linker.gate_open=%h u_linker.gate_remaining=%h",
                            dut.u_linker.memory_reset_n, dut.u_linker.lane_reset_n, dut.u_linker.gate_open,
                            dut.u_linker.gate_remaining)};
    line = {line, pin_set("u_window_ram0", dut.u_linker.u_window_ram0.memory_enable, dut.u_linker.u_window_ram0.write_enable,
                          dut.u_linker.u_window_ram0.read_strobe, dut.u_linker.u_window_ram0.address,
                          dut.u_linker.u_window_ram0.write_data)};
    line = {line, pin_set("u_window_ram1", dut.u_linker.u_window_ram1.memory_enable, dut.u_linker.u_window_ram1.write_enable,
                          dut.u_linker.u_window_ram1.read_strobe, dut.u_linker.u_window_ram1.address,
                          dut.u_linker.u_window_ram1.write_data)};
    line = {line, pin_set("u_window_ram2", dut.u_linker.u_window_ram2.memory_enable, dut.u_linker.u_window_ram2.write_enable,
                          dut.u_linker.u_window_ram2.read_strobe, dut.u_linker.u_window_ram2.address,
                          dut.u_linker.u_window_ram2.write_data)};
    line = {line, pin_set("u_window_ram3", dut.u_linker.u_window_ram3.memory_enable, dut.u_linker.u_window_ram3.write_enable,
                          dut.u_linker.u_window_ram3.read_strobe, dut.u_linker.u_window_ram3.address,
                          dut.u_linker.u_window_ram3.write_data)};
    line = {line, pin_set("u_momentum_ram0", dut.u_linker.u_momentum_ram0.memory_enable, dut.u_linker.u_momentum_ram0.write_enable,
                          dut.u_linker.u_momentum_ram0.read_strobe, dut.u_linker.u_momentum_ram0.address,
                          dut.u_linker.u_momentum_ram0.write_data)};
    line = {line, pin_set("u_momentum_ram1", dut.u_linker.u_momentum_ram1.memory_enable, dut.u_linker.u_momentum_ram1.write_enable,
                          dut.u_linker.u_momentum_ram1.read_strobe, dut.u_linker.u_momentum_ram1.address,
                          dut.u_linker.u_momentum_ram1.write_data)};
    line = {line, pin_set("u_momentum_ram2", dut.u_linker.u_momentum_ram2.memory_enable, dut.u_linker.u_momentum_ram2.write_enable,
                          dut.u_linker.u_momentum_ram2.read_strobe, dut.u_linker.u_momentum_ram2.address,
                          dut.u_linker.u_momentum_ram2.write_data)};
    line = {line, pin_set("u_momentum_ram3", dut.u_linker.u_momentum_ram3.memory_enable, dut.u_linker.u_momentum_ram3.write_enable,
                          dut.u_linker.u_momentum_ram3.read_strobe, dut.u_linker.u_momentum_ram3.address,
                          dut.u_linker.u_momentum_ram3.write_data)};
    return line;
  endfunction

  function automatic string apb_snapshot();
    string line;
    line = $sformatf(" u_apb.request=%h u_apb.ready=%h u_apb.draining=%h u_apb.apb_slverr=%h u_apb.apb_rdata=%h",
                     dut.u_apb.request, dut.u_apb.ready, dut.u_apb.draining, dut.u_apb.apb_slverr, dut.u_apb.apb_rdata);
    line = {line, $sformatf(" u_apb.u_core_running.first_stage=%h u_apb.core_running=%h",
                            dut.u_apb.u_core_running.first_stage, dut.u_apb.core_running)};
    line = {line, $sformatf(" u_apb.u_acknowledge.first_stage=%h u_apb.acknowledge_seen=%h",
                            dut.u_apb.u_acknowledge.first_stage, dut.u_apb.acknowledge_seen)};
    return line;
  endfunction

  // The blocks below run in the active region of each edge, before any
  // register of the design takes its new value.
  always @(posedge clk_core) begin
    if ($realtime >= SAMPLE_START) begin
      $fdisplay(log, "edge core %0d%s", ps_now(), core_snapshot());
    end
  end

  always @(posedge clk_apb) begin
    if ($realtime >= SAMPLE_START) begin
      $fdisplay(log, "edge apb %0d%s", ps_now(), apb_snapshot());
    end
  end

  // ==========================================================================
  // Reference edges and resets as the design sees them
  // ==========================================================================

  bit step_seen;
  bit completion_seen;

  initial begin
    step_seen       = 1'b0;
    completion_seen = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!step_seen && dut.u_regfile.table_enable === 1'b1) begin
      step_seen = 1'b1;
      $fdisplay(log, "reference table_step %0d", ps_now());
    end
  end

  always @(posedge clk_apb) begin
    if (!completion_seen && dut.u_apb.request === 1'b1 && dut.u_apb.acknowledge_seen === 1'b1) begin
      completion_seen = 1'b1;
      $fdisplay(log, "reference completion %0d", ps_now());
    end
  end

  always @(dut.core_rst_n) begin
    if (options_read) begin
      $fdisplay(log, "seen core_reset %b %0d", dut.core_rst_n, ps_now());
    end
  end

  always @(dut.apb_rst_n) begin
    if (options_read) begin
      $fdisplay(log, "seen apb_reset %b %0d", dut.apb_rst_n, ps_now());
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A test-mode run takes both resets straight from the ports, so the bench
  // can place the core reset as the core's flops see it at any moment.
  initial begin
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    wait (options_read);
    if (test_mode) begin
      fork
        #(ns(core_release_ps)) rst_core_n = 1'b1;
        #(ns(apb_release_ps)) rst_apb_n = 1'b1;
      join
    end else begin
      fork
        #(CORE_RELEASE) rst_core_n = 1'b1;
        #(APB_RELEASE) rst_apb_n = 1'b1;
      join
    end
  end

  initial begin
    wait (options_read);
    if (fall_ps > 0) begin
      #(ns(fall_ps));
      rst_core_n = 1'b0;
      $fdisplay(log, "fall %0d", ps_now());
    end
  end

  // ==========================================================================
  // Deposit
  // ==========================================================================

  // The named fields take the given values at one moment, as if their clear
  // had come earlier or later than the rest of the core's.
  initial begin
    int          state_value;
    int          step_value;
    logic [15:0] address_value;
    logic [15:0] address_mask;
    int          write_value;
    logic [31:0] data_value;
    wait (options_read);
    if (deposit_ps > 0) begin
      #(ns(deposit_ps));
      if ($value$plusargs("deposit_state=%d", state_value)) begin
        // Icarus has no $cast, so the enumeration is stepped to the value
        dut.u_regfile.state = dut.u_regfile.state.first();
        dut.u_regfile.state = dut.u_regfile.state.next(state_value);
      end
      if ($value$plusargs("deposit_table_step=%d", step_value)) begin
        dut.u_regfile.table_step = 2'(step_value);
      end
      if ($value$plusargs("deposit_address=%h", address_value)) begin
        if (!$value$plusargs("deposit_address_mask=%h", address_mask)) begin
          address_mask = 16'hffff;
        end
        dut.u_regfile.access_address = (dut.u_regfile.access_address & ~address_mask) | (address_value & address_mask);
      end
      if ($value$plusargs("deposit_write=%d", write_value)) begin
        dut.u_regfile.access_write = 1'(write_value);
      end
      if ($value$plusargs("deposit_data=%h", data_value)) begin
        dut.u_regfile.access_data = data_value;
      end
      $fdisplay(log, "deposit %0d%s", ps_now(), core_snapshot());
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  logic        answered;
  logic        answer_error;
  logic [31:0] answer_data;

  initial begin
    int waited;
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    answered   = 1'b0;
    wait (options_read);
    #(ACCESS_START);
    @(posedge clk_apb);
    #(DRIVE_SKEW);
    apb_addr  = access_address;
    apb_write = access_write;
    apb_wdata = access_data;
    apb_sel   = 1'b1;
    @(posedge clk_apb);
    #(DRIVE_SKEW);
    apb_enable = 1'b1;
    waited     = 0;
    while (!answered && waited < ACCESS_CYCLES) begin
      @(posedge clk_apb);
      waited++;
      if (apb_ready === 1'b1) begin
        answered     = 1'b1;
        answer_error = apb_slverr;
        answer_data  = apb_rdata;
        $fdisplay(log, "answer %0d %h %h", ps_now(), answer_error, answer_data);
      end
    end
    if (!answered) begin
      $fdisplay(log, "answer none");
    end
    #(DRIVE_SKEW);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int target_table;
    int target_word;
    int wrong;
    hit0_data  = '0;
    hit0_valid = 1'b0;
    hit1_data  = '0;
    hit1_valid = 1'b0;
    hit2_data  = '0;
    hit2_valid = 1'b0;
    hit3_data  = '0;
    hit3_valid = 1'b0;
    bx_sync    = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    test_mode  = 1'b0;

    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "reset_race.log";
    end
    if (!$value$plusargs("address=%h", access_address)) begin
      access_address = 16'h0000;
    end
    if (!$value$plusargs("write=%d", access_write)) begin
      access_write = 1'b0;
    end
    if (!$value$plusargs("fall=%d", fall_ps)) begin
      fall_ps = 0;
    end
    if (!$value$plusargs("deposit=%d", deposit_ps)) begin
      deposit_ps = 0;
    end
    test_mode = $value$plusargs("core_release=%d", core_release_ps) != 0;
    if (test_mode && !$value$plusargs("apb_release=%d", apb_release_ps)) begin
      apb_release_ps = core_release_ps;
    end

    log = $fopen(log_name, "w");
    target_table = access_address[15:14] == 2'b10 ? 4 * access_address[13] + access_address[12:11] : -1;
    target_word  = access_address[10:2];
    access_data  = access_write && target_table >= 0 ? ~pattern(target_table, target_word) : 32'd0;
    $fdisplay(log, "access %h %h %h test_mode %b", access_address, access_write, access_data, test_mode);
    load_tables();
    options_read = 1'b1;

    #(RUN_END);

    // Every word keeps its pattern, except that the addressed word of a
    // table write may hold the whole new word.
    wrong = 0;
    for (int t = 0; t < TABLES; t++) begin
      for (int word = 0; word < WORDS; word++) begin
        logic [31:0] value;
        value = memory_word(t, word);
        if (t == target_table && word == target_word && access_write && value === access_data) begin
          $fdisplay(log, "memory new %s %h %h", table_name(t), word, value);
        end else if (value !== pattern(t, word)) begin
          wrong++;
          if (wrong <= WRONG_SHOWN) begin
            $fdisplay(log, "memory wrong %s %h %h %h", table_name(t), word, value, pattern(t, word));
          end
        end
      end
    end
    $fdisplay(log, "memory wrong_words %0d", wrong);
    $fdisplay(log, "done %0d", ps_now());
    $fclose(log);
    $finish;
  end

endmodule
