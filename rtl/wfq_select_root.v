// Root of the selection tree, choosing between the winners of the two halves
//
// We compare the bypass and the two tree candidates in pairs beside this
// module, all at once, and turn the three results into the half select here
// with a few gates, so no compare sits in series with the bypass merge. Equal
// keys go to half 0. The key-equal term of the two candidates that meet here
// and the half select are kept as nets through synthesis, so that a
// metal-only change can alternate ties between the halves by gating the
// select with a few spare cells. The select leaves through a kept buffer,
// which synthesis cannot see through, so every winner mux reads it.
module wfq_select_root (
  input  wire        half0_valid,
  input  wire [11:0] half0_flow,
  input  wire [23:0] half0_tag,
  input  wire        half1_valid,
  input  wire [11:0] half1_flow,
  input  wire [23:0] half1_tag,
  input  wire        bypass_takes0,
  input  wire        bypass_takes1,
  input  wire        bypass_first0,
  input  wire        bypass_first1,
  input  wire        tree0_first,
  input  wire        bypass_equal0,
  input  wire        bypass_equal1,
  input  wire        tree_equal,
  output wire        win_valid,
  output wire [11:0] win_flow,
  output wire [23:0] win_tag
);

  (* keep *) wire key_equal;
  (* keep *) wire take_half0;

  // Once the bypass has taken its half, it meets the other half's tree
  // candidate here, otherwise the two tree candidates meet.
  assign key_equal = bypass_takes0 ? bypass_equal1 : (bypass_takes1 ? bypass_equal0 : tree_equal);

  // Half 0 wins when the bypass has taken half 0 and ranks before half 1's
  // candidate, or when half 0's candidate ranks before both the bypass and
  // half 1's candidate. The three compares use one order, so the second
  // term also covers a bypass that has taken half 1.
  wire take_select;

  assign take_select = (bypass_takes0 & bypass_first1) | (~bypass_first0 & tree0_first);

  (* keep, dont_touch = "true" *)
  BUFx4_ASAP7_75t_L u_take_buffer (
    .A (take_select),
    .Y (take_half0)
  );

  assign win_valid = half0_valid | half1_valid;
  assign win_flow = take_half0 ? half0_flow : half1_flow;
  assign win_tag = take_half0 ? half0_tag : half1_tag;

endmodule
