// ============================================================================
// rob_top.sv : Gerenuk-ROB top level
// ============================================================================
module rob_top
  import rob_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    ring_clk,
  input  logic                                    ring_rst_n,

  // Link groups
  input  logic [LINK_GROUPS-1:0]                  cell_valid,
  input  logic [LINK_GROUPS-1:0]                  cell_first,
  input  logic [LINK_GROUPS*GLOBAL_SLOT_BITS-1:0] cell_slot,
  input  logic [LINK_GROUPS*BEAT_BITS-1:0]        cell_data,
  input  logic [LINK_GROUPS*CRC_BITS-1:0]         cell_crc,

  // Requests and grants
  input  logic [PORTS-1:0]                        req_valid,
  input  logic [PORTS*PORT_SOURCE_BITS-1:0]       req_source,
  input  logic [PORTS*QUEUE_BITS-1:0]             req_queue,
  output logic                                    gnt_valid,
  output logic [SOURCE_BITS-1:0]                  gnt_source,
  output logic [QUEUE_BITS-1:0]                   gnt_queue,
  output logic [GLOBAL_SLOT_BITS-1:0]             gnt_slot,
  output logic                                    rob_ready,

  // Egress streams and credits
  output logic [SLICES-1:0]                       egr_valid,
  input  logic [SLICES-1:0]                       egr_ready,
  output logic [SLICES-1:0]                       egr_first,
  output logic [SLICES-1:0]                       egr_last,
  output logic [SLICES-1:0]                       egr_error,
  output logic [SLICES*QUEUE_BITS-1:0]            egr_queue,
  output logic [SLICES*BEAT_BITS-1:0]             egr_data,
  input  logic [SLICES-1:0]                       crd_valid,
  input  logic [SLICES*LOCAL_QUEUE_BITS-1:0]      crd_queue,

  // Register ring
  input  logic                                    ring_in_valid,
  input  logic [RING_BITS-1:0]                    ring_in_data,
  output logic                                    ring_out_valid,
  output logic [RING_BITS-1:0]                    ring_out_data,

  // Scan: partition chains, then the top's own
  input  logic                                    scan_en,
  input  logic [SCAN_CHAINS+TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS+TOP_SCAN_CHAINS-1:0]  scan_out
);

  localparam int NODES = SLICES + 2;

  // --------------------------------------------------------------------------
  // Top's own scan chains
  // --------------------------------------------------------------------------
  // The flow stitches the top's scan flops between the upper scan_in and
  // scan_out bits after placement. Until then the outputs are tied low and
  // the inputs are not read.
  assign scan_out[SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_en     (scan_en),
    .scan_rst_n  (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_en     (scan_en),
    .scan_rst_n  (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]           in_valid;
  logic [SLICES-1:0]           in_first;
  logic [SLICES*SLOT_BITS-1:0] in_slot;
  logic [SLICES*BEAT_BITS-1:0] in_data;
  logic [SLICES*CRC_BITS-1:0]  in_crc;
  logic [STATUS_BITS-1:0]      ingress_collisions;

  cell_crossbar u_crossbar (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .ready              (rob_ready),
    .cell_valid         (cell_valid),
    .cell_first         (cell_first),
    .cell_slot          (cell_slot),
    .cell_data          (cell_data),
    .cell_crc           (cell_crc),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_slot            (in_slot),
    .in_data            (in_data),
    .in_crc             (in_crc),
    .ingress_collisions (ingress_collisions)
  );

  // --------------------------------------------------------------------------
  // Block ready
  // --------------------------------------------------------------------------
  logic [NODES-1:0]       settings_loaded;
  logic [RING_BITS-1:0]   quiet_time;
  logic [STATUS_BITS-1:0] not_ready_discards;

  ready_control #(
    .NODES (NODES)
  ) u_ready_control (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .settings_loaded    (settings_loaded),
    .quiet_time         (quiet_time),
    .req_valid          (req_valid),
    .cell_valid         (cell_valid),
    .rob_ready          (rob_ready),
    .not_ready_discards (not_ready_discards)
  );

  // --------------------------------------------------------------------------
  // Grant band register and decode
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]                       band_gnt_valid;
  logic [SLICES-1:0][SOURCE_BITS-1:0]      band_gnt_source;
  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0] band_gnt_queue;
  logic [SLICES-1:0][SLOT_BITS-1:0]        band_gnt_slot;

  // Each slice's copy loads only on its own grants, so the four copies stay
  // apart in synthesis and each can be placed under its slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_grant
    localparam logic [QUEUE_BITS-1:0] QUEUE_BASE = QUEUE_BITS'(slice * QUEUES_PER_SLICE);

    logic owned;

    assign owned = gnt_valid && int'(gnt_queue) >= slice * QUEUES_PER_SLICE && int'(gnt_queue) < (slice + 1) * QUEUES_PER_SLICE;

    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        band_gnt_valid[slice] <= 1'b0;
      end else begin
        band_gnt_valid[slice] <= owned;
      end
    end

    always_ff @(posedge core_clk) begin
      if (owned) begin
        band_gnt_source[slice] <= gnt_source;
        band_gnt_queue[slice]  <= LOCAL_QUEUE_BITS'(gnt_queue - QUEUE_BASE);
        band_gnt_slot[slice]   <= gnt_slot[SLOT_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot-free and arrival band register
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]                       slice_free_valid;
  logic [SLICES*SLOT_BITS-1:0]             slice_free_slot;
  logic [SLICES*LOCAL_QUEUE_BITS-1:0]      slice_free_queue;
  logic [SLICES-1:0]                       slice_arr_valid;
  logic [SLICES*SOURCE_BITS-1:0]           slice_arr_source;

  logic [SLICES-1:0]                       band_free_valid;
  logic [SLICES*SLOT_BITS-1:0]             band_free_slot;
  logic [SLICES*LOCAL_QUEUE_BITS-1:0]      band_free_queue;
  logic [SLICES-1:0]                       band_arr_valid;
  logic [SLICES*SOURCE_BITS-1:0]           band_arr_source;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      band_free_valid <= '0;
      band_arr_valid  <= '0;
    end else begin
      band_free_valid <= slice_free_valid;
      band_arr_valid  <= slice_arr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    band_free_slot  <= slice_free_slot;
    band_free_queue <= slice_free_queue;
    band_arr_source <= slice_arr_source;
  end

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0]  slot_cap;
  logic [COUNT_BITS-1:0]  throttle;
  logic [STATUS_BITS-1:0] request_overflows;
  logic [SCAN_CHAINS-1:0] scan_scheduler;

  rob_scheduler u_scheduler (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_sync_n),
    .cfg_ready             (rob_ready),
    .cfg_slot_cap          (slot_cap),
    .cfg_throttle          (throttle),
    .req_valid             (req_valid),
    .req_source            (req_source),
    .req_queue             (req_queue),
    .gnt_valid             (gnt_valid),
    .gnt_source            (gnt_source),
    .gnt_queue             (gnt_queue),
    .gnt_slot              (gnt_slot),
    .free_valid            (band_free_valid),
    .free_slot             (band_free_slot),
    .free_queue            (band_free_queue),
    .arr_valid             (band_arr_valid),
    .arr_source            (band_arr_source),
    .sts_request_overflows (request_overflows),
    .scan_en               (scan_en),
    .scan_in               (scan_in[SCAN_CHAINS-1:0]),
    .scan_out              (scan_scheduler)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  logic [SLICES-1:0][STATUS_BITS-1:0] crc_errors;
  logic [SLICES-1:0][STATUS_BITS-1:0] slot_discards;
  logic [SCAN_CHAINS-1:0]             scan_slice0;
  logic [SCAN_CHAINS-1:0]             scan_slice1;
  logic [SCAN_CHAINS-1:0]             scan_slice2;

  rob_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .cfg_ready         (rob_ready),
    .cfg_queue_base    (QUEUE_BITS'(0 * QUEUES_PER_SLICE)),
    .gnt_valid         (band_gnt_valid[0]),
    .gnt_source        (band_gnt_source[0]),
    .gnt_queue         (band_gnt_queue[0]),
    .gnt_slot          (band_gnt_slot[0]),
    .in_valid          (in_valid[0]),
    .in_first          (in_first[0]),
    .in_slot           (in_slot[0*SLOT_BITS +: SLOT_BITS]),
    .in_data           (in_data[0*BEAT_BITS +: BEAT_BITS]),
    .in_crc            (in_crc[0*CRC_BITS +: CRC_BITS]),
    .free_valid        (slice_free_valid[0]),
    .free_slot         (slice_free_slot[0*SLOT_BITS +: SLOT_BITS]),
    .free_queue        (slice_free_queue[0*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .arr_valid         (slice_arr_valid[0]),
    .arr_source        (slice_arr_source[0*SOURCE_BITS +: SOURCE_BITS]),
    .egr_valid         (egr_valid[0]),
    .egr_ready         (egr_ready[0]),
    .egr_first         (egr_first[0]),
    .egr_last          (egr_last[0]),
    .egr_error         (egr_error[0]),
    .egr_queue         (egr_queue[0*QUEUE_BITS +: QUEUE_BITS]),
    .egr_data          (egr_data[0*BEAT_BITS +: BEAT_BITS]),
    .crd_valid         (crd_valid[0]),
    .crd_queue         (crd_queue[0*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .sts_crc_errors    (crc_errors[0]),
    .sts_slot_discards (slot_discards[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_scheduler),
    .scan_out          (scan_slice0)
  );

  rob_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .cfg_ready         (rob_ready),
    .cfg_queue_base    (QUEUE_BITS'(1 * QUEUES_PER_SLICE)),
    .gnt_valid         (band_gnt_valid[1]),
    .gnt_source        (band_gnt_source[1]),
    .gnt_queue         (band_gnt_queue[1]),
    .gnt_slot          (band_gnt_slot[1]),
    .in_valid          (in_valid[1]),
    .in_first          (in_first[1]),
    .in_slot           (in_slot[1*SLOT_BITS +: SLOT_BITS]),
    .in_data           (in_data[1*BEAT_BITS +: BEAT_BITS]),
    .in_crc            (in_crc[1*CRC_BITS +: CRC_BITS]),
    .free_valid        (slice_free_valid[1]),
    .free_slot         (slice_free_slot[1*SLOT_BITS +: SLOT_BITS]),
    .free_queue        (slice_free_queue[1*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .arr_valid         (slice_arr_valid[1]),
    .arr_source        (slice_arr_source[1*SOURCE_BITS +: SOURCE_BITS]),
    .egr_valid         (egr_valid[1]),
    .egr_ready         (egr_ready[1]),
    .egr_first         (egr_first[1]),
    .egr_last          (egr_last[1]),
    .egr_error         (egr_error[1]),
    .egr_queue         (egr_queue[1*QUEUE_BITS +: QUEUE_BITS]),
    .egr_data          (egr_data[1*BEAT_BITS +: BEAT_BITS]),
    .crd_valid         (crd_valid[1]),
    .crd_queue         (crd_queue[1*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .sts_crc_errors    (crc_errors[1]),
    .sts_slot_discards (slot_discards[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_slice0),
    .scan_out          (scan_slice1)
  );

  rob_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .cfg_ready         (rob_ready),
    .cfg_queue_base    (QUEUE_BITS'(2 * QUEUES_PER_SLICE)),
    .gnt_valid         (band_gnt_valid[2]),
    .gnt_source        (band_gnt_source[2]),
    .gnt_queue         (band_gnt_queue[2]),
    .gnt_slot          (band_gnt_slot[2]),
    .in_valid          (in_valid[2]),
    .in_first          (in_first[2]),
    .in_slot           (in_slot[2*SLOT_BITS +: SLOT_BITS]),
    .in_data           (in_data[2*BEAT_BITS +: BEAT_BITS]),
    .in_crc            (in_crc[2*CRC_BITS +: CRC_BITS]),
    .free_valid        (slice_free_valid[2]),
    .free_slot         (slice_free_slot[2*SLOT_BITS +: SLOT_BITS]),
    .free_queue        (slice_free_queue[2*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .arr_valid         (slice_arr_valid[2]),
    .arr_source        (slice_arr_source[2*SOURCE_BITS +: SOURCE_BITS]),
    .egr_valid         (egr_valid[2]),
    .egr_ready         (egr_ready[2]),
    .egr_first         (egr_first[2]),
    .egr_last          (egr_last[2]),
    .egr_error         (egr_error[2]),
    .egr_queue         (egr_queue[2*QUEUE_BITS +: QUEUE_BITS]),
    .egr_data          (egr_data[2*BEAT_BITS +: BEAT_BITS]),
    .crd_valid         (crd_valid[2]),
    .crd_queue         (crd_queue[2*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .sts_crc_errors    (crc_errors[2]),
    .sts_slot_discards (slot_discards[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_slice1),
    .scan_out          (scan_slice2)
  );

  rob_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .cfg_ready         (rob_ready),
    .cfg_queue_base    (QUEUE_BITS'(3 * QUEUES_PER_SLICE)),
    .gnt_valid         (band_gnt_valid[3]),
    .gnt_source        (band_gnt_source[3]),
    .gnt_queue         (band_gnt_queue[3]),
    .gnt_slot          (band_gnt_slot[3]),
    .in_valid          (in_valid[3]),
    .in_first          (in_first[3]),
    .in_slot           (in_slot[3*SLOT_BITS +: SLOT_BITS]),
    .in_data           (in_data[3*BEAT_BITS +: BEAT_BITS]),
    .in_crc            (in_crc[3*CRC_BITS +: CRC_BITS]),
    .free_valid        (slice_free_valid[3]),
    .free_slot         (slice_free_slot[3*SLOT_BITS +: SLOT_BITS]),
    .free_queue        (slice_free_queue[3*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .arr_valid         (slice_arr_valid[3]),
    .arr_source        (slice_arr_source[3*SOURCE_BITS +: SOURCE_BITS]),
    .egr_valid         (egr_valid[3]),
    .egr_ready         (egr_ready[3]),
    .egr_first         (egr_first[3]),
    .egr_last          (egr_last[3]),
    .egr_error         (egr_error[3]),
    .egr_queue         (egr_queue[3*QUEUE_BITS +: QUEUE_BITS]),
    .egr_data          (egr_data[3*BEAT_BITS +: BEAT_BITS]),
    .crd_valid         (crd_valid[3]),
    .crd_queue         (crd_queue[3*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS]),
    .sts_crc_errors    (crc_errors[3]),
    .sts_slot_discards (slot_discards[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_slice2),
    .scan_out          (scan_out[SCAN_CHAINS-1:0])
  );

  // --------------------------------------------------------------------------
  // Register ring: node 0 top, nodes 1 to 4 slices 3 to 0, node 5 scheduler
  // --------------------------------------------------------------------------
  logic [NODES:0]                ring_valid;
  logic [NODES:0][RING_BITS-1:0] ring_data;
  logic [SLICES-1:0]             slice_settings_unused;

  assign ring_valid[0]  = ring_in_valid;
  assign ring_data[0]   = ring_in_data;
  assign ring_out_valid = ring_valid[NODES];
  assign ring_out_data  = ring_data[NODES];

  ring_node #(
    .NODE          (4'd0),
    .SETTINGS      (1),
    .SETTING_BITS  (RING_BITS),
    .SETTING_RESET ({16'd0, QUIET_TIME_RESET}),
    .STATUSES      (2)
  ) u_node0 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_settings   (quiet_time),
    .core_status     ({not_ready_discards, ingress_collisions}),
    .settings_loaded (settings_loaded[0])
  );

  ring_node #(
    .NODE     (4'd1),
    .SETTINGS (0),
    .STATUSES (2)
  ) u_node1 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_settings   (slice_settings_unused[3]),
    .core_status     ({slot_discards[3], crc_errors[3]}),
    .settings_loaded (settings_loaded[1])
  );

  ring_node #(
    .NODE     (4'd2),
    .SETTINGS (0),
    .STATUSES (2)
  ) u_node2 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_settings   (slice_settings_unused[2]),
    .core_status     ({slot_discards[2], crc_errors[2]}),
    .settings_loaded (settings_loaded[2])
  );

  ring_node #(
    .NODE     (4'd3),
    .SETTINGS (0),
    .STATUSES (2)
  ) u_node3 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_settings   (slice_settings_unused[1]),
    .core_status     ({slot_discards[1], crc_errors[1]}),
    .settings_loaded (settings_loaded[3])
  );

  ring_node #(
    .NODE     (4'd4),
    .SETTINGS (0),
    .STATUSES (2)
  ) u_node4 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[5]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_settings   (slice_settings_unused[0]),
    .core_status     ({slot_discards[0], crc_errors[0]}),
    .settings_loaded (settings_loaded[4])
  );

  ring_node #(
    .NODE          (4'd5),
    .SETTINGS      (2),
    .SETTING_BITS  (COUNT_BITS),
    .SETTING_RESET ({16'd0, THROTTLE_RESET, SLOT_CAP_RESET}),
    .STATUSES      (1)
  ) u_node5 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_data   (ring_data[6]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_settings   ({throttle, slot_cap}),
    .core_status     (request_overflows),
    .settings_loaded (settings_loaded[5])
  );

endmodule
