// ============================================================================
// mtf_core_tb.sv
// Self-checking top-level testbench of mtf_core
// ============================================================================

`timescale 1ns / 1ps

module mtf_core_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4D544602;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_DRIFT    = 16'h000C;
  localparam logic [15:0] ADDR_INVERSE  = 16'h0010;
  localparam logic [15:0] ADDR_PHASE    = 16'h0014;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0020;
  localparam logic [15:0] ADDR_FITS     = 16'h0040;
  localparam logic [15:0] ADDR_WINDOW   = 16'h8000;
  localparam logic [15:0] ADDR_MOMENTUM = 16'hA000;

  localparam int COUNTERS      = 9;
  localparam int ORBIT         = 3564;
  localparam int ORBIT_CYCLES  = 3 * ORBIT;
  localparam int MAX_LINES     = 65536;
  localparam int APB_TIMEOUT   = 200;
  localparam int ERRORS_SHOWN  = 60;

  localparam real APB_PERIOD   = 20.0;
  localparam real RESET_MIN    = 200.0;
  localparam real DRIVE_SKEW   = 1.0;

  localparam logic [63:0] CHARGE_BIT = 64'h1 << 36;

  localparam int MODE_FREE   = 0;
  localparam int MODE_QUIET  = 1;
  localparam int MODE_REPLAY = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic             clk_core;
  logic             clk_apb;
  logic             rst_core_n;
  logic             rst_apb_n;
  logic             bx_sync;
  logic [3:0][31:0] hit_data;
  logic [3:0]       hit_valid;
  logic [63:0]      trk_data;
  logic             trk_valid;
  logic [15:0]      apb_addr;
  logic             apb_sel;
  logic             apb_enable;
  logic             apb_write;
  logic [31:0]      apb_wdata;
  logic [31:0]      apb_rdata;
  logic             apb_ready;
  logic             apb_slverr;
  logic [7:0]       scan_out;
  logic             test_mode;

  mtf_core dut (
    .clk_core   (clk_core),
    .clk_apb    (clk_apb),
    .rst_core_n (rst_core_n),
    .rst_apb_n  (rst_apb_n),
    .hit0_data  (hit_data[0]),
    .hit0_valid (hit_valid[0]),
    .hit1_data  (hit_data[1]),
    .hit1_valid (hit_valid[1]),
    .hit2_data  (hit_data[2]),
    .hit2_valid (hit_valid[2]),
    .hit3_data  (hit_data[3]),
    .hit3_valid (hit_valid[3]),
    .bx_sync    (bx_sync),
    .trk_data   (trk_data),
    .trk_valid  (trk_valid),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period;

  initial begin
    real period;
    clk_core    = 1'b0;
    core_period = 8.316;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The APB clock starts off the core edges so that the two never coincide at first
  initial begin
    clk_apb = 1'b0;
    #3.3;
    forever begin
      clk_apb = ~clk_apb;
      #(APB_PERIOD / 2.0);
    end
  end

  longint core_cycles;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  // ==========================================================================
  // Error reporting and watchdog
  // ==========================================================================

  int  error_count;
  real watchdog_ns;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end else if (error_count == ERRORS_SHOWN + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // Text of a condition; a ternary of literals would pad the shorter one
  function automatic string pick(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void arm_watchdog(input real span_ns);
    if ($realtime + span_ns > watchdog_ns) begin
      watchdog_ns = $realtime + span_ns;
    end
  endfunction

  task automatic finish_run();
    $display("errors: %0d, simulated time %0.1f us, core cycles %0d", error_count, $realtime / 1000.0, core_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #10000.0;
    forever begin
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: no progress by %0.1f us, the run is hung", watchdog_ns / 1000.0));
        finish_run();
      end
      #10000.0;
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit    monitors_on;
  int    output_mode;
  string quiet_reason;

  always @(negedge clk_core) begin
    if (monitors_on) begin
      if (!rst_core_n && trk_valid) begin
        report_error($sformatf("trk_valid is 1 while rst_core_n is asserted (data %016h)", trk_data));
      end else if (output_mode == MODE_QUIET && trk_valid) begin
        report_error($sformatf("trk_valid is 1 %s (data %016h)", quiet_reason, trk_data));
      end
    end
  end

  always @(negedge clk_apb) begin
    if (monitors_on && !rst_apb_n && apb_ready) begin
      report_error("apb_ready is 1 while rst_apb_n is asserted");
    end
  end

  function automatic void expect_quiet(input string reason);
    output_mode  = MODE_QUIET;
    quiet_reason = reason;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy;
  int last_apb_cycles;

  // One master process drives the bus, and callers pass it requests, so its code is built once
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  bit          request_now;
  int          requests;
  logic [31:0] response_rdata;
  logic        response_slverr;
  bit          response_aborted;
  int          responses;

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input bit launch_now, output logic [31:0] rdata, output logic slverr,
                              output bit aborted);
    while (apb_busy) begin
      @(posedge clk_apb);
    end
    apb_busy        = 1'b1;
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_now     = launch_now;
    requests++;
    wait (responses == requests);
    rdata    = response_rdata;
    slverr   = response_slverr;
    aborted  = response_aborted;
    apb_busy = 1'b0;
  endtask

  // An access is dropped, as a reset master would drop it, once rst_apb_n is seen low
  initial begin
    int waited;
    requests  = 0;
    responses = 0;
    forever begin
      wait (requests != responses);
      if (!request_now) begin
        @(posedge clk_apb);
        #(DRIVE_SKEW);
      end
      response_rdata   = '0;
      response_slverr  = 1'b0;
      response_aborted = 1'b0;
      apb_addr         = request_address;
      apb_write        = request_write;
      apb_wdata        = request_wdata;
      apb_sel          = 1'b1;
      apb_enable       = 1'b0;
      @(posedge clk_apb);
      #(DRIVE_SKEW);
      apb_enable = 1'b1;
      waited     = 0;
      forever begin
        @(negedge clk_apb);
        waited++;
        if (!rst_apb_n) begin
          response_aborted = 1'b1;
          break;
        end
        if (apb_ready) begin
          response_rdata  = apb_rdata;
          response_slverr = apb_slverr;
          break;
        end
        if (waited > APB_TIMEOUT) begin
          report_error($sformatf("APB %s of %04h got no apb_ready in %0d cycles", pick(request_write, "write", "read"),
                                 request_address, APB_TIMEOUT));
          response_aborted = 1'b1;
          break;
        end
      end
      if (!response_aborted) begin
        @(posedge clk_apb);
        #(DRIVE_SKEW);
      end
      last_apb_cycles = waited + 1;
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
      apb_write  = 1'b0;
      responses  = requests;
    end
  end

  task automatic apb_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    bit          aborted;
    apb_transfer(1'b1, address, data, 1'b0, rdata, slverr, aborted);
    if (slverr || aborted) begin
      report_error($sformatf("APB write of %08h to %04h ended with %s", data, address, pick(aborted, "no answer", "apb_slverr")));
    end
  endtask

  task automatic apb_read_word(input logic [15:0] address, output logic [31:0] data);
    logic slverr;
    bit   aborted;
    apb_transfer(1'b0, address, '0, 1'b0, data, slverr, aborted);
    if (slverr || aborted) begin
      report_error($sformatf("APB read of %04h ended with %s", address, pick(aborted, "no answer", "apb_slverr")));
    end
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read_word(address, data);
    if (data !== expected) begin
      report_error($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_apb);
    end
    #(DRIVE_SKEW);
  endtask

  function automatic logic [15:0] table_address(input int table_number, input int word);
    logic [15:0] base;
    base = table_number < 4 ? ADDR_WINDOW + 16'(table_number * 16'h800) : ADDR_MOMENTUM + 16'((table_number - 4) * 16'h800);
    return base + 16'(word * 4);
  endfunction

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk_core);
    #(DRIVE_SKEW);
  endtask

  task automatic quiet_inputs();
    hit_valid = '0;
    hit_data  = '0;
    bx_sync   = 1'b0;
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      next_cycle();
      quiet_inputs();
    end
  endtask

  // Pulse in the cycle that the next edge starts; returns that cycle's number
  task automatic sync_pulse(output longint pulse_cycle);
    next_cycle();
    quiet_inputs();
    bx_sync     = 1'b1;
    pulse_cycle = core_cycles;
    next_cycle();
    bx_sync = 1'b0;
  endtask

  function automatic logic [31:0] hit_word(input int superlayer, input int layer, input int cell_number, input int tdc);
    return {5'd0, 1'(superlayer), 2'(layer), 7'(cell_number), 17'(tdc)};
  endfunction

  // Crossing of cycle n for a timebase aligned by a pulse in cycle aligned_at
  function automatic int crossing_of(input longint cycle, input longint aligned_at);
    return int'(((cycle - aligned_at) / 3) % ORBIT);
  endfunction

  // Mostly well-formed words of the current crossing, some malformed or out of window
  function automatic logic [31:0] random_hit(input int crossing);
    int choice;
    int age;
    int tdc;
    choice = int'($urandom_range(0, 15));
    age    = int'($urandom_range(0, 20));
    tdc    = (((crossing - age + ORBIT) % ORBIT) * 32) + int'($urandom_range(0, 31));
    if (choice == 0) begin
      return $urandom() | 32'h0800_0000;
    end else if (choice == 1) begin
      return hit_word(int'($urandom_range(0, 1)), int'($urandom_range(0, 3)), int'($urandom_range(0, 95)),
                      (((crossing + 40) % ORBIT) * 32));
    end
    return hit_word(int'($urandom_range(0, 1)), int'($urandom_range(0, 3)), int'($urandom_range(0, 95)), tdc);
  endfunction

  bit traffic_active;
  bit reset_window;
  int random_accesses;

  task automatic random_traffic(input int cycles, input int occupancy, input longint aligned_at);
    traffic_active = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      next_cycle();
      bx_sync = 1'b0;
      for (int station = 0; station < 4; station++) begin
        hit_valid[station] = int'($urandom_range(0, 99)) < occupancy;
        hit_data[station]  = random_hit(crossing_of(core_cycles, aligned_at));
      end
    end
    next_cycle();
    quiet_inputs();
    traffic_active = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    quiet_inputs();
    #(RESET_MIN + 50.0);
    rst_core_n = 1'b1;
    #7.1;
    rst_apb_n = 1'b1;
    apb_idle(8);
    idle_cycles(4);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    rst_apb_n = 1'b0;
    #(length_ns);
    rst_apb_n = 1'b1;
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  logic [47:0] config_lines  [MAX_LINES];
  logic [63:0] stim_lines    [MAX_LINES];
  logic [95:0] expect_lines  [MAX_LINES];
  logic [31:0] counter_lines [COUNTERS + 1];
  logic [31:0] meta_lines    [1];
  int          config_count;
  int          stim_count;
  int          expect_count;
  int          meta_cycles;
  string       loaded_case;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    longint previous;
    ok     = 1'b1;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "stim.hex"}) || !file_exists({folder, "expect.hex"})
        || !file_exists({folder, "counters.hex"}) || !file_exists({folder, "meta.hex"})) begin
      report_error($sformatf("case %s: a file of %s is missing", name, folder));
      ok = 1'b0;
      return;
    end

    for (int i = 0; i < MAX_LINES; i++) begin
      config_lines[i] = '0;
      stim_lines[i]   = '0;
      expect_lines[i] = '0;
    end
    for (int i = 0; i <= COUNTERS; i++) begin
      counter_lines[i] = '1;
    end
    meta_lines[0] = '0;
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "stim.hex"}, stim_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    $readmemh({folder, "counters.hex"}, counter_lines);
    $readmemh({folder, "meta.hex"}, meta_lines);

    // Counts up to the closing lines
    config_count = -1;
    for (int i = 0; i < MAX_LINES && config_count < 0; i++) begin
      if (config_lines[i] == '1) config_count = i;
    end
    stim_count = -1;
    for (int i = 0; i < MAX_LINES && stim_count < 0; i++) begin
      if (stim_lines[i] == '1) stim_count = i;
    end
    expect_count = -1;
    for (int i = 0; i < MAX_LINES && expect_count < 0; i++) begin
      if (expect_lines[i] == '1) expect_count = i;
    end
    meta_cycles = int'(meta_lines[0]);
    if (config_count < 1 || stim_count < 0 || expect_count < 0) begin
      report_error($sformatf("case %s: config, stim or expect has no closing line of F digits", name));
      ok = 1'b0;
    end
    for (int i = 0; i <= COUNTERS; i++) begin
      if (counter_lines[i] == '1) begin
        report_error($sformatf("case %s: counters.hex has fewer than %0d lines", name, COUNTERS + 1));
        ok = 1'b0;
        break;
      end
    end
    if (meta_cycles <= 0) begin
      report_error($sformatf("case %s: meta.hex gives no cycle count", name));
      ok = 1'b0;
    end
    if (!ok) return;

    // Order and range of the events
    previous = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (longint'(stim_lines[i][63:40]) < previous || int'(stim_lines[i][63:40]) >= meta_cycles
          || !(stim_lines[i][39:36] inside {4'd1, 4'd2}) || stim_lines[i][35:32] > 4'd3) begin
        report_error($sformatf("case %s: stim line %0d (%016h) is out of order or malformed", name, i + 1, stim_lines[i]));
        ok = 1'b0;
        return;
      end
      previous = longint'(stim_lines[i][63:40]);
    end
    previous = -1;
    for (int i = 0; i < expect_count; i++) begin
      if (longint'(expect_lines[i][95:64]) <= previous || int'(expect_lines[i][95:64]) >= meta_cycles) begin
        report_error($sformatf("case %s: expect line %0d (%024h) is out of order or outside the run", name, i + 1, expect_lines[i]));
        ok = 1'b0;
        return;
      end
      previous = longint'(expect_lines[i][95:64]);
    end
    loaded_case = name;
    $display("case %s: %0d config writes, %0d stimulus events, %0d track words, %0d cycles",
             name, config_count, stim_count, expect_count, meta_cycles);
  endtask

  task automatic apply_config();
    arm_watchdog(real'(config_count) * 2000.0 + 100000.0);
    clear_table_shadows();
    for (int i = 0; i < config_count; i++) begin
      apb_write_word(config_lines[i][47:32], config_lines[i][31:0]);
      shadow_table_write(config_lines[i][47:32], config_lines[i][31:0]);
    end
  endtask

  // ==========================================================================
  // Table reads seen in track words
  // ==========================================================================

  // Table words loaded from the case
  logic [31:0] window_shadow   [4][512];
  bit          window_loaded   [4][512];
  logic [13:0] momentum_shadow [4][512];
  bit          momentum_loaded [4][512];
  int          lane_words      [4];

  function automatic void clear_table_shadows();
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 512; w++) begin
        window_shadow[s][w]   = '0;
        window_loaded[s][w]   = 1'b0;
        momentum_shadow[s][w] = '0;
        momentum_loaded[s][w] = 1'b0;
      end
    end
  endfunction

  function automatic void shadow_table_write(input logic [15:0] address, input logic [31:0] data);
    int station;
    int word;
    if (address < ADDR_WINDOW || address >= ADDR_MOMENTUM + 16'h2000) return;
    station = int'(address[12:11]);
    word    = int'(address[10:2]);
    if (address < ADDR_MOMENTUM) begin
      window_shadow[station][word] = data;
      window_loaded[station][word] = 1'b1;
    end else begin
      momentum_shadow[station][word] = data[13:0];
      momentum_loaded[station][word] = 1'b1;
    end
  endfunction

  // A word of lane s shows both tables of the lane read when its mask fits a loaded word of window
  // table s at its own segment's address and its pT, charge and quality are a loaded word of momentum
  // table s in its class. The bend is not in the word, so any bend of the class counts.
  function automatic bit tables_shown(input logic [63:0] word);
    int          lane;
    int          field;
    int          lowest_bin;
    int          highest_bin;
    int          slope;
    logic [4:0]  position_bin;
    logic [2:0]  track_class;
    logic [8:0]  address;
    logic [13:0] momentum;
    logic [31:0] window;
    bit          window_fits;
    bit          momentum_fits;

    lane  = int'(word[51:50]);
    field = 0;
    for (int t = 0; t < 4; t++) begin
      if (t != lane) begin
        track_class[field] = word[46+t];
        field++;
      end
    end
    if (!word[46+lane] || track_class == 3'd0) return 1'b0;

    // Momentum table of the lane
    momentum_fits = 1'b0;
    for (int bend = 0; bend < 64; bend++) begin
      address  = {track_class, 6'(bend)};
      momentum = momentum_shadow[lane][address];
      if (momentum_loaded[lane][address] && {momentum[8:0], momentum[9], momentum[13:10]} == word[45:32]) begin
        momentum_fits = 1'b1;
      end
    end

    // Window table of the lane. A slope clamped in the word leaves its bin open towards that end.
    slope        = int'(signed'(word[12:0]));
    position_bin = 5'(word[31:13] >> 14);
    lowest_bin   = slope <= -4096 ? 0 : (slope >>> 10) + 8;
    highest_bin  = slope >= 4095 ? 15 : (slope >>> 10) + 8;
    window_fits  = 1'b0;
    for (int bin = lowest_bin; bin <= highest_bin; bin++) begin
      bit fits;
      address = {4'(bin), position_bin};
      window  = window_shadow[lane][address];
      fits    = window_loaded[lane][address];
      for (int f = 0; f < 3; f++) begin
        if (track_class[f] && window[10*f +: 5] > window[10*f+5 +: 5]) fits = 1'b0;
      end
      window_fits |= fits;
    end
    return window_fits && momentum_fits;
  endfunction

  // ==========================================================================
  // Replay
  // ==========================================================================

  // Options, reset after every replay
  bit  replay_allow_charge;
  bit  replay_rewrite_tables;
  bit  replay_measure;
  bit  replay_lanes;
  bit  replay_skip_config;
  int  replay_apb_reset_cycle;
  int  replay_stop_cycle;

  int  replay_cycle;
  bit  replay_active;
  bit  rewrite_done;
  bit  measure_done;
  bit  apb_reset_done;
  int  replay_mismatches;

  int          rewrite_index [$];
  logic [31:0] rewrite_value [$];

  function automatic void clear_replay_options();
    replay_allow_charge    = 1'b0;
    replay_rewrite_tables  = 1'b0;
    replay_measure         = 1'b0;
    replay_lanes           = 1'b0;
    replay_skip_config     = 1'b0;
    replay_apb_reset_cycle = -1;
    replay_stop_cycle      = -1;
  endfunction

  function automatic void replay_error(input string text);
    replay_mismatches++;
    if (replay_mismatches <= 20) begin
      report_error($sformatf("case %s, cycle %0d: %s", loaded_case, replay_cycle, text));
    end else if (replay_mismatches == 21) begin
      report_error($sformatf("case %s: further mismatches are not printed", loaded_case));
    end else begin
      error_count++;
    end
  endfunction

  // Saturated window of the workload. CNT_FITS is read back to back across the window, and the
  // figure comes from a least-squares line through the samples rather than from the two end reads,
  // because an end read lands anywhere in the 4-cycle issue pattern and the crossing of the clocks
  // adds a cycle or two, which moves a two-point ratio by about 0.002.
  task automatic measure_thread(input int start_cycle, input int end_cycle);
    logic [31:0] fits;
    logic [31:0] fits_first;
    longint      cycle_first;
    real         time_first;
    real         x;
    real         y;
    real         sum_x;
    real         sum_y;
    real         sum_xx;
    real         sum_xy;
    real         slope;
    int          samples;

    wait (replay_cycle >= start_cycle || !replay_active);
    samples = 0;
    sum_x   = 0.0;
    sum_y   = 0.0;
    sum_xx  = 0.0;
    sum_xy  = 0.0;
    apb_read_word(ADDR_FITS, fits_first);
    cycle_first = core_cycles;
    time_first  = $realtime;
    fits        = fits_first;
    while (replay_cycle < end_cycle && replay_active) begin
      x = real'(core_cycles - cycle_first);
      y = real'(fits - fits_first);
      samples++;
      sum_x  += x;
      sum_y  += y;
      sum_xx += x * x;
      sum_xy += x * y;
      apb_read_word(ADDR_FITS, fits);
    end
    x = real'(core_cycles - cycle_first);
    y = real'(fits - fits_first);
    samples++;
    sum_x  += x;
    sum_y  += y;
    sum_xx += x * x;
    sum_xy += x * y;
    slope = (real'(samples) * sum_xy - sum_x * sum_y) / (real'(samples) * sum_xx - sum_x * sum_x);

    if (fits[15:0] <= fits_first[15:0] || fits[15:0] == 16'hFFFF || samples < 10 || slope <= 0.0) begin
      report_error($sformatf("workload: CNT_FITS went from %0d to %0d in %0d samples, no figure", fits_first, fits, samples));
    end else begin
      $display("workload window: %0d cycles, CNT_FITS %0d to %0d, %0d samples, two-point ratio %0.4f",
               core_cycles - cycle_first, fits_first, fits, samples, x / y);
      $display("FIGURE candidate_cycles %0.3f", 1.0 / slope);
      $display("FIGURE saturated_start_ns %0.1f", time_first);
      $display("FIGURE saturated_end_ns %0.1f", $realtime);
    end
    measure_done = 1'b1;
  endtask

  // Index of the rewritten word at an address, or -1
  function automatic int rewrite_slot(input logic [15:0] address);
    for (int i = 0; i < rewrite_index.size(); i++) begin
      if (config_lines[rewrite_index[i]][47:32] == address) return i;
    end
    return -1;
  endfunction

  task automatic toggle_table_word(input int slot);
    rewrite_value[slot] ^= config_lines[rewrite_index[slot]][47:32] < ADDR_MOMENTUM ? 32'hC000_0000 : 32'h0000_0200;
    apb_write_word(config_lines[rewrite_index[slot]][47:32], rewrite_value[slot]);
  endtask

  // Window words are rewritten in bits 31:30, which the linker ignores, aimed at phase 2 of the
  // crossing in which the lane reads them. The time from launch to that phase is swept because the
  // crossing of the clocks hides the cycle in which the core takes the write. Momentum words get
  // their charge bit toggled in the gaps, and no choice of track depends on the charge.
  task automatic rewrite_thread(input int sync_cycle);
    int          aimed;
    int          toggled;
    int          unmatched;
    int          momentum_next;
    int          target_cycle;
    int          launch_cycle;
    int          slot;
    int          slope;
    int          slope_bin;
    logic [63:0] word;
    logic [15:0] address;

    aimed         = 0;
    toggled       = 0;
    unmatched     = 0;
    momentum_next = 0;
    for (int i = 0; i < expect_count && replay_active; i++) begin
      word      = expect_lines[i][63:0];
      slope     = int'(signed'(word[12:0]));
      slope_bin = (slope >>> 10) + 8;
      address   = ADDR_WINDOW + 16'(int'(word[51:50]) * 16'h800) + 16'({4'(slope_bin), 5'(word[31:13] >> 14)} * 4);
      slot      = rewrite_slot(address);
      if (slope <= -4096 || slope >= 4095 || slot < 0) begin
        unmatched++;
        continue;
      end

      // Phase 2 of crossing X + 81, the word leaving in crossing X + 84
      target_cycle = int'(expect_lines[i][95:64]) - 9 - (int'(expect_lines[i][95:64]) - sync_cycle) % 3 + 2;
      launch_cycle = target_cycle - 4 - 3 * (aimed % 11);
      while (replay_active && replay_cycle < launch_cycle - 40 && momentum_next < rewrite_index.size()) begin
        if (config_lines[rewrite_index[momentum_next]][47:32] >= ADDR_MOMENTUM) begin
          toggle_table_word(momentum_next);
          toggled++;
        end
        momentum_next++;
      end
      if (replay_cycle >= launch_cycle) continue;
      wait (replay_cycle >= launch_cycle || !replay_active);
      if (!replay_active) break;
      toggle_table_word(slot);
      aimed++;
    end
    $display("case %s: %0d window words rewritten near their read, %0d momentum words toggled, %0d track words without a match",
             loaded_case, aimed, toggled, unmatched);
    if (aimed == 0) begin
      report_error($sformatf("case %s: no table write could be placed near a pipeline read", loaded_case));
    end
    rewrite_done = 1'b1;
  endtask

  // APB reset in mid-traffic, with a read in flight and another in the first cycle after it
  task automatic apb_reset_thread(input int reset_cycle);
    logic [31:0] data;
    logic        slverr;
    bit          aborted;
    fork
      begin
        while (!apb_reset_done) begin
          if (reset_window) begin
            @(posedge clk_apb);
            continue;
          end
          apb_transfer(1'b0, ADDR_ID, '0, 1'b0, data, slverr, aborted);
          if (!aborted && (slverr || data !== ID_VALUE)) begin
            report_error($sformatf("ID read around an APB reset gave %08h, slverr %0b", data, slverr));
          end
        end
      end
      begin
        wait (replay_cycle >= reset_cycle);
        #(real'($urandom_range(0, 19000)) / 1000.0);
        reset_window = 1'b1;
        pulse_apb_reset(RESET_MIN);
        if (apb_busy) begin
          report_error("an access was still open when rst_apb_n ended");
        end
        apb_transfer(1'b0, ADDR_CONTROL, '0, 1'b1, data, slverr, aborted);
        if (aborted || slverr || data !== 32'h1) begin
          report_error($sformatf("CONTROL read in the first cycle after rst_apb_n gave %08h, slverr %0b, aborted %0b",
                                 data, slverr, aborted));
        end
        reset_window   = 1'b0;
        apb_reset_done = 1'b1;
      end
    join
  endtask

  task automatic run_stimulus();
    int          stim_index;
    int          expect_index;
    int          run_cycles;
    int          first_hit;
    int          last_hit;
    int          first_sync;
    logic [63:0] expected;
    logic [3:0]  kind;
    logic [1:0]  station;

    run_cycles = replay_stop_cycle >= 0 && replay_stop_cycle < meta_cycles ? replay_stop_cycle : meta_cycles;
    arm_watchdog(real'(run_cycles) * core_period * 2.0 + 200000.0);
    stim_index        = 0;
    expect_index      = 0;
    replay_mismatches = 0;
    replay_cycle      = -1;
    replay_active     = 1'b1;
    rewrite_done      = 1'b1;
    measure_done      = 1'b1;
    apb_reset_done    = 1'b1;
    output_mode       = MODE_REPLAY;
    lane_words        = '{default: 0};

    // Workload window from the spread of the hits, past the fill of the pipeline
    if (replay_measure) begin
      first_hit = -1;
      last_hit  = 0;
      for (int i = 0; i < stim_count; i++) begin
        if (stim_lines[i][39:36] == 4'd1) begin
          if (first_hit < 0) first_hit = int'(stim_lines[i][63:40]);
          last_hit = int'(stim_lines[i][63:40]);
        end
      end
      if (last_hit - first_hit < 2000) begin
        report_error($sformatf("workload: hits span only cycles %0d to %0d, too short to measure", first_hit, last_hit));
      end else begin
        measure_done = 1'b0;
        fork
          measure_thread(first_hit + 70 + 400, last_hit + 70);
        join_none
      end
    end

    if (replay_rewrite_tables) begin
      first_sync = 0;
      for (int i = stim_count - 1; i >= 0; i--) begin
        if (stim_lines[i][39:36] == 4'd2) first_sync = int'(stim_lines[i][63:40]);
      end
      rewrite_index.delete();
      rewrite_value.delete();
      for (int i = 0; i < config_count; i++) begin
        if (config_lines[i][47:32] >= ADDR_WINDOW && config_lines[i][47:32] < ADDR_MOMENTUM + 16'h2000) begin
          rewrite_index.push_back(i);
          rewrite_value.push_back(config_lines[i][31:0]);
        end
      end
      rewrite_done = 1'b0;
      fork
        rewrite_thread(first_sync);
      join_none
    end

    if (replay_apb_reset_cycle >= 0) begin
      apb_reset_done = 1'b0;
      fork
        apb_reset_thread(replay_apb_reset_cycle);
      join_none
    end

    for (int k = 0; k < run_cycles; k++) begin
      next_cycle();
      replay_cycle = k;
      quiet_inputs();
      while (stim_index < stim_count && int'(stim_lines[stim_index][63:40]) == k) begin
        kind    = stim_lines[stim_index][39:36];
        station = stim_lines[stim_index][33:32];
        if (kind == 4'd1) begin
          hit_valid[station] = 1'b1;
          hit_data[station]  = stim_lines[stim_index][31:0];
        end else begin
          bx_sync = 1'b1;
        end
        stim_index++;
      end

      @(negedge clk_core);
      if (trk_valid && tables_shown(trk_data)) begin
        lane_words[trk_data[51:50]]++;
      end
      if (expect_index < expect_count && int'(expect_lines[expect_index][95:64]) == k) begin
        expected = expect_lines[expect_index][63:0];
        if (!trk_valid) begin
          replay_error($sformatf("track word %016h expected, trk_valid is 0", expected));
        end else if (trk_data !== expected && !(replay_allow_charge && trk_data === (expected ^ CHARGE_BIT))) begin
          replay_error($sformatf("track word %016h expected, %016h seen", expected, trk_data));
        end
        expect_index++;
      end else if (trk_valid) begin
        if (expect_index < expect_count) begin
          replay_error($sformatf("unexpected track word %016h (next expected %016h in cycle %0d)", trk_data,
                                 expect_lines[expect_index][63:0], expect_lines[expect_index][95:64]));
        end else begin
          replay_error($sformatf("unexpected track word %016h after the last expected one", trk_data));
        end
      end
    end

    next_cycle();
    quiet_inputs();
    replay_active = 1'b0;
    output_mode   = MODE_FREE;
    if (replay_stop_cycle < 0 && expect_index != expect_count) begin
      report_error($sformatf("case %s: %0d of %0d track words were checked", loaded_case, expect_index, expect_count));
    end

    // Every window and momentum SRAM read, with its data in a track word
    $display("case %s: track words that show both tables of lane 0, 1, 2, 3: %0d, %0d, %0d, %0d", loaded_case,
             lane_words[0], lane_words[1], lane_words[2], lane_words[3]);
    if (replay_lanes) begin
      for (int s = 0; s < 4; s++) begin
        if (lane_words[s] == 0) begin
          report_error($sformatf("case %s: no track word of lane %0d shows window table %0d and momentum table %0d read",
                                 loaded_case, s, s, s));
        end
      end
    end
    wait (rewrite_done && measure_done && apb_reset_done);
  endtask

  // STATUS first, because a missing pulse after the run would set SYNC_MISSING
  task automatic check_counters();
    logic [31:0] data;
    apb_read_word(ADDR_STATUS, data);
    if (data !== counter_lines[COUNTERS]) begin
      report_error($sformatf("case %s: STATUS reads %08h, expected %08h", loaded_case, data, counter_lines[COUNTERS]));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read_word(ADDR_COUNTERS + 16'(4 * i), data);
      if (data !== counter_lines[i]) begin
        report_error($sformatf("case %s: counter %04h reads %08h, expected %08h", loaded_case, ADDR_COUNTERS + 16'(4 * i),
                               data, counter_lines[i]));
      end
    end
  endtask

  task automatic check_rewritten_tables();
    logic [31:0] data;
    for (int i = 0; i < rewrite_index.size(); i++) begin
      apb_read_word(config_lines[rewrite_index[i]][47:32], data);
      if (data !== rewrite_value[i]) begin
        report_error($sformatf("case %s: table word %04h reads %08h after the rewrite, expected %08h", loaded_case,
                               config_lines[rewrite_index[i]][47:32], data, rewrite_value[i]));
      end
    end
  endtask

  // One process replays, and callers pass it the case, so the replay is built once
  string replay_name;
  bit    replay_reset;
  int    replay_requests;
  int    replay_responses;

  task automatic replay_case(input string name, input bit reset_first);
    replay_name  = name;
    replay_reset = reset_first;
    replay_requests++;
    wait (replay_responses == replay_requests);
  endtask

  initial begin
    bit ok;
    int errors_before;
    replay_requests  = 0;
    replay_responses = 0;
    forever begin
      wait (replay_requests != replay_responses);
      errors_before = error_count;
      load_case(replay_name, ok);
      if (ok) begin
        if (replay_reset) begin
          power_on_reset();
        end
        if (!replay_skip_config) begin
          expect_quiet("while the timebase is not aligned");
          apply_config();
        end
        run_stimulus();
        if (replay_stop_cycle < 0) begin
          check_counters();
        end
        if (replay_rewrite_tables) begin
          check_rewritten_tables();
        end
        $display("case %s: %s", replay_name, pick(error_count == errors_before, "passed", "FAILED"));
      end
      clear_replay_options();
      replay_responses = replay_requests;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  task automatic test_idle();
    longint aligned_at;
    longint next_sync;
    real    idle_start;
    power_on_reset();
    expect_quiet("with no hits");
    apb_write_word(ADDR_CONTROL, 32'h1);
    sync_pulse(aligned_at);
    idle_start = $realtime;
    arm_watchdog(real'(ORBIT_CYCLES) * core_period * 2.0 + 100000.0);

    // One orbit and a pulse in its place
    next_sync = aligned_at + ORBIT_CYCLES;
    while (core_cycles + 1 < next_sync) begin
      idle_cycles(1);
    end
    sync_pulse(next_sync);
    if (next_sync != aligned_at + ORBIT_CYCLES) begin
      report_error($sformatf("idle: orbit pulse placed in cycle %0d, not %0d", next_sync, aligned_at + ORBIT_CYCLES));
    end
    idle_cycles(600);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    apb_check(ADDR_STATUS, 32'h1, "idle");
    for (int i = 0; i < COUNTERS; i++) begin
      apb_check(ADDR_COUNTERS + 16'(4 * i), 32'h0, "idle counter");
    end
    output_mode = MODE_FREE;
  endtask

  // ==========================================================================
  // Registers and tables
  // ==========================================================================

  task automatic check_reset_values(input string what);
    apb_check(ADDR_ID, ID_VALUE, what);
    apb_check(ADDR_CONTROL, 32'h0, what);
    apb_check(ADDR_STATUS, 32'h0, what);
    apb_check(ADDR_DRIFT, 32'd256, what);
    apb_check(ADDR_INVERSE, 32'd256, what);
    apb_check(ADDR_PHASE, 32'h0, what);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_check(ADDR_COUNTERS + 16'(4 * i), 32'h0, what);
    end
  endtask

  task automatic check_read_write(input logic [15:0] address, input logic [31:0] mask);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[i]) begin
      apb_write_word(address, patterns[i]);
      apb_check(address, patterns[i] & mask, "read-write");
    end
  endtask

  task automatic check_error_response(input logic write, input logic [15:0] address);
    logic [31:0] data;
    logic        slverr;
    bit          aborted;
    apb_transfer(write, address, 32'hFFFF_FFFF, 1'b0, data, slverr, aborted);
    if (aborted || !slverr) begin
      report_error($sformatf("APB %s of %04h ended without apb_slverr", pick(write, "write", "read"), address));
    end
  endtask

  function automatic logic [31:0] table_pattern(input int table_number, input int word, input int salt);
    return {4'(table_number), 4'(salt), 8'(word * 37), 7'(word >> 2), 9'(word)} ^ 32'h3C5A_0F96;
  endfunction

  task automatic test_tables_sample();
    int words [10];
    words = '{0, 1, 2, 170, 255, 256, 341, 509, 510, 511};
    for (int t = 0; t < 8; t++) begin
      foreach (words[i]) begin
        apb_write_word(table_address(t, words[i]), table_pattern(t, words[i], 1));
      end
    end
    for (int t = 0; t < 8; t++) begin
      foreach (words[i]) begin
        apb_check(table_address(t, words[i]), table_pattern(t, words[i], 1), $sformatf("table %0d word %0d", t, words[i]));
      end
    end

    // Rewrite of the first and last words only
    for (int t = 0; t < 8; t++) begin
      apb_write_word(table_address(t, 0), ~table_pattern(t, 0, 1));
      apb_write_word(table_address(t, 511), ~table_pattern(t, 511, 1));
    end
    for (int t = 0; t < 8; t++) begin
      apb_check(table_address(t, 0), ~table_pattern(t, 0, 1), $sformatf("table %0d word 0 rewritten", t));
      apb_check(table_address(t, 1), table_pattern(t, 1, 1), $sformatf("table %0d word 1 after a rewrite of word 0", t));
      apb_check(table_address(t, 511), ~table_pattern(t, 511, 1), $sformatf("table %0d word 511 rewritten", t));
      apb_check(table_address(t, 510), table_pattern(t, 510, 1), $sformatf("table %0d word 510 after a rewrite of 511", t));
    end
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [12];
    logic [15:0] misaligned [10];
    longint      aligned_at;
    longint      realigned_at;
    longint      pulse_cycle;
    int          crossing;

    arm_watchdog(3.0e6);
    power_on_reset();
    expect_quiet("before any hit");
    check_reset_values("reset value");

    // Read-write registers and read-only bits
    check_read_write(ADDR_CONTROL, 32'h0000_0001);
    check_read_write(ADDR_DRIFT, 32'h0000_03FF);
    check_read_write(ADDR_INVERSE, 32'h0000_0FFF);
    check_read_write(ADDR_PHASE, 32'h0000_001F);
    apb_write_word(ADDR_ID, 32'h0);
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h0, "STATUS after a write while not aligned");

    // Error responses, with no effect
    apb_write_word(ADDR_CONTROL, 32'h1);
    apb_write_word(ADDR_DRIFT, 32'h123);
    apb_write_word(ADDR_INVERSE, 32'h456);
    apb_write_word(ADDR_PHASE, 32'h0A);
    apb_write_word(table_address(0, 1), 32'h1111_1111);
    apb_write_word(table_address(4, 1), 32'h4444_4444);
    unmapped   = '{16'h0018, 16'h001C, 16'h0044, 16'h0048, 16'h0100, 16'h0800, 16'h4000, 16'h7FFC, 16'hC000, 16'hC004,
                   16'hE800, 16'hFFFC};
    misaligned = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h000E, 16'h0011, 16'h0016, 16'h8005, 16'hA006, 16'hBFFF};
    foreach (unmapped[i]) begin
      check_error_response(1'b0, unmapped[i]);
      check_error_response(1'b1, unmapped[i]);
    end
    foreach (misaligned[i]) begin
      check_error_response(1'b0, misaligned[i]);
      check_error_response(1'b1, misaligned[i]);
    end
    apb_check(ADDR_CONTROL, 32'h1, "CONTROL after rejected writes");
    apb_check(ADDR_DRIFT, 32'h123, "DRIFT_VELOCITY after rejected writes");
    apb_check(ADDR_INVERSE, 32'h456, "INVERSE_VELOCITY after rejected writes");
    apb_check(ADDR_PHASE, 32'h0A, "FIT_PHASE after rejected writes");
    apb_check(table_address(0, 1), 32'h1111_1111, "window 0 word 1 after a misaligned write");
    apb_check(table_address(4, 1), 32'h4444_4444, "momentum 0 word 1 after a misaligned write");
    for (int i = 0; i < COUNTERS; i++) begin
      apb_check(ADDR_COUNTERS + 16'(4 * i), 32'h0, "counter after rejected writes");
    end
    apb_write_word(ADDR_DRIFT, 32'd256);
    apb_write_word(ADDR_INVERSE, 32'd256);
    apb_write_word(ADDR_PHASE, 32'h0);

    test_tables_sample();

    // Hits while ENABLE is 0 are not counted
    apb_write_word(ADDR_CONTROL, 32'h0);
    sync_pulse(aligned_at);
    repeat (20) begin
      next_cycle();
      hit_valid = 4'b1111;
      hit_data  = {4{32'hF800_0000}};
    end
    idle_cycles(40);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after the first bx_sync");
    apb_check(ADDR_COUNTERS, 32'h0, "CNT_MALFORMED after words with ENABLE 0");

    // Malformed and out-of-window words
    apb_write_word(ADDR_CONTROL, 32'h1);
    idle_cycles(10);
    repeat (5) begin
      next_cycle();
      hit_valid = 4'b0011;
      hit_data  = {32'h0, 32'h0, hit_word(0, 1, 96, 0), 32'h1000_0000};
    end
    repeat (3) begin
      next_cycle();
      crossing  = crossing_of(core_cycles, aligned_at);
      hit_valid = 4'b0100;
      hit_data  = {32'h0, hit_word(1, 2, 10, 114048), 32'h0, 32'h0};
    end
    repeat (4) begin
      next_cycle();
      crossing  = crossing_of(core_cycles, aligned_at);
      hit_valid = 4'b1000;
      hit_data  = {hit_word(0, 0, 20, ((crossing + 30) % ORBIT) * 32), 96'h0};
    end
    repeat (2) begin
      next_cycle();
      crossing  = crossing_of(core_cycles, aligned_at);
      hit_valid = 4'b0001;
      hit_data  = {96'h0, hit_word(1, 3, 50, ((crossing - 40 + ORBIT) % ORBIT) * 32)};
    end
    idle_cycles(40);
    apb_check(ADDR_COUNTERS, 32'd13, "CNT_MALFORMED");
    apb_check(ADDR_COUNTERS, 32'd13, "CNT_MALFORMED read a second time");
    apb_check(ADDR_COUNTERS + 16'h4, 32'd6, "CNT_WINDOW");
    apb_write_word(ADDR_COUNTERS, 32'h0);
    apb_check(ADDR_COUNTERS, 32'h0, "CNT_MALFORMED after a clearing write");
    apb_check(ADDR_COUNTERS + 16'h4, 32'd6, "CNT_WINDOW after a write of another counter");
    apb_write_word(ADDR_COUNTERS + 16'h4, 32'h1234_5678);
    apb_check(ADDR_COUNTERS + 16'h4, 32'h0, "CNT_WINDOW after a clearing write of another value");

    // Saturation at 65535
    arm_watchdog(real'(17000) * core_period * 2.0 + 100000.0);
    repeat (16400) begin
      next_cycle();
      hit_valid = 4'b1111;
      hit_data  = {4{32'h8000_0000}};
    end
    idle_cycles(40);
    apb_check(ADDR_COUNTERS, 32'h0000_FFFF, "CNT_MALFORMED after 65600 malformed words");
    apb_write_word(ADDR_COUNTERS, 32'h0);
    apb_check(ADDR_COUNTERS, 32'h0, "CNT_MALFORMED cleared after saturation");

    // Sticky status bits, starting clear and away from an orbit boundary
    arm_watchdog(real'(4 * ORBIT_CYCLES) * core_period * 2.0 + 100000.0);
    while ((core_cycles - aligned_at) % ORBIT_CYCLES > ORBIT_CYCLES - 600 || (core_cycles - aligned_at) % ORBIT_CYCLES < 100) begin
      idle_cycles(1);
    end
    apb_write_word(ADDR_STATUS, 32'h6);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after clearing the sticky bits");
    sync_pulse(realigned_at);
    idle_cycles(30);
    apb_check(ADDR_STATUS, 32'h3, "STATUS after a misplaced bx_sync");
    apb_write_word(ADDR_STATUS, 32'h1);
    apb_check(ADDR_STATUS, 32'h3, "STATUS after writing 1 to ALIGNED");
    apb_write_word(ADDR_STATUS, 32'h2);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after clearing SYNC_MISPLACED");
    while (core_cycles < realigned_at + ORBIT_CYCLES + 30) begin
      idle_cycles(1);
    end
    apb_check(ADDR_STATUS, 32'h5, "STATUS after a missing bx_sync");
    apb_write_word(ADDR_STATUS, 32'h4);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after clearing SYNC_MISSING");

    // A pulse in its place sets nothing
    while (core_cycles + 1 < realigned_at + 2 * ORBIT_CYCLES) begin
      idle_cycles(1);
    end
    sync_pulse(pulse_cycle);
    if (pulse_cycle != realigned_at + 2 * ORBIT_CYCLES) begin
      report_error($sformatf("bx_sync placed in cycle %0d instead of %0d", pulse_cycle, realigned_at + 2 * ORBIT_CYCLES));
    end
    idle_cycles(30);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after a bx_sync in its place");

    // Both sticky bits, cleared by one write
    repeat (150) idle_cycles(1);
    sync_pulse(realigned_at);
    while (core_cycles < realigned_at + ORBIT_CYCLES + 30) begin
      idle_cycles(1);
    end
    apb_check(ADDR_STATUS, 32'h7, "STATUS with both sticky bits");
    apb_write_word(ADDR_STATUS, 32'h6);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after clearing both sticky bits");
    output_mode = MODE_FREE;
  endtask

  // ==========================================================================
  // Resets in every cycle of an access
  // ==========================================================================

  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_REGISTER_READ  = 1;
  localparam int KIND_TABLE_WRITE    = 2;
  localparam int KIND_TABLE_READ     = 3;

  logic [31:0] sweep_shadow [512];
  int          sweep_table;
  int          probe_table;
  int          sweep_points;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_REGISTER_WRITE: return "register write";
      KIND_REGISTER_READ:  return "register read";
      KIND_TABLE_WRITE:    return "table write";
      default:             return "table read";
    endcase
  endfunction

  task automatic load_sweep_tables();
    for (int w = 0; w < 512; w++) begin
      sweep_shadow[w] = table_pattern(sweep_table, w, 2);
      apb_write_word(table_address(sweep_table, w), sweep_shadow[w]);
    end
    for (int t = 0; t < 8; t++) begin
      if (t != sweep_table) begin
        apb_write_word(table_address(t, 0), table_pattern(t, 0, 3));
        apb_write_word(table_address(t, 511), table_pattern(t, 511, 3));
      end
    end
  endtask

  task automatic check_sweep_tables(input string what);
    logic [31:0] data;
    for (int w = 0; w < 512; w++) begin
      apb_read_word(table_address(sweep_table, w), data);
      if (data !== sweep_shadow[w]) begin
        report_error($sformatf("%s: table %0d word %0d reads %08h, expected %08h", what, sweep_table, w, data, sweep_shadow[w]));
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (t != sweep_table) begin
        apb_check(table_address(t, 0), table_pattern(t, 0, 3), $sformatf("%s: table %0d word 0", what, t));
        apb_check(table_address(t, 511), table_pattern(t, 511, 3), $sformatf("%s: table %0d word 511", what, t));
      end
    end
  endtask

  // Length of an undisturbed access, in APB cycles from setup to completion
  task automatic measure_access(output int cycles);
    logic [31:0] data;
    logic        slverr;
    bit          aborted;
    int          longest;
    longest = 0;
    for (int i = 0; i < 4; i++) begin
      apb_transfer(i[0], i < 2 ? ADDR_PHASE : table_address(sweep_table, 0), i < 2 ? 32'h0 : sweep_shadow[0], 1'b0,
                   data, slverr, aborted);
      if (last_apb_cycles > longest) longest = last_apb_cycles;
    end
    cycles = longest;
    $display("longest undisturbed access: %0d APB cycles", cycles);
  endtask

  // One reset pulse at a given point of one access, then the checks of the outcome
  task automatic sweep_point(input bit core_reset, input int kind, input bit core_grid, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] probe_value;
    logic [31:0] first_data;
    logic [15:0] address;
    logic [15:0] probe_address;
    logic        slverr;
    logic        first_slverr;
    bit          aborted;
    bit          first_aborted;
    bit          first_pending;
    bit          is_write;
    int          word;
    string       where;

    sweep_points++;
    word  = (7 + 13 * sweep_points) % 510 + 1;
    where = $sformatf("%s reset %0d %s cycles into a %s", pick(core_reset, "core", "APB"), offset, pick(core_grid, "core", "APB"),
                      kind_name(kind));
    arm_watchdog(200000.0);
    is_write = kind == KIND_REGISTER_WRITE || kind == KIND_TABLE_WRITE;

    // Known state before the access
    if (kind == KIND_REGISTER_WRITE || kind == KIND_REGISTER_READ) begin
      address   = ADDR_DRIFT;
      old_value = 32'(10'h0AA + sweep_points % 64);
      new_value = 32'h155;
      apb_write_word(ADDR_DRIFT, old_value);
      apb_write_word(ADDR_PHASE, 32'h15);
      probe_address = core_reset ? ADDR_ID : ADDR_PHASE;
      probe_value   = core_reset ? ID_VALUE : 32'h15;
    end else begin
      address       = table_address(sweep_table, word);
      old_value     = sweep_shadow[word];
      new_value     = ~old_value ^ 32'(sweep_points);
      probe_address = table_address(probe_table, 511);
      probe_value   = table_pattern(probe_table, 511, 3);
    end
    apb_idle(2);

    // Access and reset side by side from one APB edge
    first_pending = 1'b0;
    fork
      apb_transfer(is_write, address, new_value, 1'b0, data, slverr, aborted);
      begin
        @(posedge clk_apb);
        if (core_grid) begin
          @(posedge clk_core);
          #(real'(offset) * core_period + 2.0);
        end else begin
          #(real'(offset) * APB_PERIOD + 3.0);
        end
        if (core_reset) begin
          pulse_core_reset(RESET_MIN);
        end else begin
          pulse_apb_reset(RESET_MIN);
        end
        first_pending = apb_busy;
        if (first_pending) begin
          report_error($sformatf("%s: the access was still open when the reset ended", where));
        end
        apb_transfer(1'b0, probe_address, '0, 1'b1, first_data, first_slverr, first_aborted);
      end
    join

    // Access in the first cycle after the reset
    if (first_aborted) begin
      report_error($sformatf("%s: access in the first cycle after the reset got no answer", where));
    end else if (core_reset ? (!first_slverr && first_data !== probe_value) : (first_slverr || first_data !== probe_value)) begin
      report_error($sformatf("%s: read of %04h in the first cycle after the reset gave %08h, slverr %0b, expected %08h",
                             where, probe_address, first_data, first_slverr, probe_value));
    end

    // The swept access itself
    if (!is_write && !aborted && !slverr && data !== old_value) begin
      report_error($sformatf("%s: read of %04h gave %08h, expected %08h", where, address, data, old_value));
    end
    if (!core_reset && slverr) begin
      report_error($sformatf("%s: the access ended with apb_slverr", where));
    end

    // Later accesses complete normally
    apb_idle(6);
    apb_read_word(address, data);
    if (kind == KIND_REGISTER_WRITE || kind == KIND_REGISTER_READ) begin
      if (core_reset) begin
        if (data !== 32'd256) begin
          report_error($sformatf("%s: DRIFT_VELOCITY reads %08h after the core reset, expected its reset value 00000100", where, data));
        end
        apb_check(ADDR_PHASE, 32'h0, {where, ": FIT_PHASE after the core reset"});
      end else begin
        if (kind == KIND_REGISTER_WRITE ? (data !== old_value && data !== new_value) || (!aborted && data !== new_value)
                                        : data !== old_value) begin
          report_error($sformatf("%s: DRIFT_VELOCITY reads %08h, expected %08h%s", where, data,
                                 kind == KIND_REGISTER_WRITE && aborted ? old_value : (is_write ? new_value : old_value),
                                 kind == KIND_REGISTER_WRITE && aborted ? $sformatf(" or %08h", new_value) : ""));
        end
        apb_check(ADDR_PHASE, 32'h15, {where, ": FIT_PHASE after the APB reset"});
      end
    end else begin
      if (kind == KIND_TABLE_WRITE) begin
        if ((data !== old_value && data !== new_value) || (!aborted && !slverr && data !== new_value)) begin
          report_error($sformatf("%s: table word reads %08h, old %08h, new %08h", where, data, old_value, new_value));
        end
        sweep_shadow[word] = data;
      end else if (data !== old_value) begin
        report_error($sformatf("%s: table word reads %08h after a read, expected %08h", where, data, old_value));
      end
      apb_check(table_address(sweep_table, word - 1), sweep_shadow[word - 1], {where, ": word below"});
      apb_check(table_address(sweep_table, word + 1), sweep_shadow[word + 1], {where, ": word above"});
      apb_check(table_address(sweep_table, 0), sweep_shadow[0], {where, ": word 0"});
    end
  endtask

  task automatic test_reset_sweep(input bit core_reset);
    int access_cycles;
    int core_points;
    arm_watchdog(1.0e6);
    power_on_reset();
    expect_quiet("with no hits");
    sweep_table  = core_reset ? 5 : 2;
    probe_table  = core_reset ? 0 : 7;
    sweep_points = 0;
    load_sweep_tables();
    measure_access(access_cycles);
    core_points = int'(real'(access_cycles + 2) * APB_PERIOD / core_period) + 2;
    for (int kind = 0; kind < 4; kind++) begin
      for (int grid = 0; grid < (core_reset ? 2 : 1); grid++) begin
        for (int offset = 0; offset <= (grid == 0 ? access_cycles + 2 : core_points); offset++) begin
          sweep_point(core_reset, kind, grid == 1, offset);
        end
      end
    end
    $display("%0d reset points swept", sweep_points);
    arm_watchdog(1.0e6);
    check_sweep_tables("after the sweep");
    output_mode = MODE_FREE;
  endtask

  // ==========================================================================
  // Resets from a random state and in mid-traffic
  // ==========================================================================

  localparam int KEPT_TABLE = 6;
  localparam int KEPT_WORD  = 77;

  // Reads anywhere and writes of scratch words, paused around each reset
  task automatic random_apb();
    logic [31:0] data;
    logic        slverr;
    bit          aborted;
    int          choice;
    logic [15:0] address;
    while (traffic_active) begin
      if (reset_window) begin
        @(posedge clk_apb);
        continue;
      end
      choice = int'($urandom_range(0, 3));
      case (choice)
        0: address = 16'(4 * $urandom_range(0, 16));
        1: address = table_address(int'($urandom_range(0, 7)), int'($urandom_range(0, 511)));
        default: address = table_address(3, int'($urandom_range(400, 511)));
      endcase
      apb_transfer(choice >= 2, address, $urandom(), 1'b0, data, slverr, aborted);
      random_accesses++;
    end
  endtask

  // Random configuration and traffic, then the resets that order gives
  task automatic random_state_reset(input bit core_reset, input bit apb_reset, input int release_order, input string case_name);
    longint      aligned_at;
    logic [31:0] drift;
    logic [31:0] inverse;
    logic [31:0] phase;
    logic [31:0] kept;
    logic [31:0] first_data;
    logic        first_slverr;
    bit          first_aborted;
    int          traffic_cycles;
    int          reset_delay;
    string       what;

    what = $sformatf("random state, %s", core_reset && apb_reset ? $sformatf("both resets, release order %0d", release_order)
                                         : pick(core_reset, "core reset", "APB reset"));
    $display("%s", what);
    arm_watchdog(1.0e6);
    output_mode = MODE_FREE;
    drift   = 32'($urandom_range(64, 1023));
    inverse = 32'($urandom_range(64, 4095));
    phase   = 32'($urandom_range(0, 31));
    kept    = $urandom();
    apb_write_word(ADDR_DRIFT, drift);
    apb_write_word(ADDR_INVERSE, inverse);
    apb_write_word(ADDR_PHASE, phase);
    apb_write_word(table_address(KEPT_TABLE, KEPT_WORD), kept);
    apb_write_word(ADDR_CONTROL, 32'h1);
    sync_pulse(aligned_at);

    traffic_cycles = 3000;
    reset_delay    = int'($urandom_range(600, 1400));
    reset_window   = 1'b0;
    traffic_active = 1'b1;
    fork
      random_traffic(traffic_cycles, 30, aligned_at);
      random_apb();
      begin
        repeat (reset_delay) @(posedge clk_core);
        #(real'($urandom_range(0, 19999)) / 1000.0);
        reset_window = 1'b1;
        if (core_reset) begin
          expect_quiet("after a core reset and before any bx_sync");
        end
        case ({core_reset, apb_reset})
          2'b10: pulse_core_reset(RESET_MIN);
          2'b01: pulse_apb_reset(RESET_MIN);
          default: begin
            rst_core_n = 1'b0;
            rst_apb_n  = 1'b0;
            #(RESET_MIN);
            if (release_order == 1) begin
              rst_core_n = 1'b1;
              #(real'($urandom_range(1000, 60000)) / 1000.0);
            end else if (release_order == 2) begin
              rst_apb_n = 1'b1;
              #(real'($urandom_range(1000, 60000)) / 1000.0);
            end
            rst_core_n = 1'b1;
            rst_apb_n  = 1'b1;
          end
        endcase
        if (apb_busy) begin
          report_error($sformatf("%s: an access was still open when the reset ended", what));
          wait (!apb_busy);
        end

        // Access in the first cycle after the reset
        apb_transfer(1'b0, core_reset ? table_address(KEPT_TABLE, KEPT_WORD) : ADDR_DRIFT, '0, 1'b1, first_data,
                     first_slverr, first_aborted);
        if (first_aborted || (!core_reset && first_slverr) || (!first_slverr && first_data !== (core_reset ? kept : drift))) begin
          report_error($sformatf("%s: read in the first cycle after the reset gave %08h, slverr %0b", what, first_data, first_slverr));
        end
        apb_idle(6);
        reset_window = 1'b0;
      end
    join
    reset_window = 1'b0;
    idle_cycles(20);
    $display("%0d random accesses so far", random_accesses);

    // Outcome
    apb_check(table_address(KEPT_TABLE, KEPT_WORD), kept, {what, ": table word written before the reset"});
    if (core_reset) begin
      check_reset_values({what, ": register after the reset"});
      output_mode = MODE_FREE;
      replay_case(case_name, 1'b0);
    end else begin
      apb_check(ADDR_ID, ID_VALUE, what);
      apb_check(ADDR_CONTROL, 32'h1, {what, ": CONTROL kept"});
      apb_check(ADDR_DRIFT, drift, {what, ": DRIFT_VELOCITY kept"});
      apb_check(ADDR_INVERSE, inverse, {what, ": INVERSE_VELOCITY kept"});
      apb_check(ADDR_PHASE, phase, {what, ": FIT_PHASE kept"});
      replay_case(case_name, 1'b1);
    end
  endtask

  // Core reset longer than the minimum, with hits and APB reads inside it
  task automatic long_core_reset();
    longint      aligned_at;
    logic [31:0] data;
    logic        slverr;
    bit          aborted;
    logic [15:0] addresses [4];
    $display("long core reset in mid-traffic");
    arm_watchdog(1.0e6);
    output_mode = MODE_FREE;
    apb_write_word(ADDR_CONTROL, 32'h1);
    sync_pulse(aligned_at);
    addresses = '{ADDR_ID, ADDR_CONTROL, table_address(KEPT_TABLE, KEPT_WORD), ADDR_FITS};
    fork
      random_traffic(1500, 40, aligned_at);
      begin
        repeat (700) @(posedge clk_core);
        #3.0;
        rst_core_n = 1'b0;
        expect_quiet("after a core reset and before any bx_sync");
        #100.0;
        foreach (addresses[i]) begin
          apb_transfer(i[0], addresses[i], 32'h0, 1'b0, data, slverr, aborted);
          if (aborted || !slverr || last_apb_cycles > 4) begin
            report_error($sformatf("access to %04h during rst_core_n: slverr %0b after %0d APB cycles, expected apb_slverr at once",
                                   addresses[i], slverr, last_apb_cycles));
          end
        end
        #(800.0);
        rst_core_n = 1'b1;
      end
    join
    idle_cycles(20);
    check_reset_values("after the long core reset");
    output_mode = MODE_FREE;
  endtask

  task automatic test_reset_traffic(input string case_name);
    bit ok;
    random_accesses = 0;
    reset_window    = 1'b0;

    // APB reset while a case runs, which the core must not notice
    $display("APB reset in mid-traffic");
    load_case(case_name, ok);
    if (ok) begin
      replay_apb_reset_cycle = meta_cycles / 2;
      replay_case(case_name, 1'b1);
    end

    for (int scenario = 0; scenario < 5; scenario++) begin
      random_state_reset(scenario != 1, scenario != 0, scenario < 2 ? 0 : scenario - 2, case_name);
    end
    long_core_reset();
  endtask

  // ==========================================================================
  // Core reset in mid-orbit
  // ==========================================================================

  task automatic test_core_reset_orbit(input string first_case, input string second_case);
    bit ok;
    $display("core reset in mid-orbit");
    load_case(first_case, ok);
    if (!ok) return;
    replay_stop_cycle = meta_cycles / 2;
    replay_case(first_case, 1'b1);

    // Reset in mid-traffic, then configuration and hits with no bx_sync
    arm_watchdog(1.0e6);
    fork
      random_traffic(600, 30, 0);
      begin
        #(real'($urandom_range(0, 8000)) / 1000.0 + 2.0);
        pulse_core_reset(RESET_MIN + 100.0);
        expect_quiet("after a core reset in mid-orbit and before the next bx_sync");
      end
    join
    load_case(second_case, ok);
    if (!ok) return;
    apb_idle(4);
    apply_config();
    random_traffic(1500, 30, 0);
    apb_check(ADDR_STATUS, 32'h0, "STATUS after hits with no bx_sync");
    for (int i = 0; i < COUNTERS; i++) begin
      apb_check(ADDR_COUNTERS + 16'(4 * i), 32'h0, "counter after hits with no bx_sync");
    end

    // The next case aligns with its own first pulse
    replay_skip_config = 1'b1;
    replay_case(second_case, 1'b0);
    output_mode = MODE_FREE;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  string test_mode_case;
  string case_list;
  string cases [$];

  function automatic void split_cases(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == 8'h2C) begin
        if (i > start) cases.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic string case_or(input int index, input string fallback);
    return index < cases.size() ? cases[index] : fallback;
  endfunction

  initial begin
    int seed;
    error_count     = 0;
    watchdog_ns     = 2.0e6;
    monitors_on     = 1'b0;
    output_mode     = MODE_FREE;
    quiet_reason    = "";
    apb_busy        = 1'b0;
    last_apb_cycles = 0;
    core_cycles     = 0;
    traffic_active  = 1'b0;
    reset_window    = 1'b0;
    replay_cycle    = -1;
    replay_active   = 1'b0;
    rewrite_done    = 1'b1;
    measure_done    = 1'b1;
    apb_reset_done  = 1'b1;
    sweep_points    = 0;
    loaded_case     = "";
    clear_replay_options();
    test_mode  = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    quiet_inputs();

    if (!$value$plusargs("test=%s", test_name)) test_name = "replay";
    if ($value$plusargs("cases=%s", case_list)) split_cases(case_list);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, %0d cases, core period %0.3f ns", test_name, cases.size(), core_period);

    #50.0;
    monitors_on = 1'b1;

    case (test_name)
      "replay": begin
        if (cases.size() == 0) report_error("replay: no cases given");
        foreach (cases[i]) replay_case(cases[i], 1'b1);
      end
      "workload": begin
        replay_measure = 1'b1;
        replay_lanes   = 1'b1;
        replay_case(case_or(0, "workload"), 1'b1);
      end
      "idle": begin
        test_idle();
        foreach (cases[i]) replay_case(cases[i], 1'b1);
      end
      "registers": begin
        test_registers();
      end
      "tables": begin
        power_on_reset();
        arm_watchdog(1.0e6);
        test_tables_sample();
        foreach (cases[i]) begin
          replay_allow_charge   = 1'b1;
          replay_rewrite_tables = 1'b1;
          replay_case(cases[i], 1'b1);
        end
      end
      "reset_sweep_apb": test_reset_sweep(1'b0);
      "reset_sweep_core": test_reset_sweep(1'b1);
      "reset_traffic": test_reset_traffic(case_or(0, "two_muons"));
      "core_reset_orbit": test_core_reset_orbit(case_or(0, "two_muons"), case_or(1, case_or(0, "two_muons")));
      default: report_error({"unknown test ", test_name});
    endcase

    // Test mode with scan_en low, so the resets come straight from the ports
    if ($value$plusargs("test_mode_case=%s", test_mode_case)) begin
      test_mode = 1'b1;
      replay_case(test_mode_case, 1'b1);
      test_mode = 1'b0;
    end

    finish_run();
  end

endmodule
