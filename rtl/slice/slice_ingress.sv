// ============================================================================
// slice_ingress.sv : plane skid with CRC check, fence gate and ready
// ============================================================================

module slice_ingress #(
  parameter int TAGS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,
  input  logic            valid,
  input  logic [175:0]    flit,
  input  logic            fence,
  input  logic            take,
  output logic            ready,
  output logic            head_valid,
  output logic [175:0]    head_flit,
  output logic            head_crc_good,
  output logic [5:0]      head_tag,
  output logic            head_in_range,
  output logic [15:0]     head_signature,
  output logic            next_new,
  output logic [5:0]      next_tag,
  output logic [15:0]     next_signature,
  output logic            discard,
  output logic            port_held
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Entry check
  // ==========================================================================
  logic [31:0] arrival_crc;
  logic        arrival_crc_good;
  logic        write;

  crc32_d144 u_crc (
    .data (flit[143:0]),
    .crc  (arrival_crc)
  );

  assign arrival_crc_good = (arrival_crc == flit[175:144]);
  assign write            = valid & ~fence;
  assign discard          = valid & fence;

  // ==========================================================================
  // Skid pointers
  // ==========================================================================
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;

  assign occupancy_next = occupancy + 3'(write) - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      read_pointer  <= read_pointer + 2'(take);
      occupancy     <= occupancy_next;
      head_valid    <= (occupancy_next != 3'd0);
    end
  end

  // ==========================================================================
  // Skid entries
  // ==========================================================================
  logic [176:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [176:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {arrival_crc_good, flit};
    end

    assign entry[i] = stored;
  end

  assign head_flit = entry[read_pointer][175:0];

  // ==========================================================================
  // Head fields for S1
  // ==========================================================================
  // The fields that S1 decides on are kept in a register of their own, so
  // they come straight from flops and not through the 177-bit head
  // multiplexer. The copy that the register loads next is given to S1 ahead
  // of the take, for the lookups that S1 registers with it. take only steers
  // the load enable.
  logic [22:0] arrival_fields;
  logic [22:0] following_fields;
  logic [23:0] next_fields;
  logic [23:0] head_fields;

  assign arrival_fields   = {arrival_crc_good, flit[159:144], flit[133:128]};
  assign following_fields = (occupancy <= 3'd1) ? arrival_fields
                          : {entry[read_pointer + 2'd1][176], entry[read_pointer + 2'd1][159:144], entry[read_pointer + 2'd1][133:128]};
  assign next_fields      = {following_fields[22], (32'(following_fields[5:0]) < TAGS), following_fields[21:0]};
  assign next_new         = take | (occupancy == 3'd0);
  assign next_tag         = next_fields[5:0];
  assign next_signature   = next_fields[21:6];

  always_ff @(posedge clk) begin
    if (next_new) begin
      head_fields <= next_fields;
    end
  end

  assign head_crc_good  = head_fields[23];
  assign head_in_range  = head_fields[22];
  assign head_signature = head_fields[21:6];
  assign head_tag       = head_fields[5:0];

  // ==========================================================================
  // Ready
  // ==========================================================================
  // ready_delayed mirrors the top's west ready register, the value that the
  // port shows. The sum counts every flit that can still arrive.
  logic       ready_delayed;
  logic [3:0] port_history;
  logic [3:0] demand_taken;
  logic [3:0] demand_kept;
  logic       ready_next;

  assign demand_kept  = 4'(occupancy + 3'(write)) + 4'(ready) + 4'(ready_delayed);
  assign demand_taken = demand_kept - 4'd1;
  assign ready_next   = take ? (demand_taken <= 4'd3) : (demand_kept <= 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      ready_delayed <= 1'b0;
      port_history  <= 4'd0;
    end else begin
      ready         <= ready_next;
      ready_delayed <= ready;
      port_history  <= {port_history[2:0], ready_delayed};
    end
  end

  // Held back from a cycle with the port's ready low up to the third cycle
  // after it is high again.
  assign port_held = ~(ready_delayed & (&port_history));

endmodule
