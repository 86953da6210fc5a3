// ============================================================================
// proof_icg.v : ASAP7 clock gate as a latch and an AND
// ============================================================================
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
