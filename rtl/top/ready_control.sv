// ============================================================================
// ready_control.sv : block ready and not-ready discard count
// ============================================================================
module ready_control
  import rob_pkg::*;
#(
  parameter int NODES = SLICES + 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [NODES-1:0]       settings_loaded,
  input  logic [RING_BITS-1:0]   quiet_time,

  input  logic [PORTS-1:0]       req_valid,
  input  logic [LINK_GROUPS-1:0] cell_valid,

  output logic                   rob_ready,
  output logic [STATUS_BITS-1:0] not_ready_discards
);

  localparam int ARRIVALS = PORTS + LINK_GROUPS;

  // Count of arrivals in one cycle, up to ARRIVALS
  localparam int ARRIVAL_BITS = 3;

  // Edges from the reset pin's release to the synchronized release, less
  // the flag and count registers
  localparam int RELEASE_EDGES = 3;

  // --------------------------------------------------------------------------
  // Quiet time
  // --------------------------------------------------------------------------
  logic                 all_loaded;
  logic                 quiet_over;
  logic [RING_BITS-1:0] quiet_count;

  // The loaded flags and QUIET_TIME come from nodes along the band, so each
  // step has its own register.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      all_loaded  <= 1'b0;
      quiet_over  <= 1'b0;
      quiet_count <= '0;
      rob_ready   <= 1'b0;
    end else begin
      all_loaded <= &settings_loaded;
      quiet_over <= quiet_over || (all_loaded && quiet_count >= quiet_time);
      rob_ready  <= quiet_over;
      if (all_loaded && !quiet_over) begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // NOT_READY_DISCARDS
  // --------------------------------------------------------------------------
  logic [ARRIVALS-1:0]     dropped;
  logic [ARRIVAL_BITS-1:0] dropped_sum;
  logic [ARRIVAL_BITS-1:0] dropped_delay [RELEASE_EDGES];
  logic [ARRIVAL_BITS-1:0] dropped_count;
  logic [STATUS_BITS:0]    discard_sum;

  // The flags and their delay have no reset. The count is held clear until
  // the synchronized reset releases, five edges after the pin, and the
  // delay brings arrivals from every edge after the pin to the count
  // after that release. Arrivals from before the pin rose reach the count
  // while it is still held clear.
  always_ff @(posedge core_clk) begin
    dropped <= {req_valid, cell_valid} & {ARRIVALS{!rob_ready}};
  end

  always_comb begin
    dropped_sum = '0;
    for (int arrival = 0; arrival < ARRIVALS; arrival++) begin
      dropped_sum = dropped_sum + ARRIVAL_BITS'(dropped[arrival]);
    end
  end

  always_ff @(posedge core_clk) begin
    dropped_delay[0] <= dropped_sum;
    for (int stage = 1; stage < RELEASE_EDGES; stage++) begin
      dropped_delay[stage] <= dropped_delay[stage-1];
    end
    dropped_count <= dropped_delay[RELEASE_EDGES-1];
  end

  assign discard_sum = {1'b0, not_ready_discards} + (STATUS_BITS + 1)'(dropped_count);

  // Saturating count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      not_ready_discards <= '0;
    end else if (discard_sum[STATUS_BITS]) begin
      not_ready_discards <= '1;
    end else begin
      not_ready_discards <= discard_sum[STATUS_BITS-1:0];
    end
  end

endmodule
