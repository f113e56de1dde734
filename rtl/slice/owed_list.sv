// ============================================================================
// owed_list.sv : four owed records of one plane, oldest first
// ============================================================================

module owed_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  lookup_tag,
  input  logic [15:0] lookup_signature,
  output logic        hit,
  output logic        signature_equal,
  input  logic        remove,
  input  logic        append,
  input  logic [5:0]  append_tag,
  input  logic [15:0] append_signature,
  output logic        full
);

  localparam int RECORDS = 4;

  logic [RECORDS-1:0] record_valid;
  logic [5:0]         record_tag       [RECORDS];
  logic [15:0]        record_signature [RECORDS];

  // ==========================================================================
  // Lookup
  // ==========================================================================
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] oldest_match;
  logic [RECORDS-1:0] at_or_above_match;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      match[i] = record_valid[i] & (record_tag[i] == lookup_tag);
    end
  end

  assign oldest_match[0]      = match[0];
  assign oldest_match[1]      = match[1] & ~match[0];
  assign oldest_match[2]      = match[2] & ~|match[1:0];
  assign oldest_match[3]      = match[3] & ~|match[2:0];
  assign at_or_above_match[0] = match[0];
  assign at_or_above_match[1] = |match[1:0];
  assign at_or_above_match[2] = |match[2:0];
  assign at_or_above_match[3] = |match[3:0];

  assign hit  = |match;
  assign full = &record_valid;

  always_comb begin
    signature_equal = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      signature_equal |= oldest_match[i] & (record_signature[i] == lookup_signature);
    end
  end

  // ==========================================================================
  // Remove and append
  // ==========================================================================
  // Records stay packed from entry 0. A removal closes the gap, and an
  // append goes to the first free entry after the removal. Both end
  // positions come from the registered list, so the late remove and append
  // strobes only steer the last multiplexer.
  logic [RECORDS-1:0] shift_down;
  logic [RECORDS-1:0] last_record;
  logic [RECORDS-1:0] first_free;
  logic [RECORDS-1:0] append_here;
  logic [RECORDS-1:0] next_valid;
  logic [5:0]         next_tag       [RECORDS];
  logic [15:0]        next_signature [RECORDS];

  assign shift_down = remove ? at_or_above_match : '0;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      last_record[i] = record_valid[i] & ((i == RECORDS - 1) ? 1'b1 : ~record_valid[(i + 1) % RECORDS]);
      first_free[i]  = ~record_valid[i] & ((i == 0) ? 1'b1 : record_valid[(i + RECORDS - 1) % RECORDS]);
    end
  end

  assign append_here = append ? (remove ? last_record : first_free) : '0;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      if (append_here[i]) begin
        next_valid[i]     = 1'b1;
        next_tag[i]       = append_tag;
        next_signature[i] = append_signature;
      end else if (shift_down[i]) begin
        next_valid[i]     = (i == RECORDS - 1) ? 1'b0 : record_valid[(i + 1) % RECORDS];
        next_tag[i]       = record_tag[(i + 1) % RECORDS];
        next_signature[i] = record_signature[(i + 1) % RECORDS];
      end else begin
        next_valid[i]     = record_valid[i];
        next_tag[i]       = record_tag[i];
        next_signature[i] = record_signature[i];
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else if (clear) begin
      record_valid <= '0;
    end else begin
      record_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      record_tag[i]       <= next_tag[i];
      record_signature[i] <= next_signature[i];
    end
  end

endmodule
