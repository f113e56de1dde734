// ============================================================================
// window_timer.sv : plane time bases, deadlines and due selection
// ============================================================================

module window_timer #(
  parameter int TAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  window,
  input  logic        stall_a,
  input  logic        stall_b,
  input  logic        fence_a,
  input  logic        fence_b,
  input  logic [63:0] held_a,
  input  logic [63:0] held_b,
  input  logic        write_a,
  input  logic [5:0]  write_tag_a,
  input  logic        write_b,
  input  logic [5:0]  write_tag_b,
  output logic [63:0] due_now,
  output logic        expiry_valid,
  output logic [5:0]  expiry_tag,
  output logic [63:0] expiry_select,
  output logic        expiry_by_fence
);

  // ==========================================================================
  // Time bases
  // ==========================================================================
  logic [7:0] time_a;
  logic [7:0] time_b;
  logic       advance_a;
  logic       advance_b;

  assign advance_a = ~stall_a;
  assign advance_b = ~stall_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_a <= 8'd0;
      time_b <= 8'd0;
    end else begin
      time_a <= time_a + 8'(advance_a);
      time_b <= time_b + 8'(advance_b);
    end
  end

  // ==========================================================================
  // Deadlines and due flags
  // ==========================================================================
  // A copy held by one plane is aged on the other plane's time base and only
  // becomes due in a cycle in which that time base advances, so a partner
  // that is held back never makes it late. The advance is known late in the
  // cycle, so each tag registers its deadline match and the flag takes the
  // registered advance one cycle later. The flags only mean something while
  // the tag is held.
  logic [7:0]  deadline_a;
  logic [7:0]  deadline_b;
  logic        window_one;
  logic        advanced_a;
  logic        advanced_b;
  logic [63:0] due;
  logic [63:0] by_fence;

  assign deadline_a = time_b + window - 8'd1;
  assign deadline_b = time_a + window - 8'd1;
  assign window_one = (window == 8'd1);

  always_ff @(posedge clk) begin
    advanced_a <= advance_a;
    advanced_b <= advance_b;
  end

  for (genvar t = 0; t < 64; t++) begin : g_tag
    if (t < TAGS) begin : g_state
      logic [7:0] deadline;
      logic [7:0] partner_time;
      logic       at_deadline;
      logic       was_due;

      assign partner_time = held_a[t] ? time_b : time_a;
      assign due[t]       = was_due | (at_deadline & (held_a[t] ? advanced_b : advanced_a));

      always_ff @(posedge clk) begin
        if ((write_a && write_tag_a == 6'(t)) || (write_b && write_tag_b == 6'(t))) begin
          was_due     <= 1'b0;
          at_deadline <= window_one;
        end else begin
          was_due     <= due[t];
          at_deadline <= (partner_time == deadline);
        end
      end

      always_ff @(posedge clk) begin
        if (write_a && write_tag_a == 6'(t)) begin
          deadline <= deadline_a;
        end else if (write_b && write_tag_b == 6'(t)) begin
          deadline <= deadline_b;
        end
      end

      // Made due by its partner's fence (R11): the copy keeps leaving as by
      // R5 after a release.
      always_ff @(posedge clk) begin
        by_fence[t] <= (held_a[t] & (by_fence[t] | (fence_b & ~due[t])))
                     | (held_b[t] & (by_fence[t] | (fence_a & ~due[t])));
      end
    end else begin : g_absent
      assign due[t]      = 1'b0;
      assign by_fence[t] = 1'b0;
    end
  end

  // ==========================================================================
  // Lowest due tag
  // ==========================================================================
  // A fenced holder's copy is discarded by the scoreboard and never offered.
  // An open holder's copy is due at once when its partner plane is fenced.
  logic [63:0] due_below;

  assign due_now = (held_a & ~{64{fence_a}} & (due | by_fence | {64{fence_b}}))
                 | (held_b & ~{64{fence_b}} & (due | by_fence | {64{fence_a}}));

  always_comb begin
    due_below = {due_now[62:0], 1'b0};
    for (int level = 0; level < 6; level++) begin
      due_below = due_below | (due_below << (1 << level));
    end
  end

  assign expiry_select   = due_now & ~due_below;
  assign expiry_valid    = |due_now;
  assign expiry_by_fence = |(expiry_select & by_fence);

  for (genvar b = 0; b < 6; b++) begin : g_tag_bit
    logic [63:0] with_bit;

    for (genvar t = 0; t < 64; t++) begin : g_member
      assign with_bit[t] = ((t >> b) % 2 == 1) ? expiry_select[t] : 1'b0;
    end

    assign expiry_tag[b] = |with_bit;
  end

endmodule
