// ============================================================================
// cell_crossbar.sv : link-group input registers and slice select
// ============================================================================
module cell_crossbar
  import rob_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    scan_en,
  input  logic                                    ready,

  input  logic [LINK_GROUPS-1:0]                  cell_valid,
  input  logic [LINK_GROUPS-1:0]                  cell_first,
  input  logic [LINK_GROUPS*GLOBAL_SLOT_BITS-1:0] cell_slot,
  input  logic [LINK_GROUPS*BEAT_BITS-1:0]        cell_data,
  input  logic [LINK_GROUPS*CRC_BITS-1:0]         cell_crc,

  output logic [SLICES-1:0]                       in_valid,
  output logic [SLICES-1:0]                       in_first,
  output logic [SLICES*SLOT_BITS-1:0]             in_slot,
  output logic [SLICES*BEAT_BITS-1:0]             in_data,
  output logic [SLICES*CRC_BITS-1:0]              in_crc,

  output logic [STATUS_BITS-1:0]                  ingress_collisions
);

  // Count of beats lost in one cycle, up to LINK_GROUPS
  localparam int LOST_BITS = 3;

  // --------------------------------------------------------------------------
  // Link-group input registers
  // --------------------------------------------------------------------------
  logic [LINK_GROUPS-1:0]      group_valid;
  logic [LINK_GROUPS-1:0]      group_first;
  logic [SLICE_BITS-1:0]       group_slice [LINK_GROUPS];
  logic [SLOT_BITS-1:0]        group_slot [LINK_GROUPS];
  logic [BEAT_BITS-1:0]        group_data [LINK_GROUPS];
  logic [CRC_BITS-1:0]         group_crc  [LINK_GROUPS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= cell_valid & {LINK_GROUPS{ready}};
    end
  end

  for (genvar group = 0; group < LINK_GROUPS; group++) begin : g_group
    logic                        beat_clk;
    logic                        beat_first;
    logic [GLOBAL_SLOT_BITS-1:0] beat_slot;
    logic [BEAT_BITS-1:0]        beat_data;
    logic [CRC_BITS-1:0]         beat_crc;

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (cell_valid[group]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_first <= cell_first[group];
      beat_slot  <= cell_slot[group*GLOBAL_SLOT_BITS +: GLOBAL_SLOT_BITS];
      beat_data  <= cell_data[group*BEAT_BITS +: BEAT_BITS];
      beat_crc   <= cell_crc[group*CRC_BITS +: CRC_BITS];
    end

    assign group_first[group] = beat_first;
    assign group_slice[group] = beat_slot[SLOT_BITS +: SLICE_BITS];
    assign group_slot[group]  = beat_slot[SLOT_BITS-1:0];
    assign group_data[group]  = beat_data;
    assign group_crc[group]   = beat_crc;
  end

  // --------------------------------------------------------------------------
  // Slice select, lowest link group wins
  // --------------------------------------------------------------------------
  logic [LINK_GROUPS-1:0] slice_lost [SLICES];
  logic [LINK_GROUPS-1:0] lost;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [LINK_GROUPS-1:0] hit;
    logic [LINK_GROUPS-1:0] pick;
    logic                   first;
    logic [SLOT_BITS-1:0]   slot;
    logic [BEAT_BITS-1:0]   data;
    logic [CRC_BITS-1:0]    crc;

    for (genvar group = 0; group < LINK_GROUPS; group++) begin : g_hit
      assign hit[group] = group_valid[group] && group_slice[group] == SLICE_BITS'(slice);
    end

    // Lowest set bit
    assign pick              = hit & (~hit + 1'b1);
    assign slice_lost[slice] = hit & ~pick;

    // One-hot AND-OR select
    always_comb begin
      first = 1'b0;
      slot  = '0;
      data  = '0;
      crc   = '0;
      for (int group = 0; group < LINK_GROUPS; group++) begin
        first = first | (group_first[group] & pick[group]);
        slot  = slot | (group_slot[group] & {SLOT_BITS{pick[group]}});
        data  = data | (group_data[group] & {BEAT_BITS{pick[group]}});
        crc   = crc | (group_crc[group] & {CRC_BITS{pick[group]}});
      end
    end

    assign in_valid[slice]                       = |hit;
    assign in_first[slice]                       = first;
    assign in_slot[slice*SLOT_BITS +: SLOT_BITS] = slot;
    assign in_data[slice*BEAT_BITS +: BEAT_BITS] = data;
    assign in_crc[slice*CRC_BITS +: CRC_BITS]    = crc;
  end

  always_comb begin
    lost = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      lost = lost | slice_lost[slice];
    end
  end

  // --------------------------------------------------------------------------
  // INGRESS_COLLISIONS
  // --------------------------------------------------------------------------
  logic [LINK_GROUPS-1:0]   lost_beats;
  logic [LOST_BITS-1:0]     lost_sum;
  logic [LOST_BITS-1:0]     lost_count;
  logic [STATUS_BITS:0]     collision_sum;

  always_comb begin
    lost_sum = '0;
    for (int group = 0; group < LINK_GROUPS; group++) begin
      lost_sum = lost_sum + LOST_BITS'(lost_beats[group]);
    end
  end

  // Flags, then count, then add, so that no long band wire meets the adder
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost_beats <= '0;
      lost_count <= '0;
    end else begin
      lost_beats <= lost;
      lost_count <= lost_sum;
    end
  end

  assign collision_sum = {1'b0, ingress_collisions} + (STATUS_BITS + 1)'(lost_count);

  // Saturating count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ingress_collisions <= '0;
    end else if (collision_sum[STATUS_BITS]) begin
      ingress_collisions <= '1;
    end else begin
      ingress_collisions <= collision_sum[STATUS_BITS-1:0];
    end
  end

endmodule
