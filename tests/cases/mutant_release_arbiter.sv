// ============================================================================
// mutant_release_arbiter.sv : release arbiter with read_last loaded on !pick_valid
// ============================================================================
module release_arbiter_mutant
  import rob_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        cfg_ready,
  input  logic                                        write_phase,
  input  logic [QUEUES_PER_SLICE-1:0][SLOT_BITS-1:0]  head_slot,
  input  logic [QUEUES_PER_SLICE-1:0]                 queue_nonempty,
  input  logic [QUEUES_PER_SLICE-1:0]                 credit_available,
  input  logic [SLOTS-1:0]                            slot_arrived,
  input  logic [SLOTS-1:0]                            slot_error,
  input  logic                                        egress_space,
  output logic                                        read_valid,
  output logic [SLOT_BITS:0]                          read_address,
  output logic                                        read_last,
  output logic [LOCAL_QUEUE_BITS-1:0]                 read_queue,
  output logic                                        read_error,
  output logic                                        pop_valid,
  output logic                                        release_valid,
  output logic [SLOT_BITS-1:0]                        release_slot,
  output logic                                        free_valid,
  output logic [SLOT_BITS-1:0]                        free_slot,
  output logic [LOCAL_QUEUE_BITS-1:0]                 free_queue
);

  localparam int QUEUE_COUNT = QUEUES_PER_SLICE;

  logic [QUEUE_COUNT-1:0]                 head_ready;
  logic [QUEUE_COUNT-1:0]                 priority_mask;
  logic                                   second_pending;

  logic                                   pick_enable;
  logic                                   pick_valid;
  logic                                   issue_second;
  logic [QUEUE_COUNT-1:0]                 preferred;
  logic [QUEUE_COUNT-1:0]                 pick_onehot;
  logic [QUEUE_COUNT-1:0]                 pick_above;
  logic [SLOT_BITS-1:0]                   picked_slot;
  logic [LOCAL_QUEUE_BITS-1:0]            picked_queue;

  // Lowest set bit, as a one-hot vector
  function automatic logic [QUEUE_COUNT-1:0] lowest_one(input logic [QUEUE_COUNT-1:0] value);
    logic [QUEUE_COUNT-1:0] result;
    for (int index = 0; index < QUEUE_COUNT; index++) begin
      result[index] = value[index] && !(|(value & QUEUE_COUNT'((64'd1 << index) - 64'd1)));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Head check
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_ready <= '0;
    end else begin
      for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
        head_ready[queue] <= queue_nonempty[queue]
                          && slot_arrived[head_slot[queue]]
                          && credit_available[queue];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------
  // A pick is made in a write cycle, so its first read falls in the next
  // cycle. Picks are at least four cycles apart, and by then the popped
  // queue's head, occupancy and credit are updated and checked again, so
  // the head check needs no mask for a pick in flight.
  assign pick_enable  = write_phase && !second_pending && egress_space && cfg_ready;
  assign pick_valid   = pick_enable && |head_ready;
  assign issue_second = write_phase && second_pending && egress_space;
  assign preferred    = head_ready & priority_mask;
  assign pick_onehot  = |preferred ? lowest_one(preferred) : lowest_one(head_ready);

  always_comb begin
    picked_slot  = '0;
    picked_queue = '0;
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      if (pick_onehot[queue]) begin
        picked_slot  = picked_slot | head_slot[queue];
        picked_queue = picked_queue | LOCAL_QUEUE_BITS'(queue);
      end
      pick_above[queue] = |(pick_onehot & QUEUE_COUNT'((64'd1 << queue) - 64'd1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      priority_mask  <= '0;
      second_pending <= 1'b0;
    end else begin
      if (pick_valid) begin
        priority_mask  <= pick_above;
        second_pending <= 1'b1;
      end else if (issue_second) begin
        second_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload reads
  // --------------------------------------------------------------------------
  // Read registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid || issue_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick_valid) begin
      read_address <= {picked_slot, 1'b0};
      read_queue   <= picked_queue;
    end else if (issue_second) begin
      read_address <= {read_address[SLOT_BITS:1], 1'b1};
    end
    if (!pick_valid || issue_second) begin
      read_last <= issue_second;
    end
    if (issue_second) begin
      read_error <= slot_error[read_address[SLOT_BITS:1]];
    end
  end

  assign pop_valid     = read_valid && !read_last;
  assign release_valid = read_valid && read_last;
  assign release_slot  = read_address[SLOT_BITS:1];

  // --------------------------------------------------------------------------
  // Slot free report
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_valid <= 1'b0;
      free_slot  <= '0;
      free_queue <= '0;
    end else begin
      free_valid <= release_valid;
      if (release_valid) begin
        free_slot  <= release_slot;
        free_queue <= read_queue;
      end
    end
  end

endmodule
