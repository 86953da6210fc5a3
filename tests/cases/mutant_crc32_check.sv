// ============================================================================
// mutant_crc32_check.sv : CRC check with the remainder loaded in every cycle
// ============================================================================
module crc32_check_mutant
  import rob_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [CRC_BITS-1:0]   beat_crc,
  output logic                  crc_error
);

  // Reflected IEEE 802.3 polynomial and start value
  localparam logic [CRC_BITS-1:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [CRC_BITS-1:0] START      = 32'hFFFF_FFFF;

  // One shift with zero input
  function automatic logic [CRC_BITS-1:0] advance(input logic [CRC_BITS-1:0] value);
    return (value >> 1) ^ ({CRC_BITS{value[0]}} & POLYNOMIAL);
  endfunction

  // Data taps
  // Beat bit j enters at bit time j, so it adds POLYNOMIAL advanced by
  // 255 - j bit times to the remainder. The tap sets are flat vectors with
  // one row per remainder bit, because Icarus takes no packed array
  // parameters.
  function automatic logic [CRC_BITS*BEAT_BITS-1:0] data_taps();
    logic [CRC_BITS*BEAT_BITS-1:0] taps;
    logic [CRC_BITS-1:0]           column;
    column = POLYNOMIAL;
    for (int index = BEAT_BITS - 1; index >= 0; index--) begin
      for (int row = 0; row < CRC_BITS; row++) begin
        taps[row*BEAT_BITS+index] = column[row];
      end
      column = advance(column);
    end
    return taps;
  endfunction

  // Remainder taps
  function automatic logic [CRC_BITS*CRC_BITS-1:0] remainder_taps();
    logic [CRC_BITS*CRC_BITS-1:0] taps;
    logic [CRC_BITS-1:0]          column;
    for (int index = 0; index < CRC_BITS; index++) begin
      column = CRC_BITS'(1) << index;
      for (int step = 0; step < BEAT_BITS; step++) begin
        column = advance(column);
      end
      for (int row = 0; row < CRC_BITS; row++) begin
        taps[row*CRC_BITS+index] = column[row];
      end
    end
    return taps;
  endfunction

  function automatic logic [CRC_BITS-1:0] start_term();
    logic [CRC_BITS-1:0] value;
    value = START;
    for (int step = 0; step < BEAT_BITS; step++) begin
      value = advance(value);
    end
    return value;
  endfunction

  localparam logic [CRC_BITS*BEAT_BITS-1:0] DATA_TAPS      = data_taps();
  localparam logic [CRC_BITS*CRC_BITS-1:0]  REMAINDER_TAPS = remainder_taps();
  localparam logic [CRC_BITS-1:0]           START_TERM     = start_term();

  logic [CRC_BITS-1:0] data_term;
  logic [CRC_BITS-1:0] remainder_term;
  logic [CRC_BITS-1:0] remainder;
  logic [CRC_BITS-1:0] expected;

  // Parity trees
  // Each remainder bit is one XOR tree over the beat, and the remainder
  // term joins at the root, so beat_first stays out of the deep part.
  always_comb begin
    for (int row = 0; row < CRC_BITS; row++) begin
      data_term[row]      = ^(beat_data & DATA_TAPS[row*BEAT_BITS +: BEAT_BITS]);
      remainder_term[row] = ^(remainder & REMAINDER_TAPS[row*CRC_BITS +: CRC_BITS]);
    end
  end

  // Accumulate
  // The remainder takes every valid beat. A beat that the writer discards
  // also breaks the cell in progress, so it only spoils a cell that is not
  // written.
  always_ff @(posedge core_clk) begin
    if (1'b1) begin
      remainder <= data_term ^ (beat_first ? START_TERM : remainder_term);
      expected  <= beat_crc;
    end
  end

  // Check after beat 3
  assign crc_error = (~remainder) != expected;

endmodule
