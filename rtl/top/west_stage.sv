// ============================================================================
// west_stage.sv : plane link registers of one channel and plane
// ============================================================================

module west_stage (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         link_valid,
  input  logic [175:0] link_flit,
  output logic         link_ready,

  output logic         slice_valid,
  output logic [175:0] slice_flit,
  input  logic         slice_ready
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
      link_ready  <= 1'b0;
    end else begin
      slice_valid <= link_valid && link_ready;
      link_ready  <= slice_ready;
    end
  end

  always_ff @(posedge clk)
    slice_flit <= link_flit;

endmodule
