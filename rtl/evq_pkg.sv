package evq_pkg;

  // sizes
  localparam int NET_BITS = 11;
  localparam int ARC_BITS = 11;
  localparam int TIME_BITS = 32;
  localparam int DELAY_BITS = 16;
  localparam int PENDING_TIME_BITS = 19;
  localparam int RECORD_BITS = 7;
  localparam int GEN_BITS = 2;
  localparam int AGE_BITS = 6;
  localparam int LANE_DEPTH = 4;
  localparam int PENDING_BANKS = 8;
  localparam int WHEEL_BANKS = 4;
  localparam int BUCKETS = 64;
  localparam int INSERT_DEPTH = 8;
  localparam int CLEAR_CYCLES = 128;

  // ingress packet types
  localparam logic [2:0] PKT_NET_CHANGE = 3'd0;
  localparam logic [2:0] PKT_FANOUT_LOAD = 3'd1;
  localparam logic [2:0] PKT_DELAY_LOAD = 3'd2;
  localparam logic [2:0] PKT_NET_INIT = 3'd3;
  localparam logic [2:0] PKT_TIME_BASE = 3'd4;
  localparam logic [2:0] PKT_STEP_DONE = 3'd5;

  // egress beat types and status codes
  localparam logic [2:0] BEAT_EVENT = 3'd0;
  localparam logic [2:0] BEAT_MARKER = 3'd1;
  localparam logic [2:0] BEAT_STATUS = 3'd2;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd1;
  localparam logic [2:0] STATUS_LATE = 3'd2;

  // delay select
  localparam logic [1:0] SELECT_MIN = 2'd0;
  localparam logic [1:0] SELECT_TYP = 2'd1;

  // arc handed from the expander to a lane
  typedef struct packed {
    logic [AGE_BITS-1:0] age;
    logic [NET_BITS-1:0] target;
    logic value;
    logic inertial;
    logic [DELAY_BITS-1:0] rise;
    logic [DELAY_BITS-1:0] fall;
    logic [DELAY_BITS-1:0] reject;
  } arc_t;

  // status beat request
  typedef struct packed {
    logic [2:0] code;
    logic [NET_BITS-1:0] net;
    logic value;
    logic [TIME_BITS-1:0] time_value;
  } status_t;

endpackage
