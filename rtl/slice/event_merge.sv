// ============================================================================
// event_merge.sv : two event sources onto one registered pulse
// ============================================================================

module event_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic first,
  input  logic second,
  output logic pulse
);

  // A second event in the same cycle is held back and pulsed in the next
  // free cycle, so the counter in the top still sees every event. The
  // backlog grows only in cycles with two events, and each such cycle of the
  // CRC events takes one held copy while its plane's head is dropped, so it
  // stays below the 64 tags plus the pipeline's copies. Seven bits hold it
  // without saturation.
  logic [6:0] pending;
  logic [7:0] total;

  assign total = 8'(first) + 8'(second) + 8'(pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse   <= 1'b0;
      pending <= 7'd0;
    end else begin
      pulse   <= (total != 8'd0);
      pending <= 7'(total - 8'(total != 8'd0));
    end
  end

endmodule
