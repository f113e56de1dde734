// ============================================================================
// owed_list.sv : four owed records of one plane, oldest first
// ============================================================================

module owed_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  lookup_tag,
  input  logic [15:0] lookup_signature,
  input  logic        next_new,
  input  logic [5:0]  next_tag,
  input  logic [15:0] next_signature,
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
  // loaded in every cycle and must not depend on the strobe. The merged
  // view is the list as if the append had been written at once.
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
  // The head's matches against the records are registered with the head, so
  // only the parked append is compared in the cycle. The records are packed
  // from entry 0 and the parked append sits behind the youngest of them, so
  // it only counts without a record match.
  logic [RECORDS-1:0] head_match;
  logic [RECORDS-1:0] head_equal;
  logic [RECORDS-1:0] record_match;
  logic [RECORDS-1:0] oldest_record;
  logic               parked_match;
  logic               parked_equal;
  logic               record_hit;
  logic               record_equal;
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] at_or_above_match;

  assign record_match     = record_valid & head_match;
  assign parked_match     = parked & (parked_tag == lookup_tag);
  assign parked_equal     = parked_signature == lookup_signature;
  assign oldest_record[0] = record_match[0];
  assign oldest_record[1] = record_match[1] & ~record_match[0];
  assign oldest_record[2] = record_match[2] & ~|record_match[1:0];
  assign oldest_record[3] = record_match[3] & ~|record_match[2:0];
  assign record_hit       = |record_match;
  assign record_equal     = |(oldest_record & head_equal);
  assign hit              = record_hit | parked_match;
  assign signature_equal  = record_hit ? record_equal : parked_equal;
  assign full             = &view_valid;

  // Matches in the merged view
  logic [RECORDS-1:0] view_equal;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      match[i]      = record_valid[i] ? record_match[i] : (view_valid[i] & parked_match);
      view_equal[i] = record_valid[i] ? head_equal[i] : parked_equal;
    end
  end

  assign at_or_above_match[0] = match[0];
  assign at_or_above_match[1] = |match[1:0];
  assign at_or_above_match[2] = |match[2:0];
  assign at_or_above_match[3] = |match[3:0];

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

  // Next head's matches, aligned with the records of the next cycle. A new
  // head is compared against the merged view, and both vectors take the
  // removal's shift.
  logic [RECORDS-1:0] new_match;
  logic [RECORDS-1:0] new_equal;
  logic [RECORDS-1:0] kept_match;
  logic [RECORDS-1:0] kept_equal;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      new_match[i] = view_valid[i] & (view_tag[i] == next_tag);
      new_equal[i] = (view_signature[i] == next_signature);
    end
  end

  assign kept_match = next_new ? new_match : match;
  assign kept_equal = next_new ? new_equal : view_equal;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (!shift_down[i]) begin
        head_match[i] <= kept_match[i];
        head_equal[i] <= kept_equal[i];
      end else if (i == RECORDS - 1) begin
        head_match[i] <= 1'b0;
        head_equal[i] <= 1'b0;
      end else begin
        head_match[i] <= kept_match[(i + 1) % RECORDS];
        head_equal[i] <= kept_equal[(i + 1) % RECORDS];
      end
    end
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
