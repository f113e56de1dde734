// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64 x 64 register file
// ============================================================================

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // Read before write: a read of the address written on the same edge
  // returns the old word, as the macro's separate ports do.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
