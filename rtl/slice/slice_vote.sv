// ============================================================================
// slice_vote.sv : S1 to S3, partner CRC, compare and outcome
// ============================================================================

module slice_vote
  import slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue,
  input  token_kind_e  issue_kind,
  input  logic         issue_plane,
  input  logic [5:0]   issue_tag,
  input  logic [175:0] head_flit_a,
  input  logic [175:0] head_flit_b,
  input  logic [175:0] store_flit_a,
  input  logic [175:0] store_flit_b,
  output logic         push,
  output logic [175:0] push_flit,
  output logic         release_credit,
  output logic         divergence,
  output logic         store_crc_a,
  output logic         store_crc_b,
  output logic         log_load,
  output logic [175:0] log_copy_a,
  output logic [175:0] log_copy_b,
  output logic [5:0]   log_tag
);

  // ==========================================================================
  // S1 register
  // ==========================================================================
  logic         s1_valid;
  token_kind_e  s1_kind;
  logic         s1_plane;
  logic [5:0]   s1_tag;
  logic [175:0] s1_head_a;
  logic [175:0] s1_head_b;
  logic         s1_partner_head;
  logic         s1_partner_store_b;
  logic         s1_first_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind   <= issue_kind;
    s1_plane  <= issue_plane;
    s1_tag    <= issue_tag;
    s1_head_a <= head_flit_a;
    s1_head_b <= head_flit_b;
  end

  // Copy selects of S2, decoded before the S1 register
  always_ff @(posedge clk) begin
    s1_partner_head    <= (issue_kind == TOKEN_VOTE_HEADS);
    s1_partner_store_b <= (issue_kind == TOKEN_LONE_STORE) ? (issue_plane == PLANE_B) : (issue_plane == PLANE_A);
    s1_first_b         <= (issue_plane == PLANE_B) && (issue_kind != TOKEN_VOTE_HEADS);
  end

  // ==========================================================================
  // S2: partner CRC and first half of the compare
  // ==========================================================================
  // The partner comes from the other plane's store for a vote, from the own
  // plane's store for a timer send, or from plane B's head for a same-cycle
  // pair. Both heads are registered unselected to keep the S1 cone short.
  logic [175:0] first_copy;
  logic [175:0] partner;
  logic [31:0]  partner_crc;
  logic [31:0]  partner_crc_error;
  logic [21:0]  difference_partial;

  assign first_copy = s1_first_b ? s1_head_b : s1_head_a;

  always_comb begin
    if (s1_partner_head) begin
      partner = s1_head_b;
    end else if (s1_partner_store_b) begin
      partner = store_flit_b;
    end else begin
      partner = store_flit_a;
    end
  end

  crc32_d144 u_partner_crc (
    .data (partner[143:0]),
    .crc  (partner_crc)
  );

  assign partner_crc_error = partner_crc ^ partner[175:144];

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      difference_partial[i] = |(first_copy[8*i +: 8] ^ partner[8*i +: 8]);
    end
  end

  // ==========================================================================
  // S2 register
  // ==========================================================================
  logic         s2_valid;
  token_kind_e  s2_kind;
  logic         s2_plane;
  logic [5:0]   s2_tag;
  logic [175:0] s2_first;
  logic [175:0] s2_partner;
  logic [31:0]  s2_crc_error;
  logic [21:0]  s2_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind       <= s1_kind;
    s2_plane      <= s1_plane;
    s2_tag        <= s1_tag;
    s2_first      <= first_copy;
    s2_partner    <= partner;
    s2_crc_error  <= partner_crc_error;
    s2_difference <= difference_partial;
  end

  // ==========================================================================
  // S3: reduction and outcome
  // ==========================================================================
  logic vote_store;
  logic vote_heads;
  logic lone_store;
  logic store_bad;
  logic lone_bad;
  logic differ;
  logic mismatch;

  assign vote_store = s2_valid & (s2_kind == TOKEN_VOTE_STORE);
  assign vote_heads = s2_valid & (s2_kind == TOKEN_VOTE_HEADS);
  assign lone_store = s2_valid & (s2_kind == TOKEN_LONE_STORE);
  assign store_bad  = vote_store & (|s2_crc_error);
  assign lone_bad   = lone_store & (|s2_crc_error);
  assign differ     = |s2_difference;
  assign mismatch   = (vote_heads | (vote_store & ~store_bad)) & differ;

  // A timer send that reads back CRC-bad leaves nothing and frees its slot
  assign push = s2_valid
              & ((s2_kind == TOKEN_LONE_HEAD)
               | ((s2_kind == TOKEN_LONE_STORE) & ~lone_bad)
               | ((s2_kind == TOKEN_VOTE_HEADS) & ~differ)
               | ((s2_kind == TOKEN_VOTE_STORE) & (store_bad | ~differ)));

  assign push_flit      = (s2_kind == TOKEN_LONE_STORE) ? s2_partner : s2_first;
  assign release_credit = s2_valid & ~push;
  assign divergence     = mismatch | (s2_valid & (s2_kind == TOKEN_SUSPECT_DIVERGED));

  // Bad store read, against the plane that wrote the store
  assign store_crc_a    = (store_bad & (s2_plane == PLANE_B)) | (lone_bad & (s2_plane == PLANE_A));
  assign store_crc_b    = (store_bad & (s2_plane == PLANE_A)) | (lone_bad & (s2_plane == PLANE_B));

  // Mismatch record, plane A copy first
  assign log_load   = mismatch;
  assign log_copy_a = (vote_heads || s2_plane == PLANE_A) ? s2_first : s2_partner;
  assign log_copy_b = (vote_heads || s2_plane == PLANE_A) ? s2_partner : s2_first;
  assign log_tag    = s2_tag;

endmodule
