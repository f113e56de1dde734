// ============================================================================
// reset_sync.sv : reset synchronizer, assertion and release on the clock
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // No asynchronous clear here. An asynchronous assertion would reach the
  // synchronous-reset flops at different times and can tear a register write.
  logic meta;

  always_ff @(posedge clk) begin
    meta      <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
