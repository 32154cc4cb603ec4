// Carry-save reduction of 16-bit one's complement words.
module carry_save_tree
  import ingress_pkg::*;
#(
  parameter int INPUTS = 32,
  parameter int LEVELS = 8,
  parameter int OUTPUTS = carry_save_words(INPUTS, LEVELS)
) (
  input  logic [INPUTS-1:0][15:0]   word_in,
  output logic [OUTPUTS-1:0][15:0]  word_out
);

  logic [INPUTS-1:0][15:0] level_words [LEVELS+1];

  assign level_words[0] = word_in;

  // REDUCTION LEVELS
  // The carry out of bit 15 weighs 2^16, which is 1 in one's complement, so every carry word is rotated
  // left by one and no width grows.
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = carry_save_words(INPUTS, level);
    localparam int GROUPS = (COUNT > 2) ? COUNT / 3 : 0;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [15:0] majority;

      assign a = level_words[level][3*group];
      assign b = level_words[level][3*group+1];
      assign c = level_words[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_words[level+1][2*group] = a ^ b ^ c;
      assign level_words[level+1][2*group+1] = {majority[14:0], majority[15]};
    end

    for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : pass
      assign level_words[level+1][index-GROUPS] = level_words[level][index];
    end

    for (genvar index = COUNT - GROUPS; index < INPUTS; index++) begin : unused
      assign level_words[level+1][index] = '0;
    end
  end

  assign word_out = level_words[LEVELS][OUTPUTS-1:0];

endmodule
