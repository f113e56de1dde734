// ============================================================================
// slice_pkg.sv : shared types of the channel slice
// ============================================================================

package slice_pkg;

  // Plane codes
  localparam logic PLANE_A = 1'b0;
  localparam logic PLANE_B = 1'b1;

  // Work that S1 hands to the vote pipeline
  typedef enum logic [2:0] {
    TOKEN_VOTE_HEADS        = 3'd0,
    TOKEN_VOTE_STORE        = 3'd1,
    TOKEN_LONE_HEAD         = 3'd2,
    TOKEN_LONE_STORE        = 3'd3,
    TOKEN_SUSPECT_DIVERGED  = 3'd4
  } token_kind_e;

endpackage
