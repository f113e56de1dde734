// ============================================================================
// slice_egress.sv : voted flit buffer, output register and credits
// ============================================================================

module slice_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         issue,
  input  logic         push,
  input  logic [175:0] push_flit,
  input  logic         release_credit,
  output logic         room,
  output logic         voted_valid,
  output logic [175:0] voted_flit,
  input  logic         voted_ready
);

  // An S1 token holds its credit for five cycles, from the decision to the
  // transfer out of the output register, so the buffer and the output
  // register together hold five flits for a flit in every cycle.
  localparam int       DEPTH   = 4;
  localparam int       CREDITS = DEPTH + 1;

  // ==========================================================================
  // Credits
  // ==========================================================================
  // room is a register of its own, since every S1 rule waits on it.
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       transfer;

  assign transfer     = voted_valid & voted_ready;
  assign credits_next = credits - 3'(issue) + 3'(transfer) + 3'(release_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      room    <= 1'b1;
    end else begin
      credits <= credits_next;
      room    <= (credits_next != 3'd0);
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================
  // The buffer entries are the S3 register.
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   occupancy;
  logic [175:0] entry [DEPTH];
  logic         load;
  logic         pop;

  assign load = ~voted_valid | voted_ready;
  assign pop  = load & (occupancy != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      occupancy     <= occupancy + 3'(push) - 3'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [175:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_flit;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voted_valid <= 1'b0;
    end else if (load) begin
      voted_valid <= pop;
    end
  end

  always_ff @(posedge output_clk) begin
    voted_flit <= entry[read_pointer];
  end

endmodule
