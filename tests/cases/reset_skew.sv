// ============================================================================
// reset_skew.sv : late core reset at the partitions' pins
// ============================================================================
module reset_skew;

  timeunit 1ns;
  timeprecision 1ps;

  real  skew_ns;
  logic late_rst_n;
  int   held;
  int   early;

  initial begin
    if (!$value$plusargs("skew_ns=%f", skew_ns)) begin
      skew_ns = 1.10;
    end
    held       = 0;
    early      = 0;
    late_rst_n = 1'b0;
    $display("reset skew %.3f ns from core_rst_sync_n to the partitions' core_rst_n", skew_ns);

    // The partitions take the top's distributed reset skew_ns late, as
    // through the layout's reset tree, while the top's own registers stay
    // on the net itself
    if (skew_ns > 0.0) begin
      force rob_tb.dut.u_scheduler.core_rst_n = late_rst_n;
      force rob_tb.dut.u_slice0.core_rst_n    = late_rst_n;
      force rob_tb.dut.u_slice1.core_rst_n    = late_rst_n;
      force rob_tb.dut.u_slice2.core_rst_n    = late_rst_n;
      force rob_tb.dut.u_slice3.core_rst_n    = late_rst_n;
    end
  end

  // Transport delay: a change is carried however soon another follows
  always @(rob_tb.dut.core_rst_sync_n) begin
    automatic logic value = rob_tb.dut.core_rst_sync_n;
    if (skew_ns > 0.0 && late_rst_n !== value) begin
      if (rob_tb.dut.u_scheduler.core_rst_n === value || rob_tb.dut.u_slice3.core_rst_n === value) begin
        early++;
      end else begin
        held++;
      end
    end
    fork
      begin
        #(skew_ns * 1ns);
        late_rst_n = value;
      end
    join_none
  end

  // The forces must have held the partitions' pins back at every change
  final begin
    if (skew_ns > 0.0 && (held < 2 || early > 0)) begin
      $display("BENCH FAIL reset skew not applied: %0d changes held back, %0d reached the partitions at once",
               held, early);
    end
  end

endmodule

bind rob_tb reset_skew u_reset_skew ();
