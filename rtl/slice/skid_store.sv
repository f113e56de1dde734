// ============================================================================
// skid_store.sv : per-tag copy store of one plane
// ============================================================================

module skid_store (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_tag,
  input  logic [175:0] write_flit,
  input  logic         read_enable,
  input  logic [5:0]   read_tag,
  output logic [175:0] read_flit
);

  localparam int BANKS = 3;

  logic [64*BANKS-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [191:176] hold zeros and are not read back.
  logic [64*BANKS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {16'd0, write_flit};

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    sram_64x64_1r1w u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_tag),
      .write_data    (write_word[64*i +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_tag),
      .read_data     (read_word[64*i +: 64])
    );
  end

  assign read_flit = read_word[175:0];

endmodule
