// ============================================================================
// mtf_dispatch.sv
// Candidate queue, deadline and fit unit issue
// ============================================================================

module mtf_dispatch #(
  parameter int FIT_UNITS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           realign,
  input  logic [6:0]                     stamp,
  input  logic [3:0]                     builder_valid,
  input  mtf_pkg::candidate_t [3:0]      builder_head,
  input  logic [3:0]                     builder_expired,
  output logic [3:0]                     builder_pop,
  output logic [FIT_UNITS-1:0]           issue,
  output logic [FIT_UNITS-1:0]           bus_valid,
  output mtf_pkg::candidate_t            bus_candidate,
  output logic [3:0]                     deadline_count
);

  localparam int DEPTH = mtf_pkg::DISPATCH_QUEUE;

  // ==========================================================================
  // Realignment flush
  // ==========================================================================

  // The copy is 1 two cycles after a misplaced pulse. The queue and the bus
  // then hold only candidates of hits taken up to the pulse, and both are
  // emptied. Moves in the cycle of the strobe and of the copy carry the same
  // candidates, so they leave the rotation as it was at the pulse. The keep
  // attribute stops synthesis from merging the copies of the units.
  logic flush;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= realign;
    end
  end

  // ==========================================================================
  // Station rotation
  // ==========================================================================

  logic [1:0] last_served;
  logic [1:0] serve;
  logic       serve_any;

  always_comb begin
    serve     = last_served;
    serve_any = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] station;
      station = last_served + 2'(step);
      if (builder_valid[station]) begin
        serve     = station;
        serve_any = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  mtf_pkg::candidate_t queue       [DEPTH];
  logic [6:0]          queue_stamp [DEPTH];
  logic [DEPTH-1:0]    queue_valid;
  logic [DEPTH-1:0]    queue_expired;
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic                move;
  logic [DEPTH-1:0]    write_slot;
  logic [DEPTH-1:0]    valid_next;
  logic [DEPTH-1:0]    drop;
  logic [DEPTH-1:0]    select;
  logic                issued;
  logic [2:0]          pop_count;

  // Room is judged on the queue at the start of the cycle
  assign move = serve_any & ~(&queue_valid);

  always_comb begin
    builder_pop = '0;
    if (move) begin
      builder_pop[serve] = 1'b1;
    end
  end

  mtf_pkg::candidate_t serve_head;

  always_comb begin
    case (serve)
      2'd0:    serve_head = builder_head[0];
      2'd1:    serve_head = builder_head[1];
      2'd2:    serve_head = builder_head[2];
      default: serve_head = builder_head[3];
    endcase
  end

  // Expiry one cycle ahead
  //
  // queue_expired is 1 in every cycle in which the entry has waited more than
  // FIT_DEADLINE cycles since its anchor slot. It is set at the end of the
  // cycle in which the age reaches FIT_DEADLINE and then held, because the
  // 7-bit stamp difference wraps. An arrival takes the builder's flag, which
  // already covers an age of FIT_DEADLINE.
  logic [6:0]       expire_stamp;
  logic [DEPTH-1:0] expire_next;
  logic             arrive_expired;

  assign expire_stamp   = stamp - 7'(mtf_pkg::FIT_DEADLINE);
  assign arrive_expired = builder_expired[serve];

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      expire_next[q] = queue_expired[q] | (queue_stamp[q] == expire_stamp);
    end
  end

  logic [2:0] write_next;

  assign write_next = write_pointer + 3'(move);

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      if (move && write_pointer == 3'(q)) begin
        valid_next[q] = 1'b1;
      end else begin
        valid_next[q] = queue_valid[q] & ~drop[q] & ~(select[q] & issued);
      end
    end
  end

  // The write slot marks the free entry at the write pointer one cycle
  // ahead, or none when the queue is full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid   <= '0;
      queue_expired <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      last_served   <= 2'd3;
      write_slot    <= DEPTH'(1);
    end else begin
      for (int q = 0; q < DEPTH; q++) begin
        if (move && write_pointer == 3'(q)) begin
          queue_expired[q] <= arrive_expired;
        end else begin
          queue_expired[q] <= queue_valid[q] & expire_next[q];
        end
      end
      if (move && !realign && !flush) begin
        last_served <= serve;
      end
      if (flush) begin
        queue_valid   <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        write_slot    <= DEPTH'(1);
      end else begin
        queue_valid   <= valid_next;
        write_pointer <= write_next;
        read_pointer  <= read_pointer + pop_count;
        write_slot    <= (&valid_next) ? '0 : DEPTH'(1) << write_next;
      end
    end
  end

  // The free entry at the write pointer takes the served head whenever a
  // builder has one, moved or not, so its load enable comes from flops and
  // not from the move decision. Only the valid flag follows the move.
  always_ff @(posedge clk) begin
    for (int q = 0; q < DEPTH; q++) begin
      if (write_slot[q] && (|builder_valid)) begin
        queue[q]       <= serve_head;
        queue_stamp[q] <= serve_head.stamp;
      end
    end
  end

  // ==========================================================================
  // Deadline and issue
  // ==========================================================================

  // Front run of expired entries
  //
  // A stop is an empty or fresh entry. Every expired entry with no stop
  // between it and the read pointer is dropped, and a valid stop that is
  // reached is the one issued. The circular search is split at the read
  // pointer into two prefix ORs to keep it shallow.
  logic [DEPTH-1:0] stop;
  logic [DEPTH-1:0] from_head;
  logic [DEPTH-1:0] stop_from_head;
  logic [DEPTH-1:0] run;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      stop[q]      = ~queue_valid[q] | ~queue_expired[q];
      from_head[q] = 3'(q) >= read_pointer;
    end
    stop_from_head = stop & from_head;
  end

  always_comb begin
    logic [DEPTH-1:0] below;
    for (int q = 0; q < DEPTH; q++) begin
      below = DEPTH'((1 << q) - 1);
      if (from_head[q]) begin
        run[q] = ~|(stop_from_head & below);
      end else begin
        run[q] = ~|stop_from_head & ~|(stop & below);
      end
    end
  end

  assign drop   = run & ~stop;
  assign select = run & stop & queue_valid;

  logic [3:0] drop_count;

  always_comb begin
    drop_count = '0;
    for (int q = 0; q < DEPTH; q++) begin
      drop_count = drop_count + 4'(drop[q]);
    end
  end

  // Entry select as an AND-OR mux
  mtf_pkg::candidate_t head;

  always_comb begin
    head = '0;
    for (int q = 0; q < DEPTH; q++) begin
      head = head | (select[q] ? queue[q] : '0);
    end
  end

  logic [FIT_UNITS-1:0] unit_free;
  logic [FIT_UNITS-1:0] target;
  logic [3:0]           busy_count [FIT_UNITS];

  // A unit is busy from the cycle after its issue, when the bus valid flag
  // stands for it and the count is loaded from the registered bus
  always_comb begin
    for (int u = 0; u < FIT_UNITS; u++) begin
      unit_free[u] = (busy_count[u] == 4'd0) & ~bus_valid[u];
    end
  end

  always_comb begin
    target = '0;
    for (int u = FIT_UNITS - 1; u >= 0; u--) begin
      if (unit_free[u]) begin
        target    = '0;
        target[u] = 1'b1;
      end
    end
  end

  // The queue holds its entries in one run from the read pointer, so a
  // fresh valid entry exists exactly when one is selected
  assign issued        = (|(queue_valid & ~queue_expired)) & (|unit_free);
  assign issue         = issued ? target : '0;
  assign pop_count     = drop_count[2:0] + 3'(issued);
  assign deadline_count = drop_count;

  // A unit is free again 16 cycles after a 4-hit issue, 8 after a 3-hit one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < FIT_UNITS; u++) begin
        busy_count[u] <= '0;
      end
      bus_valid <= '0;
    end else begin
      for (int u = 0; u < FIT_UNITS; u++) begin
        if (bus_valid[u]) begin
          busy_count[u] <= (&bus_candidate.mask) ? 4'd14 : 4'd6;
        end else if (busy_count[u] != 4'd0) begin
          busy_count[u] <= busy_count[u] - 4'd1;
        end
      end
      bus_valid <= flush ? '0 : issue;
    end
  end

  // Fit units take no stamp, so the bus carries none
  always_ff @(posedge clk) begin
    if (issued) begin
      bus_candidate.crossing    <= head.crossing;
      bus_candidate.station     <= head.station;
      bus_candidate.superlayer  <= head.superlayer;
      bus_candidate.anchor_wire <= head.anchor_wire;
      bus_candidate.mask        <= head.mask;
      bus_candidate.offset      <= head.offset;
      bus_candidate.position    <= head.position;
    end
    bus_candidate.stamp <= '0;
  end

endmodule
