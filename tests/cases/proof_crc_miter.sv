// ============================================================================
// proof_crc_miter.sv : CRC check against its remainder mutant
// ============================================================================
// The beats come through the real cell writer. Its slot state inputs and
// every pin are free, scan_en aside.
module crc_miter
  import rob_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_ready,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [SLOT_BITS-1:0]    in_slot,
  input  logic [BEAT_BITS-1:0]    in_data,
  input  logic [CRC_BITS-1:0]     in_crc,
  input  logic                    write_phase,
  input  logic [SLOTS-1:0]        slot_reserved,
  input  logic [SLOTS-1:0]        slot_arrived
);
  logic                    beat_valid;
  logic                    beat_first;
  logic [BEAT_BITS-1:0]    beat_data;
  logic [CRC_BITS-1:0]     beat_crc;
  logic                    write_valid;
  logic [SLOT_BITS:0]      write_address;
  logic [ROW_BITS-1:0]     write_data;
  logic                    arrive_valid;
  logic [SLOT_BITS-1:0]    arrive_slot;
  logic [STATUS_BITS-1:0]  sts_slot_discards;
  logic                    crc_error_a;
  logic                    crc_error_b;

  cell_writer u_cell_writer (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .scan_en (1'b0), .cfg_ready (cfg_ready),
    .in_valid (in_valid), .in_first (in_first), .in_slot (in_slot), .in_data (in_data), .in_crc (in_crc),
    .write_phase (write_phase), .slot_reserved (slot_reserved), .slot_arrived (slot_arrived),
    .beat_valid (beat_valid), .beat_first (beat_first), .beat_data (beat_data), .beat_crc (beat_crc),
    .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
    .arrive_valid (arrive_valid), .arrive_slot (arrive_slot), .sts_slot_discards (sts_slot_discards));

  crc32_check u_original (
    .core_clk (core_clk), .beat_valid (beat_valid), .beat_first (beat_first),
    .beat_data (beat_data), .beat_crc (beat_crc), .crc_error (crc_error_a));

  crc32_check_mutant u_mutant (
    .core_clk (core_clk), .beat_valid (beat_valid), .beat_first (beat_first),
    .beat_data (beat_data), .beat_crc (beat_crc), .crc_error (crc_error_b));

  // Reset in the first cycle, from any start state
  logic first_cycle = 1'b1;
  always_ff @(posedge core_clk) first_cycle <= 1'b0;
  always_comb if (first_cycle) assume (!core_rst_n);

  // slot_table takes crc_error only with arrive_valid
`ifdef UNGUARDED
  always_comb if (!first_cycle) assert (crc_error_a == crc_error_b);
`else
  always_comb if (!first_cycle && arrive_valid) assert (crc_error_a == crc_error_b);
`endif

  // Lemma for the induction: both copies hold the same remainder and CRC
  // while a cell is open and in its arrival cycle
  always_comb if (!first_cycle && (u_cell_writer.cell_open || arrive_valid)) begin
    assert (u_original.remainder == u_mutant.remainder);
    assert (u_original.expected == u_mutant.expected);
  end
endmodule
