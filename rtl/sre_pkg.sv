// Engine parameters and word formats

package sre_pkg;

  // Sizes
  localparam int NUM_BANKS = 6;
  localparam int NUM_PORTS = 4;
  localparam int NUM_LANES = 4;
  localparam int NUM_ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int NUM_DESCS = 256;
  localparam int DESC_BITS = 8;
  localparam int NUM_SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int BANK_BITS = 4;
  localparam int LANE_BITS = 2;
  localparam int STAT_BITS = 16;

  // Queue depths
  localparam int EVENT_QUEUE_DEPTH = 4;
  localparam int FIRE_QUEUE_DEPTH = 4;
  localparam int LANE_QUEUE_DEPTH = 8;

  // Event word
  typedef struct packed {
    logic [3:0] bank;
    logic [6:0] row;
    logic [7:0] generation;
    logic [12:0] increment;
  } event_t;

  // Counter row, live and image
  typedef struct packed {
    logic [14:0] parked;
    logic fired;
    logic [7:0] list;
    logic [1:0] lane;
    logic [7:0] generation;
    logic [14:0] threshold;
    logic [14:0] count;
  } row_t;

  // Descriptor
  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] destination;
    logic [15:0] length;
    logic [47:0] remote;
    logic [25:0] offset;
    logic [4:0] slot;
    logic last;
  } desc_t;

  // Put word
  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] destination;
    logic [15:0] length;
    logic [47:0] remote;
    logic [63:0] local_address;
  } put_t;

  // Configuration opcodes
  localparam logic [3:0] OP_IMAGE = 4'd1;
  localparam logic [3:0] OP_DESC = 4'd2;
  localparam logic [3:0] OP_BASE = 4'd3;
  localparam logic [3:0] OP_START = 4'd4;
  localparam logic [3:0] OP_STATUS = 4'd5;
  localparam logic [3:0] OP_ROW = 4'd6;

  // Requests from the decoder to a bank
  typedef enum logic [1:0] {
    BANK_IMAGE = 2'd0,
    BANK_START = 2'd1,
    BANK_STATUS = 2'd2,
    BANK_ROW = 2'd3
  } bank_op_t;

endpackage
