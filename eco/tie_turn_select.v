// The B0 tie-break as it meets the A0 netlist
//
// In the A0 netlist the half select does not reach the winner flow through
// take_half0 alone. Synthesis folded the root and the bypass merge into one
// three-way mux per flow bit, with a term for each source (tree 0, tree 1
// and the bypass) that is high when that source is not taken. On a tie
// that half 1 takes, tree 0 is never taken, and half 1's source is the
// bypass when the bypass takes half 1, else tree 1. The turn flop and its
// gates are wfq_tie_turn itself, whose select output is low exactly on such
// a tie when take_half0 is held high.
module tie_turn_select (
  input  wire clk,
  input  wire reset,
  input  wire win_take,
  input  wire key_equal,
  input  wire bypass_takes1,
  input  wire tree0_off,
  input  wire tree1_off,
  input  wire bypass_off,
  output wire tree0_off_b0,
  output wire tree1_off_b0,
  output wire bypass_off_b0
);

  wire keep_half0;

  wfq_tie_turn u_tie_turn (
    .clk        (clk),
    .reset      (reset),
    .win_take   (win_take),
    .key_equal  (key_equal),
    .take_half0 (1'b1),
    .pick_half0 (keep_half0)
  );

  assign tree0_off_b0 = tree0_off | ~keep_half0;
  assign tree1_off_b0 = keep_half0 ? tree1_off : bypass_takes1;
  assign bypass_off_b0 = keep_half0 ? bypass_off : ~bypass_takes1;

endmodule
