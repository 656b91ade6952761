// Shared widths and constants of the slice.
package dps_pkg;

  localparam int MODEM_BITS   = 12;
  localparam int LEN_BITS     = 14;
  localparam int HANDLE_BITS  = 32;
  localparam int TAG_BITS     = 6;
  localparam int SLOT_BITS    = 12;
  localparam int QUEUE_BITS   = 7;
  localparam int PROFILES     = 16;
  localparam int COST_BITS    = 21;
  localparam int CAP_BITS     = 20;
  localparam int FACTOR_BITS  = 12;
  localparam int WEIGHT_BITS  = 8;
  localparam int CW_BITS      = 12;
  localparam int SYMBOL_BITS  = 16;
  localparam int HANDOFF_SLOTS = 16;
  localparam int POOL_SLOTS   = 4096;

  // Starting credits: pool less one spare per queue, per park list and the free list
  localparam int START_CREDITS = POOL_SLOTS - 128 - HANDOFF_SLOTS - 1;

  // Cycles from a dequeue request to its response, counted in clk edges
  localparam int DEQ_LATENCY  = 4;

endpackage
