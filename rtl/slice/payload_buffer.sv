// ============================================================================
// payload_buffer.sv : payload store with write and read phases
// ============================================================================
module payload_buffer
  import rob_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic                  write_phase,
  input  logic                  write_valid,
  input  logic [SLOT_BITS:0]    write_address,
  input  logic [ROW_BITS-1:0]   write_data,
  input  logic                  read_valid,
  input  logic [SLOT_BITS:0]    read_address,
  output logic [ROW_BITS-1:0]   read_data
);

  logic                 macro_enable;
  logic [SLOT_BITS:0]   macro_address;
  logic [ROW_BITS-1:0]  bank_write_data;
  logic [ROW_BITS-1:0]  bank_read_data;

  // Phase bit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // Port select by phase
  assign macro_enable  = write_phase ? write_valid : read_valid;
  assign macro_address = write_phase ? write_address : read_address;

  // Bank order
  // Banks 0 and 1 hold the low quarter of each beat and banks 2 and 3 the
  // high quarter, so that each egress and ingress bit stays with one pair
  // of facing banks and never crosses the slice.
  assign bank_write_data = {write_data[511:384], write_data[255:128],
                            write_data[383:256], write_data[127:0]};
  assign read_data       = {bank_read_data[511:384], bank_read_data[255:128],
                            bank_read_data[383:256], bank_read_data[127:0]};

  sram_payload u_sram (
    .clk        (core_clk),
    .enable     (macro_enable),
    .write      (write_phase),
    .address    (macro_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

endmodule
