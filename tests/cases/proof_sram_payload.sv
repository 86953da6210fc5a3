// ============================================================================
// proof_sram_payload.sv : payload store stub for the release proof
// ============================================================================
// The arbiter reads no payload data, so the store is left out
module sram_payload (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);
  assign read_data = '0;
endmodule
