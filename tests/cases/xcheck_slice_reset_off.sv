// ============================================================================
// xcheck_slice_reset_off.sv : slice 0 never sees the core reset
// ============================================================================
// Compiled as a second top beside rob_xcheck_tb. The reset pin of u_slice0
// is held high from time zero, so the slice's registers start unknown and
// egr_valid[0] must show as unknown once the check starts.
module xcheck_slice_reset_off;

  initial begin
    force rob_xcheck_tb.dut.u_slice0.core_rst_n = 1'b1;
  end

endmodule
