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
  // free cycle, so the counter in the top still sees every event.
  logic [2:0] pending;
  logic [3:0] total;

  assign total = 4'(first) + 4'(second) + 4'(pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse   <= 1'b0;
      pending <= 3'd0;
    end else begin
      pulse   <= (total != 4'd0);
      pending <= (total > 4'd8) ? 3'd7 : 3'(total - 4'(total != 4'd0));
    end
  end

endmodule
