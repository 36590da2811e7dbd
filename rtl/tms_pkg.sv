// ============================================================================
// tms_pkg.sv : shared sizes and types of the scheduler
// ============================================================================
package tms_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int GROUPS       = 4;
  localparam int MSG_BITS     = 256;
  localparam int TIME_BITS    = 48;
  localparam int KEY_BITS     = 24;
  localparam int CHANNEL_BITS = 6;
  localparam int SLOTS        = 256;
  localparam int SLOT_BITS    = 8;
  localparam int HEAP_NODES   = 255;
  localparam int COUNT_BITS   = 9;
  localparam int LOOKAHEAD_BITS = 16;

  // -------------------------------------------------------------------------
  // Message header fields
  // -------------------------------------------------------------------------
  localparam int TIME_LSB    = 0;
  localparam int CHANNEL_LSB = 48;
  localparam int KIND_LSB    = 54;

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_ADVANCE = 2'd1;

  // -------------------------------------------------------------------------
  // Heap entry
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [KEY_BITS-1:0]     key;
    logic [SLOT_BITS-1:0]    slot;
    logic [CHANNEL_BITS-1:0] channel;
  } heap_entry_t;

  localparam int ENTRY_BITS = $bits(heap_entry_t);

  // -------------------------------------------------------------------------
  // Pending time, one source of the minima Q and P
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [KEY_BITS-1:0] key;
  } pending_t;

  // Serial-number order over the 24-bit key: a is older than b
  function automatic logic key_older(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    return difference[KEY_BITS-1];
  endfunction

endpackage
