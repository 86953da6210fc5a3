// ============================================================================
// egress_port.sv : egress row buffer and valid/ready output stage
// ============================================================================
module egress_port
  import rob_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [QUEUE_BITS-1:0]        queue_base,
  input  logic                         read_valid,
  input  logic                         read_last,
  input  logic [LOCAL_QUEUE_BITS-1:0]  read_queue,
  input  logic                         read_error,
  input  logic [ROW_BITS-1:0]          read_data,
  output logic                         egress_space,
  output logic                         egr_valid,
  input  logic                         egr_ready,
  output logic                         egr_first,
  output logic                         egr_last,
  output logic                         egr_error,
  output logic [QUEUE_BITS-1:0]        egr_queue,
  output logic [BEAT_BITS-1:0]         egr_data,
  output logic [STATUS_BITS-1:0]       sts_crc_errors
);

  // Three rows cover the two reads in flight while the oldest row drains.
  localparam int ENTRIES = 3;

  logic                                        capture_valid;
  logic                                        capture_last;
  logic [LOCAL_QUEUE_BITS-1:0]                 capture_queue;
  logic                                        capture_error;

  logic [ROW_BITS-1:0]                         entry_data [ENTRIES];
  logic [ENTRIES-1:0]                          entry_last;
  logic [ENTRIES-1:0][LOCAL_QUEUE_BITS-1:0]    entry_queue;
  logic [ENTRIES-1:0]                          entry_error;
  logic [ENTRIES-1:0]                          entry_full;
  logic [ENTRIES-1:0]                          write_select;
  logic [ENTRIES-1:0]                          read_select;
  logic                                        read_high;
  logic [1:0]                                  reserved_rows;

  logic                                        head_full;
  logic [ROW_BITS-1:0]                         head_data;
  logic                                        head_last;
  logic [LOCAL_QUEUE_BITS-1:0]                 head_queue;
  logic                                        head_error;
  logic                                        output_load;
  logic                                        output_take;
  logic                                        row_pop;
  logic                                        output_clk;
  logic                                        error_event;

  // --------------------------------------------------------------------------
  // Row capture
  // --------------------------------------------------------------------------
  // Payload read data is valid in the cycle after the read and is taken
  // straight into a free row.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      capture_last  <= read_last;
      capture_queue <= read_queue;
      capture_error <= read_error;
    end
  end

  // Each row quarter has a clock gate of its own, so that a gated tree
  // stays within one pair of facing banks instead of spanning the slice.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic                  quarter_clk;
      logic [ROW_BITS/4-1:0] quarter_data;

      clock_gate u_quarter_gate (
        .clk         (core_clk),
        .enable      (capture_valid && write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter_data <= read_data[quarter*ROW_BITS/4 +: ROW_BITS/4];
      end

      assign entry_data[entry][quarter*ROW_BITS/4 +: ROW_BITS/4] = quarter_data;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (capture_valid && write_select[entry]) begin
        entry_last[entry]  <= capture_last;
        entry_queue[entry] <= capture_queue;
        entry_error[entry] <= capture_error;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row occupancy
  // --------------------------------------------------------------------------
  // A row is reserved from its read until its high beat enters the output
  // register, so a read is issued only while a row is free. The row
  // pointers are one-hot to keep the 512-bit select free of decode logic.
  always_comb begin
    head_full  = 1'b0;
    head_data  = '0;
    head_last  = 1'b0;
    head_queue = '0;
    head_error = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_select[entry]) begin
        head_full  = head_full | entry_full[entry];
        head_data  = head_data | entry_data[entry];
        head_last  = head_last | entry_last[entry];
        head_queue = head_queue | entry_queue[entry];
        head_error = head_error | entry_error[entry];
      end
    end
  end

  assign output_load  = !egr_valid || egr_ready;
  assign output_take  = output_load && head_full;
  assign row_pop      = output_take && read_high;
  assign egress_space = reserved_rows != 2'(ENTRIES);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_full    <= '0;
      write_select  <= ENTRIES'(1);
      read_select   <= ENTRIES'(1);
      read_high     <= 1'b0;
      reserved_rows <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (capture_valid && write_select[entry]) begin
          entry_full[entry] <= 1'b1;
        end else if (row_pop && read_select[entry]) begin
          entry_full[entry] <= 1'b0;
        end
      end
      if (capture_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (row_pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (output_take) begin
        read_high <= !read_high;
      end
      reserved_rows <= reserved_rows + 2'(read_valid) - 2'(row_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // egr_ready is used unregistered: it only enables the output register and
  // steps the row pointers, which keeps its path a few gates long.
  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_data <= read_high ? head_data[ROW_BITS-1:BEAT_BITS] : head_data[BEAT_BITS-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      egr_valid <= 1'b0;
      egr_first <= 1'b0;
      egr_last  <= 1'b0;
      egr_error <= 1'b0;
      egr_queue <= '0;
    end else begin
      if (output_load) begin
        egr_valid <= head_full;
      end
      if (output_take) begin
        egr_first <= !head_last && !read_high;
        egr_last  <= head_last && read_high;
        egr_error <= head_last && read_high && head_error;
        egr_queue <= queue_base + QUEUE_BITS'(head_queue);
      end
    end
  end

  // --------------------------------------------------------------------------
  // CRC error count
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_event <= 1'b0;
    end else begin
      error_event <= egr_valid && egr_ready && egr_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_crc_errors <= '0;
    end else if (error_event && sts_crc_errors != '1) begin
      sts_crc_errors <= sts_crc_errors + 1'b1;
    end
  end

endmodule
