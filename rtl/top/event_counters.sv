// ============================================================================
// event_counters.sv : event counters and timestamp
// ============================================================================

module event_counters (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              clear,

  input  logic [3:0]        event_late_a,
  input  logic [3:0]        event_late_b,
  input  logic [3:0]        event_crc_a,
  input  logic [3:0]        event_crc_b,
  input  logic [3:0]        event_stale_a,
  input  logic [3:0]        event_stale_b,
  input  logic [3:0]        event_lost_a,
  input  logic [3:0]        event_lost_b,
  input  logic [3:0]        event_fenced_a,
  input  logic [3:0]        event_fenced_b,
  input  logic [3:0]        event_divergence,
  input  logic [3:0]        event_log_drop,
  input  logic              record_dropped,

  output logic [11:0][31:0] counter_value,
  output logic [31:0]       timestamp
);

  // ==========================================================================
  // Counters, in register map order
  // ==========================================================================

  saturating_counter u_late_a     (.clk, .reset_n, .clear, .events(event_late_a),     .count(counter_value[0]));
  saturating_counter u_late_b     (.clk, .reset_n, .clear, .events(event_late_b),     .count(counter_value[1]));
  saturating_counter u_crc_a      (.clk, .reset_n, .clear, .events(event_crc_a),      .count(counter_value[2]));
  saturating_counter u_crc_b      (.clk, .reset_n, .clear, .events(event_crc_b),      .count(counter_value[3]));
  saturating_counter u_stale_a    (.clk, .reset_n, .clear, .events(event_stale_a),    .count(counter_value[4]));
  saturating_counter u_stale_b    (.clk, .reset_n, .clear, .events(event_stale_b),    .count(counter_value[5]));
  saturating_counter u_lost_a     (.clk, .reset_n, .clear, .events(event_lost_a),     .count(counter_value[6]));
  saturating_counter u_lost_b     (.clk, .reset_n, .clear, .events(event_lost_b),     .count(counter_value[7]));
  saturating_counter u_divergence (.clk, .reset_n, .clear, .events(event_divergence), .count(counter_value[8]));
  saturating_counter u_fenced_a   (.clk, .reset_n, .clear, .events(event_fenced_a),   .count(counter_value[9]));
  saturating_counter u_fenced_b   (.clk, .reset_n, .clear, .events(event_fenced_b),   .count(counter_value[10]));

  saturating_counter #(
    .EVENTS (5)
  ) u_log_drop (
    .clk,
    .reset_n,
    .clear,
    .events ({record_dropped, event_log_drop}),
    .count  (counter_value[11])
  );

  // ==========================================================================
  // Timestamp
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n)
      timestamp <= 32'd0;
    else
      timestamp <= timestamp + 32'd1;
  end

endmodule
