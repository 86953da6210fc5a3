// ============================================================================
// rob_scheduler.sv : scheduler partition, request counts to grants
// ============================================================================
module rob_scheduler
  import rob_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  input  logic                                cfg_ready,
  input  logic [COUNT_BITS-1:0]               cfg_slot_cap,
  input  logic [COUNT_BITS-1:0]               cfg_throttle,

  input  logic [PORTS-1:0]                    req_valid,
  input  logic [PORTS*PORT_SOURCE_BITS-1:0]   req_source,
  input  logic [PORTS*QUEUE_BITS-1:0]         req_queue,

  output logic                                gnt_valid,
  output logic [SOURCE_BITS-1:0]              gnt_source,
  output logic [QUEUE_BITS-1:0]               gnt_queue,
  output logic [GLOBAL_SLOT_BITS-1:0]         gnt_slot,

  input  logic [SLICES-1:0]                   free_valid,
  input  logic [SLICES*SLOT_BITS-1:0]         free_slot,
  input  logic [SLICES*LOCAL_QUEUE_BITS-1:0]  free_queue,

  input  logic [SLICES-1:0]                   arr_valid,
  input  logic [SLICES*SOURCE_BITS-1:0]       arr_source,

  output logic [STATUS_BITS-1:0]              sts_request_overflows,

  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Settings and block ready
  // --------------------------------------------------------------------------
  logic                  ready;
  logic [COUNT_BITS-1:0] slot_cap;
  logic [COUNT_BITS-1:0] slot_cap_below;
  logic [COUNT_BITS-1:0] throttle;

  // SLOT_CAP - 1 is registered beside SLOT_CAP to keep the subtraction out
  // of G1
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready          <= 1'b0;
      slot_cap       <= SLOT_CAP_RESET;
      slot_cap_below <= SLOT_CAP_RESET - COUNT_BITS'(1);
      throttle       <= THROTTLE_RESET;
    end else begin
      ready          <= cfg_ready;
      slot_cap       <= cfg_slot_cap;
      slot_cap_below <= cfg_slot_cap - COUNT_BITS'(1);
      throttle       <= cfg_throttle;
    end
  end

  // --------------------------------------------------------------------------
  // Request input register
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]                  request_taken;
  logic [PORTS-1:0]                  request_held;
  logic [PORTS*PORT_SOURCE_BITS-1:0] request_source;
  logic [PORTS*QUEUE_BITS-1:0]       request_queue;
  logic                              request_clock;

  // A request is taken in any cycle in which cfg_ready is high
  assign request_taken = req_valid & {PORTS{cfg_ready}};

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (|request_taken),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_held <= '0;
    end else begin
      request_held <= request_taken;
    end
  end

  always_ff @(posedge request_clock) begin
    request_source <= req_source;
    request_queue  <= req_queue;
  end

  // --------------------------------------------------------------------------
  // Request stage C0
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] accepted;
  logic [PORTS-1:0] bad_queue;

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    logic in_range;
    // One bit wider than the field, since QUEUES reaches 64 at 16 queues per slice
    assign in_range     = ({1'b0, request_queue[p*QUEUE_BITS +: QUEUE_BITS]} < (QUEUE_BITS+1)'(QUEUES));
    assign accepted[p]  = request_held[p] && in_range;
    assign bad_queue[p] = request_held[p] && !in_range;
  end

  // --------------------------------------------------------------------------
  // Grant stage G2 registers
  // --------------------------------------------------------------------------
  logic                   stage_valid;
  logic [QUEUE_BITS-1:0]  stage_queue;
  logic [QUEUE_BITS-1:0]  stage_position;
  logic [SOURCE_BITS-1:0] stage_source;
  logic [SLICE_BITS-1:0]  stage_slice;
  logic                   grant;

  assign stage_slice = stage_position[SLICE_BITS-1:0];
  assign grant       = stage_valid && ready;

  // A request and a grant of one flow in one cycle cancel in L, so neither
  // updates the pending map
  logic [PORTS-1:0] collide;

  for (genvar p = 0; p < PORTS; p++) begin : g_collide
    assign collide[p] = accepted[p] && grant
                        && (stage_source == {1'(p), request_source[p*PORT_SOURCE_BITS +: PORT_SOURCE_BITS]})
                        && (stage_queue == request_queue[p*QUEUE_BITS +: QUEUE_BITS]);
  end

  // --------------------------------------------------------------------------
  // Pending map
  // --------------------------------------------------------------------------
  logic                              map_grant;
  logic [PORTS-1:0]                  map_request;
  logic [SOURCES-1:0]                source_open;
  logic [QUEUES*SOURCES-1:0]         eligible;
  logic [PORTS-1:0]                  request_full;
  logic [1:0]                        grant_count;
  logic [PORTS-1:0]                  refill_valid;
  logic [PORTS*PORT_SOURCE_BITS-1:0] refill_source;
  logic [PORTS*QUEUE_BITS-1:0]       refill_queue;
  logic [PORTS*2-1:0]                refill_count;

  assign map_grant   = grant && !(|collide);
  assign map_request = accepted & ~collide;

  pending_map u_pending_map (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .grant_valid    (grant),
    .grant_collide  (|collide),
    .grant_queue    (stage_queue),
    .grant_source   (stage_source),
    .request_valid  (map_request),
    .request_queue  (request_queue),
    .request_source (request_source),
    .refill_valid   (refill_valid),
    .refill_queue   (refill_queue),
    .refill_source  (refill_source),
    .refill_count   (refill_count),
    .source_open    (source_open),
    .eligible       (eligible),
    .request_full   (request_full),
    .grant_count    (grant_count)
  );

  // --------------------------------------------------------------------------
  // Request counters
  // --------------------------------------------------------------------------
  logic [PORTS*3-1:0] spill_overflows;
  logic [PORTS-1:0]   room_one;
  logic [PORTS-1:0]   room_two;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    request_counter u_request_counter (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .request_valid  (accepted[p]),
      .request_source (request_source[p*PORT_SOURCE_BITS +: PORT_SOURCE_BITS]),
      .request_queue  (request_queue[p*QUEUE_BITS +: QUEUE_BITS]),
      .request_spill  (request_full[p]),
      .grant_valid    (map_grant && (stage_source[SOURCE_BITS-1] == 1'(p))),
      .grant_source   (stage_source[PORT_SOURCE_BITS-1:0]),
      .grant_queue    (stage_queue),
      .grant_count    (grant_count),
      .refill_valid   (refill_valid[p]),
      .refill_source  (refill_source[p*PORT_SOURCE_BITS +: PORT_SOURCE_BITS]),
      .refill_queue   (refill_queue[p*QUEUE_BITS +: QUEUE_BITS]),
      .refill_count   (refill_count[p*2 +: 2]),
      .overflow_count (spill_overflows[p*3 +: 3]),
      .room_one       (room_one[p]),
      .room_two       (room_two[p])
    );
  end

  // --------------------------------------------------------------------------
  // Slots, caps and throttle
  // --------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] grant_slot;
  logic [SLICES-1:0]    slice_one_free;
  logic [SLICES-1:0]    slice_two_free;
  logic [QUEUES-1:0]    queue_capped;
  logic [QUEUES-1:0]    queue_near_cap;
  logic [SOURCES-1:0]   throttled;
  logic [SOURCES-1:0]   near_threshold;

  slot_allocator u_slot_allocator (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .free_queue     (free_queue),
    .grant_valid    (grant),
    .grant_slice    (stage_slice),
    .grant_queue    (stage_queue),
    .grant_slot     (grant_slot),
    .slot_cap       (slot_cap),
    .slot_cap_below (slot_cap_below),
    .slice_one_free (slice_one_free),
    .slice_two_free (slice_two_free),
    .queue_capped   (queue_capped),
    .queue_near_cap (queue_near_cap)
  );

  grant_throttle u_grant_throttle (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .arr_valid      (arr_valid),
    .arr_source     (arr_source),
    .grant_valid    (grant),
    .grant_source   (stage_source),
    .threshold      (throttle),
    .throttled      (throttled),
    .near_threshold (near_threshold)
  );

  // --------------------------------------------------------------------------
  // Grant stage G1 masks
  // --------------------------------------------------------------------------
  // G1 reads state registered a cycle earlier, so each mask also removes
  // what the grant in G2 takes in this cycle.
  logic [PORTS-1:0]  port_open;
  logic [SLICES-1:0] slice_open;
  logic [QUEUES-1:0] queue_open;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_open
    assign port_open[p] = room_two[p] || (room_one[p] && !(grant && (stage_source[SOURCE_BITS-1] == 1'(p))));
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_source_open
    assign source_open[s] = !throttled[s]
                            && !(grant && (stage_source == SOURCE_BITS'(s)) && near_threshold[s])
                            && port_open[s / SOURCES_PER_PORT];
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_slice_open
    assign slice_open[n] = slice_two_free[n] || (slice_one_free[n] && !(grant && (stage_slice == SLICE_BITS'(n))));
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_open
    assign queue_open[q] = !queue_capped[q]
                           && !(grant && (stage_queue == QUEUE_BITS'(q)) && queue_near_cap[q])
                           && slice_open[q / QUEUES_PER_SLICE];
  end

  // --------------------------------------------------------------------------
  // Grant stage G1 picks
  // --------------------------------------------------------------------------
  logic [QUEUES-1:0]             queue_request;
  logic [QUEUES*SOURCE_BITS-1:0] source_pick;
  logic                          pick_valid;
  logic [QUEUE_BITS-1:0]         pick_queue;
  logic [QUEUE_BITS-1:0]         pick_position;
  logic [SOURCE_BITS-1:0]        pick_source;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic any_eligible;

    source_arbiter #(
      .START (SOURCE_BITS'(q % SOURCES))
    ) u_source_arbiter (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .eligible       (eligible[q*SOURCES +: SOURCES]),
      .advance        (grant && (stage_queue == QUEUE_BITS'(q))),
      .granted_source (stage_source),
      .any_eligible   (any_eligible),
      .pick           (source_pick[q*SOURCE_BITS +: SOURCE_BITS])
    );

    assign queue_request[q] = ready && any_eligible && queue_open[q];
  end

  queue_arbiter u_queue_arbiter (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .request          (queue_request),
    .source_pick      (source_pick),
    .advance          (grant),
    .granted_position (stage_position),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_position    (pick_position),
    .pick_source      (pick_source)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid    <= 1'b0;
      stage_queue    <= '0;
      stage_position <= '0;
      stage_source   <= '0;
    end else begin
      stage_valid    <= pick_valid;
      stage_queue    <= pick_queue;
      stage_position <= pick_position;
      stage_source   <= pick_source;
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------
  logic grant_clock;

  clock_gate u_grant_gate (
    .clk         (core_clk),
    .enable      (grant || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gnt_valid <= 1'b0;
    end else begin
      gnt_valid <= grant;
    end
  end

  always_ff @(posedge grant_clock) begin
    if (!core_rst_n) begin
      gnt_source <= '0;
      gnt_queue  <= '0;
      gnt_slot   <= '0;
    end else begin
      gnt_source <= stage_source;
      gnt_queue  <= stage_queue;
      gnt_slot   <= {stage_slice, grant_slot};
    end
  end

  // --------------------------------------------------------------------------
  // REQUEST_OVERFLOWS
  // --------------------------------------------------------------------------
  // Events are registered first and counted a cycle later
  logic [PORTS-1:0]   bad_queue_seen;
  logic [PORTS*3-1:0] spill_overflows_seen;
  logic [3:0]         overflow_events;
  logic               overflow_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bad_queue_seen       <= '0;
      spill_overflows_seen <= '0;
    end else begin
      bad_queue_seen       <= bad_queue;
      spill_overflows_seen <= spill_overflows;
    end
  end

  always_comb begin
    overflow_events = '0;
    for (int p = 0; p < PORTS; p++) begin
      overflow_events = overflow_events + 4'(bad_queue_seen[p]) + 4'(spill_overflows_seen[p*3 +: 3]);
    end
  end

  clock_gate u_overflow_gate (
    .clk         (core_clk),
    .enable      ((overflow_events != '0) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (overflow_clock)
  );

  always_ff @(posedge overflow_clock) begin
    if (!core_rst_n) begin
      sts_request_overflows <= '0;
    end else begin
      logic [STATUS_BITS:0] total;
      total = {1'b0, sts_request_overflows} + (STATUS_BITS+1)'(overflow_events);
      sts_request_overflows <= total[STATUS_BITS] ? '1 : total[STATUS_BITS-1:0];
    end
  end

endmodule
