// ============================================================================
// rob_xcheck_tb.sv : four-state check of rob_top's outputs after reset
// ============================================================================
`timescale 1ns/1ps

module rob_xcheck_tb;
  import rob_pkg::*;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int  RESET_CYCLES   = 32;
  localparam int  CHECK_CYCLES   = 800;
  localparam int  REQUESTS       = 48;
  localparam int  CELL_DELAY     = 10;
  localparam int  OUTPUTS        = 12;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // Every input except the clocks, the resets and scan_en starts unknown.
  // scan_en is a static test pin, low in the functional mode, and scan_in
  // stays unknown throughout because only shift reads it.
  logic                                    core_clk   = 1'b0;
  logic                                    core_rst_n = 1'b0;
  logic                                    ring_clk   = 1'b0;
  logic                                    ring_rst_n = 1'b0;
  logic [LINK_GROUPS-1:0]                  cell_valid = 'x;
  logic [LINK_GROUPS-1:0]                  cell_first = 'x;
  logic [LINK_GROUPS*GLOBAL_SLOT_BITS-1:0] cell_slot  = 'x;
  logic [LINK_GROUPS*BEAT_BITS-1:0]        cell_data  = 'x;
  logic [LINK_GROUPS*CRC_BITS-1:0]         cell_crc   = 'x;
  logic [PORTS-1:0]                        req_valid  = 'x;
  logic [PORTS*PORT_SOURCE_BITS-1:0]       req_source = 'x;
  logic [PORTS*QUEUE_BITS-1:0]             req_queue  = 'x;
  logic [SLICES-1:0]                       egr_ready  = 'x;
  logic [SLICES-1:0]                       crd_valid  = 'x;
  logic [SLICES*LOCAL_QUEUE_BITS-1:0]      crd_queue  = 'x;
  logic                                    ring_in_valid = 'x;
  logic [RING_BITS-1:0]                    ring_in_data  = 'x;
  logic                                    scan_en = 1'b0;
  logic [SCAN_CHAINS+TOP_SCAN_CHAINS-1:0]  scan_in = 'x;

  logic                                    gnt_valid;
  logic [SOURCE_BITS-1:0]                  gnt_source;
  logic [QUEUE_BITS-1:0]                   gnt_queue;
  logic [GLOBAL_SLOT_BITS-1:0]             gnt_slot;
  logic                                    rob_ready;
  logic [SLICES-1:0]                       egr_valid;
  logic [SLICES-1:0]                       egr_first;
  logic [SLICES-1:0]                       egr_last;
  logic [SLICES-1:0]                       egr_error;
  logic [SLICES*QUEUE_BITS-1:0]            egr_queue;
  logic [SLICES*BEAT_BITS-1:0]             egr_data;
  logic                                    ring_out_valid;
  logic [RING_BITS-1:0]                    ring_out_data;
  logic [SCAN_CHAINS+TOP_SCAN_CHAINS-1:0]  scan_out;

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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  string names [OUTPUTS] = '{
    "rob_ready", "gnt_valid", "egr_valid", "ring_out_valid", "scan_out",
    "gnt_source, gnt_queue, gnt_slot (gnt_valid high)",
    "egr_first (egr_valid high)", "egr_last (egr_valid high)",
    "egr_error (egr_valid high)", "egr_queue (egr_valid high)",
    "egr_data (egr_valid high)", "ring_out_data (ring_out_valid high)"
  };
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int reported;
  bit released;
  int ring_flits;
  logic [RING_BITS-1:0] ring_headers [3] = '{16'h4000, 16'h4010, 16'h4f00};

  // Reduction XOR rather than $isunknown, which Icarus gets wrong on some
  // indexed part-selects
  function automatic bit is_known(logic [BEAT_BITS-1:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic check(int index, logic known, string detail);
    samples[index]++;
    if (!known) begin
      unknown[index]++;
      if (reported < 20) begin
        $display("XCHECK X at %0.3f ns: %s %s", $realtime, names[index], detail);
        reported++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core domain: reset, idle inputs, traffic and checks
  // --------------------------------------------------------------------------
  int cycle;
  int ready_cycle = -1;
  int requests_sent;
  int grants;
  int egress_beats;
  int credit_rounds;
  int total_unknown;
  int beat;
  logic [GLOBAL_SLOT_BITS-1:0] slot_queue [$];
  int                          due_queue [$];
  logic [GLOBAL_SLOT_BITS-1:0] cell_slot_now;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    reported = 0;
    released = 0;
    beat = -1;

    repeat (RESET_CYCLES - 2) @(negedge core_clk);

    // Idle values two cycles ahead of the release. Qualified fields stay
    // unknown while their valid is low.
    cell_valid = '0;
    req_valid  = '0;
    crd_valid  = '0;
    egr_ready  = '1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);

      // Checks on the outputs of the cycle that ends here
      check(0, is_known(rob_ready), "");
      check(1, is_known(gnt_valid), "");
      check(4, is_known(scan_out), $sformatf("= %b", scan_out));
      for (int slice = 0; slice < SLICES; slice++) begin
        check(2, is_known(egr_valid[slice]), $sformatf("[%0d]", slice));
        if (egr_valid[slice] === 1'b1) begin
          check(6, is_known(egr_first[slice]), $sformatf("[%0d]", slice));
          check(7, is_known(egr_last[slice]), $sformatf("[%0d]", slice));
          check(8, is_known(egr_error[slice]), $sformatf("[%0d]", slice));
          check(9, is_known(egr_queue[slice*QUEUE_BITS +: QUEUE_BITS]), $sformatf("[%0d]", slice));
          check(10, is_known(egr_data[slice*BEAT_BITS +: BEAT_BITS]), $sformatf("[%0d]", slice));
          if (egr_ready[slice] === 1'b1) begin
            egress_beats++;
          end
        end
      end
      if (gnt_valid === 1'b1) begin
        check(5, is_known({gnt_source, gnt_queue, gnt_slot}), "");
        grants++;
        if (is_known(gnt_slot)) begin
          slot_queue.push_back(gnt_slot);
          due_queue.push_back(cycle + CELL_DELAY);
        end
      end
      if (rob_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end

      // Inputs for the next cycle, only while rob_ready is high
      req_valid = '0;
      crd_valid = '0;
      cell_valid = '0;
      cell_first = 'x;
      cell_slot  = 'x;
      cell_data  = 'x;
      cell_crc   = 'x;
      if (rob_ready !== 1'b1) begin
        continue;
      end

      // One credit per slice per cycle, 16 for each local queue
      if (credit_rounds < 16 * QUEUES_PER_SLICE) begin
        crd_valid = '1;
        for (int slice = 0; slice < SLICES; slice++) begin
          crd_queue[slice*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS] = LOCAL_QUEUE_BITS'(credit_rounds % QUEUES_PER_SLICE);
        end
        credit_rounds++;
      end

      // A request every fourth cycle on port 0, each to another queue
      if (requests_sent < REQUESTS && cycle % 4 == 0) begin
        req_valid[0] = 1'b1;
        req_source[0 +: PORT_SOURCE_BITS] = PORT_SOURCE_BITS'(requests_sent % SOURCES_PER_PORT);
        req_queue[0 +: QUEUE_BITS] = QUEUE_BITS'((requests_sent * 5) % QUEUES);
        requests_sent++;
      end

      // Cells on link group 0, one at a time, CELL_DELAY cycles after grant
      if (beat < 0 && due_queue.size() > 0 && due_queue[0] <= cycle) begin
        cell_slot_now = slot_queue.pop_front();
        void'(due_queue.pop_front());
        beat = 0;
      end
      if (beat >= 0) begin
        cell_valid[0] = 1'b1;
        cell_first[0] = (beat == 0);
        cell_slot[0 +: GLOBAL_SLOT_BITS] = cell_slot_now;
        for (int word = 0; word < BEAT_BITS / 32; word++) begin
          cell_data[word*32 +: 32] = $urandom;
        end
        cell_crc[0 +: CRC_BITS] = $urandom;
        beat = (beat == BEATS_PER_CELL - 1) ? -1 : beat + 1;
      end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    total_unknown = 0;
    $display("Output                                              Samples  Unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-50s  %7d  %7d", names[index], samples[index], unknown[index]);
      total_unknown += unknown[index];
    end
    $display("rob_ready rose %0d cycles after release, %0d requests, %0d grants, %0d egress beats, %0d ring flits out",
             ready_cycle, requests_sent, grants, egress_beats, ring_flits);
    if (total_unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown samples", total_unknown);
    end else if (ready_cycle < 0) begin
      $display("XCHECK FAIL: rob_ready never rose");
    end else if (grants == 0 || egress_beats == 0 || ring_flits == 0) begin
      $display("XCHECK FAIL: no grant, egress beat or ring flit, so qualified fields went unchecked");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES / 4) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    fork
      forever begin
        @(negedge ring_clk);
        if (released) begin
          check(3, is_known(ring_out_valid), "");
          if (ring_out_valid === 1'b1) begin
            check(11, is_known(ring_out_data), "");
            ring_flits++;
          end
        end
      end
    join_none

    // Reads of QUIET_TIME, a status register and an address on no node. The
    // data flit is zero, because a frame that no node claims passes it on.
    repeat (40) @(negedge ring_clk);
    foreach (ring_headers[frame]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_headers[frame];
      @(negedge ring_clk);
      ring_in_data  = '0;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (2) @(negedge ring_clk);
    end
  end

endmodule
