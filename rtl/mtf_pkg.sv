// ============================================================================
// mtf_pkg.sv
// Shared sizes and pipeline records
// ============================================================================

package mtf_pkg;

  // Sizes
  localparam int STATIONS        = 4;
  localparam int SUPERLAYERS     = 8;
  localparam int LAYERS          = 4;
  localparam int HITBUF_ENTRIES  = 16;
  localparam int BUILDER_QUEUE   = 4;
  localparam int DISPATCH_QUEUE  = 8;
  localparam int STORE_SLOTS     = 4;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int ORBIT_COUNTS    = 114048;

  // Schedule, in crossings and cycles
  localparam int REFERENCE_OFFSET = 38;
  localparam int WINDOW_CROSSINGS = 22;
  localparam int ANCHOR_DELAY     = 70;
  localparam int FIT_DEADLINE     = 60;
  localparam int READOUT_DELAY    = 80;

  // Configuration reset values
  localparam logic [9:0]  VDRIFT_RESET = 10'd256;
  localparam logic [11:0] VINV_RESET   = 12'd256;

  typedef struct packed {
    logic [11:0] crossing;
    logic [1:0]  phase;
    logic        aligned;
    logic [6:0]  stamp;
  } timebase_t;

  typedef struct packed {
    logic        enable;
    logic [9:0]  vdrift;
    logic [11:0] vinv;
    logic [4:0]  phase;
  } config_t;

  // Hit after drift conversion
  typedef struct packed {
    logic        superlayer;
    logic [1:0]  layer;
    logic [7:0]  wire_index;
    logic [14:0] position;
    logic [11:0] crossing;
  } hit_t;

  // Candidate from a builder to a fit unit
  typedef struct packed {
    logic [11:0]      crossing;
    logic [1:0]       station;
    logic             superlayer;
    logic [7:0]       anchor_wire;
    logic [3:0]       mask;
    logic [3:0][2:0]  offset;
    logic [3:0][14:0] position;
    logic [6:0]       stamp;
  } candidate_t;

  // Superlayer segment from a fit unit to the store
  typedef struct packed {
    logic [11:0] crossing;
    logic [1:0]  station;
    logic        superlayer;
    logic [18:0] position;
    logic [14:0] slope;
    logic [2:0]  hits;
  } segment_t;

  // Station segment from the store to the linker
  typedef struct packed {
    logic        valid;
    logic [18:0] position;
    logic [14:0] slope;
    logic [3:0]  quality;
  } station_segment_t;

  // Counter increments of one cycle
  typedef struct packed {
    logic [2:0] malformed;
    logic [2:0] window;
    logic [2:0] buffer_full;
    logic [2:0] queue_full;
    logic       deadline;
    logic [2:0] fit_reject;
    logic [4:0] store_drop;
    logic [1:0] track;
    logic       fit_issued;
  } counter_events_t;

endpackage
