// ============================================================================
// xcheck_request_x.sv : unknown request valid after the block is ready
// ============================================================================
// Compiled as a second top beside rob_xcheck_tb. req_valid[1] is unknown
// from the tenth cycle after rob_ready rises, so the request counts and the
// grant that follows them must show up as unknown on gnt_valid.
module xcheck_request_x;

  initial begin
    wait (rob_xcheck_tb.rob_ready === 1'b1);
    repeat (10) @(negedge rob_xcheck_tb.core_clk);
    force rob_xcheck_tb.req_valid[1] = 1'bx;
  end

endmodule
