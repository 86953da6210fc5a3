// ============================================================================
// reset_sync.sv : reset synchronizer with synchronous assertion
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_en,
  input  logic scan_rst_n,
  output logic sync_rst_n
);

  // Pin capture
  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
      third_stage  <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
      third_stage  <= second_stage;
    end
  end

  // The captured reset falls between edges, so two plain stages assert it
  // on an edge before it is distributed. Every register then enters and
  // leaves reset on the same edges, at least two of them for any pulse.
  logic assert_stage;
  logic release_stage;

  always_ff @(posedge clk) begin
    assert_stage  <= third_stage;
    release_stage <= assert_stage;
  end

  // Reset follows the pin during shift, so chains are not cleared mid-load
  assign sync_rst_n = scan_en ? scan_rst_n : release_stage;

endmodule
