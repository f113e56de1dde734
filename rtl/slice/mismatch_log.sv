// ============================================================================
// mismatch_log.sv : one mismatch record sent as six log beats
// ============================================================================

module mismatch_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         load,
  input  logic [175:0] copy_a,
  input  logic [175:0] copy_b,
  input  logic [5:0]   tag,
  output logic         log_valid,
  output logic [63:0]  log_data,
  input  logic         log_ready,
  output logic         drop
);

  localparam int RECORD_BITS = 358;
  localparam int BEATS       = 6;

  logic [RECORD_BITS-1:0] record;
  logic [2:0]             beats_left;
  logic                   accept;
  logic                   start;
  logic                   record_clk;

  assign accept = log_valid & log_ready;
  assign start  = load & ~log_valid;
  assign drop   = load & log_valid;

  // ==========================================================================
  // Beat count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
      log_valid  <= 1'b0;
    end else if (start) begin
      beats_left <= 3'(BEATS);
      log_valid  <= 1'b1;
    end else if (accept) begin
      beats_left <= beats_left - 3'd1;
      log_valid  <= (beats_left != 3'd1);
    end
  end

  // ==========================================================================
  // Record shift register
  // ==========================================================================
  // The record shifts down one beat per transfer, so log_data comes straight
  // from flops.
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (start | accept),
    .test_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (start) begin
      record <= {tag, copy_b, copy_a};
    end else begin
      record <= record >> 64;
    end
  end

  assign log_data = record[63:0];

endmodule
