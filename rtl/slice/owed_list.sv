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

  // ==========================================================================
  // Records and parked append
  // ==========================================================================
  // An append is parked for one cycle behind the youngest record, so the
  // late append strobe only loads one flop. The parked tag and signature are
  // loaded in every cycle and must not depend on the strobe. Every use reads
  // the merged view, which is the list as if the append had been written at
  // once.
  logic [RECORDS-1:0] record_valid;
  logic [5:0]         record_tag       [RECORDS];
  logic [15:0]        record_signature [RECORDS];
  logic               parked;
  logic [5:0]         parked_tag;
  logic [15:0]        parked_signature;

  logic [RECORDS-1:0] view_valid;
  logic [5:0]         view_tag       [RECORDS];
  logic [15:0]        view_signature [RECORDS];

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      if (record_valid[i]) begin
        view_valid[i]     = 1'b1;
        view_tag[i]       = record_tag[i];
        view_signature[i] = record_signature[i];
      end else begin
        view_valid[i]     = parked & ((i == 0) ? 1'b1 : record_valid[(i + RECORDS - 1) % RECORDS]);
        view_tag[i]       = parked_tag;
        view_signature[i] = parked_signature;
      end
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] oldest_match;
  logic [RECORDS-1:0] at_or_above_match;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      match[i] = view_valid[i] & (view_tag[i] == lookup_tag);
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
  assign full = &view_valid;

  always_comb begin
    signature_equal = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      signature_equal |= oldest_match[i] & (view_signature[i] == lookup_signature);
    end
  end

  // ==========================================================================
  // Remove
  // ==========================================================================
  // A removal closes the gap, so the records stay packed from entry 0.
  logic [RECORDS-1:0] shift_down;

  assign shift_down = remove ? at_or_above_match : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_valid <= '0;
      parked       <= 1'b0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (!shift_down[i]) begin
          record_valid[i] <= view_valid[i];
        end else if (i == RECORDS - 1) begin
          record_valid[i] <= 1'b0;
        end else begin
          record_valid[i] <= view_valid[(i + 1) % RECORDS];
        end
      end
      parked <= append;
    end
  end

  always_ff @(posedge clk) begin
    parked_tag       <= append_tag;
    parked_signature <= append_signature;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (shift_down[i]) begin
        record_tag[i]       <= view_tag[(i + 1) % RECORDS];
        record_signature[i] <= view_signature[(i + 1) % RECORDS];
      end else begin
        record_tag[i]       <= view_tag[i];
        record_signature[i] <= view_signature[i];
      end
    end
  end

endmodule
