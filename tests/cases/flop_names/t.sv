// Bad case of the flop-name check (scripts/check_flop_names.py): an array of
// 8 entries of 4 bits, written one entry at a time and read whole. Synthesis
// with memory_share's widening names its flops as two words of 16 bits.
module bad (
  input  logic       clk,
  input  logic [2:0] write_entry,
  input  logic [3:0] write_data,
  input  logic       write,
  output logic [3:0] folded
);
  logic [3:0] signature [8];
  logic [3:0] held;
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (write && write_entry == 3'(t)) signature[t] <= write_data;
    end
    held <= write_data;
  end
  always_comb begin
    folded = held;
    for (int t = 0; t < 8; t++) folded ^= signature[t];
  end
endmodule
