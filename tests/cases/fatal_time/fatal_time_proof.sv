// ============================================================================
// fatal_time_proof.sv : formal check of the FATAL_TIME load rule
// ============================================================================

// Interface specification, sections 7, 9.3 and 11, at fence_control's pins.
// A slice pulses event_divergence in cycle t; its link registers the pulse,
// so it is at this module's input in cycle t + 1, reaches the fault state in
// cycle t + 2 and is loaded at the edge that ends cycle t + 2.
// The timestamp is a free input, so every bit of it can be loaded.

module fatal_time_proof (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [3:0]  event_divergence,
  input  logic [3:0]  event_owed_full_a,
  input  logic [3:0]  event_owed_full_b,
  input  logic [31:0] late_a_count,
  input  logic [31:0] late_b_count,
  input  logic [31:0] crc_a_count,
  input  logic [31:0] crc_b_count,
  input  logic [15:0] late_threshold,
  input  logic [15:0] crc_threshold,

  input  logic        command_release_a,
  input  logic        command_release_b,
  input  logic        command_fence_a,
  input  logic        command_fence_b,
  input  logic        command_clear_faults,
  input  logic [31:0] timestamp
);

  logic        fault_fatal;
  logic [31:0] fatal_time;

  fence_control u_fence_control (
    .clk                  (clk),
    .reset_n              (reset_n),
    .event_divergence     (event_divergence),
    .event_owed_full_a    (event_owed_full_a),
    .event_owed_full_b    (event_owed_full_b),
    .late_a_count         (late_a_count),
    .late_b_count         (late_b_count),
    .crc_a_count          (crc_a_count),
    .crc_b_count          (crc_b_count),
    .late_threshold       (late_threshold),
    .crc_threshold        (crc_threshold),
    .command_release_a    (command_release_a),
    .command_release_b    (command_release_b),
    .command_fence_a      (command_fence_a),
    .command_fence_b      (command_fence_b),
    .command_clear_faults (command_clear_faults),
    .timestamp            (timestamp),
    .fence_a              (),
    .fence_b              (),
    .fault_fatal          (fault_fatal),
    .fault_late           (),
    .fault_crc            (),
    .fault_owed           (),
    .fence_a_next         (),
    .fence_b_next         (),
    .fault_fatal_next     (),
    .fault_late_next      (),
    .fault_crc_next       (),
    .fault_owed_next      (),
    .fatal_time           (fatal_time)
  );

  // ==========================================================================
  // Model of the rule
  // ==========================================================================

  // Registers start unknown, so checks begin after the first core reset
  logic        reset_seen = 1'b0;
  logic        divergence_at_fault_state;
  logic        fault_state;
  logic [31:0] expected_fatal_time;

  // Cycle t + 2: a divergence loads when the fault is clear or a clear acts
  logic        load_expected;

  assign load_expected = divergence_at_fault_state && (!fault_state || command_clear_faults);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen                <= 1'b1;
      divergence_at_fault_state <= 1'b0;
      fault_state               <= 1'b0;
      expected_fatal_time       <= 32'd0;
    end else begin
      divergence_at_fault_state <= |event_divergence;
      // Sticky fault; the divergence wins over a clear in the same cycle
      fault_state               <= divergence_at_fault_state || (fault_state && !command_clear_faults);
      if (load_expected)
        expected_fatal_time     <= timestamp;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_comb begin
    if (!reset_seen)
      assume (!reset_n);
    else begin
      assert (fault_fatal == fault_state);
      assert (fatal_time == expected_fatal_time);
    end
  end

endmodule
