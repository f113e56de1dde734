// ============================================================================
// register_bridge.sv : register-clock side of the register port handshake
// ============================================================================

module register_bridge (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // ==========================================================================
  // Acknowledge synchronizer
  // ==========================================================================

  logic acknowledge_seen;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A new request waits for the core side's acknowledge to be low, which also
  // covers a core side still answering a request cut off by this reset.
  logic accept;
  logic answer;

  assign accept = reg_req && !request && !reg_ack && !acknowledge_seen;
  assign answer = request && acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (answer) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Request and read data registers
  // ==========================================================================

  // No reset: a request cut off by this reset keeps its fields, so the core
  // side executes it whole or not at all.
  always_ff @(posedge clk) begin
    if (reset_n && accept) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
    if (answer)
      reg_rdata <= read_data;
  end

endmodule
