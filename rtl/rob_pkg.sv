// ============================================================================
// rob_pkg.sv : Gerenuk-ROB sizes and widths
// ============================================================================
package rob_pkg;

  // Block sizes
  localparam int SLICES           = 4;
  localparam int QUEUES_PER_SLICE = 8;
  localparam int QUEUES           = SLICES * QUEUES_PER_SLICE;
  localparam int SOURCES          = 32;
  localparam int PORTS            = 2;
  localparam int SOURCES_PER_PORT = SOURCES / PORTS;
  localparam int SLOTS            = 128;
  localparam int LINK_GROUPS      = 4;
  localparam int BEATS_PER_CELL   = 4;
  localparam int SCAN_CHAINS      = 8;

  // The top's own chains: core_clk on all but the last, ring_clk on the last
  localparam int TOP_SCAN_CHAINS  = 5;

  // Field widths
  localparam int BEAT_BITS        = 256;
  localparam int ROW_BITS         = 2 * BEAT_BITS;
  localparam int CRC_BITS         = 32;
  localparam int QUEUE_BITS       = 6;
  localparam int LOCAL_QUEUE_BITS = 4;
  localparam int SOURCE_BITS      = 5;
  localparam int PORT_SOURCE_BITS = 4;
  localparam int SLOT_BITS        = 7;
  localparam int SLICE_BITS       = 2;
  localparam int GLOBAL_SLOT_BITS = SLICE_BITS + SLOT_BITS;
  localparam int COUNT_BITS       = 8;
  localparam int STATUS_BITS      = 16;
  localparam int RING_BITS        = 16;

  // Ring register defaults
  localparam logic [15:0] QUIET_TIME_RESET = 16'd128;
  localparam logic [7:0]  SLOT_CAP_RESET   = 8'd32;
  localparam logic [7:0]  THROTTLE_RESET   = 8'd16;

endpackage
