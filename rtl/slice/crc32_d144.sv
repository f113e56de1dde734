// ============================================================================
// crc32_d144.sv : CRC-32 of a 144-bit word, parallel XOR matrix
// ============================================================================

module crc32_d144 (
  input  logic [143:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // --------------------------------------------------------------------------
  // Matrix derivation
  // --------------------------------------------------------------------------
  // Bit j of the word is bit j of the serial stream, so its column is the
  // reflected polynomial advanced over the 143 - j bits that follow it.
  function automatic logic [143:0] tap_row(input logic [4:0] bit_index);
    logic [31:0]  column;
    logic [143:0] row;
    row    = '0;
    column = POLYNOMIAL;
    for (int j = 143; j >= 0; j--) begin
      row[j] = column[bit_index];
      column = (column >> 1) ^ (column[0] ? POLYNOMIAL : 32'h0);
    end
    return row;
  endfunction

  function automatic logic [31:0] zero_word_crc();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int j = 0; j < 144; j++) begin
      state = (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'h0);
    end
    return ~state;
  endfunction

  localparam logic [31:0] OFFSET = zero_word_crc();

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [143:0] TAPS = tap_row(5'(i));

    assign crc[i] = OFFSET[i] ^ (^(data & TAPS));
  end

endmodule
