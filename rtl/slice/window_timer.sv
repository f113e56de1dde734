// ============================================================================
// window_timer.sv : plane time bases, deadlines and due selection
// ============================================================================

module window_timer #(
  parameter int TAGS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      window,
  input  logic            stall_a,
  input  logic            stall_b,
  input  logic            fence_a,
  input  logic            fence_b,
  input  logic            fence_next_a,
  input  logic            fence_next_b,
  input  logic            local_fence_next,
  input  logic [TAGS-1:0] held_a,
  input  logic [TAGS-1:0] held_b,
  input  logic [TAGS-1:0] held_next_a,
  input  logic [TAGS-1:0] held_next_b,
  input  logic [TAGS-1:0] write_a,
  input  logic [TAGS-1:0] write_b,
  output logic [TAGS-1:0] due_now,
  output logic            expiry_valid,
  output logic [5:0]      expiry_tag,
  output logic [TAGS-1:0] expiry_select,
  output logic            expiry_by_fence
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
  // that is held back never makes it late. Each tag registers its deadline
  // match, and the flag takes the registered advance one cycle later. The
  // flags only mean something while the tag is held.
  logic [7:0]      deadline_a;
  logic [7:0]      deadline_b;
  logic            window_one;
  logic            advanced_a;
  logic            advanced_b;
  logic [TAGS-1:0] due;
  logic [TAGS-1:0] due_next;
  logic [TAGS-1:0] by_fence;

  assign deadline_a = time_b + window - 8'd1;
  assign deadline_b = time_a + window - 8'd1;
  assign window_one = (window == 8'd1);

  always_ff @(posedge clk) begin
    advanced_a <= advance_a;
    advanced_b <= advance_b;
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic [7:0] deadline;
    logic [7:0] partner_time;
    logic       at_deadline;
    logic       was_due;
    logic       written;
    logic       at_deadline_next;
    logic       was_due_next;
    logic       by_fence_next;

    assign partner_time     = held_a[t] ? time_b : time_a;
    assign due[t]           = was_due | (at_deadline & (held_a[t] ? advanced_b : advanced_a));
    assign written          = write_a[t] | write_b[t];
    assign at_deadline_next = written ? window_one : (partner_time == deadline);
    assign was_due_next     = ~written & due[t];

    // Made due by its partner's fence (R11): the copy keeps leaving as by
    // R5 after a release.
    assign by_fence_next = (held_a[t] & (by_fence[t] | (fence_b & ~due[t])))
                         | (held_b[t] & (by_fence[t] | (fence_a & ~due[t])));

    // The due vector of the next cycle, from the next values of the tag
    // state. A divergence of the slice's own fences both planes, so it
    // clears the whole vector.
    assign due_next[t] = ~local_fence_next
                       & ((held_next_a[t] & ~fence_next_a & (was_due_next | by_fence_next | fence_next_b | (at_deadline_next & advance_b)))
                        | (held_next_b[t] & ~fence_next_b & (was_due_next | by_fence_next | fence_next_a | (at_deadline_next & advance_a))));

    always_ff @(posedge clk) begin
      was_due      <= was_due_next;
      at_deadline  <= at_deadline_next;
      by_fence[t]  <= by_fence_next;
    end

    always_ff @(posedge clk) begin
      if (write_a[t]) begin
        deadline <= deadline_a;
      end else if (write_b[t]) begin
        deadline <= deadline_b;
      end
    end
  end

  // ==========================================================================
  // Lowest due tag
  // ==========================================================================
  // The due vector is a register, so the priority pick starts from flops. A
  // fenced holder's copy is discarded by the scoreboard and never offered.
  // An open holder's copy is due at once when its partner plane is fenced.
  logic [TAGS-1:0] due_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_now <= '0;
    end else begin
      due_now <= due_next;
    end
  end

  always_comb begin
    due_below = {due_now[TAGS-2:0], 1'b0};
    for (int level = 0; level < 6; level++) begin
      due_below = due_below | (due_below << (1 << level));
    end
  end

  assign expiry_select   = due_now & ~due_below;
  assign expiry_valid    = |due_now;
  assign expiry_by_fence = |(expiry_select & by_fence);

  for (genvar b = 0; b < 6; b++) begin : g_tag_bit
    logic [TAGS-1:0] with_bit;

    for (genvar t = 0; t < TAGS; t++) begin : g_member
      assign with_bit[t] = ((t >> b) % 2 == 1) ? expiry_select[t] : 1'b0;
    end

    assign expiry_tag[b] = |with_bit;
  end

endmodule
