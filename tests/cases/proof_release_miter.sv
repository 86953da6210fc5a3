// ============================================================================
// proof_release_miter.sv : release arbiter against its read_last mutant
// ============================================================================
// The write phase comes from the real payload buffer. Every other input of
// the arbiter is free.
module release_miter
  import rob_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        cfg_ready,
  input  logic [QUEUES_PER_SLICE-1:0][SLOT_BITS-1:0]  head_slot,
  input  logic [QUEUES_PER_SLICE-1:0]                 queue_nonempty,
  input  logic [QUEUES_PER_SLICE-1:0]                 credit_available,
  input  logic [SLOTS-1:0]                            slot_arrived,
  input  logic [SLOTS-1:0]                            slot_error,
  input  logic                                        egress_space,
  input  logic                                        write_valid,
  input  logic [SLOT_BITS:0]                          write_address,
  input  logic [ROW_BITS-1:0]                         write_data
);
  logic write_phase;
  logic [ROW_BITS-1:0] read_data;
  logic read_valid_a, read_last_a, read_error_a, pop_valid_a, release_valid_a, free_valid_a;
  logic read_valid_b, read_last_b, read_error_b, pop_valid_b, release_valid_b, free_valid_b;
  logic [SLOT_BITS:0] read_address_a, read_address_b;
  logic [LOCAL_QUEUE_BITS-1:0] read_queue_a, read_queue_b, free_queue_a, free_queue_b;
  logic [SLOT_BITS-1:0] release_slot_a, release_slot_b, free_slot_a, free_slot_b;

  payload_buffer u_payload_buffer (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .write_phase (write_phase),
    .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
    .read_valid (read_valid_a), .read_address (read_address_a), .read_data (read_data));

  release_arbiter u_original (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .cfg_ready (cfg_ready), .write_phase (write_phase),
    .head_slot (head_slot), .queue_nonempty (queue_nonempty), .credit_available (credit_available),
    .slot_arrived (slot_arrived), .slot_error (slot_error), .egress_space (egress_space),
    .read_valid (read_valid_a), .read_address (read_address_a), .read_last (read_last_a),
    .read_queue (read_queue_a), .read_error (read_error_a), .pop_valid (pop_valid_a),
    .release_valid (release_valid_a), .release_slot (release_slot_a), .free_valid (free_valid_a),
    .free_slot (free_slot_a), .free_queue (free_queue_a));

  release_arbiter_mutant u_mutant (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .cfg_ready (cfg_ready), .write_phase (write_phase),
    .head_slot (head_slot), .queue_nonempty (queue_nonempty), .credit_available (credit_available),
    .slot_arrived (slot_arrived), .slot_error (slot_error), .egress_space (egress_space),
    .read_valid (read_valid_b), .read_address (read_address_b), .read_last (read_last_b),
    .read_queue (read_queue_b), .read_error (read_error_b), .pop_valid (pop_valid_b),
    .release_valid (release_valid_b), .release_slot (release_slot_b), .free_valid (free_valid_b),
    .free_slot (free_slot_b), .free_queue (free_queue_b));

  // Reset in the first cycle, from any start state
  logic first_cycle = 1'b1;
  always_ff @(posedge core_clk) first_cycle <= 1'b0;
  always_comb if (first_cycle) begin
    assume (!core_rst_n);
    // Both copies start from the same state
    assume (u_original.head_ready == u_mutant.head_ready);
    assume (u_original.priority_mask == u_mutant.priority_mask);
    assume (u_original.second_pending == u_mutant.second_pending);
    assume (read_valid_a == read_valid_b && free_valid_a == free_valid_b);
    assume (free_slot_a == free_slot_b && free_queue_a == free_queue_b);
    assume (read_address_a == read_address_b && read_queue_a == read_queue_b);
    assume (read_last_a == read_last_b && read_error_a == read_error_b);
  end

  // Every output that the slice reads; read_last only with read_valid, as
  // in egress_port
  always_comb if (!first_cycle) begin
    assert (read_valid_a == read_valid_b);
`ifdef UNGUARDED
    assert (read_last_a == read_last_b);
`else
    assert (!read_valid_a || read_last_a == read_last_b);
`endif
    assert (read_address_a == read_address_b);
    assert (read_queue_a == read_queue_b);
    assert (read_error_a == read_error_b);
    assert (pop_valid_a == pop_valid_b);
    assert (release_valid_a == release_valid_b);
    assert (release_slot_a == release_slot_b);
    assert (free_valid_a == free_valid_b);
    assert (free_slot_a == free_slot_b);
    assert (free_queue_a == free_queue_b);

    // Lemmas for the induction: the state is the same in both copies, and
    // the mutant holds read_last at 0 in a cycle with a pick
    assert (u_original.head_ready == u_mutant.head_ready);
    assert (u_original.priority_mask == u_mutant.priority_mask);
    assert (u_original.second_pending == u_mutant.second_pending);
    assert (!u_mutant.pick_valid || !read_last_b);
  end
endmodule
