// ============================================================================
// request_counter.sv : counter macro pipeline, field maps and refill queue
// ============================================================================
module request_counter
  import rob_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        request_valid,
  input  logic [PORT_SOURCE_BITS-1:0] request_source,
  input  logic [QUEUE_BITS-1:0]       request_queue,
  input  logic                        request_spill,

  input  logic                        grant_valid,
  input  logic [PORT_SOURCE_BITS-1:0] grant_source,
  input  logic [QUEUE_BITS-1:0]       grant_queue,
  input  logic [1:0]                  grant_count,

  output logic                        refill_valid,
  output logic [PORT_SOURCE_BITS-1:0] refill_source,
  output logic [QUEUE_BITS-1:0]       refill_queue,
  output logic [1:0]                  refill_count,

  output logic [2:0]                  overflow_count,
  output logic                        room_one,
  output logic                        room_two
);

  localparam int                    FLOW_BITS        = PORT_SOURCE_BITS + QUEUE_BITS;
  localparam int                    ENTRIES          = 8;
  localparam int                    ENTRY_BITS       = 3;
  localparam int                    SPILLS           = 8;
  localparam int                    SPILL_BITS       = 3;
  localparam int                    COUNTER_ROW_BITS = 7;
  localparam int                    COUNTER_BITS     = 64;
  localparam int                    FIELD_BITS       = 3;
  localparam int                    FIELDS           = 8;
  localparam int                    GROUPS           = (QUEUES + 7) / 8;
  localparam int                    FLAGS            = SOURCES_PER_PORT * GROUPS;
  localparam logic [COUNT_BITS-1:0] EXCESS_FULL      = 8'd255;

  logic [FLOW_BITS-1:0] request_flow;
  logic [FLOW_BITS-1:0] grant_flow;

  assign request_flow = {request_source, request_queue};
  assign grant_flow   = {grant_source, grant_queue};

  // A flow {source, queue} lies in macro row {source, queue[5:3]}, field
  // queue[2:0]. Rows of queue groups at or above QUEUES / 8 are never
  // addressed, so they have no flag.
  function automatic int flag_index (input logic [COUNTER_ROW_BITS-1:0] row);
    return int'(row[COUNTER_ROW_BITS-1:QUEUE_BITS-FIELD_BITS]) * GROUPS + int'(row[QUEUE_BITS-FIELD_BITS-1:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Refill queue
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_level;
  logic [FLOW_BITS-1:0]  entry_flow [ENTRIES];
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;
  logic [ENTRY_BITS:0]   used;
  logic                  room_early;
  logic [ENTRIES-1:0]    entry_cancel;
  logic [ENTRIES-1:0]    entry_granted;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_cancel[i]  = request_valid && (entry_flow[i] == request_flow);
      entry_granted[i] = grant_valid && (entry_flow[i] == grant_flow);
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------
  // S1 issues a spill or a refill. S2 waits for the macro read data, S3
  // computes and writes, and S4 keeps the last write for forwarding. The
  // macro returns old data for a row written on the same edge as the read,
  // so S2 takes that write from S4 and S3 takes the next. Forwarding
  // carries the written field and the row's map of nonzero fields, which is
  // all of the row that a later access uses.
  logic                 read_valid;
  logic                 read_refill;
  logic [1:0]           read_repeat;
  logic                 read_flag;
  logic                 read_level;
  logic [FLOW_BITS-1:0] read_flow;

  logic                  update_valid;
  logic                  update_refill;
  logic [1:0]            update_repeat;
  logic                  update_cancelled;
  logic                  update_level;
  logic [FLOW_BITS-1:0]  update_flow;
  logic [COUNT_BITS-1:0] update_field;
  logic [FIELDS-1:0]     update_map;

  logic                  written_valid;
  logic [FLOW_BITS-1:0]  written_flow;
  logic [COUNT_BITS-1:0] written_value;
  logic [FIELDS-1:0]     written_map;

  // --------------------------------------------------------------------------
  // Field maps and row flags
  // --------------------------------------------------------------------------
  // A row's map holds a bit for each nonzero field, as the row was last
  // written, and its flag is high while any bit is. A row whose flag is low
  // reads as zero, whatever the macro holds.
  logic [FIELDS-1:0]     field_map [FLAGS];
  logic [FLAGS-1:0]      flag;
  logic                  write_enable;
  logic [FIELDS-1:0]     map_old;
  logic [FIELDS-1:0]     map_next;
  logic [FIELDS-1:0]     map_kept;
  logic [$clog2(FLAGS)-1:0] update_row;

  // A row's clock runs whenever S3 holds an access to it. An access that
  // writes nothing stores map_old, which is the row's map as it stands.
  assign update_row = ($clog2(FLAGS))'(flag_index(update_flow[FLOW_BITS-1:FIELD_BITS]));
  assign map_kept   = write_enable ? map_next : map_old;

  for (genvar r = 0; r < FLAGS; r++) begin : g_row
    logic [FIELDS-1:0] map;
    logic              row_clock;

    clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      ((update_valid && (update_row == ($clog2(FLAGS))'(r))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!core_rst_n) begin
        map <= '0;
      end else begin
        map <= map_kept;
      end
    end

    assign field_map[r] = map;
    assign flag[r]      = (map != '0);
  end

  // --------------------------------------------------------------------------
  // Spill queue
  // --------------------------------------------------------------------------
  // Spills wait here, and a refill takes the read port ahead of them while
  // the queue has two free entries, so that flows being granted are
  // refilled before L runs dry. A spill of a flow that already waits joins
  // its entry, up to three spills an entry, which saves the read. Since
  // the queue never fills, the entry at the tail is always free and takes
  // the request's flow in every cycle.
  logic [SPILLS-1:0]     spill_valid;
  logic [FLOW_BITS-1:0]  spill_flow   [SPILLS];
  logic [1:0]            spill_repeat [SPILLS];
  logic [SPILL_BITS-1:0] spill_head;
  logic [SPILL_BITS-1:0] spill_tail;
  logic [SPILL_BITS:0]   spill_used;
  logic                  spill_crowded;
  logic [SPILLS-1:0]     spill_join;
  logic [SPILLS-1:0]     spill_block;
  logic [SPILLS-1:0]     spill_granted;
  logic                  spill_append;
  logic                  issue_spill;

  always_comb begin
    for (int i = 0; i < SPILLS; i++) begin
      spill_join[i]    = spill_valid[i] && (spill_flow[i] == request_flow) && (spill_repeat[i] != 2'd2)
                         && !(issue_spill && (spill_head == SPILL_BITS'(i)));
      spill_block[i]   = spill_valid[i] && (spill_flow[i] == entry_flow[head]);
      spill_granted[i] = spill_valid[i] && (spill_flow[i] == grant_flow);
    end
  end

  assign spill_crowded = (spill_used >= (SPILL_BITS+1)'(SPILLS - 1));
  assign spill_append  = request_spill && (spill_join == '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spill_valid <= '0;
      spill_head  <= '0;
      spill_tail  <= '0;
      spill_used  <= '0;
    end else begin
      if (issue_spill) begin
        spill_valid[spill_head] <= 1'b0;
        spill_head              <= spill_head + SPILL_BITS'(1);
      end
      if (spill_append) begin
        spill_valid[spill_tail] <= 1'b1;
        spill_tail              <= spill_tail + SPILL_BITS'(1);
      end
      spill_used <= spill_used - (SPILL_BITS+1)'(issue_spill) + (SPILL_BITS+1)'(spill_append);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SPILLS; i++) begin
      if (spill_append && (spill_tail == SPILL_BITS'(i))) begin
        spill_repeat[i] <= 2'd0;
      end else if (request_spill && spill_join[i]) begin
        spill_repeat[i] <= spill_repeat[i] + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < SPILLS; i++) begin : g_spill
    logic [FLOW_BITS-1:0] flow;
    logic                 spill_clock;

    clock_gate u_spill_gate (
      .clk         (core_clk),
      .enable      (spill_tail == SPILL_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (spill_clock)
    );

    always_ff @(posedge spill_clock) begin
      flow <= request_flow;
    end

    assign spill_flow[i] = flow;
  end

  // --------------------------------------------------------------------------
  // Issue stage S1
  // --------------------------------------------------------------------------
  // A cancelled head is skipped without a read. A refill waits while a
  // spill of its flow is queued, because its read would miss that spill.
  logic                 head_live;
  logic                 issue_refill;
  logic                 head_advance;
  logic                 issue_valid;
  logic                 issue_flag;
  logic [FLOW_BITS-1:0] issue_flow;

  assign head_live    = entry_valid[head] && !entry_cancel[head];
  assign issue_spill  = (spill_used != '0) && (spill_crowded || !head_live || (spill_block != '0));
  assign issue_refill = head_live && !issue_spill;
  assign head_advance = (used != '0) && (issue_refill || !head_live);

  assign issue_valid  = issue_spill || issue_refill;
  assign issue_flow   = issue_spill ? spill_flow[spill_head] : entry_flow[head];
  assign issue_flag   = flag[flag_index(issue_flow[FLOW_BITS-1:FIELD_BITS])];

  // --------------------------------------------------------------------------
  // Refill posting
  // --------------------------------------------------------------------------
  // A field's map bit is raised only when a spill writes it, so a spill of
  // the granted flow that is still queued or in S2 and S3 counts as a
  // raised bit.
  // Without it, grants that follow a spill closely would leave L at 0 and
  // the excess without a refill.
  logic grant_spilling;
  logic grant_excess;
  logic pending;
  logic post;

  assign grant_spilling = (spill_granted != '0)
                          || (read_valid && !read_refill && (read_flow == grant_flow))
                          || (update_valid && !update_refill && (update_flow == grant_flow));
  assign grant_excess   = field_map[flag_index(grant_flow[FLOW_BITS-1:FIELD_BITS])][grant_flow[FIELD_BITS-1:0]]
                          || grant_spilling;

  // A refill is waiting or in flight for the granted flow
  always_comb begin
    pending = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      pending = pending || (entry_valid[i] && entry_granted[i]);
    end
    pending = pending || (read_valid && read_refill && (read_flow == grant_flow));
    pending = pending || (update_valid && update_refill && !update_cancelled && (update_flow == grant_flow));
  end

  // A refill is posted only for a flow with excess in the macro, so that
  // no read finds its field empty: when the grant empties L, and when it
  // leaves L at 1 while the queue holds fewer than half its entries, so
  // that a flow granted in quick turns is refilled before L runs dry, from
  // read cycles that spills and emptying refills leave free. G1 keeps a
  // free entry.
  assign post = grant_valid && grant_excess && !pending
                && ((grant_count == 2'd1) || ((grant_count == 2'd2) && room_early));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      used        <= '0;
      room_one    <= 1'b1;
      room_two    <= 1'b1;
      room_early  <= 1'b1;
    end else begin
      logic [ENTRY_BITS:0] used_kept;

      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_cancel[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (head_advance) begin
        entry_valid[head] <= 1'b0;
        head              <= head + ENTRY_BITS'(1);
      end
      if (post) begin
        entry_valid[tail] <= 1'b1;
        tail              <= tail + ENTRY_BITS'(1);
      end

      // post settles late in G2, so it only selects between results
      used_kept = used - (ENTRY_BITS+1)'(head_advance);
      used     <= post ? used_kept + (ENTRY_BITS+1)'(1) : used_kept;
      room_one <= post ? (used_kept < (ENTRY_BITS+1)'(ENTRIES - 1)) : (used_kept < (ENTRY_BITS+1)'(ENTRIES));
      room_two <= post ? (used_kept < (ENTRY_BITS+1)'(ENTRIES - 2)) : (used_kept < (ENTRY_BITS+1)'(ENTRIES - 1));
      room_early <= post ? (used_kept < (ENTRY_BITS+1)'(ENTRIES / 2 - 1)) : (used_kept < (ENTRY_BITS+1)'(ENTRIES / 2));
    end
  end

  // An entry posted with L left at 1 refills on top of it, unless a grant
  // of the flow empties L first
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_granted[i]) begin
        entry_level[i] <= 1'b0;
      end
    end
    if (post) begin
      entry_level[tail] <= grant_count[1];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [FLOW_BITS-1:0] flow;
    logic                 entry_clock;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (post && (tail == ENTRY_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      flow <= grant_flow;
    end

    assign entry_flow[i] = flow;
  end

  // --------------------------------------------------------------------------
  // Counter macro
  // --------------------------------------------------------------------------
  logic [COUNTER_BITS-1:0]     read_data;
  logic [COUNTER_ROW_BITS-1:0] write_address;
  logic [COUNTER_BITS-1:0]     write_data;
  logic [COUNTER_BITS-1:0]     write_mask;

  // Only a row with its flag high is read
  sram_regfile u_counter (
    .clk           (core_clk),
    .read_enable   (issue_valid && issue_flag),
    .read_address  (issue_flow[FLOW_BITS-1:FIELD_BITS]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // --------------------------------------------------------------------------
  // Read stage S2
  // --------------------------------------------------------------------------
  // A row read with its flag low is taken as zero
  logic [FIELD_BITS-1:0] read_index;
  logic                  read_forward;
  logic [COUNT_BITS-1:0] read_field;
  logic [FIELDS-1:0]     read_map;

  assign read_index   = read_flow[FIELD_BITS-1:0];
  assign read_forward = written_valid && (written_flow[FLOW_BITS-1:FIELD_BITS] == read_flow[FLOW_BITS-1:FIELD_BITS]);

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      read_map[f] = read_flag && (read_data[COUNT_BITS*f +: COUNT_BITS] != '0);
    end
    read_field = read_flag ? read_data[COUNT_BITS*read_index +: COUNT_BITS] : '0;
    if (read_forward) begin
      read_map = written_map;
      if (written_flow[FIELD_BITS-1:0] == read_index) begin
        read_field = written_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid   <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid   <= issue_valid;
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_refill      <= !issue_spill;
    read_repeat      <= spill_repeat[spill_head];
    read_flag        <= issue_flag;
    read_level       <= entry_level[head] && !entry_granted[head];
    read_flow        <= issue_flow;

    update_refill    <= read_refill;
    update_repeat    <= read_repeat;
    update_cancelled <= request_valid && (read_flow == request_flow);
    update_level     <= read_level && !(grant_valid && (read_flow == grant_flow));
    update_flow      <= read_flow;
    update_field     <= read_field;
    update_map       <= read_map;
  end

  // --------------------------------------------------------------------------
  // Update stage S3
  // --------------------------------------------------------------------------
  logic [FIELD_BITS-1:0] update_index;
  logic                  update_forward;
  logic [FIELDS-1:0]     field_select;
  logic                  flag_old;
  logic [COUNT_BITS-1:0] excess_old;
  logic [COUNT_BITS-1:0] excess_next;
  logic                  update_drop;
  logic                  update_granted;
  logic [1:0]            refill_amount;
  logic [COUNT_BITS:0]   spill_sum;

  assign update_index   = update_flow[FIELD_BITS-1:0];
  assign update_forward = written_valid && (written_flow[FLOW_BITS-1:FIELD_BITS] == update_flow[FLOW_BITS-1:FIELD_BITS]);
  assign map_old        = update_forward ? written_map : update_map;
  assign flag_old       = (map_old != '0);
  assign excess_old     = (update_forward && (written_flow[FIELD_BITS-1:0] == update_index)) ? written_value : update_field;
  assign field_select   = FIELDS'(1) << update_index;

  // A request to the flow in this cycle drops a refill at write-back
  assign update_drop    = update_refill && (update_cancelled || (request_valid && (update_flow == request_flow)));
  assign update_granted = grant_valid && (update_flow == grant_flow);
  assign refill_amount  = (excess_old >= 8'd2) ? 2'd2 : excess_old[1:0];
  assign spill_sum      = {1'b0, excess_old} + {(COUNT_BITS-2)'(0), 2'(update_repeat + 2'd1), 1'b0};

  // Each spill of the entry follows the single-spill rule in turn: M + 2
  // up to 254, M + 1 from 253 and 254 with one overflow, nothing at 255
  // with two. That leaves 254 for a sum of 255 and 255 above it.
  always_comb begin
    overflow_count = 3'd0;
    if (update_refill) begin
      excess_next = excess_old - COUNT_BITS'(refill_amount);
    end else if (spill_sum <= (COUNT_BITS+1)'(EXCESS_FULL - 8'd1)) begin
      excess_next = spill_sum[COUNT_BITS-1:0];
    end else begin
      excess_next    = (spill_sum == (COUNT_BITS+1)'(EXCESS_FULL)) ? EXCESS_FULL - 8'd1 : EXCESS_FULL;
      overflow_count = 3'(spill_sum - {1'b0, excess_next});
    end
    if (!update_valid) begin
      overflow_count = 3'd0;
    end
  end

  // A row with its flag low is written whole, and a refill that finds M at
  // 0 writes nothing. So a whole-row write is a spill into a zero row, which
  // writes 2, 4 or 6, and bits 1 and 2 are the only bits of the other
  // fields to clear.
  assign write_enable  = update_valid && !update_drop && !(update_refill && (excess_old == '0));
  assign write_address = update_flow[FLOW_BITS-1:FIELD_BITS];

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      write_data[COUNT_BITS*f +: COUNT_BITS] = excess_next;
      write_data[COUNT_BITS*f + 1]           = excess_next[1] && (flag_old || field_select[f]);
      write_data[COUNT_BITS*f + 2]           = excess_next[2] && (flag_old || field_select[f]);
      write_mask[COUNT_BITS*f +: COUNT_BITS] = {COUNT_BITS{!flag_old || field_select[f]}};
    end
  end

  // After a spill the field is nonzero, after a refill only from M = 3
  assign map_next = (map_old & ~field_select) | (field_select & {FIELDS{!update_refill || (excess_old > 8'd2)}});

  assign refill_valid  = update_valid && update_refill && !update_drop && (excess_old != '0);
  assign refill_source = update_flow[FLOW_BITS-1:QUEUE_BITS];
  assign refill_queue  = update_flow[QUEUE_BITS-1:0];
  // L after the refill, with a grant of the flow in this cycle counted
  assign refill_count  = 2'(update_level && !update_granted) + refill_amount;

  // --------------------------------------------------------------------------
  // Forwarding stage S4
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    written_flow  <= update_flow;
    written_value <= excess_next;
    written_map   <= map_next;
  end

endmodule
