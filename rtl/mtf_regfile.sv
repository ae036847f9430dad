// ============================================================================
// mtf_regfile.sv
// Core registers, counters and table access
// ============================================================================

module mtf_regfile (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         phase,
  input  logic               aligned,
  input  logic               sync_misplaced,
  input  logic               sync_missing,
  output logic               clear_misplaced,
  output logic               clear_missing,
  output mtf_pkg::config_t   cfg,
  input  logic [2:0]         malformed_count,
  input  logic [2:0]         window_count,
  input  logic [2:0]         buffer_full_count,
  input  logic [2:0]         queue_full_count,
  input  logic [3:0]         deadline_count,
  input  logic [2:0]         fit_reject_count,
  input  logic [4:0]         store_drop_count,
  input  logic               track_event,
  input  logic               fit_issued_event,
  input  logic               request,
  input  logic [15:0]        request_address,
  input  logic               request_write,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic [31:0]        response_data,
  output logic               response_error,
  output logic [3:0]         table_gate,
  output logic               table_enable,
  output logic               table_momentum,
  output logic [1:0]         table_station,
  output logic               table_write,
  output logic [8:0]         table_address,
  output logic [31:0]        table_data,
  input  logic [31:0]        table_read_data
);

  import mtf_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4D544602;
  localparam int          COUNTERS = 9;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    TABLE_WAIT,
    TABLE_RUN,
    DONE
  } state_t;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic        request_seen;
  state_t      state;
  logic [1:0]  table_step;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        take;
  logic        held_table;

  mtf_sync u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take       = (state == IDLE) && request_seen;
  assign held_table = (request_address[15:14] == 2'b10) && (request_address[1:0] == 2'b00);

  // Copy at first sight
  // The access registers and the sequence below take a synchronous reset,
  // because they feed the SRAM pin registers. Cleared asynchronously, over
  // the spread of the reset tree and the logic behind them, they could
  // present a write enable with a partly cleared address at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_address <= '0;
      access_write   <= 1'b0;
      access_data    <= '0;
    end else if (take) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================

  logic [4:0]  word;
  logic        register_hit;
  logic        register_write;
  logic [31:0] register_value;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0]       counter_clear;

  assign word           = access_address[6:2];
  assign register_hit   = (access_address[15:7] == 9'd0) && (access_address[1:0] == 2'b00) &&
                          ((word <= 5'd5) || ((word >= 5'd8) && (word <= 5'd16)));
  assign register_write = (state == REGISTER) && register_hit && access_write;

  always_comb begin
    case (word)
      5'd0:    register_value = BLOCK_ID;
      5'd1:    register_value = {31'd0, cfg.enable};
      5'd2:    register_value = {29'd0, sync_missing, sync_misplaced, aligned};
      5'd3:    register_value = {22'd0, cfg.vdrift};
      5'd4:    register_value = {20'd0, cfg.vinv};
      5'd5:    register_value = {27'd0, cfg.phase};
      default: register_value = {16'd0, counter[word - 5'd8]};
    endcase
  end

  assign clear_misplaced = register_write && (word == 5'd2) && access_data[1];
  assign clear_missing   = register_write && (word == 5'd2) && access_data[2];

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_clear[c] = register_write && (word == 5'(c + 8));
    end
  end

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.enable <= 1'b0;
      cfg.vdrift <= VDRIFT_RESET;
      cfg.vinv   <= VINV_RESET;
      cfg.phase  <= 5'd0;
    end else if (register_write) begin
      case (word)
        5'd1:    cfg.enable <= access_data[0];
        5'd3:    cfg.vdrift <= access_data[9:0];
        5'd4:    cfg.vinv   <= access_data[11:0];
        5'd5:    cfg.phase  <= access_data[4:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0][4:0] increment;

  assign increment[0] = {2'd0, malformed_count};
  assign increment[1] = {2'd0, window_count};
  assign increment[2] = {2'd0, buffer_full_count};
  assign increment[3] = {2'd0, queue_full_count};
  assign increment[4] = {1'd0, deadline_count};
  assign increment[5] = {2'd0, fit_reject_count};
  assign increment[6] = store_drop_count;
  assign increment[7] = {4'd0, track_event};
  assign increment[8] = {4'd0, fit_issued_event};

  // A clearing write wins over an event of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (counter_clear[c]) begin
          counter[c] <= '0;
        end else if (increment[c] != 5'd0) begin
          counter[c] <= saturate({1'b0, counter[c]} + {12'd0, increment[c]});
        end
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A table access waits for phase 0 of the next crossing, drives the pins
  // in phase 1 so that the macro acts in phase 2, and reads the captured
  // word three cycles after the pins were loaded.
  logic table_start;

  assign table_start  = (state == TABLE_WAIT) && (phase == 2'd0);
  assign table_enable = (state == TABLE_RUN) && (table_step == 2'd0);

  logic register_answer;
  logic table_answer;

  assign register_answer = (state == REGISTER);
  assign table_answer    = (state == TABLE_RUN) && (table_step == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      table_step  <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && held_table) begin
            state <= TABLE_WAIT;
          end else if (request_seen) begin
            state <= REGISTER;
          end
        end
        REGISTER: begin
          acknowledge <= 1'b1;
          state       <= DONE;
        end
        TABLE_WAIT: begin
          if (table_start) begin
            table_step <= 2'd0;
            state      <= TABLE_RUN;
          end
        end
        TABLE_RUN: begin
          table_step <= table_step + 2'd1;
          if (table_answer) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Response word, no reset
  // The APB side samples it in its own clock while the acknowledge is seen.
  // It changes only when an answer is loaded, so a core reset falling in
  // the sampling cycle cannot hand over a cleared word.
  always_ff @(posedge clk) begin
    if (register_answer) begin
      response_error <= !register_hit;
      response_data  <= (register_hit && !access_write) ? register_value : 32'd0;
    end else if (table_answer) begin
      response_error <= 1'b0;
      response_data  <= access_write ? 32'd0 : table_read_data;
    end
  end

  // ==========================================================================
  // Table pins and lane gates
  // ==========================================================================

  logic table_gate_needed;

  assign table_gate_needed = table_start || ((state == TABLE_RUN) && (table_step <= 2'd1));

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      table_gate[s] = table_gate_needed && (access_address[12:11] == 2'(s));
    end
  end

  assign table_momentum = access_address[13];
  assign table_station  = access_address[12:11];
  assign table_write    = access_write;
  assign table_address  = access_address[10:2];
  assign table_data     = access_data;

endmodule
