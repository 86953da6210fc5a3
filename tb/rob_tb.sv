// ============================================================================
// rob_tb.sv : self-checking top-level testbench of rob_top
// ============================================================================
module rob_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rob_pkg::*;
  import rob_ref_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic                                     core_clk       = 1'b0;
  logic                                     core_rst_n     = 1'b0;
  logic                                     ring_clk       = 1'b0;
  logic                                     ring_rst_n     = 1'b0;
  logic [LINK_GROUPS-1:0]                   cell_valid     = '0;
  logic [LINK_GROUPS-1:0]                   cell_first     = '0;
  logic [LINK_GROUPS*GLOBAL_SLOT_BITS-1:0]  cell_slot      = '0;
  logic [LINK_GROUPS*BEAT_BITS-1:0]         cell_data      = '0;
  logic [LINK_GROUPS*CRC_BITS-1:0]          cell_crc       = '0;
  logic [PORTS-1:0]                         req_valid      = '0;
  logic [PORTS*PORT_SOURCE_BITS-1:0]        req_source     = '0;
  logic [PORTS*QUEUE_BITS-1:0]              req_queue      = '0;
  logic                                     gnt_valid;
  logic [SOURCE_BITS-1:0]                   gnt_source;
  logic [QUEUE_BITS-1:0]                    gnt_queue;
  logic [GLOBAL_SLOT_BITS-1:0]              gnt_slot;
  logic                                     rob_ready;
  logic [SLICES-1:0]                        egr_valid;
  logic [SLICES-1:0]                        egr_ready      = '0;
  logic [SLICES-1:0]                        egr_first;
  logic [SLICES-1:0]                        egr_last;
  logic [SLICES-1:0]                        egr_error;
  logic [SLICES*QUEUE_BITS-1:0]             egr_queue;
  logic [SLICES*BEAT_BITS-1:0]              egr_data;
  logic [SLICES-1:0]                        crd_valid      = '0;
  logic [SLICES*LOCAL_QUEUE_BITS-1:0]       crd_queue      = '0;
  logic                                     ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]                     ring_in_data   = '0;
  logic                                     ring_out_valid;
  logic [RING_BITS-1:0]                     ring_out_data;
  logic                                     scan_en        = 1'b0;
  logic [SCAN_CHAINS+TOP_SCAN_CHAINS-1:0]   scan_in        = '0;
  logic [SCAN_CHAINS+TOP_SCAN_CHAINS-1:0]   scan_out;

  rob_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cell_valid     (cell_valid),
    .cell_first     (cell_first),
    .cell_slot      (cell_slot),
    .cell_data      (cell_data),
    .cell_crc       (cell_crc),
    .req_valid      (req_valid),
    .req_source     (req_source),
    .req_queue      (req_queue),
    .gnt_valid      (gnt_valid),
    .gnt_source     (gnt_source),
    .gnt_queue      (gnt_queue),
    .gnt_slot       (gnt_slot),
    .rob_ready      (rob_ready),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_first      (egr_first),
    .egr_last       (egr_last),
    .egr_error      (egr_error),
    .egr_queue      (egr_queue),
    .egr_data       (egr_data),
    .crd_valid      (crd_valid),
    .crd_queue      (crd_queue),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real    RING_PERIOD_NS     = 5.0;
  localparam int     LATENCY_LIMIT      = 14;
  localparam int     GRANT_TO_CELL      = 8;
  localparam int     SETTLE_CYCLES      = 150;
  localparam int     READY_MARGIN       = 200;
  localparam int     ERROR_LIMIT        = 30;
  localparam int     POWER_ON_CYCLES    = 4;
  localparam longint NEVER              = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     REFILL_CODE        = 4096;
  localparam int     GRANT_QUIET        = 64;
  localparam int     BAD_QUEUE_FIRST    = QUEUES;
  localparam int     BAD_QUEUE_LAST     = (1 << QUEUE_BITS) - 1;
  localparam int     BAD_LOCAL_LAST     = (1 << LOCAL_QUEUE_BITS) - 1;
  localparam int     ROW_FIELDS         = 8;
  localparam int     REFILL_ENTRIES     = 8;
  localparam int     REFILL_DEPTH       = 7;
  localparam int     REFILL_PASS        = 45;
  localparam int     REFILL_PAUSE       = 100;
  localparam int     REFILL_SPILL_TIME  = 200;
  localparam int     LIMIT_FIRST        = FLOW_LIMIT - 1;
  localparam int     LIMIT_FLOWS        = 6;
  localparam int     SOURCE_FIELD_BITS  = PORTS * PORT_SOURCE_BITS;
  localparam int     QUEUE_FIELD_BITS   = PORTS * QUEUE_BITS;
  localparam int     SLOT_FIELD_BITS    = LINK_GROUPS * GLOBAL_SLOT_BITS;
  localparam int     CREDIT_FIELD_BITS  = SLICES * LOCAL_QUEUE_BITS;
  localparam int     STATUS_FULL        = 'hFFFF;
  localparam int     FLOOD_QUIET_TIME   = 11200;
  localparam int     FLOOD_LIMIT        = 40000;
  localparam real    EGRESS_TARGET_GBPS = 870.0;

  // One-port rate loads: port 0 requests in every cycle. Deep flows are
  // local queue 0 of each slice from every source of port 0, each kept below
  // 60 ungranted requests; shallow flows hold at most one. The backlog builds
  // with SLOT_CAP 0, and the grants are counted over a window that starts
  // after the first grants of the backlog.
  localparam int     LOAD_NONE          = 0;
  localparam int     LOAD_DEEP          = 1;
  localparam int     LOAD_MIXED         = 2;
  localparam int     LOAD_SPREAD        = 3;
  localparam int     DEEP_FLOW_LIMIT    = 60;
  localparam int     SPREAD_FLOW_LIMIT  = 8;
  localparam int     LOAD_DRAWS         = 64;
  localparam int     LOAD_CREDITS       = 32;
  localparam int     LOAD_THROTTLE      = 16;
  localparam int     LOAD_SLOT_CAP      = 32;
  localparam int     LOAD_BACKLOG       = 800;
  localparam int     LOAD_SETTLE        = 300;
  localparam int     LOAD_WINDOW        = 3000;

  // Few-deep loads: four flows, one queue in each slice at local queues 0,
  // QUEUES_PER_SLICE - 1, QUEUES_PER_SLICE / 2 and 1, granted in turn by the
  // queue round-robin. Each holds FEW_DEPTH requests before SLOT_CAP opens.
  localparam int     FEW_ONE_SOURCE     = 0;
  localparam int     FEW_FOUR_SOURCES   = 1;
  localparam int     FEW_TWO_PORTS      = 2;
  localparam int     FEW_PAIR           = 3;
  localparam int     FEW_FLOWS          = 4;
  localparam int     FEW_SOURCE         = 5;
  localparam int     FEW_DEPTH          = 150;
  localparam int     FEW_THROTTLE       = 255;
  localparam int     FEW_LEAD           = 40;
  localparam int     FEW_WINDOW         = 400;

  // Held-queue loads: port 0 source 13 holds one deep flow in each slice, at
  // local queues 5, QUEUES_PER_SLICE - 1, 2 and 2. The held queue is local
  // queue 3 of slice 3, so it shares a counter row with the deep queue of
  // its slice. Its eight flows are fed from HELD_SOURCES.
  localparam int     HELD_FLOWS         = 8;
  localparam int     HELD_SOURCES [HELD_FLOWS] = '{11, 9, 3, 1, 13, 8, 12, 5};
  localparam int     HELD_QUEUE         = 3 * QUEUES_PER_SLICE + 3;
  localparam int     HELD_DEEP_SOURCE   = 13;
  localparam int     HELD_DEPTH         = 250;
  localparam int     HELD_BACKLOG       = 60;
  localparam int     HELD_FLOW_LIMIT    = 220;
  localparam int     HELD_DEEP_LEFT     = 40;
  localparam int     HELD_CREDITS       = 8;
  localparam int     HELD_LEAD          = 40;
  localparam int     HELD_WINDOW        = 400;
  localparam int     HELD_DRAIN         = 6000;

  // Held-row loads: port 0 source 7 holds one deep flow in each slice, at
  // local queues 7, 4, 3 and 4. The held queues are local queue 7 of slice 2
  // and local queue 1 of slice 1, and each of HELD_ROW_SOURCES has a flow to
  // both. Source 7's held flows share counter rows with its deep flows of
  // slices 1 and 2. Depth, flow limit, lead and window are the held-queue
  // loads' own.
  localparam int     HELD_ROW_FLOWS     = 32;
  localparam int     HELD_ROW_SOURCES [HELD_ROW_FLOWS / 2] = '{12, 13, 5, 9, 3, 11, 0, 2,
                                                               10, 7, 4, 8, 15, 6, 1, 14};
  localparam int     HELD_ROW_QUEUES [2] = '{2 * QUEUES_PER_SLICE + 7, 1 * QUEUES_PER_SLICE + 1};
  localparam int     HELD_ROW_DEEP_SOURCE = 7;
  localparam int     HELD_ROW_DEEP_LOCAL [SLICES] = '{7, 4, 3, 4};
  localparam int     HELD_ROW_BACKLOG   = 30;

  // Credit steps of credit_starve: nine cells a queue where the slice has the
  // slots for them. Each slice sends one beat a cycle, so the largest step
  // needs four cells of four beats from each of its queues, and the wait
  // leaves 72 cycles over that.
  localparam int     STARVE_CAP         = 3;
  localparam int     CREDIT_STEP_FIRST  = 2;
  localparam int     CREDIT_STEP_LAST   = 4;
  localparam int     CREDIT_STEP_CELLS  = 9;
  localparam int     QUEUE_SLOT_SHARE   = SLOTS / QUEUES_PER_SLICE;
  localparam int     CREDIT_STEP_FILL   = CREDIT_STEP_CELLS < QUEUE_SLOT_SHARE ? CREDIT_STEP_CELLS
                                                                               : QUEUE_SLOT_SHARE;
  localparam int     CREDIT_STEP_WAIT   = QUEUES_PER_SLICE * CREDIT_STEP_LAST * BEATS_PER_CELL + 72;

  // ==========================================================================
  // Run state
  // ==========================================================================
  rob_ref_model model;
  string        test_name;
  real          period_ns;
  int           seed;
  longint       cycle;
  longint       ring_cycle;
  int           errors;
  int           run_limit;
  event         cycle_done;
  event         ring_done;

  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] payload;
    for (int word = 0; word < CELL_BITS / 32; word++) begin
      payload[word*32 +: 32] = random_word();
    end
    return payload;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      beat[word*32 +: 32] = random_word();
    end
    return beat;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ==========================================================================
  // Knobs set by the runs
  // ==========================================================================
  // Sources
  bit          auto_traffic;
  int          send_percent [PORTS];
  logic [15:0] source_mask [PORTS];
  int          queue_weight [QUEUES];
  int          queue_backlog_limit;
  int          flow_backlog_limit;
  bit          resend_backlog;

  // Fabric
  int          fabric_delay_max;
  int          source_delay [SOURCES];
  int          crc_error_percent;
  bit          crc_alternate;
  int          complement_percent;
  bit          fabric_hold;
  bit          link_reserved [LINK_GROUPS];

  // Egress receiver
  int          ready_percent [SLICES];
  bit          ready_low [SLICES];
  int          credit_percent;
  int          credit_places [QUEUES];
  bit          credit_withhold [QUEUES];

  // First cycle after rob_ready rises
  bit          first_access_armed;
  bit          straddle_armed;
  longint      straddle_from;

  // Status counter floods
  bit          flood_ready;
  bit          flood_not_ready;

  // Refill run: port 0 requests follow its recent grants
  int          chase_port;
  int          chase_left;
  int          chase_queues [4];
  int          chase_spill_queue;
  int          chase_flow;
  int          chase_percent;
  bit          chase_spill;
  bit          chase_raise;

  // One-port rate loads
  int          load_kind;
  bit          load_shallow_turn;
  int          load_missed;
  int          load_deepest;

  // Few-deep loads
  int          few_kind;
  bit          few_feeding;
  int          few_turn [PORTS];

  // Held-queue loads
  bit          held_feeding;
  bit          held_random;
  int          held_turn;
  int          held_missed;

  // Held-row loads
  bit          held_row_feeding;
  bit          held_row_random;
  int          held_row_turn;
  int          held_row_missed;
  int          held_row_count;      // held flows in use, the first ones of the list

  // ==========================================================================
  // Sources
  // ==========================================================================
  typedef struct {
    int port_source;
    int queue;
  } request_t;

  typedef struct {
    longint at;
    int     port;
    int     port_source;
    int     queue;
  } raw_request_t;

  rob_fifo      request_fifo [PORTS];
  raw_request_t raw_requests [$];
  int           queued_flow [SOURCES][QUEUES];
  int           queued_queue [QUEUES];

  function automatic void push_request(int port, int port_source, int queue);
    request_fifo[port].push(port_source * 64 + queue);
    if (queue < QUEUES) begin
      queued_flow[port * SOURCES_PER_PORT + port_source][queue]++;
      queued_queue[queue]++;
    end
  endfunction

  function automatic void push_raw_request(longint at, int port, int port_source, int queue);
    raw_request_t entry;
    entry.at          = at;
    entry.port        = port;
    entry.port_source = port_source;
    entry.queue       = queue;
    raw_requests.push_back(entry);
  endfunction

  // Requests of the spill phase keep the read port busy so that refills
  // queue up. A flow at a local count of three (by the estimate) spills,
  // the deep flow that its queue's source pointer reaches next going first,
  // so that its next grants take it down to 0. With no flow at three, or
  // while chase_raise is set, a flow of the spill queue below three is
  // raised, else a deep flow at two. Deep flows at one are left for their
  // grants to empty, and a flow with a refill waiting or in flight is left
  // alone, because a request would cancel the refill. After the spill
  // phase, requests to a flow whose refill the estimate has in flight, of
  // any queue, else to the deep flow granted last, cancel refills that are
  // in flight or waiting.
  function automatic int chase_queue(int index);
    return index < 4 * SOURCES_PER_PORT ? chase_queues[index / SOURCES_PER_PORT] : chase_spill_queue;
  endfunction

  function automatic void chase_request();
    int flow;
    chase_left--;
    flow = random_below(64);
    if (chase_spill) begin
      int spill;
      int spill_distance;
      int raise;
      int start;
      spill          = -1;
      spill_distance = SOURCES + 1;
      raise          = -1;
      start          = random_below(SOURCES_PER_PORT);
      for (int step = 0; step < 5 * SOURCES_PER_PORT; step++) begin
        bit deep;
        int index;
        int source;
        int queue;
        int code;
        int distance;
        deep   = step < 4 * SOURCES_PER_PORT;
        index  = deep ? step : 4 * SOURCES_PER_PORT + (start + step) % SOURCES_PER_PORT;
        source = chase_port * SOURCES_PER_PORT + index % SOURCES_PER_PORT;
        queue  = chase_queue(index);
        code   = source * QUEUES + queue;
        if (estimate_posted[code]) begin
          continue;
        end
        distance = deep ? (source - source_pointer[queue] + SOURCES) % SOURCES : SOURCES;
        if (estimate_local[code] == 3 && distance < spill_distance) begin
          spill          = index;
          spill_distance = distance;
        end
        if (deep ? estimate_local[code] == 2 && raise < 0 : estimate_local[code] < 3) begin
          raise = index;
        end
      end
      if (spill >= 0 && !chase_raise) begin
        push_request(chase_port, spill % SOURCES_PER_PORT, chase_queue(spill));
      end else if (raise >= 0) begin
        push_request(chase_port, raise % SOURCES_PER_PORT, chase_queue(raise));
      end
      return;
    end else if (chance(chase_percent)) begin
      // The flow of the oldest refill in flight, whichever queue it is of
      if (estimate_flight[chase_port].size() > 0) begin
        int code;
        code = int'(estimate_flight[chase_port].at(0) % REFILL_CODE);
        push_request(chase_port, (code / QUEUES) % SOURCES_PER_PORT, code % QUEUES);
        return;
      end else if (chase_flow >= 0) begin
        flow = chase_flow;
      end
    end
    push_request(chase_port, flow % SOURCES_PER_PORT, chase_queues[flow / SOURCES_PER_PORT]);
  endfunction

  // Ungranted requests of a flow: presented and not yet granted at the pins,
  // or still waiting at the source
  function automatic int flow_ungranted(int source, int queue);
    return model.flow_count[source][queue] + queued_flow[source][queue];
  endfunction

  // Flows of port 0 that the rate load in force draws from in this turn,
  // numbered source first: deep flows are local queue 0 of each slice,
  // shallow ones the other queues of a deep flow's counter row
  // {source, queue[5:3]}, spread ones every queue.
  function automatic bit load_shallow();
    return load_kind == LOAD_MIXED && load_shallow_turn;
  endfunction

  function automatic int load_flows();
    if (load_kind == LOAD_SPREAD) begin
      return SOURCES_PER_PORT * QUEUES;
    end
    return SOURCES_PER_PORT * SLICES * (load_shallow() ? ROW_FIELDS - 1 : 1);
  endfunction

  function automatic int load_queue(int index);
    int rest;
    rest = index / SOURCES_PER_PORT;
    if (load_kind == LOAD_SPREAD) begin
      return rest;
    end
    if (load_shallow()) begin
      return (rest / (ROW_FIELDS - 1)) * QUEUES_PER_SLICE + 1 + rest % (ROW_FIELDS - 1);
    end
    return rest * QUEUES_PER_SLICE;
  endfunction

  function automatic int load_limit();
    if (load_kind == LOAD_SPREAD) begin
      return SPREAD_FLOW_LIMIT;
    end
    return load_shallow() ? 1 : DEEP_FLOW_LIMIT;
  endfunction

  // One request of port 0 for the rate load in force. A drawn flow that
  // already holds its limit is skipped and another is drawn. After
  // LOAD_DRAWS draws the flows are searched in turn from a random one, and
  // a cycle with no open flow at all carries no request and is counted.
  function automatic void load_request();
    int flows;
    int start;
    flows = load_flows();
    start = random_below(flows);
    for (int attempt = 0; attempt < LOAD_DRAWS + flows; attempt++) begin
      int index;
      int port_source;
      int queue;
      index       = attempt < LOAD_DRAWS ? random_below(flows) : (start + attempt - LOAD_DRAWS) % flows;
      port_source = index % SOURCES_PER_PORT;
      queue       = load_queue(index);
      if (flow_ungranted(port_source, queue) < load_limit()) begin
        push_request(0, port_source, queue);
        if (flow_ungranted(port_source, queue) > load_deepest) begin
          load_deepest = flow_ungranted(port_source, queue);
        end
        load_shallow_turn = load_kind == LOAD_MIXED && !load_shallow_turn;
        return;
      end
    end
    load_missed++;
  endfunction

  // Flows of the few-deep loads, numbered by slice. Port 0 source 5 takes
  // every flow, or sources 5 to 8 one each, or port 0 the even flows and
  // port 1 the odd ones.
  // The pair load puts the four indices on the first two queues, so its
  // two flows are granted in alternate cycles while their queues are open.
  // A grant then empties L while the refill it posted one grant earlier
  // is in the macro's read stage.
  function automatic int few_queue(int index);
    if (few_kind == FEW_PAIR) begin
      index = index % 2;
    end
    case (index)
      0:       return 0;
      1:       return QUEUES_PER_SLICE + QUEUES_PER_SLICE - 1;
      2:       return 2 * QUEUES_PER_SLICE + QUEUES_PER_SLICE / 2;
      default: return 3 * QUEUES_PER_SLICE + 1;
    endcase
  endfunction

  function automatic int few_port(int index);
    return few_kind == FEW_TWO_PORTS ? index % PORTS : 0;
  endfunction

  function automatic int few_source(int index);
    return few_kind == FEW_FOUR_SOURCES ? FEW_SOURCE + index : FEW_SOURCE;
  endfunction

  // Next request of port to its few-deep flows, in turn
  function automatic void few_request(int port);
    for (int step = 0; step < FEW_FLOWS; step++) begin
      int index;
      index = (few_turn[port] + step) % FEW_FLOWS;
      if (few_port(index) == port) begin
        push_request(port, few_source(index), few_queue(index));
        few_turn[port] = index + 1;
        return;
      end
    end
  endfunction

  function automatic int held_deep_queue(int slice);
    case (slice)
      0:       return 5;
      1:       return QUEUES_PER_SLICE + QUEUES_PER_SLICE - 1;
      2:       return 2 * QUEUES_PER_SLICE + 2;
      default: return 3 * QUEUES_PER_SLICE + 2;
    endcase
  endfunction

  // Next request of port 0 to a flow of the held queue, in turn or drawn.
  // A flow past HELD_FLOW_LIMIT is passed over for the next one in turn.
  function automatic void held_request();
    int start;
    start = held_random ? random_below(HELD_FLOWS) : held_turn;
    for (int step = 0; step < HELD_FLOWS; step++) begin
      int index;
      index = (start + step) % HELD_FLOWS;
      if (flow_ungranted(HELD_SOURCES[index], HELD_QUEUE) <= HELD_FLOW_LIMIT) begin
        push_request(0, HELD_SOURCES[index], HELD_QUEUE);
        held_turn = (index + 1) % HELD_FLOWS;
        return;
      end
    end
    held_missed++;
  endfunction

  // Held-row flows, numbered source first: queue 23 then queue 9 of each
  // source in turn at 8 queues per slice
  function automatic int held_row_source(int index);
    return HELD_ROW_SOURCES[index / 2];
  endfunction

  function automatic int held_row_queue(int index);
    return HELD_ROW_QUEUES[index % 2];
  endfunction

  function automatic int held_row_deep_queue(int slice);
    return slice * QUEUES_PER_SLICE + HELD_ROW_DEEP_LOCAL[slice];
  endfunction

  // Next request of port 0 to a held-row flow, in turn or drawn. A flow
  // past HELD_FLOW_LIMIT is passed over for the next one in turn.
  function automatic void held_row_request();
    int start;
    start = held_row_random ? random_below(held_row_count) : held_row_turn;
    for (int step = 0; step < held_row_count; step++) begin
      int index;
      index = (start + step) % held_row_count;
      if (flow_ungranted(held_row_source(index), held_row_queue(index)) <= HELD_FLOW_LIMIT) begin
        push_request(0, held_row_source(index), held_row_queue(index));
        held_row_turn = (index + 1) % held_row_count;
        return;
      end
    end
    held_row_missed++;
  endfunction

  function automatic bit queue_open(int queue);
    return queue_weight[queue] > 0 &&
           model.queue_count[queue] + queued_queue[queue] < queue_backlog_limit;
  endfunction

  function automatic void generate_request(int port);
    int total;
    int pick;
    int queue;
    total = 0;
    queue = -1;
    for (int index = 0; index < QUEUES; index++) begin
      if (queue_open(index)) begin
        total += queue_weight[index];
      end
    end
    if (total == 0) begin
      return;
    end
    pick = random_below(total);
    for (int index = 0; index < QUEUES; index++) begin
      if (queue_open(index)) begin
        if (pick < queue_weight[index]) begin
          queue = index;
          break;
        end
        pick -= queue_weight[index];
      end
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      int port_source;
      int source;
      port_source = random_below(SOURCES_PER_PORT);
      source      = port * SOURCES_PER_PORT + port_source;
      if (source_mask[port][port_source] &&
          model.flow_count[source][queue] + queued_flow[source][queue] < flow_backlog_limit) begin
        push_request(port, port_source, queue);
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Fabric
  // ==========================================================================
  typedef struct {
    int                   cell_id;
    int                   source;
    int                   queue;
    int                   slot;
    int                   slice;
    longint               ready_cycle;
    bit                   held;
    logic [CELL_BITS-1:0] payload;
    logic [31:0]          crc;
  } fabric_cell_t;

  typedef struct {
    longint               at;
    int                   link;
    bit                   first;
    int                   slot;
    logic [BEAT_BITS-1:0] data;
    logic [31:0]          crc;
  } script_beat_t;

  fabric_cell_t fabric_pending [$];
  fabric_cell_t link_cell [LINK_GROUPS];
  bit           link_busy [LINK_GROUPS];
  int           link_beat [LINK_GROUPS];
  longint       slice_busy_until [SLICES];
  int           fabric_late;
  script_beat_t script [$];
  int           slot_last_cell [SLICES*SLOTS];
  bit           slot_crc_last [SLICES*SLOTS];
  bit [1:0]     slot_crc_both [SLICES*SLOTS];

  function automatic void fabric_add(int cell_id);
    fabric_cell_t entry;
    int           previous;
    int           position;
    entry.cell_id = cell_id;
    entry.source  = model.cells[cell_id].source;
    entry.queue   = model.cells[cell_id].queue;
    entry.slot    = model.cells[cell_id].slot;
    entry.slice   = entry.slot / SLOTS;
    entry.held    = fabric_hold;

    // Payload, the complement of the slot's last cell where asked
    previous = slot_last_cell[entry.slot];
    if (previous >= 0) begin
      slot_reuses++;
    end
    if (previous >= 0 && chance(complement_percent)) begin
      entry.payload = ~model.cells[previous].payload;
      slot_rewrites++;
    end else begin
      entry.payload = random_cell();
    end
    entry.crc = cell_crc32(entry.payload);
    if (crc_alternate) begin
      slot_crc_last[entry.slot] = !slot_crc_last[entry.slot];
      slot_crc_both[entry.slot][slot_crc_last[entry.slot]] = 1'b1;
      if (slot_crc_last[entry.slot]) begin
        entry.crc = entry.crc ^ (32'd1 << random_below(32));
      end
    end else if (chance(crc_error_percent)) begin
      entry.crc = entry.crc ^ (32'd1 << random_below(32));
    end

    entry.ready_cycle = cycle + GRANT_TO_CELL + random_below(fabric_delay_max + 1) +
                        source_delay[entry.source];
    position = fabric_pending.size();
    for (int index = 0; index < fabric_pending.size(); index++) begin
      if (fabric_pending[index].ready_cycle > entry.ready_cycle) begin
        position = index;
        break;
      end
    end
    fabric_pending.insert(position, entry);
  endfunction

  function automatic void script_cell(longint at, int link, int slot,
                                      logic [CELL_BITS-1:0] payload, logic [31:0] crc);
    for (int beat = 0; beat < BEATS_PER_CELL; beat++) begin
      script_beat(at + beat, link, beat == 0, slot, payload[beat*BEAT_BITS +: BEAT_BITS],
                  beat == BEATS_PER_CELL - 1 ? crc : random_word());
    end
  endfunction

  function automatic void script_beat(longint at, int link, bit first, int slot,
                                      logic [BEAT_BITS-1:0] data, logic [31:0] crc);
    script_beat_t entry;
    entry.at    = at;
    entry.link  = link;
    entry.first = first;
    entry.slot  = slot;
    entry.data  = data;
    entry.crc   = crc;
    script.push_back(entry);
  endfunction

  function automatic bit fabric_idle();
    for (int link = 0; link < LINK_GROUPS; link++) begin
      if (link_busy[link]) begin
        return 1'b0;
      end
    end
    return fabric_pending.size() == 0 && script.size() == 0;
  endfunction

  // Held cells are taken out of the fabric for scripted sequences
  function automatic fabric_cell_t take_held(int queue);
    fabric_cell_t entry;
    entry.cell_id = -1;
    for (int index = 0; index < fabric_pending.size(); index++) begin
      if (fabric_pending[index].held && fabric_pending[index].queue == queue) begin
        entry = fabric_pending[index];
        fabric_pending.delete(index);
        return entry;
      end
    end
    return entry;
  endfunction

  function automatic void release_held();
    for (int index = 0; index < fabric_pending.size(); index++) begin
      fabric_pending[index].held = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Egress receiver
  // ==========================================================================
  typedef struct {
    longint at;
    int     slice;
    int     local_queue;
  } raw_credit_t;

  rob_fifo      credit_fifo [SLICES];
  int           credit_withheld [QUEUES];
  raw_credit_t  raw_credits [$];
  int           egress_beat [SLICES];
  int           egress_cell [SLICES];
  bit           offer_waiting [SLICES];
  logic [BEAT_BITS+QUEUE_BITS+2:0] offer_snapshot [SLICES];

  function automatic void return_credit(int queue);
    if (credit_withhold[queue]) begin
      credit_withheld[queue]++;
    end else begin
      credit_fifo[queue / QUEUES_PER_SLICE].push(queue % QUEUES_PER_SLICE);
    end
  endfunction

  function automatic void release_withheld(int queue);
    credit_withhold[queue] = 1'b0;
    for (int index = 0; index < credit_withheld[queue]; index++) begin
      credit_fifo[queue / QUEUES_PER_SLICE].push(queue % QUEUES_PER_SLICE);
    end
    credit_withheld[queue] = 0;
  endfunction

  // Returns credits until every queue holds amount, counting those still
  // waiting at the receiver. A queue whose credits are withheld gets none.
  function automatic void credits_to(int amount);
    for (int queue = 0; queue < QUEUES; queue++) begin
      int held;
      int slice;
      if (credit_withhold[queue]) begin
        continue;
      end
      slice = queue / QUEUES_PER_SLICE;
      held  = model.spare_credits(queue);
      for (int index = 0; index < credit_fifo[slice].size(); index++) begin
        if (credit_fifo[slice].at(index) == queue % QUEUES_PER_SLICE) begin
          held++;
        end
      end
      for (int index = held; index < amount; index++) begin
        credit_fifo[slice].push(queue % QUEUES_PER_SLICE);
      end
    end
  endfunction

  function automatic int credits_queued();
    int result;
    result = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      result += credit_fifo[slice].size();
    end
    return result;
  endfunction

  function automatic bit egress_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (egress_beat[slice] != 0 || offer_waiting[slice] || egr_valid[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Measurements
  // ==========================================================================
  typedef struct {
    int     cell_id;
    int     slice;
    longint arrival;
  } latency_watch_t;

  latency_watch_t latency_watches [$];
  int      latency_checks;
  int      latency_max;
  bit      measuring;
  longint  measure_cycles;
  longint  measure_beats [SLICES];
  longint  measure_queue_cells [QUEUES];
  longint  window_from;
  longint  window_length;
  longint  window_grants;
  bit      window_open;
  longint  grants_total;
  longint  cells_out;
  longint  beats_out;
  int      queue_held_peak [QUEUES];
  int      slice_held_peak [SLICES];
  int      source_outstanding_peak [SOURCES];
  int      slot_reuses;
  int      slot_rewrites;
  int      slice_grant_run;
  longint  grant_previous_cycle;
  int      slice_grant_run_slice;
  int      slice_grant_run_peak [SLICES];
  int      ring_frames_checked;

  function automatic void reset_peaks();
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_held_peak[queue] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_held_peak[slice]      = 0;
      slice_grant_run_peak[slice] = 0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      source_outstanding_peak[source] = 0;
    end
  endfunction

  // Grant window: the grants on the pins in window_length cycles from
  // window_from. One opened at the next grant takes that grant's cycle.
  function automatic void open_window_now(longint length);
    window_open   = 1'b1;
    window_from   = cycle + 1;
    window_length = length;
    window_grants = 0;
  endfunction

  function automatic void open_window_at_grant(longint length);
    window_open   = 1'b1;
    window_from   = -1;
    window_length = length;
    window_grants = 0;
  endfunction

  function automatic bit window_closed();
    return window_from >= 0 && cycle >= window_from + window_length - 1;
  endfunction

  function automatic real window_rate();
    return real'(window_grants) / real'(window_length);
  endfunction

  function automatic void start_measure();
    measuring      = 1'b1;
    measure_cycles = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      measure_beats[slice] = 0;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      measure_queue_cells[queue] = 0;
    end
  endfunction

  // The block's egress target is 870 Gb/s. The sign-off goal egress_gbps is
  // the workload's beats per cycle x 256 / period_ns, so the bar in beats
  // per cycle is 870 x period_ns / 256, 3.99656 at 1.176 ns.
  function automatic real egress_target();
    return EGRESS_TARGET_GBPS * period_ns / real'(BEAT_BITS);
  endfunction

  function automatic real measured_rate(int slice_first, int slice_last);
    longint beats;
    beats = 0;
    for (int slice = slice_first; slice <= slice_last; slice++) begin
      beats += measure_beats[slice];
    end
    return measure_cycles == 0 ? 0.0 : real'(beats) / real'(measure_cycles);
  endfunction

  // ==========================================================================
  // Request counter estimate
  // ==========================================================================
  // The scheduler's flow counts as the specification describes them (local
  // count, excess in the macro, refills queued per port), run on the grants
  // and requests seen at the pins. A flow's excess is nonzero exactly while
  // its field's map bit is high, counting a spill still in flight, and a row
  // flag is the OR of its map, so neither is kept apart. A grant posts a
  // refill when the flow's own map bit is high, no refill of the flow waits
  // or is in flight, and it leaves the local count at 0, or at 1 while fewer
  // than half the port's refill entries wait. The refill adds min(excess, 2)
  // to the local count as it then stands. It gives the refill queue depth
  // that the R2 patterns reach; it checks nothing.
  int      estimate_local [SOURCES*QUEUES];
  int      estimate_excess [SOURCES*QUEUES];
  bit      estimate_posted [SOURCES*QUEUES];
  rob_fifo estimate_waiting [PORTS];
  rob_fifo estimate_flight [PORTS];
  bit      estimate_spill [PORTS];
  bit      estimate_spill_next [PORTS];
  int      estimate_peak [PORTS];
  int      estimate_full [PORTS];
  int      estimate_cancels;

  function automatic void estimate_reset();
    for (int flow = 0; flow < SOURCES * QUEUES; flow++) begin
      estimate_local[flow]  = 0;
      estimate_excess[flow] = 0;
      estimate_posted[flow] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      estimate_waiting[port].clear();
      estimate_flight[port].clear();
      estimate_spill[port]      = 1'b0;
      estimate_spill_next[port] = 1'b0;
    end
  endfunction

  // Grants come before this cycle's reads, so the waiting count is the one
  // at the start of the cycle
  function automatic void estimate_grant(int source, int queue);
    int flow;
    int port;
    bit early;
    flow = source * QUEUES + queue;
    port = source / SOURCES_PER_PORT;
    if (estimate_local[flow] > 0) begin
      estimate_local[flow]--;
    end
    early = estimate_local[flow] == 1 && estimate_waiting[port].size() < REFILL_ENTRIES / 2;
    if ((estimate_local[flow] == 0 || early) && estimate_excess[flow] != 0 && !estimate_posted[flow]) begin
      estimate_posted[flow] = 1'b1;
      estimate_waiting[port].push(flow);
    end
  endfunction

  function automatic void estimate_request(int port, int port_source, int queue);
    int flow;
    if (queue >= QUEUES) begin
      return;
    end
    flow = (port * SOURCES_PER_PORT + port_source) * QUEUES + queue;
    if (estimate_local[flow] < 3) begin
      estimate_local[flow]++;
      if (estimate_posted[flow]) begin
        estimate_posted[flow] = 1'b0;
        for (int index = 0; index < estimate_flight[port].size(); index++) begin
          if (estimate_flight[port].at(index) % REFILL_CODE == flow) begin
            estimate_cancels++;
          end
        end
        void'(estimate_waiting[port].remove(flow));
      end
    end else begin
      // Spill. A row with its flag low holds no excess, so its whole-row
      // write needs no case of its own. Excess of 253 or more takes one
      // request, or none at 255.
      if (estimate_excess[flow] <= 252) begin
        estimate_excess[flow] += 2;
      end else if (estimate_excess[flow] <= 254) begin
        estimate_excess[flow] += 1;
      end
      estimate_local[flow]      = 2;
      estimate_spill_next[port] = 1'b1;
    end
  endfunction

  function automatic void estimate_cycle();
    for (int port = 0; port < PORTS; port++) begin
      // Write-back of refills read two cycles ago
      while (estimate_flight[port].size() > 0 && estimate_flight[port].at(0) / REFILL_CODE <= cycle) begin
        int flow;
        int amount;
        flow = int'(estimate_flight[port].pop() % REFILL_CODE);
        if (estimate_posted[flow]) begin
          amount = estimate_excess[flow] < 2 ? estimate_excess[flow] : 2;
          estimate_excess[flow] -= amount;
          estimate_local[flow]  += amount;
          estimate_posted[flow]  = 1'b0;
        end
      end

      // Read port: a spill first, else the oldest refill
      if (!estimate_spill[port] && estimate_waiting[port].size() > 0) begin
        estimate_flight[port].push((cycle + 2) * REFILL_CODE + estimate_waiting[port].pop());
      end
      estimate_spill[port]      = estimate_spill_next[port];
      estimate_spill_next[port] = 1'b0;

      if (estimate_waiting[port].size() + estimate_flight[port].size() > estimate_peak[port]) begin
        estimate_peak[port] = estimate_waiting[port].size() + estimate_flight[port].size();
      end
      if (estimate_waiting[port].size() >= REFILL_ENTRIES) begin
        estimate_full[port]++;
      end
    end
  endfunction

  // ==========================================================================
  // Settings in force
  // ==========================================================================
  // A ring write or a ring reset reaches the core copy a few cycles later,
  // so until then the larger of the old and new values bounds the checks.
  longint cap_hold_until;
  int     cap_window;
  longint throttle_hold_until;
  int     throttle_window;

  function automatic int cap_limit();
    return cycle < cap_hold_until ? cap_window : model.slot_cap;
  endfunction

  function automatic int throttle_limit();
    return cycle < throttle_hold_until ? throttle_window : model.throttle;
  endfunction

  function automatic void open_cap_window(int old_value, int new_value);
    int base;
    base           = cycle < cap_hold_until ? cap_window : old_value;
    cap_window     = base > new_value ? base : new_value;
    cap_hold_until = NEVER;
  endfunction

  function automatic void open_throttle_window(int old_value, int new_value);
    int base;
    base                = cycle < throttle_hold_until ? throttle_window : old_value;
    throttle_window     = base > new_value ? base : new_value;
    throttle_hold_until = NEVER;
  endfunction

  // ==========================================================================
  // Grant order
  // ==========================================================================
  // Round-robin state as the grant pins show it. Every queue's source pointer
  // starts at q mod 32 and moves past the granted source at each grant. The
  // queue round-robin position is unknown from a reset until the first grant.
  int  source_pointer [QUEUES];
  int  queue_last;
  bit  order_exact;
  int  order_count [SOURCES][QUEUES];
  int  order_left;
  int  order_checked;
  int  queue_released [QUEUES];

  function automatic int queue_position(int queue);
    return (queue % QUEUES_PER_SLICE) * SLICES + queue / QUEUES_PER_SLICE;
  endfunction

  function automatic int position_queue(int position);
    return (position % SLICES) * QUEUES_PER_SLICE + position / SLICES;
  endfunction

  function automatic void order_reset();
    for (int queue = 0; queue < QUEUES; queue++) begin
      source_pointer[queue] = queue % SOURCES;
    end
    queue_last = -1;
  endfunction

  // First source at or after the pointer with a directed request and below
  // the throttle, or -1
  function automatic int order_source(int queue);
    for (int step = 0; step < SOURCES; step++) begin
      int source;
      source = (source_pointer[queue] + step) % SOURCES;
      if (order_count[source][queue] > 0 && model.outstanding[source] < model.throttle) begin
        return source;
      end
    end
    return -1;
  endfunction

  function automatic bit order_queue_open(int queue);
    return order_source(queue) >= 0 && model.held_slots(queue) < model.slot_cap &&
           model.slice_held_slots(queue / QUEUES_PER_SLICE) < SLOTS;
  endfunction

  // Next queue in round-robin order after the last grant, or -1
  function automatic int order_queue();
    for (int step = 1; step <= QUEUES; step++) begin
      int queue;
      queue = position_queue((queue_last + step) % QUEUES);
      if (order_queue_open(queue)) begin
        return queue;
      end
    end
    return -1;
  endfunction

  function automatic void order_request(int source, int queue);
    push_request(source / SOURCES_PER_PORT, source % SOURCES_PER_PORT, queue);
    order_count[source][queue]++;
    order_left++;
  endfunction

  function automatic void order_grant(int source, int queue);
    if (order_exact && queue < QUEUES) begin
      int expect_queue;
      int expect_source;
      expect_queue  = order_queue();
      expect_source = order_source(queue);
      if (queue_last < 0 && order_queue_open(queue)) begin
        expect_queue = queue;
      end
      if (queue != expect_queue || source != expect_source) begin
        fail($sformatf("grant order: (source %0d, queue %0d) granted, (source %0d, queue %0d) expected",
                       source, queue, expect_source, expect_queue));
      end
      order_checked++;
    end
    if (queue < QUEUES && order_count[source][queue] > 0) begin
      order_count[source][queue]--;
      order_left--;
    end
    if (queue < QUEUES) begin
      source_pointer[queue] = (source + 1) % SOURCES;
      queue_last            = queue_position(queue);
    end
  endfunction

  function automatic void order_clear();
    order_exact = 1'b0;
    order_left  = 0;
    for (int source = 0; source < SOURCES; source++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        order_count[source][queue] = 0;
      end
    end
  endfunction

  // Cells of one source held in the fabric go out
  function automatic void release_source(int source);
    for (int index = 0; index < fabric_pending.size(); index++) begin
      if (fabric_pending[index].source == source) begin
        fabric_pending[index].held = 1'b0;
      end
    end
  endfunction

  function automatic int held_cells(int source);
    int result;
    result = 0;
    foreach (fabric_pending[index]) begin
      if (fabric_pending[index].source == source && fabric_pending[index].held) begin
        result++;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Core reset and rob_ready
  // ==========================================================================
  int     core_reset_request;
  int     core_reset_left;
  bit     core_in_reset;
  longint core_assert_cycle;
  longint core_release_cycle;
  bit     ready_seen;
  int     ready_rises;
  int     ready_low_cycles;

  // Edges of core_clk are counted from a transition of core_rst_n, edge 1
  // being the first rising edge after it. rob_ready falls on edge 4 only
  // where the synchronizer's first plain stage resolves late, which RTL
  // does not show.
  localparam int READY_FALL_EDGE = 3;
  localparam int READY_FALL_LATE = 4;
  localparam int LOGIC_RUN_EDGE  = 6;

  // Window of the rob_ready rise after the last reset edge (Gerenuk-ROB
  // interface, section 6). RTL shows no synchronizer resolving late, so
  // the window is taken with no extra cycle.
  localparam int READY_LAST_RESET_EDGE = 5;
  localparam int READY_EARLY_EDGES     = 5;
  localparam int READY_LATE_EDGES      = 4;
  localparam int READY_LATE_SLOW_EDGES = 7;
  localparam int READY_LATE_RING       = 6;

  longint core_edge    = 0;
  real    core_edge_ns = 0.0;
  longint pin_fall_edge;
  longint pin_rise_edge;
  bit     ring_logic_running;
  bit     ring_reset_in_wait;
  longint quiet_write_cycle;
  bit     power_on;
  bit     fall_watch;
  bit     clear_due;
  bit     ready_before_fall;

  // Pulse placed within a cycle
  bit     pulse_pending;
  bit     pulse_active;
  real    pulse_fall_ns;
  real    pulse_rise_ns;

  // Not-ready arrivals counted by the model, by the edge that samples them
  typedef struct {
    longint sampled;
    int     count;
  } discard_note_t;

  discard_note_t discard_notes [$];

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_ns = $realtime;
  end

  function automatic void pin_fall();
    core_rst_n        = 1'b0;
    core_in_reset     = 1'b1;
    core_assert_cycle = cycle;
    pin_fall_edge     = core_edge;
    ready_before_fall = rob_ready === 1'b1 && !power_on;
    fall_watch        = ready_before_fall;
    clear_due         = 1'b1;
  endfunction

  function automatic void pin_rise();
    core_rst_n         = 1'b1;
    core_in_reset      = 1'b0;
    core_release_cycle = cycle;
    pin_rise_edge      = core_edge;
    ring_reset_in_wait = !ring_logic_running;
    power_on           = 1'b0;
  endfunction

  // Falls a fraction of a cycle after rising edge edge_index and lasts width
  // cycles. Neither transition may meet a clock edge.
  function automatic void schedule_pulse(longint edge_index, real fall, real width);
    pulse_fall_ns = core_edge_ns + (real'(edge_index - core_edge) + fall) * period_ns;
    pulse_rise_ns = pulse_fall_ns + width * period_ns;
    if (pulse_fall_ns <= $realtime || pulse_pending || pulse_active || core_in_reset) begin
      fail($sformatf("bench: pulse at %.3f ns cannot be placed", pulse_fall_ns));
      return;
    end
    pulse_pending = 1'b1;
  endfunction

  initial begin : pulse_loop
    forever begin
      wait (pulse_pending);
      #((pulse_fall_ns - $realtime) * 1ns);
      pulse_pending = 1'b0;
      pulse_active  = 1'b1;
      pin_fall();
      #((pulse_rise_ns - $realtime) * 1ns);
      pin_rise();
      pulse_active = 1'b0;
    end
  end

  function automatic bit pin_low_at_next_edge();
    real next_edge_ns;
    next_edge_ns = core_edge_ns + period_ns;
    if (pulse_pending) begin
      return pulse_fall_ns < next_edge_ns && pulse_rise_ns > next_edge_ns;
    end
    if (pulse_active) begin
      return pulse_rise_ns > next_edge_ns;
    end
    return !core_rst_n;
  endfunction

  // Not-ready arrivals are counted from the first edge after core_rst_n
  // rises, so the model's count is taken back for those sampled with the
  // pin low
  function automatic void note_discards(int counted);
    discard_note_t note;
    while (discard_notes.size() > 0 && discard_notes[0].sampled < core_edge - 8) begin
      void'(discard_notes.pop_front());
    end
    if (model.status[STATUS_NOT_READY] == counted) begin
      return;
    end
    if (pin_low_at_next_edge()) begin
      model.status[STATUS_NOT_READY] = counted;
      return;
    end
    note.sampled = core_edge + 1;
    note.count   = model.status[STATUS_NOT_READY] - counted;
    discard_notes.push_back(note);
  endfunction

  // rob_ready against the edges since core_rst_n fell, and the model's reset
  // at the edge that clears the logic. The arrivals counted from the edges
  // before it stay counted. Returns rob_ready as the bench takes it.
  function automatic bit reset_edges(bit ready);
    int edge_count;
    edge_count = int'(core_edge - pin_fall_edge);
    if (fall_watch) begin
      if (!ready) begin
        fall_watch = 1'b0;
        $display("core reset: rob_ready low from edge %0d after core_rst_n fell", edge_count);
        if (edge_count < READY_FALL_EDGE) begin
          fail($sformatf("rob_ready fell on edge %0d after core_rst_n fell, edge %0d expected",
                         edge_count, READY_FALL_EDGE));
        end
      end else if (edge_count >= READY_FALL_LATE) begin
        fall_watch = 1'b0;
        fail($sformatf("rob_ready still high on edge %0d after core_rst_n fell", edge_count));
      end
    end
    if (clear_due && (edge_count >= READY_FALL_EDGE || (ready_before_fall && !ready))) begin
      int kept;
      kept = 0;
      foreach (discard_notes[index]) begin
        if (discard_notes[index].sampled > pin_fall_edge && discard_notes[index].sampled <= core_edge) begin
          kept += discard_notes[index].count;
        end
      end
      clear_due = 1'b0;
      on_core_reset();
      model.status[STATUS_NOT_READY] = kept;
      discard_notes.delete();
    end
    return ready && (clear_due || !fall_watch);
  endfunction

  function automatic void on_core_reset();
    // The ingress drops its grants and requests again for its backlog
    if (resend_backlog) begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          for (int index = 0; index < model.flow_count[source][queue]; index++) begin
            push_request(source / SOURCES_PER_PORT, source % SOURCES_PER_PORT, queue);
          end
        end
      end
      foreach (fabric_pending[index]) begin
        push_request(fabric_pending[index].source / SOURCES_PER_PORT,
                     fabric_pending[index].source % SOURCES_PER_PORT, fabric_pending[index].queue);
      end
    end
    model.core_reset();
    estimate_reset();
    order_reset();
    order_clear();
    fabric_pending.delete();
    for (int link = 0; link < LINK_GROUPS; link++) begin
      link_busy[link] = 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_busy_until[slice] = -1;
      credit_fifo[slice].clear();
      egress_beat[slice]   = 0;
      egress_cell[slice]   = -1;
      offer_waiting[slice] = 1'b0;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      credit_withheld[queue] = 0;
    end
    latency_watches.delete();
  endfunction

  // The window applies with the ring out of reset and QUIET_TIME steady
  // from before the pin fell, so other rises are held to the wide bounds
  // alone and the run says so. A ring reset holds the transfer and sets
  // QUIET_TIME back, and the bench cannot see when a write reaches the
  // core copy. The power-on reset is one such case, because ring_rst_n
  // rises after core_rst_n.
  function automatic void check_ready_window();
    longint period_ps;
    longint ring_period_ps;
    longint late_ps;
    int     late_core;
    int     edges;
    int     early;
    int     late;
    if (ring_reset_in_wait) begin
      $display("rob_ready window not checked: the ring was in reset after core_rst_n rose");
      return;
    end
    if (quiet_write_cycle + SETTLE_CYCLES > core_assert_cycle) begin
      $display("rob_ready window not checked: QUIET_TIME written around the core reset");
      return;
    end

    // Edges since the last reset edge, against a later bound in picoseconds
    period_ps      = longint'($rtoi(period_ns * 1000.0 + 0.5));
    ring_period_ps = longint'($rtoi(RING_PERIOD_NS * 1000.0 + 0.5));
    late_core      = 4 * period_ps <= ring_period_ps ? READY_LATE_EDGES : READY_LATE_SLOW_EDGES;
    late_ps        = longint'(model.quiet_time + late_core) * period_ps +
                     READY_LATE_RING * ring_period_ps;
    edges          = int'(core_edge - pin_rise_edge - READY_LAST_RESET_EDGE);
    early          = model.quiet_time + READY_EARLY_EDGES;
    late           = int'(late_ps / period_ps);
    $display("rob_ready rose on edge %0d after the last reset edge, window %0d to %0d",
             edges, early, late);
    expect_true(edges >= early,
                $sformatf("rob_ready rose on edge %0d after the last reset edge, before edge %0d",
                          edges, early));
    expect_true(edges <= late,
                $sformatf("rob_ready rose on edge %0d after the last reset edge, after edge %0d",
                          edges, late));
  endfunction

  function automatic void on_ready_rise();
    int unreserved_slot;
    ready_rises++;
    ready_low_cycles = int'(cycle - core_release_cycle);
    $display("rob_ready rose %0d cycles after the core reset ended (QUIET_TIME %0d)",
             ready_low_cycles, model.quiet_time);
    expect_true(ready_low_cycles > model.quiet_time,
                $sformatf("rob_ready rose %0d cycles after reset, QUIET_TIME is %0d",
                          ready_low_cycles, model.quiet_time));
    expect_true(ready_low_cycles <= model.quiet_time + READY_MARGIN,
                $sformatf("rob_ready rose %0d cycles after reset, more than QUIET_TIME %0d + %0d",
                          ready_low_cycles, model.quiet_time, READY_MARGIN));
    check_ready_window();

    // Every free place of every queue is returned as a credit
    for (int place = 0; place < 256; place++) begin
      for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          int queue;
          queue = slice * QUEUES_PER_SLICE + local_queue;
          if (place < credit_places[queue]) begin
            return_credit(queue);
          end
        end
      end
    end

    // The rest of the cell whose beat 0 came in the last cycle before the
    // rise: three beats that continue no cell
    if (straddle_armed) begin
      straddle_armed = 1'b0;
      for (int beat = 1; beat < BEATS_PER_CELL; beat++) begin
        script_beat(cycle + beat - 1, 2, 1'b0, 1 * SLOTS + 20, random_beat(), random_word());
      end
    end

    // A request and a cell in the first cycle. No slot is reserved yet, so the
    // cell's beats are taken and discarded.
    if (first_access_armed) begin
      first_access_armed = 1'b0;
      push_raw_request(cycle, 0, 3, 1 * QUEUES_PER_SLICE + 5);
      unreserved_slot = 1 * SLOTS + 9;
      script_cell(cycle, 3, unreserved_slot, random_cell(), random_word());
    end
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================
  logic [SLICES-1:0] egress_valid_sampled;

  function automatic void process_grant();
    int cell_id;
    int source;
    int queue;
    int slot;
    int slice;
    source = int'(gnt_source);
    queue  = int'(gnt_queue);
    slot   = int'(gnt_slot);
    slice  = slot / SLOTS;

    grants_total++;
    if (window_open) begin
      if (window_from < 0) begin
        window_from = cycle;
      end
      if (cycle < window_from + window_length) begin
        window_grants++;
      end
    end
    if (slice == slice_grant_run_slice && cycle == grant_previous_cycle + 1) begin
      slice_grant_run++;
    end else begin
      slice_grant_run       = 1;
      slice_grant_run_slice = slice;
    end
    if (slice_grant_run > slice_grant_run_peak[slice]) begin
      slice_grant_run_peak[slice] = slice_grant_run;
    end
    grant_previous_cycle = cycle;

    if (queue < QUEUES) begin
      estimate_grant(source, queue);
    end
    for (int index = 0; index < 4; index++) begin
      if (source / SOURCES_PER_PORT == chase_port && queue == chase_queues[index]) begin
        chase_flow = index * SOURCES_PER_PORT + source % SOURCES_PER_PORT;
      end
    end
    order_grant(source, queue);
    cell_id = model.grant(cycle, source, queue, slot, cap_limit(), throttle_limit());
    if (cell_id < 0) begin
      fail(model.last_error);
      return;
    end

    if (model.held_slots(queue) > queue_held_peak[queue]) begin
      queue_held_peak[queue] = model.held_slots(queue);
    end
    if (model.slice_held_slots(slice) > slice_held_peak[slice]) begin
      slice_held_peak[slice] = model.slice_held_slots(slice);
    end
    if (model.outstanding[source] > source_outstanding_peak[source]) begin
      source_outstanding_peak[source] = model.outstanding[source];
    end
    fabric_add(cell_id);
  endfunction

  function automatic void check_offers();
    for (int slice = 0; slice < SLICES; slice++) begin
      logic                  first;
      logic                  last;
      logic                  error;
      int                    queue;
      logic [BEAT_BITS-1:0]  data;
      logic [BEAT_BITS+QUEUE_BITS+2:0] snapshot;
      int                    index;
      int                    cell_id;

      first    = egr_first[slice];
      last     = egr_last[slice];
      error    = egr_error[slice];
      queue    = int'(egr_queue[slice*QUEUE_BITS +: QUEUE_BITS]);
      data     = egr_data[slice*BEAT_BITS +: BEAT_BITS];
      snapshot = {first, last, error, egr_queue[slice*QUEUE_BITS +: QUEUE_BITS], data};

      // An offered beat stays until it is taken
      if (offer_waiting[slice]) begin
        if (!egr_valid[slice]) begin
          fail($sformatf("slice %0d withdrew an offered beat", slice));
        end else if (snapshot != offer_snapshot[slice]) begin
          fail($sformatf("slice %0d changed an offered beat before it was taken", slice));
        end
        continue;
      end
      if (!egr_valid[slice]) begin
        continue;
      end

      index = egress_beat[slice];
      if (index == 0) begin
        if (!first) begin
          fail($sformatf("slice %0d beat 0 without egr_first", slice));
        end
        cell_id = model.release_head(cycle, slice, queue);
        if (cell_id < 0) begin
          fail($sformatf("slice %0d: %s", slice, model.last_error));
        end
        egress_cell[slice] = cell_id;
        if (cell_id >= 0) begin
          queue_released[queue]++;
        end
        if (measuring && queue < QUEUES) begin
          measure_queue_cells[queue]++;
        end

        // Release latency
        for (int watch = latency_watches.size() - 1; watch >= 0; watch--) begin
          if (latency_watches[watch].slice != slice) begin
            continue;
          end
          if (latency_watches[watch].cell_id == cell_id) begin
            int latency;
            latency = int'(cycle - latency_watches[watch].arrival);
            latency_checks++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
          end
          latency_watches.delete(watch);
        end
      end else if (first) begin
        fail($sformatf("slice %0d egr_first on beat %0d", slice, index));
      end

      cell_id = egress_cell[slice];
      if (last != (index == BEATS_PER_CELL - 1)) begin
        fail($sformatf("slice %0d egr_last %0d on beat %0d", slice, last, index));
      end
      if (cell_id >= 0) begin
        if (queue != model.cells[cell_id].queue) begin
          fail($sformatf("slice %0d beat %0d names queue %0d, cell is of queue %0d",
                         slice, index, queue, model.cells[cell_id].queue));
        end
        if (data != model.cells[cell_id].payload[index*BEAT_BITS +: BEAT_BITS]) begin
          fail($sformatf("slice %0d queue %0d slot %0d beat %0d payload differs",
                         slice, queue, model.cells[cell_id].slot % SLOTS, index));
        end
        if (index == BEATS_PER_CELL - 1 && error != model.cells[cell_id].crc_bad) begin
          fail($sformatf("slice %0d queue %0d slot %0d egr_error %0d, CRC check gives %0d",
                         slice, queue, model.cells[cell_id].slot % SLOTS, error,
                         model.cells[cell_id].crc_bad));
        end
      end
    end
  endfunction

  function automatic void take_beats();
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [BEAT_BITS+QUEUE_BITS+2:0] snapshot;
      snapshot = {egr_first[slice], egr_last[slice], egr_error[slice],
                  egr_queue[slice*QUEUE_BITS +: QUEUE_BITS], egr_data[slice*BEAT_BITS +: BEAT_BITS]};
      offer_waiting[slice]  = egr_valid[slice] && !next_ready[slice];
      offer_snapshot[slice] = snapshot;
      if (egr_valid[slice] && next_ready[slice]) begin
        beats_out++;
        if (measuring) begin
          measure_beats[slice]++;
        end
        egress_beat[slice]++;
        if (egress_beat[slice] == BEATS_PER_CELL) begin
          egress_beat[slice] = 0;
          cells_out++;
          if (egress_cell[slice] >= 0) begin
            return_credit(model.cells[egress_cell[slice]].queue);
          end
        end
      end
    end
  endfunction

  function automatic void drive_requests(bit ready);
    req_valid  = '0;
    req_source = SOURCE_FIELD_BITS'(random_word());
    req_queue  = QUEUE_FIELD_BITS'(random_word());
    for (int port = 0; port < PORTS; port++) begin
      bit sent;
      sent = 1'b0;
      for (int index = 0; index < raw_requests.size(); index++) begin
        if (raw_requests[index].at == cycle && raw_requests[index].port == port) begin
          req_valid[port] = 1'b1;
          req_source[port*PORT_SOURCE_BITS +: PORT_SOURCE_BITS] = PORT_SOURCE_BITS'(raw_requests[index].port_source);
          req_queue[port*QUEUE_BITS +: QUEUE_BITS]             = QUEUE_BITS'(raw_requests[index].queue);
          estimate_request(port, raw_requests[index].port_source, raw_requests[index].queue);
          model.request(ready, port, raw_requests[index].port_source, raw_requests[index].queue);
          raw_requests.delete(index);
          sent = 1'b1;
          break;
        end
      end
      // A request in every cycle until rob_ready rises, as for the beats
      if (!sent && !ready && straddle_armed && cycle >= straddle_from && port == 1) begin
        req_valid[port] = 1'b1;
        req_source[port*PORT_SOURCE_BITS +: PORT_SOURCE_BITS] = PORT_SOURCE_BITS'(2);
        req_queue[port*QUEUE_BITS +: QUEUE_BITS]             = QUEUE_BITS'(9);
        model.request(1'b0, port, 2, 9);
        sent = 1'b1;
      end

      // Bad queue numbers while ready, any queue while not
      if (!sent && ((ready && flood_ready && BAD_QUEUE_FIRST <= BAD_QUEUE_LAST) ||
                    (!ready && flood_not_ready))) begin
        int port_source;
        int queue;
        port_source = random_below(SOURCES_PER_PORT);
        if (ready) begin
          queue = BAD_QUEUE_FIRST + random_below(BAD_QUEUE_LAST - BAD_QUEUE_FIRST + 1);
        end else begin
          queue = random_below(QUEUES);
        end
        req_valid[port] = 1'b1;
        req_source[port*PORT_SOURCE_BITS +: PORT_SOURCE_BITS] = PORT_SOURCE_BITS'(port_source);
        req_queue[port*QUEUE_BITS +: QUEUE_BITS]             = QUEUE_BITS'(queue);
        model.request(ready, port, port_source, queue);
        sent = 1'b1;
      end
      if (sent || !ready) begin
        continue;
      end
      if (auto_traffic && request_fifo[port].size() < 2) begin
        generate_request(port);
      end
      if (port == chase_port && chase_left > 0 && request_fifo[port].size() == 0) begin
        chase_request();
      end
      if (port == 0 && load_kind != LOAD_NONE && request_fifo[port].size() == 0) begin
        load_request();
      end
      if (few_feeding && request_fifo[port].size() == 0) begin
        few_request(port);
      end
      if (port == 0 && held_feeding && request_fifo[port].size() == 0) begin
        held_request();
      end
      if (port == 0 && held_row_feeding && request_fifo[port].size() == 0) begin
        held_row_request();
      end
      if (request_fifo[port].size() > 0 && chance(send_percent[port])) begin
        request_t entry;
        longint   code;
        code              = request_fifo[port].pop();
        entry.port_source = int'(code / 64);
        entry.queue       = int'(code % 64);
        if (entry.queue < QUEUES) begin
          queued_flow[port * SOURCES_PER_PORT + entry.port_source][entry.queue]--;
          queued_queue[entry.queue]--;
        end
        req_valid[port] = 1'b1;
        req_source[port*PORT_SOURCE_BITS +: PORT_SOURCE_BITS] = PORT_SOURCE_BITS'(entry.port_source);
        req_queue[port*QUEUE_BITS +: QUEUE_BITS]             = QUEUE_BITS'(entry.queue);
        estimate_request(port, entry.port_source, entry.queue);
        model.request(1'b1, port, entry.port_source, entry.queue);
      end
    end
  endfunction

  function automatic void drive_beats(bit ready);
    bit  used [LINK_GROUPS];
    int  link_order [LINK_GROUPS];

    // Idle link groups carry noise, which the block must ignore
    cell_valid = '0;
    cell_first = LINK_GROUPS'(random_word());
    cell_slot  = SLOT_FIELD_BITS'({random_word(), random_word()});
    for (int word = 0; word < LINK_GROUPS * BEAT_BITS / 32; word++) begin
      cell_data[word*32 +: 32] = random_word();
    end
    for (int link = 0; link < LINK_GROUPS; link++) begin
      cell_crc[link*CRC_BITS +: CRC_BITS] = random_word();
      used[link]       = 1'b0;
      link_order[link] = link;
    end

    // Scripted beats
    for (int index = script.size() - 1; index >= 0; index--) begin
      if (script[index].at == cycle) begin
        int link;
        link = script[index].link;
        cell_valid[link] = 1'b1;
        cell_first[link] = script[index].first;
        cell_slot[link*GLOBAL_SLOT_BITS +: GLOBAL_SLOT_BITS] = GLOBAL_SLOT_BITS'(script[index].slot);
        cell_data[link*BEAT_BITS +: BEAT_BITS] = script[index].data;
        cell_crc[link*CRC_BITS +: CRC_BITS]    = script[index].crc;
        used[link] = 1'b1;
        script.delete(index);
      end
    end

    // Every link group at one slice while ready, so three beats collide in
    // every cycle. While not ready each link group names its own slice.
    if ((ready && flood_ready) || (!ready && flood_not_ready)) begin
      int flood_slice;
      flood_slice = int'(cycle % SLICES);
      for (int link = 0; link < LINK_GROUPS; link++) begin
        if (used[link]) begin
          continue;
        end
        cell_valid[link] = 1'b1;
        cell_slot[link*GLOBAL_SLOT_BITS +: GLOBAL_SLOT_BITS] =
          GLOBAL_SLOT_BITS'((ready ? flood_slice : link % SLICES) * SLOTS + random_below(SLOTS));
        used[link] = 1'b1;
      end
    end

    // Beat 0 of one cell in every cycle until rob_ready rises, so that the
    // last one falls in the last cycle before the rise
    if (!ready && straddle_armed && cycle >= straddle_from && !used[2]) begin
      cell_valid[2] = 1'b1;
      cell_first[2] = 1'b1;
      cell_slot[2*GLOBAL_SLOT_BITS +: GLOBAL_SLOT_BITS] = GLOBAL_SLOT_BITS'(1 * SLOTS + 20);
      used[2] = 1'b1;
    end

    if (!ready) begin
      return;
    end

    // Cells in progress
    for (int link = 0; link < LINK_GROUPS; link++) begin
      if (!link_busy[link]) begin
        continue;
      end
      if (used[link]) begin
        fail($sformatf("bench: script and fabric both drive link group %0d", link));
      end
      drive_link(link);
      used[link] = 1'b1;
    end

    // New cells, on link groups in random order
    for (int index = LINK_GROUPS - 1; index > 0; index--) begin
      int other;
      int swap;
      other              = random_below(index + 1);
      swap               = link_order[index];
      link_order[index]  = link_order[other];
      link_order[other]  = swap;
    end
    for (int position = 0; position < LINK_GROUPS; position++) begin
      int link;
      link = link_order[position];
      if (link_busy[link] || link_reserved[link] || used[link]) begin
        continue;
      end
      for (int index = 0; index < fabric_pending.size(); index++) begin
        if (fabric_pending[index].ready_cycle > cycle) begin
          break;
        end
        if (fabric_pending[index].held || slice_busy_until[fabric_pending[index].slice] >= cycle) begin
          continue;
        end
        if (fabric_pending[index].ready_cycle < cycle) begin
          fabric_late++;
        end
        link_cell[link] = fabric_pending[index];
        link_busy[link] = 1'b1;
        link_beat[link] = 0;
        slice_busy_until[fabric_pending[index].slice] = cycle + BEATS_PER_CELL - 1;
        fabric_pending.delete(index);
        drive_link(link);
        break;
      end
    end
  endfunction

  function automatic void drive_link(int link);
    int beat;
    beat = link_beat[link];
    cell_valid[link] = 1'b1;
    cell_first[link] = beat == 0;
    cell_slot[link*GLOBAL_SLOT_BITS +: GLOBAL_SLOT_BITS] = GLOBAL_SLOT_BITS'(link_cell[link].slot);
    cell_data[link*BEAT_BITS +: BEAT_BITS] = link_cell[link].payload[beat*BEAT_BITS +: BEAT_BITS];
    if (beat == BEATS_PER_CELL - 1) begin
      cell_crc[link*CRC_BITS +: CRC_BITS] = link_cell[link].crc;
      link_busy[link] = 1'b0;
    end
    link_beat[link] = beat + 1;
  endfunction

  function automatic void drive_credits(bit ready);
    crd_valid = '0;
    crd_queue = CREDIT_FIELD_BITS'(random_word());
    for (int slice = 0; slice < SLICES; slice++) begin
      int  local_queue;
      bit  sent;
      sent = 1'b0;
      for (int index = 0; index < raw_credits.size(); index++) begin
        if (raw_credits[index].at == cycle && raw_credits[index].slice == slice) begin
          local_queue = raw_credits[index].local_queue;
          raw_credits.delete(index);
          sent = 1'b1;
          break;
        end
      end
      if (!sent && ready && credit_fifo[slice].size() > 0 && chance(credit_percent)) begin
        local_queue = int'(credit_fifo[slice].pop());
        sent = 1'b1;
      end
      if (sent) begin
        crd_valid[slice] = 1'b1;
        crd_queue[slice*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS] = LOCAL_QUEUE_BITS'(local_queue);
        model.credit(ready, slice, local_queue);
      end
    end
  endfunction

  function automatic void take_arrivals();
    foreach (model.arrivals[index]) begin
      int  cell_id;
      int  queue;
      int  slice;
      bit  quiet;
      cell_id = model.arrivals[index];
      queue   = model.cells[cell_id].queue;
      slice   = queue / QUEUES_PER_SLICE;
      slot_last_cell[model.cells[cell_id].slot] = cell_id;

      // The release latency holds for a head cell with a credit on an idle,
      // ready egress stream with no other queue of the slice able to go.
      quiet = next_ready[slice] && !egress_valid_sampled[slice] && egress_beat[slice] == 0 &&
              model.order[queue].at(0) == cell_id && model.spare_credits(queue) > 0;
      for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
        int other;
        other = slice * QUEUES_PER_SLICE + local_queue;
        if (other != queue && model.head_ready(other)) begin
          quiet = 1'b0;
        end
      end
      if (quiet) begin
        latency_watch_t watch;
        watch.cell_id = cell_id;
        watch.slice   = slice;
        watch.arrival = cycle;
        latency_watches.push_back(watch);
      end
    end
  endfunction

  function automatic void age_latency_watches();
    for (int watch = latency_watches.size() - 1; watch >= 0; watch--) begin
      if (!next_ready[latency_watches[watch].slice]) begin
        latency_watches.delete(watch);
      end else if (cycle >= latency_watches[watch].arrival + LATENCY_LIMIT) begin
        fail($sformatf("slice %0d: cell in slot %0d not released %0d cycles after its last beat",
                       latency_watches[watch].slice,
                       model.cells[latency_watches[watch].cell_id].slot % SLOTS, LATENCY_LIMIT));
        latency_watches.delete(watch);
      end
    end
  endfunction

  function automatic void core_step();
    bit ready;
    int not_ready_before;
    cycle++;
    ready = rob_ready;
    egress_valid_sampled = egr_valid;

    // Outputs while the block is not ready. The first cycles of the
    // power-on reset are not judged, because flops start at random values in
    // netlist simulation until the reset synchronizer has asserted, and
    // rob_ready is taken as low there.
    if (power_on && cycle <= POWER_ON_CYCLES) begin
      ready = 1'b0;
    end
    if (power_on && cycle > POWER_ON_CYCLES && ready) begin
      fail("rob_ready high during the power-on reset");
    end
    if (cycle > POWER_ON_CYCLES) begin
      if (!ready && gnt_valid) begin
        fail("grant while rob_ready is low");
      end
      if (!ready && |egr_valid) begin
        fail("egress beat offered while rob_ready is low");
      end
    end
    if (!ready && ready_seen && !fall_watch) begin
      fail("rob_ready fell without a core reset");
    end
    ready = reset_edges(ready);

    // Core reset pin
    if (core_in_reset && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        pin_rise();
      end
    end else if (!core_in_reset && core_reset_request > 0) begin
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      pin_fall();
    end

    if (ready && !ready_seen && !power_on) begin
      if (core_in_reset) begin
        fail("rob_ready rose during a core reset");
      end else begin
        on_ready_rise();
      end
    end

    // Outputs
    if (ready) begin
      if (gnt_valid) begin
        process_grant();
      end
      check_offers();
    end

    // Inputs, also while core_rst_n is low after power-on
    if (power_on) begin
      req_valid  = '0;
      cell_valid = '0;
      crd_valid  = '0;
    end else begin
      not_ready_before = model.status[STATUS_NOT_READY];
      drive_requests(ready);
      drive_beats(ready);
      drive_credits(ready);
      model.beats(cycle, ready, cell_valid, cell_first, cell_slot, cell_data, cell_crc);
      note_discards(not_ready_before);
    end
    if (ready) begin
      estimate_cycle();
    end

    // Receiver readiness is applied last, after a probe of egr_valid
    for (int slice = 0; slice < SLICES; slice++) begin
      next_ready[slice] = !ready_low[slice] && chance(ready_percent[slice]);
    end
    if (ready) begin
      take_arrivals();
      take_beats();
      age_latency_watches();
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        egress_beat[slice]   = 0;
        egress_cell[slice]   = -1;
        offer_waiting[slice] = 1'b0;
      end
    end

    if (measuring) begin
      measure_cycles++;
    end
    ready_seen = ready && !power_on;
  endfunction

  logic [SLICES-1:0] next_ready;
  logic [SLICES-1:0] probe_valid;

  initial begin : core_clock
    #(1ps);
    forever begin
      #(period_ns * 0.5ns) core_clk = ~core_clk;
    end
  end

  initial begin : core_loop
    wait (model != null);
    forever begin
      @(negedge core_clk);
      core_step();
      #(2ps);
      probe_valid = egr_valid;
      egr_ready   = next_ready;
      #(2ps);
      if (egr_valid != probe_valid && rob_ready && cycle > POWER_ON_CYCLES) begin
        fail("egr_valid changed with egr_ready");
      end
      ->cycle_done;
      if (errors > ERROR_LIMIT) begin
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] expect_header;
    logic [15:0] expect_data;
    bit          data_known;
    int          status_index;
    bit          exact;
    longint      sent;
    bit          setting;
  } frame_t;

  frame_t      ring_queue [$];
  frame_t      ring_flight [$];
  frame_t      ring_current;
  bit          ring_data_next;
  bit          ring_rx_data_next;
  logic [15:0] ring_rx_header;
  longint      ring_rx_cycle;
  int          ring_latency;
  int          ring_reset_request;
  int          ring_reset_left;
  bit          ring_in_reset;
  longint      ring_release_cycle;
  int          ring_holdoff;
  int          status_returned;

  // The ring logic stays in reset through edge 5 of ring_clk after
  // ring_rst_n rises, so the first frame is taken on edge 6
  localparam int RING_RESET_EDGES = 5;

  function automatic void ring_check(logic [15:0] header, logic [15:0] data);
    frame_t frame;
    int     latency;
    if (ring_flight.size() == 0) begin
      fail($sformatf("ring returned frame %h %h that was never sent", header, data));
      return;
    end
    frame   = ring_flight.pop_front();
    latency = int'(ring_rx_cycle - frame.sent);
    if (ring_latency < 0) begin
      ring_latency = latency;
      $display("ring latency %0d ring_clk cycles", latency);
    end else if (latency != ring_latency) begin
      fail($sformatf("ring frame %h took %0d cycles, earlier frames %0d",
                     frame.header, latency, ring_latency));
    end
    if (header != frame.expect_header) begin
      fail($sformatf("ring frame %h %h returned header %h, expected %h",
                     frame.header, frame.data, header, frame.expect_header));
    end
    if (frame.data_known && data != frame.expect_data) begin
      fail($sformatf("ring frame %h %h returned data %h, expected %h",
                     frame.header, frame.data, data, frame.expect_data));
    end
    if (frame.status_index >= 0) begin
      int value;
      status_returned = int'(data);
      value = model.status_value(frame.status_index);
      if (frame.exact && int'(data) != value) begin
        fail($sformatf("status register %h reads %0d, expected %0d", frame.header, data, value));
      end
      if (!frame.exact && int'(data) > value) begin
        fail($sformatf("status register %h reads %0d, more than the %0d events so far",
                       frame.header, data, value));
      end
    end
    if (frame.setting) begin
      if (cap_hold_until == NEVER) begin
        cap_hold_until = cycle + SETTLE_CYCLES;
      end
      if (throttle_hold_until == NEVER) begin
        throttle_hold_until = cycle + SETTLE_CYCLES;
      end
    end
    ring_frames_checked++;
  endfunction

  function automatic void ring_send_header();
    frame_t frame;
    int     old_cap;
    int     old_throttle;
    int     old_quiet;
    frame        = ring_queue.pop_front();
    old_cap      = model.slot_cap;
    old_throttle = model.throttle;
    old_quiet    = model.quiet_time;
    model.ring_frame(frame.header, frame.data, frame.expect_header, frame.expect_data,
                     frame.data_known, frame.status_index);
    if (model.quiet_time != old_quiet) begin
      quiet_write_cycle = cycle;
    end
    frame.setting = model.slot_cap != old_cap || model.throttle != old_throttle;
    if (model.slot_cap != old_cap) begin
      open_cap_window(old_cap, model.slot_cap);
    end
    if (model.throttle != old_throttle) begin
      open_throttle_window(old_throttle, model.throttle);
    end
    frame.sent     = ring_cycle;
    ring_in_valid  = 1'b1;
    ring_in_data   = frame.header;
    ring_current   = frame;
    ring_data_next = 1'b1;
    ring_flight.push_back(frame);
  endfunction

  function automatic void ring_step();
    ring_cycle++;

    // Returned flits
    if (ring_in_reset) begin
      ring_rx_data_next = 1'b0;
    end else if (ring_out_valid) begin
      if (!ring_rx_data_next) begin
        ring_rx_header    = ring_out_data;
        ring_rx_cycle     = ring_cycle;
        ring_rx_data_next = 1'b1;
      end else begin
        ring_rx_data_next = 1'b0;
        ring_check(ring_rx_header, ring_out_data);
      end
    end else if (ring_rx_data_next) begin
      fail($sformatf("ring frame %h returned without its data flit", ring_rx_header));
      ring_rx_data_next = 1'b0;
    end

    // Ring reset pin
    if (ring_in_reset) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n          = 1'b1;
        ring_in_reset       = 1'b0;
        ring_release_cycle  = ring_cycle;
        ring_holdoff        = RING_RESET_EDGES;
        if (cap_hold_until == NEVER) begin
          cap_hold_until = cycle + SETTLE_CYCLES;
        end
        if (throttle_hold_until == NEVER) begin
          throttle_hold_until = cycle + SETTLE_CYCLES;
        end
      end
    end else if (ring_reset_request > 0) begin
      if (ring_flight.size() != 0 || ring_data_next) begin
        fail("bench: ring reset with frames in flight");
      end
      open_cap_window(model.slot_cap, int'(SLOT_CAP_RESET));
      open_throttle_window(model.throttle, int'(THROTTLE_RESET));
      model.ring_reset();
      ring_rst_n         = 1'b0;
      ring_in_reset      = 1'b1;
      ring_reset_in_wait = 1'b1;
      ring_reset_left    = ring_reset_request;
      ring_reset_request = 0;
    end
    ring_logic_running = !ring_in_reset && ring_cycle - ring_release_cycle >= RING_RESET_EDGES;

    // Flits in
    ring_in_valid = 1'b0;
    ring_in_data  = RING_BITS'(random_word());
    if (ring_in_reset) begin
      return;
    end
    if (ring_holdoff > 0) begin
      ring_holdoff--;
    end else if (ring_data_next) begin
      ring_in_valid  = 1'b1;
      ring_in_data   = ring_current.data;
      ring_data_next = 1'b0;
    end else if (ring_queue.size() > 0) begin
      ring_send_header();
    end
  endfunction

  initial begin : ring_clock
    #(0.3ns);
    forever begin
      #(RING_PERIOD_NS * 0.5ns) ring_clk = ~ring_clk;
    end
  end

  initial begin : ring_loop
    wait (model != null);
    forever begin
      @(negedge ring_clk);
      ring_step();
      ->ring_done;
    end
  end

  // ==========================================================================
  // Run helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!ready_seen) begin
      if (cycle - start > 4 * model.quiet_time + 1000) begin
        fail("rob_ready did not rise");
        finish_run();
      end
      @(cycle_done);
    end
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_request = length;
    @(cycle_done);
    while (core_in_reset || clear_due) begin
      @(cycle_done);
    end
  endtask

  // A pulse placed by schedule_pulse, until the logic is cleared
  task automatic core_reset_placed(longint edge_index, real fall, real width);
    schedule_pulse(edge_index, fall, width);
    @(cycle_done);
    while (pulse_pending || pulse_active || clear_due) begin
      @(cycle_done);
    end
  endtask

  task automatic ring_reset_pulse(int length);
    ring_reset_request = length;
    @(ring_done);
    while (ring_in_reset) begin
      @(ring_done);
    end
  endtask

  function automatic void ring_send(logic [15:0] header, logic [15:0] data, bit exact);
    frame_t frame;
    frame.header       = header;
    frame.data         = data;
    frame.exact        = exact;
    frame.status_index = -1;
    frame.setting      = 1'b0;
    ring_queue.push_back(frame);
  endfunction

  function automatic logic [15:0] ring_header(logic [1:0] op, int node, int address);
    return {op, 1'b0, 1'b0, 4'(node), 8'(address)};
  endfunction

  function automatic void ring_write(int node, int address, int value);
    ring_send(ring_header(OP_WRITE, node, address), 16'(value), 1'b0);
  endfunction

  function automatic void ring_read(int node, int address, bit exact);
    ring_send(ring_header(OP_READ, node, address), 16'(random_word()), exact);
  endfunction

  task automatic ring_wait();
    longint start;
    start = ring_cycle;
    while (ring_queue.size() != 0 || ring_flight.size() != 0 || ring_data_next || ring_holdoff != 0) begin
      if (ring_cycle - start > 400) begin
        fail($sformatf("ring: %0d frames did not return", ring_flight.size()));
        ring_flight.delete();
        ring_queue.delete();
        break;
      end
      @(ring_done);
    end
  endtask

  // Every register; status counters exactly only where traffic has stopped
  task automatic read_registers(bit exact);
    ring_read(NODE_TOP, ADDRESS_QUIET_TIME, exact);
    ring_read(NODE_SCHEDULER, ADDRESS_SLOT_CAP, exact);
    ring_read(NODE_SCHEDULER, ADDRESS_THROTTLE, exact);
    ring_read(NODE_TOP, ADDRESS_STATUS_0, exact);
    ring_read(NODE_TOP, ADDRESS_STATUS_1, exact);
    for (int node = 1; node <= SLICES; node++) begin
      ring_read(node, ADDRESS_STATUS_0, exact);
      ring_read(node, ADDRESS_STATUS_1, exact);
    end
    ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, exact);
    ring_wait();
  endtask

  task automatic write_setting(int node, int address, int value);
    ring_write(node, address, value);
    ring_read(node, address, 1'b1);
    ring_wait();
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic drain(int limit);
    longint start;
    start        = cycle;
    auto_traffic = 1'b0;
    fabric_hold  = 1'b0;
    release_held();
    for (int slice = 0; slice < SLICES; slice++) begin
      ready_low[slice] = 1'b0;
      if (ready_percent[slice] < 50) begin
        ready_percent[slice] = 50;
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      release_withheld(queue);
    end
    if (credit_percent < 50) begin
      credit_percent = 50;
    end
    // A flow past its limit may hold up to two requests more than the
    // model is sure of, so its last grants are awaited by a quiet window.
    while (request_fifo[0].size() != 0 || request_fifo[1].size() != 0 || raw_requests.size() != 0 ||
           !model.drained() || !fabric_idle() || !egress_idle() ||
           (model.unsettled_requests > 0 && cycle - grant_previous_cycle < GRANT_QUIET)) begin
      if (cycle - start > limit) begin
        fail($sformatf("drain: after %0d cycles %0d requests ungranted, %0d cells in the fabric, %0d cells not released",
                       limit, model.pending_requests, fabric_pending.size(), unreleased_cells()));
        return;
      end
      @(cycle_done);
    end
    $display("drained in %0d cycles", cycle - start);

    // Nothing may follow once every request is granted
    wait_cycles(64);
    expect_true(egress_idle(), "egress beat after the drain");
  endtask

  // ==========================================================================
  // Directed phases
  // ==========================================================================
  task automatic wait_requests_sent();
    while (request_fifo[0].size() != 0 || request_fifo[1].size() != 0) begin
      @(cycle_done);
    end
  endtask

  // Waits for the directed requests to fall to target, then for a quiet
  // spell in which no more may be granted
  task automatic order_settle(int target, int limit, string what);
    longint start;
    start = cycle;
    while (order_left > target && cycle - start < limit) begin
      @(cycle_done);
    end
    wait_cycles(24);
    expect_true(order_left == target,
                $sformatf("%s: %0d directed requests ungranted, %0d expected", what, order_left, target));
  endtask

  task automatic wait_grant_quiet(int quiet);
    longint start;
    start = cycle;
    while (cycle - (grant_previous_cycle > start ? grant_previous_cycle : start) < quiet) begin
      @(cycle_done);
    end
  endtask

  // Requests loaded while SLOT_CAP is 0 and released at once, so every grant
  // of the round is known
  task automatic order_round(int queue_count, int source_count, int depth_max, int source_limit,
                             bit near_pointer);
    int per_source [SOURCES];
    int queues [QUEUES];
    for (int source = 0; source < SOURCES; source++) begin
      per_source[source] = 0;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      queues[queue] = queue;
    end
    for (int index = QUEUES - 1; index > 0; index--) begin
      int other;
      int swap;
      other         = random_below(index + 1);
      swap          = queues[index];
      queues[index] = queues[other];
      queues[other] = swap;
    end

    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    order_clear();
    for (int index = 0; index < queue_count; index++) begin
      int queue;
      queue = queues[index];
      for (int pick = 0; pick < source_count; pick++) begin
        int source;
        int depth;
        // Where asked, the pointer's own source and the one just before it
        // come first
        source = random_below(SOURCES);
        if (near_pointer && pick < 2) begin
          source = (source_pointer[queue] + SOURCES - pick) % SOURCES;
        end
        depth = 1 + random_below(depth_max);
        if (order_count[source][queue] > 0 || per_source[source] + depth > source_limit) begin
          continue;
        end
        per_source[source] += depth;
        for (int request = 0; request < depth; request++) begin
          order_request(source, queue);
        end
      end
    end
    wait_requests_sent();
    wait_cycles(10);

    order_exact = 1'b1;
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, int'(SLOT_CAP_RESET));
    order_settle(0, 1000, $sformatf("order round over %0d queues", queue_count));
    order_exact = 1'b0;
  endtask

  // Two requests to every queue from one source, then one from each of two
  // sources. THROTTLE is raised out of the way, so the lone source must be
  // granted in every cycle. Its second pass has one request left in every
  // flow, and each grant follows a grant to the same source. With two
  // sources each queue's pointer decides which goes first, so one source
  // is often granted in consecutive cycles.
  task automatic source_rounds();
    int first;
    first = random_below(SOURCES);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 255);
    for (int count = 1; count <= 2; count++) begin
      write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
      order_clear();
      for (int queue = 0; queue < QUEUES; queue++) begin
        for (int index = 0; index < 2; index++) begin
          order_request((first + (count == 1 ? 0 : index)) % SOURCES, queue);
        end
      end
      wait_requests_sent();
      wait_cycles(10);

      order_exact = 1'b1;
      if (count == 1) begin
        open_window_at_grant(2 * QUEUES);
      end
      write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, int'(SLOT_CAP_RESET));
      if (count == 1) begin
        check_window("single_source");
      end
      order_settle(0, 1000, $sformatf("order round of %0d sources over every queue", count));
      order_exact = 1'b0;
    end
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, int'(THROTTLE_RESET));
  endtask

  // One request to every flow in turn, each granted before the next is sent
  task automatic flow_sweep();
    order_clear();
    order_exact = 1'b1;
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int source = 0; source < SOURCES; source++) begin
        longint start;
        order_request(source, queue);
        start = cycle;
        while (order_left > 0 && cycle - start < 64) begin
          @(cycle_done);
        end
        expect_true(order_left == 0,
                    $sformatf("flow (%0d, %0d) alone was not granted", source, queue));
        order_clear();
        order_exact = 1'b1;
      end
    end
    wait_cycles(8);
    order_exact = 1'b0;
  endtask

  // THROTTLE 1 with every cell held: one source at a time gets one grant per
  // cell that arrives
  task automatic throttle_single(int requests);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 1);
    fabric_hold      = 1'b1;
    fabric_delay_max = 0;
    for (int source = 0; source < SOURCES; source++) begin
      source_delay[source] = 0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      int position;
      order_clear();
      position = random_below(QUEUES);
      for (int index = 0; index < requests; index++) begin
        order_request(source, position_queue((position + index) % QUEUES));
      end
      for (int step = 1; step <= requests; step++) begin
        order_settle(requests - step, 100, $sformatf("THROTTLE 1, source %0d, cell %0d", source, step));
        order_exact = 1'b1;
        release_source(source);
      end
    end
    order_exact = 1'b0;
    fabric_hold = 1'b0;
    release_held();
  endtask

  // Several sources held at THROTTLE, freed one at a time. Whenever the
  // grants stop, no directed request may be eligible.
  task automatic throttle_round(int limit, int queue_count, int source_count);
    int pool [8];
    for (int index = 0; index < 8; index++) begin
      pool[index] = random_below(SOURCES);
    end
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, limit);
    fabric_hold = 1'b1;
    order_clear();
    for (int index = 0; index < queue_count; index++) begin
      int queue;
      queue = random_below(QUEUES);
      for (int pick = 0; pick < source_count; pick++) begin
        int source;
        int depth;
        source = pool[random_below(8)];
        depth  = 1 + random_below(2);
        if (order_count[source][queue] > 0) begin
          continue;
        end
        for (int request = 0; request < depth; request++) begin
          order_request(source, queue);
        end
      end
    end
    wait_requests_sent();
    wait_cycles(10);

    order_exact = 1'b1;
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, int'(SLOT_CAP_RESET));
    for (int step = 0; step < 200 && order_left > 0; step++) begin
      int candidates [$];
      wait_grant_quiet(32);
      expect_true(order_queue() < 0,
                  $sformatf("THROTTLE %0d: grants stopped while queue %0d had an eligible request",
                            limit, order_queue()));
      if (order_left == 0) begin
        break;
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (held_cells(source) > 0) begin
          for (int queue = 0; queue < QUEUES; queue++) begin
            if (order_count[source][queue] > 0) begin
              candidates.push_back(source);
              break;
            end
          end
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("THROTTLE %0d: %0d directed requests left and no held source", limit, order_left));
        break;
      end
      release_source(candidates[random_below(candidates.size())]);
    end
    expect_true(order_left == 0, $sformatf("THROTTLE %0d: %0d directed requests ungranted", limit, order_left));
    order_exact = 1'b0;
    fabric_hold = 1'b0;
    release_held();
  endtask

  // A small SLOT_CAP with no credit anywhere: each queue alone must hold
  // exactly cap slots with two requests left
  task automatic cap_phase(int cap);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, cap);
    for (int queue = 0; queue < QUEUES; queue++) begin
      int base;
      base = random_below(SOURCES);
      for (int index = 0; index < cap + 2; index++) begin
        int source;
        source = (base + index * 7) % SOURCES;
        push_request(source / SOURCES_PER_PORT, source % SOURCES_PER_PORT, queue);
      end
      wait_requests_sent();
      wait_cycles(30);
      expect_true(model.held_slots(queue) == cap && model.queue_count[queue] == 2,
                  $sformatf("queue %0d alone holds %0d slots with %0d requests left, SLOT_CAP %0d",
                            queue, model.held_slots(queue), model.queue_count[queue], cap));
    end
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, int'(SLOT_CAP_RESET));
  endtask

  // Every queue gets count more requests, and their cells must arrive while
  // no queue has a credit
  task automatic fill_queues(int count);
    longint start;
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int index = 0; index < count; index++) begin
        push_request(index % PORTS, random_below(SOURCES_PER_PORT), queue);
      end
    end
    start = cycle;
    while ((model.pending_requests != 0 || !fabric_idle()) && cycle - start < 1000) begin
      @(cycle_done);
    end
    expect_true(model.pending_requests == 0 && fabric_idle(), "cells for the credit steps did not arrive");
  endtask

  // Every queue holds cells and no credit. Each slice is stalled while every
  // queue is given exactly amount credits, and each queue must then release
  // exactly that many cells.
  task automatic credit_steps();
    int waiting;
    waiting = CREDIT_STEP_FILL;
    for (int amount = CREDIT_STEP_FIRST; amount <= CREDIT_STEP_LAST; amount++) begin
      int released_before [QUEUES];

      // A slice with too few slots for every step at once gets the rest of
      // the cells before the step that needs them
      if (waiting < amount) begin
        fill_queues(amount - waiting);
        waiting = amount;
      end

      for (int slice = 0; slice < SLICES; slice++) begin
        ready_low[slice] = 1'b1;
      end
      wait_cycles(8);
      for (int queue = 0; queue < QUEUES; queue++) begin
        released_before[queue] = queue_released[queue];
        for (int index = 0; index < amount; index++) begin
          credit_fifo[queue / QUEUES_PER_SLICE].push(queue % QUEUES_PER_SLICE);
          credit_withheld[queue]--;
        end
      end
      while (credits_queued() != 0) begin
        @(cycle_done);
      end
      wait_cycles(4);
      for (int slice = 0; slice < SLICES; slice++) begin
        ready_low[slice] = 1'b0;
      end
      wait_cycles(CREDIT_STEP_WAIT);
      for (int queue = 0; queue < QUEUES; queue++) begin
        expect_true(queue_released[queue] - released_before[queue] == amount,
                    $sformatf("queue %0d given %0d credits released %0d cells", queue, amount,
                              queue_released[queue] - released_before[queue]));
      end
      waiting -= amount;
    end
  endtask

  function automatic int slice_waiting_cells(int slice);
    int result;
    result = 0;
    for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
      result += model.order[slice * QUEUES_PER_SLICE + local_queue].size();
    end
    return result;
  endfunction

  function automatic int unreleased_cells();
    int result;
    result = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      result += model.order[queue].size();
    end
    return result;
  endfunction

  function automatic void traffic_defaults();
    auto_traffic        = 1'b0;
    queue_backlog_limit = 24;
    flow_backlog_limit  = 8;
    resend_backlog      = 1'b1;
    fabric_delay_max    = 16;
    crc_error_percent   = 0;
    crc_alternate       = 1'b0;
    complement_percent  = 0;
    fabric_hold         = 1'b0;
    credit_percent      = 100;
    for (int port = 0; port < PORTS; port++) begin
      send_percent[port] = 100;
      source_mask[port]  = 16'hFFFF;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_weight[queue]    = 1;
      credit_places[queue]   = 16;
      credit_withhold[queue] = 1'b0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      source_delay[source] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      ready_percent[slice] = 100;
      ready_low[slice]     = 1'b0;
    end
    for (int link = 0; link < LINK_GROUPS; link++) begin
      link_reserved[link] = 1'b0;
    end
  endfunction

  function automatic void figure(string name, real value, bit whole);
    if (whole) begin
      $display("FIGURE %s %0d", name, int'(value));
    end else begin
      $display("FIGURE %s %.4f", name, value);
    end
  endfunction

  // Waits for the grant window to end, prints its rate and requires a grant
  // in every cycle of it
  task automatic check_window(string name);
    // The watchdog ends a run whose window never opens
    while (!window_closed()) begin
      @(cycle_done);
    end
    window_open = 1'b0;
    figure($sformatf("%s_grants_per_cycle", name), window_rate(), 1'b0);
    expect_true(window_from >= 0 && window_grants == window_length,
                $sformatf("%s: %0d grants in the %0d cycles from cycle %0d, one in every cycle required",
                          name, window_grants, window_length, window_from));
  endtask

  task automatic finish_run();
    figure("cycles", real'(cycle), 1'b1);
    if (latency_checks > 0) begin
      figure("release_latency_max", real'(latency_max), 1'b1);
    end
    $display("run %s: %0d grants, %0d cells out, %0d slot reuses, %0d ring frames, %0d latency checks (max %0d cycles)",
             test_name, grants_total, cells_out, slot_reuses, ring_frames_checked,
             latency_checks, latency_max);
    $display("since the last core reset: %0d requests presented, %0d granted, REQUEST_OVERFLOWS %0d",
             model.requests_presented, model.grants_made, model.request_overflows());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Sustained traffic on every queue, after isolated cells for the latency
  task automatic run_workload();
    for (int index = 0; index < QUEUES; index++) begin
      push_request(index % PORTS, random_below(SOURCES_PER_PORT),
                   (index % SLICES) * QUEUES_PER_SLICE + index / SLICES);
      wait_cycles(24);
    end
    wait_cycles(40);
    expect_true(latency_checks >= QUEUES / 2,
                $sformatf("only %0d isolated cells met the latency conditions", latency_checks));

    // The window is the steady load: 2,000 cycles from 400 cycles after the
    // sustained traffic starts, so the ramp-up and the drain are left out.
    crc_error_percent = 1;
    auto_traffic      = 1'b1;
    wait_cycles(400);
    start_measure();
    open_window_now(2000);
    wait_cycles(2000);
    measuring   = 1'b0;
    window_open = 1'b0;
    $display("workload: %0d grants in the 2000-cycle window", window_grants);
    figure("egress_beats_per_cycle", measured_rate(0, SLICES - 1), 1'b0);
    expect_true(measured_rate(0, SLICES - 1) >= egress_target(),
                $sformatf("egress rate %.4f beats per cycle (%.2f Gb/s), %.5f (%.0f Gb/s) required",
                          measured_rate(0, SLICES - 1), measured_rate(0, SLICES - 1) * real'(BEAT_BITS) / period_ns,
                          egress_target(), EGRESS_TARGET_GBPS));
    drain(3000);
  endtask

  // Steps from the rise of core_rst_n whose accesses are sampled on the last
  // edge with the pin low and on edges 1, 5 and 6 after the rise
  int reset_access_steps [4] = '{-1, 0, LOGIC_RUN_EDGE - 2, LOGIC_RUN_EDGE - 1};

  // Accesses around a core reset whose pin falls in step fall and rises in
  // step fall + length. Once rob_ready is low and while the pin is low, a
  // request in every cycle, a granted cell sent again and credits to local
  // queue 0 of every slice. A request and a beat on the last edge with the
  // pin low, on the first edge after it rises and on the last and first
  // edges of the logic's reset release. Only those after the rise are
  // counted.
  function automatic void reset_accesses(longint fall, int length);
    longint rise;
    rise = fall + length;
    for (longint at = fall + READY_FALL_EDGE; at < rise - 1; at++) begin
      push_raw_request(at, int'(at % PORTS), int'(at % SOURCES_PER_PORT), int'(at % QUEUES));
      for (int slice = 0; slice < SLICES; slice++) begin
        raw_credit_t credit;
        credit.at          = at;
        credit.slice       = slice;
        credit.local_queue = 0;
        raw_credits.push_back(credit);
      end
    end
    if (fabric_pending.size() > 0 && fall + READY_FALL_EDGE + BEATS_PER_CELL < rise) begin
      script_cell(fall + READY_FALL_EDGE, 2, fabric_pending[0].slot, fabric_pending[0].payload,
                  fabric_pending[0].crc);
    end
    foreach (reset_access_steps[index]) begin
      longint at;
      at = rise + reset_access_steps[index];
      push_raw_request(at, 1, 7, int'(at % QUEUES));
      script_beat(at, 0, 1'b1, random_below(SLICES * SLOTS), random_beat(), random_word());
    end
  endfunction

  // Core reset alone in mid-traffic, with accesses while not ready and in
  // the first ready cycle
  task automatic run_core_reset();
    logic [CELL_BITS-1:0] stale;
    write_setting(NODE_TOP, ADDRESS_QUIET_TIME, 300);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 20);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 10);
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_places[slice * QUEUES_PER_SLICE] = 1;
    end

    auto_traffic = 1'b1;
    wait_cycles(400 + random_below(40));
    first_access_armed = 1'b1;
    reset_accesses(cycle + 1, 10);
    core_reset_pulse(10);

    // While not ready: requests, stale cells and credits, all to be ignored
    wait_cycles(20);
    stale = random_cell();
    push_raw_request(cycle + 2, 0, 5, 3);
    push_raw_request(cycle + 3, 1, 9, 3 * QUEUES_PER_SLICE + 4);
    script_cell(cycle + 2, 2, 0 * SLOTS + 4, stale, cell_crc32(stale));
    script_cell(cycle + 6, 2, 2 * SLOTS + 0, ~stale, cell_crc32(~stale));
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 3; index++) begin
        raw_credit_t credit;
        credit.at          = cycle + 4 + index;
        credit.slice       = slice;
        credit.local_queue = 0;
        raw_credits.push_back(credit);
      end
    end
    wait_cycles(20);
    expect_true(!ready_seen, "bench: rob_ready rose before the not-ready accesses");
    wait_ready();

    // Settings survive the core reset
    read_registers(1'b0);
    expect_true(model.quiet_time == 300 && model.slot_cap == 20 && model.throttle == 10,
                "bench: settings lost in the model");
    wait_cycles(600);
    drain(3000);
    expect_true(model.status[STATUS_NOT_READY] == 16,
                $sformatf("bench: %0d not-ready discards modelled, 16 sent after the pin rose",
                          model.status[STATUS_NOT_READY]));
    expect_true(model.status[STATUS_SLOT_DISCARDS + 1] == 4,
                "bench: first-cycle cell not modelled as discarded");
    wait_cycles(SETTLE_CYCLES);
    read_registers(1'b1);

    // NOT_READY_DISCARDS stops at 0xFFFF: six accesses in every cycle of a
    // long quiet time
    write_setting(NODE_TOP, ADDRESS_QUIET_TIME, FLOOD_QUIET_TIME);
    core_reset_pulse(4);
    wait_cycles(4);
    flood_not_ready = 1'b1;
    wait_ready();
    flood_not_ready = 1'b0;
    expect_true(model.status[STATUS_NOT_READY] == STATUS_FULL,
                $sformatf("bench: %0d not-ready discards modelled, not saturated",
                          model.status[STATUS_NOT_READY]));
    wait_cycles(SETTLE_CYCLES);
    read_registers(1'b1);
  endtask

  // Two-cycle core reset with deep flows in the counter macros
  task automatic run_short_reset();
    int flow_source [8];
    int flow_queue [8];
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    resend_backlog = 1'b0;
    for (int flow = 0; flow < 8; flow++) begin
      flow_source[flow] = (flow % 4) + (flow / 4) * SOURCES_PER_PORT;
      flow_queue[flow]  = (3 + 13 * flow) % QUEUES;
    end
    for (int round = 0; round < 40; round++) begin
      for (int flow = 0; flow < 8; flow++) begin
        push_request(flow_source[flow] / SOURCES_PER_PORT, flow_source[flow] % SOURCES_PER_PORT,
                     flow_queue[flow]);
      end
    end
    while (request_fifo[0].size() != 0 || request_fifo[1].size() != 0) begin
      @(cycle_done);
    end
    wait_cycles(10);
    expect_true(grants_total == 0, "grant while SLOT_CAP is zero");

    first_access_armed = 1'b1;
    straddle_armed     = 1'b1;
    reset_accesses(cycle + 1, 2);
    core_reset_pulse(2);
    straddle_from = cycle + model.quiet_time - 10;
    wait_ready();

    // New requests to the same flows, one to five deep
    for (int flow = 0; flow < 8; flow++) begin
      for (int index = 0; index < 1 + flow % 5; index++) begin
        push_request(flow_source[flow] / SOURCES_PER_PORT, flow_source[flow] % SOURCES_PER_PORT,
                     flow_queue[flow]);
      end
    end
    wait_cycles(40);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    while (!model.drained()) begin
      @(cycle_done);
      if (cycle > run_limit / 2) begin
        break;
      end
    end
    expect_true(model.drained(), "requests after the short reset were not all granted");

    auto_traffic = 1'b1;
    wait_cycles(600);
    drain(3000);
  endtask

  // Ring reset alone in mid-traffic
  // Two deep flows of one counter row on each port when a core reset
  // comes, so the macro keeps their counts while the row maps are cleared.
  // The last read before the reset is of that row. After the reset one flow
  // spills into the row, whose flag is now low, and the other gets a single
  // request. Neither old count may come back as grants.
  task automatic run_reset_rows();
    int source [PORTS];
    int group;
    int field [2];
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    resend_backlog = 1'b0;
    group    = random_below(QUEUES / ROW_FIELDS);
    field[0] = random_below(ROW_FIELDS);
    field[1] = (field[0] + 1 + random_below(ROW_FIELDS - 1)) % ROW_FIELDS;
    for (int port = 0; port < PORTS; port++) begin
      source[port] = random_below(SOURCES_PER_PORT);
    end
    $display("reset_rows: row group %0d, fields %0d and %0d, sources %0d and %0d", group, field[0],
             field[1], source[0], SOURCES_PER_PORT + source[1]);

    // Both flows twelve deep, so each holds ten in the macro
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 2; index++) begin
        for (int port = 0; port < PORTS; port++) begin
          push_request(port, source[port], group * ROW_FIELDS + field[index]);
        end
      end
    end
    wait_requests_sent();
    wait_cycles(10);
    expect_true(grants_total == 0, "grant while SLOT_CAP is zero");
    core_reset_pulse(4);
    wait_ready();

    // A spill of the first flow into the row, then one request of the other
    for (int index = 0; index < 5; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        push_request(port, source[port], group * ROW_FIELDS + field[index < 4 ? 0 : 1]);
      end
    end
    wait_requests_sent();
    wait_cycles(40);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, int'(SLOT_CAP_RESET));
    drain(2000);
    expect_true(model.grants_made == 10, $sformatf("reset_rows: %0d grants after the reset, 10 expected",
                                                   model.grants_made));

    auto_traffic = 1'b1;
    wait_cycles(400);
    drain(3000);
  endtask

  task automatic run_ring_reset();
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 12);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 5);
    write_setting(NODE_TOP, ADDRESS_QUIET_TIME, 90);

    // Two stray beats give slice 0 a status count to keep
    link_reserved[1] = 1'b1;
    script_beat(cycle + 2, 1, 1'b0, 0 * SLOTS + 77, random_beat(), random_word());
    script_beat(cycle + 5, 1, 1'b0, 0 * SLOTS + 78, random_beat(), random_word());
    wait_cycles(10);
    link_reserved[1] = 1'b0;

    auto_traffic = 1'b1;
    wait_cycles(300);
    read_registers(1'b1);
    ring_reset_pulse(4);
    ring_read(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 1'b1);
    ring_wait();
    wait_cycles(SETTLE_CYCLES);
    read_registers(1'b1);
    expect_true(ready_seen, "rob_ready fell with the ring reset");
    wait_cycles(400);
    drain(3000);
  endtask

  // ==========================================================================
  // Reset sweep and status counters across short resets
  // ==========================================================================
  localparam int  SWEEP_QUIET_TIME   = 40;
  localparam int  SWEEP_SLOT_CAP     = 6;
  localparam int  SWEEP_PULSES       = 16;
  localparam int  SWEEP_LONG_PULSES  = 4;
  localparam int  GRANT_AGAIN_LIMIT  = 800;
  localparam int  COUNTER_QUIET_TIME = 48;
  localparam int  TRANSFER_WAIT      = 64;
  localparam int  CRC_QUEUE          = 2 * QUEUES_PER_SLICE + 3;

  // Fall of a short pulse, as a fraction of the cycle after a rising edge
  real sweep_falls [8] = '{0.05, 0.17, 0.3, 0.42, 0.58, 0.7, 0.83, 0.95};

  // Edges from an event to a pulse between two edges, and to a pulse over
  // one edge
  int  between_leads [7]     = '{-1, 0, 1, 2, 3, 4, 6};
  int  over_leads [5]        = '{-1, 0, 1, 2, 4};
  int  crc_between_leads [8] = '{-4, -2, -1, 0, 1, 2, 4, 6};
  int  crc_over_leads [4]    = '{-3, 0, 1, 3};

  // Over no edge after rising edge edge_index, or over it and edges - 1 more
  function automatic void place_pulse(longint edge_index, int edges);
    if (edges == 0) begin
      schedule_pulse(edge_index, 0.6, 0.3);
    end else begin
      schedule_pulse(edge_index - 1, 0.7, real'(edges - 1) + 0.6);
    end
  endfunction

  task automatic wait_pulse_cleared();
    @(cycle_done);
    while (pulse_pending || pulse_active || clear_due) begin
      @(cycle_done);
    end
  endtask

  // One request from every source and to every queue, each of which must be
  // granted. A source or queue whose count the reset left wrong is never
  // granted again.
  task automatic grant_every_flow();
    longint start;
    int     offset;
    auto_traffic = 1'b0;
    wait_requests_sent();
    order_clear();
    offset = random_below(QUEUES);
    for (int index = 0; index < (SOURCES > QUEUES ? SOURCES : QUEUES); index++) begin
      order_request(index % SOURCES, (index + offset) % QUEUES);
    end
    start = cycle;
    while (order_left > 0 && cycle - start < GRANT_AGAIN_LIMIT) begin
      @(cycle_done);
    end
    for (int source = 0; source < SOURCES; source++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (order_count[source][queue] > 0) begin
          fail($sformatf("source %0d, queue %0d not granted again %0d cycles after the core reset",
                         source, queue, GRANT_AGAIN_LIMIT));
        end
      end
    end
    order_clear();
    auto_traffic = 1'b1;
  endtask

  // Core resets against traffic, with slot frees and arrival reports in
  // flight: pulses within a cycle at falls across it, some over one edge,
  // then resets of two to six cycles. After each, a round of grants in
  // exact order from the pointers' reset positions, then one request from
  // every source and to every queue.
  task automatic run_reset_sweep();
    write_setting(NODE_TOP, ADDRESS_QUIET_TIME, SWEEP_QUIET_TIME);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, SWEEP_SLOT_CAP);
    queue_backlog_limit = 6;
    fabric_delay_max    = 4;
    resend_backlog      = 1'b0;
    for (int pulse = 0; pulse < SWEEP_PULSES; pulse++) begin
      auto_traffic = 1'b1;
      wait_cycles(40 + random_below(40));
      if (pulse < SWEEP_PULSES - SWEEP_LONG_PULSES) begin
        real fall;
        real width;
        fall  = sweep_falls[(pulse + seed) % 8];
        width = 0.02 + 0.01 * real'(random_below(110));
        // The rise meets neither clock edge
        if ((fall + width) * 2.0 - $floor((fall + width) * 2.0) < 0.06 ||
            (fall + width) * 2.0 - $floor((fall + width) * 2.0) > 0.94) begin
          width = width + 0.08;
        end
        $display("reset sweep: pulse falls %.2f of a cycle after an edge, %.2f of a cycle long",
                 fall, width);
        core_reset_placed(core_edge + 1, fall, width);
      end else begin
        int length;
        length = 2 + random_below(5);
        $display("reset sweep: core reset of %0d cycles", length);
        core_reset_pulse(length);
      end
      auto_traffic = 1'b0;
      wait_ready();
      order_round(QUEUES, 4, 2, 12, 1'b1);
      write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, SWEEP_SLOT_CAP);
      grant_every_flow();
    end
    drain(3000);
  endtask

  // After rob_ready rises and two ring transfers, every status register
  // must read as modelled
  task automatic read_after_reset();
    wait_pulse_cleared();
    wait_ready();
    wait_cycles(TRANSFER_WAIT);
    read_registers(1'b1);
  endtask

  // A collision of link groups 1 and 3 in slice 2, a beat that continues no
  // cell in slice 1 and a bad queue number on each port, all on edge
  // event_edge, and a pulse lead edges later
  task automatic ready_events_reset(int lead, int edges);
    longint event_edge;
    event_edge = cycle + 3;
    script_beat(event_edge - 1, 1, 1'b1, 2 * SLOTS + random_below(SLOTS), random_beat(), random_word());
    script_beat(event_edge - 1, 3, 1'b1, 2 * SLOTS + random_below(SLOTS), random_beat(), random_word());
    script_beat(event_edge - 1, 0, 1'b0, 1 * SLOTS + random_below(SLOTS), random_beat(), random_word());
    if (BAD_QUEUE_FIRST <= BAD_QUEUE_LAST) begin
      push_raw_request(event_edge - 1, 0, 1, BAD_QUEUE_FIRST);
      push_raw_request(event_edge - 1, 1, 2, BAD_QUEUE_LAST);
    end
    $display("reset counters: events on edge %0d, pulse %0d edges later over %0d edges",
             event_edge, lead, edges);
    place_pulse(event_edge + lead, edges);
    read_after_reset();
  endtask

  // A request and a beat while rob_ready is low on edge event_edge, a pulse
  // lead edges later, and a beat on the first edge after the pulse
  task automatic not_ready_events_reset(int lead, int edges);
    longint event_edge;
    core_reset_pulse(4);
    wait_cycles(LOGIC_RUN_EDGE + 4);
    event_edge = cycle + 3;
    push_raw_request(event_edge - 1, 0, 4, 5);
    script_beat(event_edge - 1, 0, 1'b1, random_below(SLICES * SLOTS), random_beat(), random_word());
    script_beat(event_edge + lead, 2, 1'b1, random_below(SLICES * SLOTS), random_beat(), random_word());
    $display("reset counters: not-ready arrivals on edge %0d, pulse %0d edges later over %0d edges",
             event_edge, lead, edges);
    place_pulse(event_edge + lead, edges);
    read_after_reset();
  endtask

  // A cell with a bad CRC is released, with beat 3 taken on edge
  // event_edge, and a pulse lead edges later
  task automatic crc_event_reset(int lead, int edges);
    longint start;
    longint event_edge;
    int     slice;
    slice = CRC_QUEUE / QUEUES_PER_SLICE;

    // The credits returned at the rise of rob_ready go first, then the cell
    // waits in its slot for a credit
    while (credits_queued() != 0) begin
      @(cycle_done);
    end
    crc_error_percent = 100;
    push_request(0, 3, CRC_QUEUE);
    start = cycle;
    while (!(model.order[CRC_QUEUE].size() > 0 && model.cells[model.order[CRC_QUEUE].at(0)].arrived) &&
           cycle - start < 200) begin
      @(cycle_done);
    end
    crc_error_percent = 0;
    expect_true(model.order[CRC_QUEUE].size() > 0, "bench: the CRC cell was not granted");

    // Released at once. egr_valid may not wait for egr_ready, so beat 0 is
    // offered with egr_ready low, and is taken from the second edge after it
    // shows.
    ready_low[slice] = 1'b1;
    release_withheld(CRC_QUEUE);
    start = cycle;
    while (!(egr_valid[slice] && egr_first[slice] &&
             int'(egr_queue[slice*QUEUE_BITS +: QUEUE_BITS]) == CRC_QUEUE) && cycle - start < 100) begin
      @(cycle_done);
    end
    ready_low[slice] = 1'b0;
    expect_true(cycle - start < 100,
                $sformatf("slice %0d offered no beat of a cell with a credit while egr_ready was low", slice));
    event_edge = core_edge + BEATS_PER_CELL + 1;
    $display("reset counters: CRC error cell out on edge %0d, pulse %0d edges later over %0d edges",
             event_edge, lead, edges);
    place_pulse(event_edge + lead, edges);
    credit_withhold[CRC_QUEUE] = 1'b1;
    read_after_reset();
  endtask

  task automatic run_reset_counters();
    write_setting(NODE_TOP, ADDRESS_QUIET_TIME, COUNTER_QUIET_TIME);

    foreach (between_leads[index]) begin
      ready_events_reset(between_leads[index], 0);
    end
    foreach (over_leads[index]) begin
      ready_events_reset(over_leads[index], 1);
    end
    ready_events_reset(0, 3);

    foreach (between_leads[index]) begin
      not_ready_events_reset(between_leads[index], 0);
    end
    foreach (over_leads[index]) begin
      not_ready_events_reset(over_leads[index], 1);
    end

    credit_withhold[CRC_QUEUE] = 1'b1;
    core_reset_pulse(4);
    wait_ready();
    foreach (crc_between_leads[index]) begin
      crc_event_reset(crc_between_leads[index], 0);
    end
    foreach (crc_over_leads[index]) begin
      crc_event_reset(crc_over_leads[index], 1);
    end
    release_withheld(CRC_QUEUE);
  endtask

  // Slice 1 holds all its 128 slots while the others keep moving
  task automatic run_full_slice();
    longint start;
    for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
      credit_withhold[1 * QUEUES_PER_SLICE + local_queue] = 1'b1;
    end
    auto_traffic = 1'b1;
    start = cycle;
    while (model.slice_held_slots(1) < SLOTS && cycle - start < 2000) begin
      @(cycle_done);
    end
    expect_true(model.slice_held_slots(1) == SLOTS,
                $sformatf("slice 1 holds %0d slots without credits", model.slice_held_slots(1)));
    wait_cycles(100);
    start_measure();
    wait_cycles(400);
    measuring = 1'b0;
    figure("slice_slots_peak", real'(slice_held_peak[1]), 1'b1);
    figure("other_slices_beats_per_cycle", (measured_rate(0, 0) + measured_rate(2, 3)) / 3.0, 1'b0);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice != 1) begin
        expect_true(measured_rate(slice, slice) >= 0.95,
                    $sformatf("slice %0d egress %.4f beats per cycle while slice 1 is full",
                              slice, measured_rate(slice, slice)));
      end
    end
    for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
      release_withheld(1 * QUEUES_PER_SLICE + local_queue);
    end
    wait_cycles(300);
    drain(3000);
  endtask

  // Queue 5 without credit, the other queues kept going by the cap (R3)
  task automatic run_credit_starve();
    longint start;
    real    slice_share;

    // No queue has a credit yet: the cap binds exactly, then credits are
    // given two, three and four at a time. The cap phase leaves cap + 2
    // cells in every queue.
    cap_phase(STARVE_CAP);
    fill_queues(CREDIT_STEP_FILL - (STARVE_CAP + 2));
    credit_steps();
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue != 5) begin
        release_withheld(queue);
      end
    end

    credit_withhold[5]  = 1'b1;
    queue_weight[5]     = QUEUES / 2;
    queue_backlog_limit = 40;
    auto_traffic        = 1'b1;
    start = cycle;
    while (model.held_slots(5) < model.slot_cap && cycle - start < 2000) begin
      @(cycle_done);
    end
    expect_true(model.held_slots(5) == model.slot_cap,
                $sformatf("queue 5 holds %0d slots without credits, SLOT_CAP %0d",
                          model.held_slots(5), model.slot_cap));
    wait_cycles(100);
    start_measure();
    wait_cycles(1000);
    measuring = 1'b0;
    figure("starved_queue_slots_peak", real'(queue_held_peak[5]), 1'b1);
    figure("other_queues_beats_per_cycle", measured_rate(0, SLICES - 1), 1'b0);
    figure("slice0_beats_per_cycle", measured_rate(0, 0), 1'b0);
    expect_true(measured_rate(0, SLICES - 1) >= 3.8,
                $sformatf("other queues egress %.4f beats per cycle", measured_rate(0, SLICES - 1)));

    // At one grant per cycle the queue round-robin gives slice 0 the share of
    // its other queues among all queues but the starved one. The bar is 95%
    // of that share.
    slice_share = 0.95 * real'(BEATS_PER_CELL * (QUEUES_PER_SLICE - 1)) / real'(QUEUES - 1);
    expect_true(measured_rate(0, 0) >= slice_share,
                $sformatf("slice 0 egress %.4f beats per cycle, %.4f required",
                          measured_rate(0, 0), slice_share));
    for (int queue = 0; queue < QUEUES_PER_SLICE; queue++) begin
      expect_true(queue == 5 || measure_queue_cells[queue] > 0,
                  $sformatf("queue %0d released nothing while queue 5 was starved", queue));
    end
    release_withheld(5);

    // Drain time grows with the queue count
    drain(3000 * QUEUES_PER_SLICE / 8);
  endtask

  // Random and long-held egr_ready, slow credit returns
  task automatic run_egress_stall();
    for (int slice = 0; slice < SLICES; slice++) begin
      ready_percent[slice] = 60;
    end
    credit_percent = 50;
    auto_traffic   = 1'b1;
    wait_cycles(500);
    for (int slice = 0; slice < SLICES; slice++) begin
      ready_low[slice] = 1'b1;
    end
    wait_cycles(600);
    for (int slice = 0; slice < SLICES; slice++) begin
      figure($sformatf("stalled_slice%0d_cells", slice), real'(slice_waiting_cells(slice)), 1'b1);
      ready_low[slice]     = 1'b0;
      ready_percent[slice] = 100;
    end
    credit_percent = 100;
    wait_cycles(400);
    drain(3000);
  endtask

  // Grant rate under bursts, one-port traffic and deep backlogs (R1)
  // Each pattern must have a grant in every cycle of its window.
  task automatic run_burst();
    // Two requests per cycle for 100 cycles, then idle. The window is the
    // 100 cycles from the first grant, while the backlog builds. The drain
    // after it, when the last requests may sit in a few flows or sources,
    // is not the load of the requirement.
    for (int index = 0; index < 100; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        push_request(port, random_below(SOURCES_PER_PORT), random_below(QUEUES));
      end
    end
    open_window_at_grant(100);
    drain(2000);
    check_window("burst");

    // Every request on port 0, one in each of 300 cycles. The window is the
    // 300 cycles from the first grant: the request stream, delayed by the
    // request-to-grant latency.
    for (int index = 0; index < 300; index++) begin
      push_request(0, random_below(SOURCES_PER_PORT), random_below(QUEUES));
    end
    open_window_at_grant(300);
    drain(2000);
    check_window("one_port");

    // Two requests per cycle to 16 deep flows for 400 cycles. The window is
    // 350 cycles from the 50th, while both ports still present requests.
    for (int index = 0; index < 400; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        int flow;
        flow = random_below(8);
        push_request(port, flow, (flow * QUEUES_PER_SLICE + (flow / 4) + port * 2) % QUEUES);
      end
    end
    wait_cycles(50);
    open_window_now(350);
    wait_cycles(350);
    check_window("deep_backlog");
    drain(3000);

    // Grant order, then every flow alone
    order_round(QUEUES, 4, 3, 12, 1'b1);
    order_round(4, 12, 2, 12, 1'b1);
    order_round(1, 16, 2, 12, 1'b1);
    order_round(QUEUES, 6, 2, 12, 1'b1);
    order_round(QUEUES, 2, 3, 12, 1'b0);
    order_round(8, 16, 3, 12, 1'b0);
    order_round(QUEUES, 3, 3, 12, 1'b0);
    order_round(2, 32, 1, 12, 1'b0);
    drain(3000);
    flow_sweep();
    $display("grant order checked on %0d grants", order_checked);
    drain(3000);

    // All requests through one port: deep flows, deep and shallow flows in
    // shared counter rows, and flows spread over every queue
    one_port_load(LOAD_DEEP, "one_port_deep");
    one_port_load(LOAD_MIXED, "one_port_mixed");
    one_port_load(LOAD_SPREAD, "one_port_spread");

    // Four deep flows, one in each slice: a backlog granted with no new
    // request, then one with requests on half the cycles
    few_deep_loads(0, "few_deep");
    few_deep_loads(50, "few_deep_half");

    // Four deep flows beside a queue held at its cap, with the held queue's
    // flows requested in turn, then at random
    held_queue_load(1'b0, "held_queue");
    held_queue_load(1'b1, "held_queue_random");

    // One and two sources over every queue
    source_rounds();
    $display("grant order checked on %0d grants in all", order_checked);
  endtask

  // One-port rate load (R1). THROTTLE 16, 32 credits a queue and one more
  // for each cell that leaves, egr_ready high, port 0 requesting in every
  // cycle. Each cell is sent with a good CRC in the 8th cycle after its
  // grant, or, where another cell of its slice is still on the links then,
  // in the first cycle after that cell (and counted). The backlog builds
  // for 800 cycles with SLOT_CAP 0, then SLOT_CAP is 32. The window is the
  // steady load: 3,000 cycles from 300 cycles after the SLOT_CAP write has
  // been carried out, so the start of the grants after the backlog and the
  // drain are left out. It must hold a grant in every cycle.
  //   LOAD_DEEP    flows of local queue 0 of each slice, each below 60
  //   LOAD_MIXED   every other request to those deep flows, the others to
  //                single-request flows of the other queues of their
  //                counter rows
  //   LOAD_SPREAD  flows of every queue, each below 8
  task automatic one_port_load(int kind, string name);
    longint grants_before;
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, LOAD_THROTTLE);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    credits_to(LOAD_CREDITS);
    fabric_delay_max  = 0;
    crc_error_percent = 0;
    load_kind         = kind;
    load_shallow_turn = 1'b0;
    load_missed       = 0;
    load_deepest      = 0;
    fabric_late       = 0;
    grants_before     = grants_total;
    wait_cycles(LOAD_BACKLOG);
    expect_true(grants_total == grants_before, $sformatf("%s: grant while SLOT_CAP is zero", name));

    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, LOAD_SLOT_CAP);
    ring_wait();
    wait_cycles(LOAD_SETTLE);
    open_window_now(LOAD_WINDOW);
    start_measure();
    wait_cycles(LOAD_WINDOW);
    measuring = 1'b0;
    load_kind = LOAD_NONE;
    check_window(name);
    figure($sformatf("%s_egress_beats_per_cycle", name), measured_rate(0, SLICES - 1), 1'b0);
    $display("%s: deepest flow %0d requests, %0d cycles without an open flow to request, %0d cells sent after their 8th cycle",
             name, load_deepest, load_missed, fabric_late);
    drain(4000);
  endtask

  // Few-deep rate load (R1). THROTTLE 255, 32 credits a queue and one more
  // for each cell that leaves, egr_ready high, every cell sent in the 8th
  // cycle after its grant where its slice is free. The four flows get
  // FEW_DEPTH requests each, in turn, at SLOT_CAP 0, then SLOT_CAP is 32.
  // With percent 0 no request follows, so the flows live on refills alone.
  // Otherwise the same flows are requested in turn on percent of the
  // cycles until the backlog's grants are made. The window is FEW_WINDOW
  // cycles from FEW_LEAD after the first grant and must hold a grant in
  // every cycle.
  task automatic few_deep_load(int kind, int percent, string name);
    longint grants_before;
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, FEW_THROTTLE);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    credits_to(LOAD_CREDITS);
    fabric_delay_max  = 0;
    crc_error_percent = 0;
    fabric_late       = 0;
    few_kind          = kind;
    grants_before     = grants_total;

    // Backlog
    for (int round = 0; round < (kind == FEW_PAIR ? FEW_DEPTH / 2 : FEW_DEPTH); round++) begin
      for (int index = 0; index < FEW_FLOWS; index++) begin
        push_request(few_port(index), few_source(index), few_queue(index));
      end
    end
    wait_requests_sent();
    wait_cycles(10);
    expect_true(grants_total == grants_before, $sformatf("%s: grant while SLOT_CAP is zero", name));

    // Grants, with requests on part of the cycles where asked
    for (int port = 0; port < PORTS; port++) begin
      send_percent[port] = percent;
      few_turn[port]     = 0;
    end
    few_feeding = percent > 0;
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, LOAD_SLOT_CAP);
    while (grants_total == grants_before) begin
      @(cycle_done);
    end

    // Window. Two slices cannot release a cell per cycle, so the pair
    // load has none and checks its counts in the drain alone.
    if (kind != FEW_PAIR) begin
      wait_cycles(FEW_LEAD - 1);
      open_window_now(FEW_WINDOW);
      start_measure();
      wait_cycles(FEW_WINDOW);
      measuring = 1'b0;
      check_window(name);
      figure($sformatf("%s_egress_beats_per_cycle", name), measured_rate(0, SLICES - 1), 1'b0);
    end

    while (few_feeding && grants_total - grants_before < FEW_FLOWS * FEW_DEPTH) begin
      @(cycle_done);
    end
    few_feeding = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      send_percent[port] = 100;
    end
    ring_wait();
    if (kind != FEW_PAIR) begin
      $display("%s: first grant in cycle %0d, %0d cells sent after their 8th cycle",
               name, window_from - FEW_LEAD, fabric_late);
    end
    drain(4000);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, int'(THROTTLE_RESET));
  endtask

  // One source, four sources, two ports, then the pair
  task automatic few_deep_loads(int percent, string name);
    few_deep_load(FEW_ONE_SOURCE, percent, name);
    few_deep_load(FEW_FOUR_SOURCES, percent, {name, "_sources"});
    few_deep_load(FEW_TWO_PORTS, percent, {name, "_ports"});
    if (percent == 0) begin
      few_deep_load(FEW_PAIR, percent, {name, "_pair"});
    end
  endtask

  // Held-queue rate load (R1). THROTTLE 255, HELD_CREDITS credits a queue
  // and one more for each cell that leaves, egr_ready high. The held queue
  // gets no credit, so its cells arrive and never leave. Port 0 builds the
  // backlog at SLOT_CAP 0, one request a cycle: HELD_DEPTH rounds of one
  // request to each deep flow, the first HELD_BACKLOG rounds followed by
  // one request to each held flow. SLOT_CAP is then 32, and once the held
  // queue holds 32 slots port 0 requests its flows in every cycle, never
  // the deep ones. Each cell is sent with a good CRC in the 8th cycle after
  // its grant, or, where another cell of its slice is still on the links
  // then, in the first cycle after that cell (and counted). The window is
  // HELD_WINDOW cycles from HELD_LEAD after the held queue reached its cap
  // and must hold a grant in every cycle. At 8 queues per slice the deep
  // queues are 5, 15, 18 and 26 and the held queue is 27, at 16 they are
  // 5, 31, 34, 50 and 51.
  // Window of the held-queue and held-row loads, once the held queues are
  // at their cap and port 0 feeds the held flows: the grant rate over
  // HELD_WINDOW cycles from HELD_LEAD cycles on, the egress rate, and each
  // deep flow still deep after it, else the load is not the one asked for.
  // late_before returns the late cells counted before the window.
  task automatic held_window(string name, int deep_source, int deep_queues [SLICES],
                             output int late_before);
    wait_cycles(HELD_LEAD - 1);
    open_window_now(HELD_WINDOW);
    start_measure();
    late_before = fabric_late;
    wait_cycles(HELD_WINDOW);
    measuring        = 1'b0;
    held_feeding     = 1'b0;
    held_row_feeding = 1'b0;
    check_window(name);
    figure($sformatf("%s_egress_beats_per_cycle", name), measured_rate(0, SLICES - 1), 1'b0);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(flow_ungranted(deep_source, deep_queues[slice]) > HELD_DEEP_LEFT,
                  $sformatf("%s: deep flow of queue %0d holds %0d requests after the window",
                            name, deep_queues[slice], flow_ungranted(deep_source, deep_queues[slice])));
    end
  endtask

  task automatic held_queue_load(bit random_order, string name);
    longint grants_before;
    int     spare;
    int     late_before;
    int     deep_queues [SLICES];

    // Receiver
    credit_withhold[HELD_QUEUE] = 1'b1;
    credits_to(HELD_CREDITS);
    while (credits_queued() > 0) begin
      @(cycle_done);
    end

    // Credits that the held queue already holds from an earlier load are
    // used up by cells of its own, because they cannot be taken back.
    spare = model.spare_credits(HELD_QUEUE);
    for (int index = 0; index < spare; index++) begin
      push_request(0, HELD_SOURCES[index % HELD_FLOWS], HELD_QUEUE);
    end
    while (model.spare_credits(HELD_QUEUE) > 0 || model.order[HELD_QUEUE].size() > 0) begin
      @(cycle_done);
    end

    // Settings
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, FEW_THROTTLE);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    fabric_delay_max  = 0;
    crc_error_percent = 0;
    fabric_late       = 0;
    held_random       = random_order;
    held_turn         = 0;
    held_missed       = 0;
    grants_before     = grants_total;

    // Backlog
    for (int round = 0; round < HELD_DEPTH; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_request(0, HELD_DEEP_SOURCE, held_deep_queue(slice));
      end
      if (round < HELD_BACKLOG) begin
        for (int index = 0; index < HELD_FLOWS; index++) begin
          push_request(0, HELD_SOURCES[index], HELD_QUEUE);
        end
      end
    end
    wait_requests_sent();
    wait_cycles(10);
    expect_true(grants_total == grants_before, $sformatf("%s: grant while SLOT_CAP is zero", name));

    // Held queue to its cap
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, LOAD_SLOT_CAP);
    while (model.held_slots(HELD_QUEUE) < LOAD_SLOT_CAP) begin
      @(cycle_done);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      deep_queues[slice] = held_deep_queue(slice);
    end
    held_feeding = 1'b1;
    held_window(name, HELD_DEEP_SOURCE, deep_queues, late_before);
    expect_true(held_missed == 0, $sformatf("%s: %0d cycles without an open held flow", name, held_missed));
    $display("%s: held queue %0d at its cap in cycle %0d, %0d cells sent after their 8th cycle (%0d in the window)",
             name, HELD_QUEUE, window_from - HELD_LEAD, fabric_late, fabric_late - late_before);

    // The held queue's cells leave once the drain returns its credits.
    ring_wait();
    drain(HELD_DRAIN);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, int'(THROTTLE_RESET));
  endtask

  // Held-row rate load (R1): the held-queue load with two held queues in
  // other slices and 32 held flows. THROTTLE 255, HELD_CREDITS credits a
  // queue and one more for each cell that leaves, none for the held queues,
  // egr_ready high. Port 0 builds the backlog at SLOT_CAP 0, one request a
  // cycle: HELD_DEPTH rounds of one request to each deep flow, the first
  // HELD_ROW_BACKLOG rounds followed by one request to each held flow.
  // SLOT_CAP is then 32, and once both held queues hold 32 slots port 0
  // requests the held flows in every cycle, never the deep ones. Cells, the
  // window and the drain are those of the held-queue load. At 8 queues per
  // slice the deep queues are 7, 12, 19 and 28 and the held queues 23 and
  // 9, at 16 they are 7, 20, 35 and 52, and 39 and 17.
  task automatic held_row_load(bit random_order, string name);
    longint grants_before;
    int     late_before;
    int     deep_queues [SLICES];

    // Receiver
    foreach (HELD_ROW_QUEUES[index]) begin
      credit_withhold[HELD_ROW_QUEUES[index]] = 1'b1;
    end
    credits_to(HELD_CREDITS);
    while (credits_queued() > 0) begin
      @(cycle_done);
    end
    foreach (HELD_ROW_QUEUES[index]) begin
      expect_true(model.spare_credits(HELD_ROW_QUEUES[index]) == 0,
                  $sformatf("%s: held queue %0d holds %0d credits", name, HELD_ROW_QUEUES[index],
                            model.spare_credits(HELD_ROW_QUEUES[index])));
    end

    // Settings
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, FEW_THROTTLE);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    fabric_delay_max  = 0;
    crc_error_percent = 0;
    fabric_late       = 0;
    held_row_random   = random_order;
    held_row_turn     = 0;
    held_row_missed   = 0;
    grants_before     = grants_total;

    // Backlog
    for (int round = 0; round < HELD_DEPTH; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_request(0, HELD_ROW_DEEP_SOURCE, held_row_deep_queue(slice));
      end
      if (round < HELD_ROW_BACKLOG) begin
        for (int index = 0; index < held_row_count; index++) begin
          push_request(0, held_row_source(index), held_row_queue(index));
        end
      end
    end
    wait_requests_sent();
    wait_cycles(10);
    expect_true(grants_total == grants_before, $sformatf("%s: grant while SLOT_CAP is zero", name));

    // Held queues to their cap
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, LOAD_SLOT_CAP);
    while (model.held_slots(HELD_ROW_QUEUES[0]) < LOAD_SLOT_CAP ||
           model.held_slots(HELD_ROW_QUEUES[1]) < LOAD_SLOT_CAP) begin
      @(cycle_done);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      deep_queues[slice] = held_row_deep_queue(slice);
    end
    held_row_feeding = 1'b1;
    held_window(name, HELD_ROW_DEEP_SOURCE, deep_queues, late_before);
    expect_true(held_row_missed == 0,
                $sformatf("%s: %0d cycles without an open held flow", name, held_row_missed));
    $display("%s: held queues %0d and %0d at their cap in cycle %0d, %0d cells sent after their 8th cycle (%0d in the window)",
             name, HELD_ROW_QUEUES[0], HELD_ROW_QUEUES[1], window_from - HELD_LEAD, fabric_late,
             fabric_late - late_before);

    // The held queues' cells leave once the drain returns their credits.
    ring_wait();
    drain(HELD_DRAIN);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, int'(THROTTLE_RESET));
  endtask

  // The deep flows of port: 16 sources in each of queues, REFILL_DEPTH
  // requests each. Seven leave a local count of three with four in the
  // macro, so every deep flow can spill once before it is granted. The
  // flows of the spill queue get three each, so their next requests spill.
  function automatic void fill_refill_flows(int port, int queues [4], int spill_queue);
    for (int round = 0; round < REFILL_DEPTH; round++) begin
      for (int flow = 0; flow < 64; flow++) begin
        push_request(port, flow % SOURCES_PER_PORT, queues[flow / SOURCES_PER_PORT]);
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int port_source = 0; port_source < SOURCES_PER_PORT; port_source++) begin
        push_request(port, port_source, spill_queue);
      end
    end
  endfunction

  // Spill phase, then cancels, on the chase port. The source round-robin
  // takes the deep flows in turn. Spills hold the read port from the first
  // grant, so four refills wait and the deep flows granted after them are
  // left at a local count of 1 with no refill. One pass uses up every flow
  // at three, so grants then stop for REFILL_PAUSE cycles while requests
  // raise the spill queue's flows back to three. When grants resume, the
  // deep flows at 1 are emptied and post at almost a grant a cycle while
  // spills hold the read port again, so the queue fills and G1 masks the
  // port until the flows at three run out.
  task automatic spill_and_cancel();
    longint grants_before;

    // First pass
    grants_before = grants_total;
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    while (grants_total == grants_before) begin
      @(cycle_done);
    end
    chase_spill = 1'b1;
    chase_left  = 1 << 30;
    while (grants_total - grants_before < REFILL_PASS) begin
      @(cycle_done);
    end

    // Pause
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    chase_raise = 1'b1;
    ring_wait();
    wait_cycles(REFILL_PAUSE);
    chase_raise   = 1'b0;
    chase_left    = 0;

    // Queue fills
    grants_before = grants_total;
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    while (grants_total == grants_before) begin
      @(cycle_done);
    end
    chase_left = REFILL_SPILL_TIME;
    ring_wait();
    while (chase_left > 0) begin
      @(cycle_done);
    end

    // Cancels
    chase_spill   = 1'b0;
    chase_percent = 50;
    chase_left    = 300;
    while (chase_left > 0) begin
      @(cycle_done);
    end
  endtask

  // Refill queue full, refills cancelled in flight (R2), and flows taken to
  // and past their limit
  task automatic run_refill();
    int queues [4];
    int over_source;
    int over_queue;
    int edge_source;
    int edge_queue;
    int race_source;
    int race_queue;
    int race_peak;
    int bad_requests;
    int granted;
    longint grants_before;

    for (int slice = 0; slice < SLICES; slice++) begin
      queues[slice] = slice * QUEUES_PER_SLICE + 2 + slice;
    end
    chase_queues      = queues;
    chase_spill_queue = 6;
    over_source  = SOURCES_PER_PORT + 7;
    over_queue   = 7;
    edge_source  = SOURCES_PER_PORT + 6;
    edge_queue   = over_queue;
    race_source  = SOURCES_PER_PORT + 9;
    race_queue   = 2 * QUEUES_PER_SLICE + 7;
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);

    // Port 0 fills 64 flows REFILL_DEPTH deep and the spill queue's flows
    // three deep
    fill_refill_flows(0, queues, chase_spill_queue);
    wait_requests_sent();
    wait_cycles(10);
    expect_true(grants_total == 0, "grant while SLOT_CAP is zero");

    spill_and_cancel();

    // Port 1 takes one flow three past its limit and another exactly to
    // it. They are filled after the spill phase, so that their queue takes
    // no grants from the deep flows.
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    grants_before = grants_total;
    for (int index = 0; index < FLOW_LIMIT + 3; index++) begin
      push_request(1, over_source % SOURCES_PER_PORT, over_queue);
    end
    bad_requests = 0;
    if (BAD_QUEUE_FIRST <= BAD_QUEUE_LAST) begin
      push_request(1, 2, BAD_QUEUE_FIRST + (BAD_QUEUE_FIRST < BAD_QUEUE_LAST ? 1 : 0));
      push_request(1, 3, BAD_QUEUE_LAST);
      bad_requests = 2;
    end
    for (int index = 0; index < FLOW_LIMIT; index++) begin
      push_request(1, edge_source % SOURCES_PER_PORT, edge_queue);
    end
    wait_requests_sent();
    wait_cycles(10);
    expect_true(grants_total == grants_before, "grant while SLOT_CAP is zero");
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    ring_wait();

    // One request per cycle to a flow that its queue's egress drains at one
    // grant in four cycles, so it passes its limit while it is granted
    for (int index = 0; index < FLOW_LIMIT + 164; index++) begin
      push_request(1, race_source % SOURCES_PER_PORT, race_queue);
    end
    race_peak = 0;
    while (request_fifo[1].size() != 0) begin
      @(cycle_done);
      if (model.flow_count[race_source][race_queue] > race_peak) begin
        race_peak = model.flow_count[race_source][race_queue];
      end
    end
    ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, 1'b0);
    ring_wait();
    drain(4000);

    figure("refill_queue_peak_estimate", real'(estimate_peak[0]), 1'b1);
    figure("refill_queue_full_cycles_estimate", real'(estimate_full[0]), 1'b1);
    figure("refill_cancels_in_flight_estimate", real'(estimate_cancels), 1'b1);
    $display("flow (%0d, %0d): %0d requests, %0d granted", over_source, over_queue,
             model.flow_requests[over_source][over_queue], model.flow_grants(over_source, over_queue));
    $display("flow (%0d, %0d): %0d requests, %0d granted", edge_source, edge_queue,
             model.flow_requests[edge_source][edge_queue], model.flow_grants(edge_source, edge_queue));
    $display("flow (%0d, %0d): %0d requests, %0d granted, at most %0d ungranted",
             race_source, race_queue, model.flow_requests[race_source][race_queue],
             model.flow_grants(race_source, race_queue), race_peak);

    granted = model.flow_grants(over_source, over_queue);
    expect_true(granted >= FLOW_LIMIT && granted <= FLOW_LIMIT + 2,
                $sformatf("flow (%0d, %0d) given %0d requests was granted %0d times, %0d to %0d allowed",
                          over_source, over_queue, FLOW_LIMIT + 3, granted, FLOW_LIMIT, FLOW_LIMIT + 2));
    granted = model.flow_grants(edge_source, edge_queue);
    expect_true(granted == FLOW_LIMIT,
                $sformatf("flow (%0d, %0d) given %0d requests was granted %0d times",
                          edge_source, edge_queue, FLOW_LIMIT, granted));
    expect_true(race_peak >= FLOW_LIMIT + 8,
                $sformatf("bench: flow (%0d, %0d) reached only %0d ungranted requests",
                          race_source, race_queue, race_peak));
    expect_true(model.status[STATUS_OVERFLOWS] == bad_requests,
                $sformatf("bench: %0d bad queue numbers modelled, %0d sent",
                          model.status[STATUS_OVERFLOWS], bad_requests));

    // The same spill and cancel patterns on port 1
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    chase_port = 1;
    chase_flow = -1;
    estimate_cancels = 0;
    fill_refill_flows(1, queues, chase_spill_queue);
    wait_requests_sent();
    wait_cycles(10);
    spill_and_cancel();
    drain(4000);
    $display("port 1: refill queue peak estimate %0d, full %0d cycles, refills cancelled in flight (estimate) %0d",
             estimate_peak[1], estimate_full[1], estimate_cancels);

    // Twelve deep flows of port 1 live on refills while port 1 requests
    // another flow in every cycle. None of those requests may cancel the
    // deep flows' refills, so these must be granted in full meanwhile.
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    for (int index = 0; index < 20; index++) begin
      for (int flow = 1; flow <= 12; flow++) begin
        push_request(1, flow, (flow % SLICES) * QUEUES_PER_SLICE + 4 + flow / SLICES);
      end
    end
    wait_requests_sent();
    wait_cycles(10);
    ring_write(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    for (int index = 0; index < 400; index++) begin
      push_request(1, 0, 3);
    end
    ring_wait();
    wait_requests_sent();
    for (int flow = 1; flow <= 12; flow++) begin
      int source;
      int queue;
      source = SOURCES_PER_PORT + flow;
      queue  = (flow % SLICES) * QUEUES_PER_SLICE + 4 + flow / SLICES;
      expect_true(model.flow_count[source][queue] == 0,
                  $sformatf("deep flow (%0d, %0d) kept %0d requests while another flow of its port was requested",
                            source, queue, model.flow_count[source][queue]));
    end
    drain(4000);

    limit_counts();
  endtask

  // One request to a flow with no grant in flight, by the spill and
  // overflow rules for a single spilled pair
  function automatic void limit_request(inout int local_count, inout int excess, inout int discarded);
    if (local_count < 3) begin
      local_count++;
    end else begin
      local_count = 2;
      if (excess <= 252) begin
        excess += 2;
      end else if (excess <= 254) begin
        excess++;
        discarded++;
      end else begin
        discarded += 2;
      end
    end
  endfunction

  function automatic void limit_outcome(int requests, output int granted, output int discarded);
    int local_count;
    int excess;
    local_count = 0;
    excess      = 0;
    discarded   = 0;
    for (int index = 0; index < requests; index++) begin
      limit_request(local_count, excess, discarded);
    end
    granted = local_count + excess;
  endfunction

  function automatic int limit_source(int port);
    return port * SOURCES_PER_PORT + 12;
  endfunction

  // Port 1 flows start in slice 0 and port 0 flows in slice 2, so every
  // slice drains three of them
  function automatic int limit_queue(int port, int index);
    int slice;
    slice = (index + (port == 0 ? 2 : 0)) % SLICES;
    return slice * QUEUES_PER_SLICE + index / SLICES;
  endfunction

  // Exact counts at the limit. With grants stopped, flows of port 1 and
  // then port 0 take LIMIT_FIRST to LIMIT_FIRST + LIMIT_FLOWS - 1 requests,
  // which carries the excess through 252, 254 and 255 and on to one and two
  // more spills at 255. The flows are filled one after another, so every
  // REQUEST_OVERFLOWS step belongs to one flow. Requests to a flow are at
  // least a cycle apart and a spill issues at once with no refill waiting,
  // so no spill joins another and the rule for a single pair applies.
  // The ring side's copy of the status is refreshed by a handshake some
  // tens of cycles behind the core, so each read waits SETTLE_CYCLES after
  // the flow's last request.
  task automatic limit_counts();
    int grants_before [PORTS][LIMIT_FLOWS];
    int overflows_due [PORTS][LIMIT_FLOWS];
    int overflows_seen [PORTS][LIMIT_FLOWS];
    int overflows_before;
    longint grants_before_fill;

    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    grants_before_fill = grants_total;
    ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, 1'b0);
    ring_wait();
    overflows_before = status_returned;

    // Fill
    for (int port = PORTS - 1; port >= 0; port--) begin
      for (int index = 0; index < LIMIT_FLOWS; index++) begin
        int source;
        int queue;
        source = limit_source(port);
        queue  = limit_queue(port, index);
        expect_true(model.flow_count[source][queue] == 0,
                    $sformatf("bench: limit flow (%0d, %0d) already holds %0d requests",
                              source, queue, model.flow_count[source][queue]));
        grants_before[port][index] = model.flow_grants(source, queue);
        for (int request = 0; request < LIMIT_FIRST + index; request++) begin
          push_request(port, source % SOURCES_PER_PORT, queue);
        end
        wait_requests_sent();
        wait_cycles(SETTLE_CYCLES);
        ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, 1'b0);
        ring_wait();
        overflows_seen[port][index] = status_returned - overflows_before;
        overflows_before            = status_returned;
      end
    end
    expect_true(grants_total == grants_before_fill, "grant while SLOT_CAP is zero");

    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    drain(8000);

    // Compare
    for (int port = PORTS - 1; port >= 0; port--) begin
      for (int index = 0; index < LIMIT_FLOWS; index++) begin
        int source;
        int queue;
        int requests;
        int granted;
        int granted_due;
        source   = limit_source(port);
        queue    = limit_queue(port, index);
        requests = LIMIT_FIRST + index;
        granted  = model.flow_grants(source, queue) - grants_before[port][index];
        limit_outcome(requests, granted_due, overflows_due[port][index]);
        $display("limit flow (%0d, %0d), port %0d: %0d requests, %0d granted (%0d due), %0d overflows (%0d due)",
                 source, queue, port, requests, granted, granted_due,
                 overflows_seen[port][index], overflows_due[port][index]);
        expect_true(granted == granted_due,
                    $sformatf("flow (%0d, %0d) of port %0d given %0d requests was granted %0d times, %0d due",
                              source, queue, port, requests, granted, granted_due));
        expect_true(overflows_seen[port][index] == overflows_due[port][index],
                    $sformatf("flow (%0d, %0d) of port %0d given %0d requests raised REQUEST_OVERFLOWS by %0d, %0d due",
                              source, queue, port, requests, overflows_seen[port][index],
                              overflows_due[port][index]));
      end
    end

    limit_odd_excess();
  endtask

  function automatic int odd_queue(int port);
    return (port == 0 ? 0 : 2) * QUEUES_PER_SLICE + 1;
  endfunction

  // An excess of 253 is reached only by a refill from 255, so each port
  // fills a flow to 255, takes one grant and its refill, and spills one
  // pair onto 253. Cells are held in the fabric and SLOT_CAP is 1, so
  // each flow's queue holds its one slot and takes no second grant.
  task automatic limit_odd_excess();
    int local_count [PORTS];
    int excess [PORTS];
    int fill_due [PORTS];
    int spill_due [PORTS];
    int fill_seen [PORTS];
    int spill_seen [PORTS];
    int grants_before [PORTS];
    int overflows_before;
    longint grants_before_fill;

    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    grants_before_fill = grants_total;
    ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, 1'b0);
    ring_wait();
    overflows_before = status_returned;

    // Fill to 255
    for (int port = PORTS - 1; port >= 0; port--) begin
      int source;
      source = limit_source(port);
      expect_true(model.flow_count[source][odd_queue(port)] == 0,
                  $sformatf("bench: limit flow (%0d, %0d) already holds %0d requests",
                            source, odd_queue(port), model.flow_count[source][odd_queue(port)]));
      grants_before[port] = model.flow_grants(source, odd_queue(port));
      local_count[port]   = 0;
      excess[port]        = 0;
      fill_due[port]      = 0;
      for (int request = 0; request < FLOW_LIMIT + 2; request++) begin
        push_request(port, source % SOURCES_PER_PORT, odd_queue(port));
        limit_request(local_count[port], excess[port], fill_due[port]);
      end
      wait_requests_sent();
      wait_cycles(SETTLE_CYCLES);
      ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, 1'b0);
      ring_wait();
      fill_seen[port]  = status_returned - overflows_before;
      overflows_before = status_returned;
    end
    expect_true(grants_total == grants_before_fill, "grant while SLOT_CAP is zero");

    // One grant and refill
    fabric_hold = 1'b1;
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 1);
    wait_cycles(20);
    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 0);
    for (int port = PORTS - 1; port >= 0; port--) begin
      int source;
      int refill;
      source = limit_source(port);
      expect_true(model.flow_grants(source, odd_queue(port)) - grants_before[port] == 1,
                  $sformatf("bench: flow (%0d, %0d) took %0d grants with SLOT_CAP 1, 1 planned",
                            source, odd_queue(port),
                            model.flow_grants(source, odd_queue(port)) - grants_before[port]));
      refill             = excess[port] >= 2 ? 2 : excess[port];
      local_count[port] += refill - 1;
      excess[port]      -= refill;
    end

    // Spill onto 253
    for (int port = PORTS - 1; port >= 0; port--) begin
      spill_due[port] = 0;
      push_request(port, limit_source(port) % SOURCES_PER_PORT, odd_queue(port));
      limit_request(local_count[port], excess[port], spill_due[port]);
      wait_requests_sent();
      wait_cycles(SETTLE_CYCLES);
      ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, 1'b0);
      ring_wait();
      spill_seen[port] = status_returned - overflows_before;
      overflows_before = status_returned;
    end

    write_setting(NODE_SCHEDULER, ADDRESS_SLOT_CAP, 32);
    drain(4000);

    // Compare
    for (int port = PORTS - 1; port >= 0; port--) begin
      int source;
      int granted;
      int granted_due;
      source      = limit_source(port);
      granted     = model.flow_grants(source, odd_queue(port)) - grants_before[port];
      granted_due = 1 + local_count[port] + excess[port];
      $display("limit flow (%0d, %0d), port %0d: %0d requests, refill from 255, %0d granted (%0d due), %0d and %0d overflows (%0d and %0d due)",
               source, odd_queue(port), port, FLOW_LIMIT + 3, granted, granted_due,
               fill_seen[port], spill_seen[port], fill_due[port], spill_due[port]);
      expect_true(granted == granted_due,
                  $sformatf("flow (%0d, %0d) of port %0d refilled from 255 was granted %0d times, %0d due",
                            source, odd_queue(port), port, granted, granted_due));
      expect_true(fill_seen[port] == fill_due[port],
                  $sformatf("flow (%0d, %0d) of port %0d given %0d requests raised REQUEST_OVERFLOWS by %0d, %0d due",
                            source, odd_queue(port), port, FLOW_LIMIT + 2, fill_seen[port], fill_due[port]));
      expect_true(spill_seen[port] == spill_due[port],
                  $sformatf("flow (%0d, %0d) of port %0d spilling onto 253 raised REQUEST_OVERFLOWS by %0d, %0d due",
                            source, odd_queue(port), port, spill_seen[port], spill_due[port]));
    end
  endtask

  // Slots rewritten with complementary data (R4), then throttled sources
  task automatic run_slot_rewrite();
    complement_percent = 100;
    fabric_delay_max   = 4;
    for (int index = 0; index < 24; index++) begin
      push_request(0, index % SOURCES_PER_PORT, 3);
      wait_cycles(4);
      while (!model.drained() || !egress_idle() || !fabric_idle()) begin
        @(cycle_done);
      end
    end
    figure("slot_rewrites", real'(slot_rewrites), 1'b1);
    expect_true(slot_rewrites > 0, "no slot was granted twice");

    complement_percent = 50;
    fabric_delay_max   = 16;
    for (int source = 0; source < 8; source++) begin
      source_delay[source] = 40 + random_below(20);
    end
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 3);
    reset_peaks();
    auto_traffic = 1'b1;
    wait_cycles(800);
    begin
      int peak;
      peak = 0;
      for (int source = 0; source < SOURCES; source++) begin
        if (source_outstanding_peak[source] > peak) begin
          peak = source_outstanding_peak[source];
        end
      end
      figure("throttle_peak", real'(peak), 1'b1);
      expect_true(peak == 3, $sformatf("no source reached THROTTLE 3 (peak %0d)", peak));
    end
    auto_traffic = 1'b0;
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 16);
    drain(3000);

    // Throttle bound exactly, with every cell held until released
    throttle_single(2);
    drain(3000);
    throttle_round(2, 8, 4);
    drain(3000);
    throttle_round(1, 12, 3);
    $display("grant order checked on %0d grants", order_checked);
    write_setting(NODE_SCHEDULER, ADDRESS_THROTTLE, 16);
    drain(3000);
  endtask

  // A grant burst to slice 2 with CRC errors (R5)
  task automatic run_crc_burst();
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_weight[queue] = queue / QUEUES_PER_SLICE == 2 ? 1 : 0;
    end
    crc_error_percent   = 25;
    queue_backlog_limit = 8;
    reset_peaks();
    auto_traffic = 1'b1;
    wait_cycles(700);
    drain(3000);
    figure("slice2_grant_burst", real'(slice_grant_run_peak[2]), 1'b1);
    figure("crc_errors", real'(model.status[STATUS_CRC_ERRORS + 2]), 1'b1);
    expect_true(slice_grant_run_peak[2] >= 64,
                $sformatf("longest grant run to slice 2 only %0d", slice_grant_run_peak[2]));
    expect_true(model.status[STATUS_CRC_ERRORS + 2] > 0, "no CRC error was injected");

    // Every slot of every slice takes a bad cell and a good one
    crc_error_percent   = 0;
    crc_alternate       = 1'b1;
    queue_backlog_limit = 24;
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_weight[queue] = 1;
    end
    for (int round = 0; round < 2; round++) begin
      longint start;
      bit     full;
      for (int slice = 0; slice < SLICES; slice++) begin
        ready_low[slice] = 1'b1;
      end
      auto_traffic = 1'b1;
      start        = cycle;
      full         = 1'b0;
      while (!full && cycle - start < 2000) begin
        @(cycle_done);
        full = 1'b1;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (slice_waiting_cells(slice) < SLOTS) begin
            full = 1'b0;
          end
        end
      end
      expect_true(full, "slices not filled for the CRC pattern");
      drain(3000);
    end
    crc_alternate = 1'b0;
    begin
      int covered;
      covered = 0;
      for (int slot = 0; slot < SLICES * SLOTS; slot++) begin
        if (slot_crc_both[slot] == 2'b11) begin
          covered++;
        end
      end
      $display("slots with a bad and a good cell: %0d of %0d", covered, SLICES * SLOTS);
      expect_true(covered == SLICES * SLOTS,
                  $sformatf("only %0d slots took both a bad and a good cell", covered));
    end
  endtask

  // Ingress contract violations, seen in the status registers
  task automatic run_ingress_errors();
    fabric_cell_t cell_a;
    fabric_cell_t cell_b;
    fabric_cell_t cell_c;
    fabric_cell_t cell_d;
    fabric_cell_t cell_e;
    longint       at;
    int           free_slot;
    longint       flood_start;

    // Ring frames that name no register, a read-only one, no node, or none
    ring_read(NODE_TOP, 'h05, 1'b0);
    ring_write(NODE_TOP, ADDRESS_STATUS_0, 'h1234);
    ring_read(2, 'h00, 1'b0);
    ring_write(NODE_SCHEDULER, 'h02, 'h55);
    ring_read(9, ADDRESS_STATUS_0, 1'b0);
    ring_send(16'h0000 | 16'h0105, 16'hBEEF, 1'b0);
    ring_send(16'hC000 | 16'h0010, 16'hCAFE, 1'b0);
    ring_send(16'hA000 | 16'h0000, 16'h0007, 1'b0);
    ring_read(NODE_TOP, ADDRESS_QUIET_TIME, 1'b1);
    ring_wait();

    // Bad queue numbers and credits of local queues that do not exist,
    // where the queue count leaves any
    if (BAD_QUEUE_FIRST <= BAD_QUEUE_LAST) begin
      push_raw_request(cycle + 3, 0, 4, BAD_QUEUE_FIRST);
      push_raw_request(cycle + 4, 1, 4, BAD_QUEUE_LAST);
    end
    if (QUEUES_PER_SLICE <= BAD_LOCAL_LAST) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < 3; index++) begin
          raw_credit_t credit;
          credit.at          = cycle + 3 + index;
          credit.slice       = slice;
          credit.local_queue = index == 2 ? BAD_LOCAL_LAST : QUEUES_PER_SLICE + index;
          if (credit.local_queue > BAD_LOCAL_LAST) begin
            credit.local_queue = BAD_LOCAL_LAST;
          end
          raw_credits.push_back(credit);
        end
      end
    end

    // Cells for the scripts: A and B in slice 1, C and D in slice 2, E in slice 3
    fabric_hold = 1'b1;
    push_request(0, 1, 1 * QUEUES_PER_SLICE);
    push_request(0, 2, 1 * QUEUES_PER_SLICE + 1);
    push_request(1, 3, 2 * QUEUES_PER_SLICE);
    push_request(1, 4, 2 * QUEUES_PER_SLICE + 1);
    push_request(0, 5, 3 * QUEUES_PER_SLICE);
    wait_cycles(GRANT_TO_CELL + 20);
    cell_a = take_held(1 * QUEUES_PER_SLICE);
    cell_b = take_held(1 * QUEUES_PER_SLICE + 1);
    cell_c = take_held(2 * QUEUES_PER_SLICE);
    cell_d = take_held(2 * QUEUES_PER_SLICE + 1);
    cell_e = take_held(3 * QUEUES_PER_SLICE);
    expect_true(cell_a.cell_id >= 0 && cell_b.cell_id >= 0 && cell_c.cell_id >= 0 && cell_d.cell_id >= 0 &&
                cell_e.cell_id >= 0, "bench: script cells were not granted");
    for (int link = 0; link < LINK_GROUPS; link++) begin
      link_reserved[link] = 1'b1;
    end
    at = cycle + 4;

    // B collides on link group 2 with A on link group 0, and is sent again later
    script_cell(at, 0, cell_a.slot, cell_a.payload, cell_a.crc);
    script_cell(at, 2, cell_b.slot, cell_b.payload, cell_b.crc);
    script_cell(at + 10, 1, cell_b.slot, cell_b.payload, cell_b.crc);

    // Broken sequences in slice 2: a stray beat, a gap, a beat of another slot
    script_beat(at + 20, 3, 1'b0, cell_c.slot, cell_c.payload[BEAT_BITS-1:0], random_word());
    script_beat(at + 22, 3, 1'b1, cell_c.slot, cell_c.payload[0 +: BEAT_BITS], random_word());
    script_beat(at + 23, 3, 1'b0, cell_c.slot, cell_c.payload[BEAT_BITS +: BEAT_BITS], random_word());
    script_beat(at + 25, 3, 1'b0, cell_c.slot, cell_c.payload[2*BEAT_BITS +: BEAT_BITS], random_word());
    script_beat(at + 26, 3, 1'b0, cell_c.slot, cell_c.payload[3*BEAT_BITS +: BEAT_BITS], cell_c.crc);
    script_beat(at + 30, 0, 1'b1, cell_d.slot, cell_d.payload[0 +: BEAT_BITS], random_word());
    script_beat(at + 31, 0, 1'b0, cell_d.slot, cell_d.payload[BEAT_BITS +: BEAT_BITS], random_word());
    script_beat(at + 32, 0, 1'b0, cell_c.slot, cell_d.payload[2*BEAT_BITS +: BEAT_BITS], random_word());
    script_beat(at + 33, 0, 1'b0, cell_d.slot, cell_d.payload[3*BEAT_BITS +: BEAT_BITS], cell_d.crc);

    // A gap right after beat 0
    script_beat(at + 35, 3, 1'b1, cell_c.slot, cell_c.payload[0 +: BEAT_BITS], random_word());
    script_beat(at + 37, 3, 1'b0, cell_c.slot, cell_c.payload[BEAT_BITS +: BEAT_BITS], random_word());
    script_beat(at + 38, 3, 1'b0, cell_c.slot, cell_c.payload[2*BEAT_BITS +: BEAT_BITS], random_word());
    script_beat(at + 39, 3, 1'b0, cell_c.slot, cell_c.payload[3*BEAT_BITS +: BEAT_BITS], cell_c.crc);
    script_cell(at + 40, 1, cell_c.slot, cell_c.payload, cell_c.crc);
    script_cell(at + 50, 2, cell_d.slot, cell_d.payload, cell_d.crc);

    // A cell into a slot of slice 3 that was never granted, then E with a bad CRC
    free_slot = -1;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (model.slot_owner[3 * SLOTS + slot] < 0) begin
        free_slot = 3 * SLOTS + slot;
        break;
      end
    end
    script_cell(at + 60, 3, free_slot, random_cell(), random_word());
    script_cell(at + 66, 0, cell_e.slot, cell_e.payload, ~cell_e.crc);

    // A again, after it arrived and while its queue has no credit
    script_cell(at + 80, 1, cell_a.slot, cell_a.payload, cell_a.crc);
    wait_cycles(100);
    for (int link = 0; link < LINK_GROUPS; link++) begin
      link_reserved[link] = 1'b0;
    end
    credit_fifo[1].push(0);
    fabric_hold = 1'b0;

    // Queues 0 to 3 of each slice with one place, so a stray credit shows
    wait_cycles(200);
    auto_traffic = 1'b1;
    wait_cycles(400);
    drain(3000);
    expect_true(model.status[STATUS_COLLISIONS] == 4 &&
                model.status[STATUS_SLOT_DISCARDS + 1] == 4 &&
                model.status[STATUS_SLOT_DISCARDS + 2] == 8 &&
                model.status[STATUS_SLOT_DISCARDS + 3] == 4 &&
                model.status[STATUS_CRC_ERRORS + 3] == 1 &&
                model.status[STATUS_OVERFLOWS] == (BAD_QUEUE_FIRST <= BAD_QUEUE_LAST ? 2 : 0) &&
                model.status[STATUS_NOT_READY] == 7,
                "bench: modelled status counts differ from the script");
    read_registers(1'b1);

    // INGRESS_COLLISIONS and REQUEST_OVERFLOWS stop at 0xFFFF. Both are read
    // while the flood goes on past the top value.
    flood_ready = 1'b1;
    flood_start = cycle;
    while (model.status[STATUS_COLLISIONS] < STATUS_FULL ||
           (BAD_QUEUE_FIRST <= BAD_QUEUE_LAST && model.request_overflows() < STATUS_FULL)) begin
      if (cycle - flood_start > FLOOD_LIMIT) begin
        fail("bench: status counters not saturated by the flood");
        break;
      end
      @(cycle_done);
    end
    wait_cycles(SETTLE_CYCLES);
    ring_read(NODE_TOP, ADDRESS_STATUS_0, 1'b1);
    ring_read(NODE_SCHEDULER, ADDRESS_STATUS_0, BAD_QUEUE_FIRST <= BAD_QUEUE_LAST);
    ring_wait();
    flood_ready = 1'b0;
    wait_cycles(SETTLE_CYCLES);
    read_registers(1'b1);
  endtask

  // Not-ready accesses of the ingress error run, before the first rise
  task automatic not_ready_accesses();
    logic [CELL_BITS-1:0] stale;
    while (core_in_reset || core_rst_n == 1'b0) begin
      @(cycle_done);
    end
    wait_cycles(20);
    stale = random_cell();
    push_raw_request(cycle + 2, 0, 1, 1);
    push_raw_request(cycle + 2, 1, 1, 2);
    push_raw_request(cycle + 3, 0, 2, QUEUES - 1);
    script_cell(cycle + 4, 1, 0 * SLOTS + 5, stale, cell_crc32(stale));
    for (int index = 0; index < 3; index++) begin
      raw_credit_t credit;
      credit.at          = cycle + 4 + index;
      credit.slice       = 0;
      credit.local_queue = 0;
      raw_credits.push_back(credit);
    end
    wait_cycles(10);
    expect_true(!ready_seen, "bench: rob_ready rose before the not-ready accesses");
  endtask

  // Receiver and accesses that must be in place when rob_ready first rises
  task automatic prepare_run();
    case (test_name)
      "full_slice": begin
        for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
          credit_withhold[1 * QUEUES_PER_SLICE + local_queue] = 1'b1;
        end
      end
      "credit_starve": begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          credit_withhold[queue] = 1'b1;
        end
      end
      "ingress_errors": begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (queue % QUEUES_PER_SLICE < 4) begin
            credit_places[queue] = 1;
          end
        end
        credit_places[1 * QUEUES_PER_SLICE] = 0;
        not_ready_accesses();
      end
      "held_queue",
      "held_queue_random": begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          credit_places[queue] = HELD_CREDITS;
        end
        credit_withhold[HELD_QUEUE] = 1'b1;
      end
      "held_rows",
      "held_rows_random": begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          credit_places[queue] = HELD_CREDITS;
        end
        foreach (HELD_ROW_QUEUES[index]) begin
          credit_withhold[HELD_ROW_QUEUES[index]] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    logic [CELL_BITS-1:0] known;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Held-row loads with fewer held flows: an even number from 4 to 32, so
    // that each held queue gets its 32 slots from the backlog
    if (!$value$plusargs("held_row_flows=%d", held_row_count)) begin
      held_row_count = HELD_ROW_FLOWS;
    end
    if (held_row_count < 4 || held_row_count > HELD_ROW_FLOWS || held_row_count % 2 != 0) begin
      $display("BENCH FAIL cycle 0: +held_row_flows=%0d is not an even number from 4 to %0d",
               held_row_count, HELD_ROW_FLOWS);
      $finish;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = (random_state ^ longint'(test_name[index])) * 64'h0000_0100_0000_01B3;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("run %s, seed %0d, core_clk %.3f ns, ring_clk %.1f ns", test_name, seed, period_ns,
             RING_PERIOD_NS);

    // CRC known answer: bytes 0 to 127
    for (int index = 0; index < CELL_BITS / 8; index++) begin
      known[index*8 +: 8] = 8'(index);
    end
    if (cell_crc32(known) != 32'h2465_0D57) begin
      fail($sformatf("bench CRC-32 gives %h for bytes 0 to 127", cell_crc32(known)));
    end

    // State
    for (int port = 0; port < PORTS; port++) begin
      request_fifo[port]     = new();
      estimate_waiting[port] = new();
      estimate_flight[port]  = new();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_fifo[slice] = new();
    end
    cycle                 = 0;
    ring_cycle            = 0;
    errors                = 0;
    ring_latency          = -1;
    ring_data_next        = 1'b0;
    ring_rx_data_next     = 1'b0;
    ring_holdoff          = 0;
    ring_reset_request    = 0;
    ring_in_reset         = 1'b1;
    ring_reset_left       = 4;
    core_reset_request    = 0;
    core_in_reset         = 1'b1;
    core_reset_left       = 16;
    core_assert_cycle     = 0;
    core_release_cycle    = 0;
    ready_seen            = 1'b0;
    power_on              = 1'b1;
    fall_watch            = 1'b0;
    clear_due             = 1'b0;
    ready_before_fall     = 1'b0;
    pin_fall_edge         = 0;
    pin_rise_edge         = 0;
    ring_logic_running    = 1'b0;
    ring_reset_in_wait    = 1'b1;
    ring_release_cycle    = 0;
    quiet_write_cycle     = -NEVER;
    pulse_pending         = 1'b0;
    pulse_active          = 1'b0;
    ready_rises           = 0;
    first_access_armed    = 1'b0;
    straddle_armed        = 1'b0;
    straddle_from         = 0;
    flood_ready           = 1'b0;
    flood_not_ready       = 1'b0;
    chase_port            = 0;
    chase_left            = 0;
    chase_flow            = -1;
    chase_percent         = 0;
    chase_spill           = 1'b0;
    chase_raise           = 1'b0;
    chase_queues          = '{-1, -1, -1, -1};
    chase_spill_queue     = 0;
    load_kind             = LOAD_NONE;
    load_shallow_turn     = 1'b0;
    load_missed           = 0;
    load_deepest          = 0;
    few_kind              = FEW_ONE_SOURCE;
    few_feeding           = 1'b0;
    held_feeding          = 1'b0;
    held_random           = 1'b0;
    held_turn             = 0;
    held_missed           = 0;
    held_row_feeding      = 1'b0;
    held_row_random       = 1'b0;
    held_row_turn         = 0;
    held_row_missed       = 0;
    fabric_late           = 0;
    cap_hold_until        = 0;
    throttle_hold_until   = 0;
    cap_window            = 0;
    throttle_window       = 0;
    latency_checks        = 0;
    latency_max           = 0;
    measuring             = 1'b0;
    window_open           = 1'b0;
    window_from           = -1;
    window_length         = 0;
    window_grants         = 0;
    grants_total          = 0;
    cells_out             = 0;
    beats_out             = 0;
    slot_reuses           = 0;
    slot_rewrites         = 0;
    slice_grant_run       = 0;
    slice_grant_run_slice = -1;
    grant_previous_cycle  = -2;
    ring_frames_checked   = 0;
    estimate_cancels      = 0;
    next_ready            = '0;
    probe_valid           = '0;
    for (int port = 0; port < PORTS; port++) begin
      estimate_peak[port] = 0;
      estimate_full[port] = 0;
      few_turn[port]      = 0;
    end
    for (int slot = 0; slot < SLICES * SLOTS; slot++) begin
      slot_last_cell[slot] = -1;
    end
    for (int source = 0; source < SOURCES; source++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        queued_flow[source][queue] = 0;
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      queued_queue[queue] = 0;
    end
    reset_peaks();
    traffic_defaults();
    estimate_reset();
    order_reset();
    order_clear();
    order_checked = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_released[queue] = 0;
    end
    for (int slot = 0; slot < SLICES * SLOTS; slot++) begin
      slot_crc_last[slot] = 1'b0;
      slot_crc_both[slot] = 2'b00;
    end
    for (int link = 0; link < LINK_GROUPS; link++) begin
      link_busy[link] = 1'b0;
      link_beat[link] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_busy_until[slice] = -1;
      egress_beat[slice]      = 0;
      egress_cell[slice]      = -1;
      offer_waiting[slice]    = 1'b0;
      offer_snapshot[slice]   = '0;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      credit_withheld[queue] = 0;
    end

    case (test_name)
      "workload":       run_limit = 9000;
      "refill":         run_limit = 26000;
      "burst":          run_limit = 90000;
      "one_port_deep",
      "one_port_mixed",
      "one_port_spread": run_limit = 12000;
      "few_deep",
      "few_deep_half",
      "held_queue",
      "held_queue_random",
      "held_rows",
      "held_rows_random": run_limit = 12000;
      "slot_rewrite":   run_limit = 12000;
      // credit_starve goes through every queue in turn
      "credit_starve":  run_limit = 11000 * QUEUES_PER_SLICE / 8;
      "crc_burst":      run_limit = 9000;
      "core_reset":     run_limit = 20000;
      "ingress_errors": run_limit = 45000;
      "reset_sweep":    run_limit = 40000;
      "reset_counters": run_limit = 30000;
      default:          run_limit = 7000;
    endcase
    model = new();

    // Power-on reset, then the defaults and empty counters
    prepare_run();
    wait_ready();
    read_registers(1'b1);

    case (test_name)
      "workload":       run_workload();
      "core_reset":     run_core_reset();
      "short_reset":    run_short_reset();
      "reset_rows":     run_reset_rows();
      "ring_reset":     run_ring_reset();
      "full_slice":     run_full_slice();
      "credit_starve":  run_credit_starve();
      "egress_stall":   run_egress_stall();
      "burst":          run_burst();
      "refill":         run_refill();
      "slot_rewrite":   run_slot_rewrite();
      // The one-port loads of burst, each alone
      "one_port_deep":  one_port_load(LOAD_DEEP, test_name);
      "one_port_mixed": one_port_load(LOAD_MIXED, test_name);
      "one_port_spread": one_port_load(LOAD_SPREAD, test_name);
      "few_deep":       few_deep_loads(0, test_name);
      "few_deep_half":  few_deep_loads(50, test_name);
      "held_queue":     held_queue_load(1'b0, test_name);
      "held_queue_random": held_queue_load(1'b1, test_name);
      "held_rows":      held_row_load(1'b0, test_name);
      "held_rows_random": held_row_load(1'b1, test_name);
      "crc_burst":      run_crc_burst();
      "ingress_errors": run_ingress_errors();
      "reset_sweep":    run_reset_sweep();
      "reset_counters": run_reset_counters();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing left, every counter as modelled
    wait_cycles(SETTLE_CYCLES);
    read_registers(1'b1);
    expect_true(model.drained() && fabric_idle() && egress_idle(), "cells left at the end");
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    wait (model != null);
    while (cycle < run_limit) begin
      @(cycle_done);
    end
    fail($sformatf("watchdog: run not finished after %0d cycles", run_limit));
    finish_run();
  end

endmodule
