// Root of the selection tree, comparing the candidates of the two halves
//
// Equal keys go to half 0. The key-equal term and the half select are kept
// as nets through synthesis, so that a metal-only change can alternate ties
// between the halves by gating the select with a few spare cells.
module wfq_select_root (
  input  wire        half0_valid,
  input  wire [23:0] half0_key,
  input  wire [10:0] half0_index,
  input  wire        half1_valid,
  input  wire [23:0] half1_key,
  input  wire [10:0] half1_index,
  output wire        win_valid,
  output wire [23:0] win_key,
  output wire [11:0] win_flow
);

  (* keep *) wire key_equal;
  (* keep *) wire take_half0;

  wire [10:0] index;

  wfq_min_node #(
    .INDEX_WIDTH (11)
  ) u_node (
    .left_valid  (half0_valid),
    .left_key    (half0_key),
    .left_index  (half0_index),
    .right_valid (half1_valid),
    .right_key   (half1_key),
    .right_index (half1_index),
    .tie_left    (1'b1),
    .out_valid   (win_valid),
    .out_key     (win_key),
    .out_index   (index),
    .take_left   (take_half0),
    .key_equal   (key_equal)
  );

  assign win_flow = {~take_half0, index};

endmodule
