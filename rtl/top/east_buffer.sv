// ============================================================================
// east_buffer.sv : two-entry voted output buffer of one channel
// ============================================================================

module east_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,

  input  logic         slice_valid,
  input  logic [175:0] slice_flit,
  output logic         slice_room,

  output logic         voted_valid,
  output logic [175:0] voted_flit,
  input  logic         voted_ready
);

  // ==========================================================================
  // Entry control
  // ==========================================================================

  // slice_room marks the second entry free. While it is set the buffer can
  // take a flit whatever voted_ready does in the same cycle.
  logic output_free;
  logic spill;

  assign output_free = !voted_valid || voted_ready;
  assign spill       = slice_valid && slice_room && !output_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      voted_valid <= 1'b0;
      slice_room  <= 1'b1;
    end else if (output_free) begin
      voted_valid <= slice_valid || !slice_room;
      slice_room  <= 1'b1;
    end else if (spill) begin
      slice_room  <= 1'b0;
    end
  end

  // ==========================================================================
  // Output entry
  // ==========================================================================

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  logic [175:0] spill_flit;

  always_ff @(posedge output_clk)
    voted_flit <= slice_room ? slice_flit : spill_flit;

  // ==========================================================================
  // Spill entry
  // ==========================================================================

  logic spill_clk;

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill),
    .test_enable (scan_enable),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk)
    spill_flit <= slice_flit;

endmodule
