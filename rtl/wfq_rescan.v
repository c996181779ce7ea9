// Rescan of the winner's group after each selection
//
// The tag banks return row 0 of the group in cycle 4 and row 1 in cycle 5,
// 16 entries each. Every row goes through the same four-level tree in two
// pipelined halves, with the winner, the previous winner and ineligible
// entries masked. The two row minima load together at the end of cycle 6
// and stay until the end of the next cycle 6.
module wfq_rescan (
  input  wire         clk,
  input  wire         reset,
  input  wire [5:0]   frame,
  input  wire [1:0]   key_base,
  input  wire [11:0]  win_flow,
  input  wire         prev_valid,
  input  wire [11:0]  prev_flow,
  input  wire [511:0] bank_rdata,
  output reg          row0_valid,
  output reg  [23:0]  row0_tag,
  output reg  [3:0]   row0_index,
  output reg          row1_valid,
  output reg  [23:0]  row1_tag,
  output reg  [3:0]   row1_index
);

  wire [1:0] key_offset;

  assign key_offset = 2'd1 - key_base;

  // winner masks, row 1 data arrives in cycle 5
  wire       row;
  wire [4:0] prev_offset;
  wire       prev_in_group;

  assign row = frame[4];
  assign prev_offset = prev_flow[4:0];
  assign prev_in_group = prev_valid & (prev_flow[11:5] == win_flow[11:5]);

  // entries and keys, entry e is bank e[3:1], half e[0]
  wire [15:0]      entry_valid;
  wire [16*24-1:0] entry_key;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      localparam [3:0] POSITION = e;

      wire [23:0] tag;
      wire        in_flight;
      wire        backlogged;
      wire        is_winner;
      wire        is_previous;

      assign tag = bank_rdata[32*e+2 +: 24];
      assign in_flight = bank_rdata[32*e+1];
      assign backlogged = bank_rdata[32*e];
      assign is_winner = win_flow[4:0] == {row, POSITION};
      assign is_previous = prev_in_group & (prev_offset == {row, POSITION});
      assign entry_valid[e] = backlogged & ~in_flight & ~is_winner & ~is_previous;
      assign entry_key[24*e +: 24] = {tag[23:22] + key_offset, tag[21:0]};
    end
  endgenerate

  // level 1 at each bank, half 0 wins ties
  wire [7:0]      bank_valid;
  wire [8*24-1:0] bank_key;
  wire [7:0]      bank_half;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      wire take_half0;
      wire key_equal_unused;
      wire index_unused;

      wfq_min_node #(
        .INDEX_WIDTH (1)
      ) u_node (
        .left_valid  (entry_valid[2*b]),
        .left_key    (entry_key[48*b +: 24]),
        .left_index  (1'b0),
        .right_valid (entry_valid[2*b+1]),
        .right_key   (entry_key[48*b+24 +: 24]),
        .right_index (1'b1),
        .tie_left    (1'b1),
        .out_valid   (bank_valid[b]),
        .out_key     (bank_key[24*b +: 24]),
        .out_index   (index_unused),
        .take_left   (take_half0),
        .key_equal   (key_equal_unused)
      );

      assign bank_half[b] = ~take_half0;
    end
  endgenerate

  // level 2
  wire [3:0]      pair_valid;
  wire [4*24-1:0] pair_key;
  wire [4*2-1:0]  pair_index;

  wfq_min_level #(
    .NODES       (4),
    .INDEX_WIDTH (1)
  ) u_level2 (
    .in_valid  (bank_valid),
    .in_key    (bank_key),
    .in_index  (bank_half),
    .out_valid (pair_valid),
    .out_key   (pair_key),
    .out_index (pair_index)
  );

  // first half register
  reg [3:0]      first_valid;
  reg [4*24-1:0] first_key;
  reg [4*2-1:0]  first_index;

  always @(posedge clk) begin
    if (reset) begin
      first_valid <= 4'd0;
    end else begin
      first_valid <= pair_valid;
    end
    first_key <= pair_key;
    first_index <= pair_index;
  end

  // levels 3 and 4
  wire [1:0]      quad_valid;
  wire [2*24-1:0] quad_key;
  wire [2*3-1:0]  quad_index;
  wire            row_min_valid;
  wire [23:0]     row_min_key;
  wire [3:0]      row_min_index;

  wfq_min_level #(
    .NODES       (2),
    .INDEX_WIDTH (2)
  ) u_level3 (
    .in_valid  (first_valid),
    .in_key    (first_key),
    .in_index  (first_index),
    .out_valid (quad_valid),
    .out_key   (quad_key),
    .out_index (quad_index)
  );

  wfq_min_level #(
    .NODES       (1),
    .INDEX_WIDTH (3)
  ) u_level4 (
    .in_valid  (quad_valid),
    .in_key    (quad_key),
    .in_index  (quad_index),
    .out_valid (row_min_valid),
    .out_key   (row_min_key),
    .out_index (row_min_index)
  );

  // row 0 minimum, end of cycle 5
  reg        held_valid;
  reg [23:0] held_key;
  reg [3:0]  held_index;

  always @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (frame[4]) begin
      held_valid <= row_min_valid;
    end
    if (frame[4]) begin
      held_key <= row_min_key;
      held_index <= row_min_index;
    end
  end

  // both row minima, end of cycle 6, back to tags
  always @(posedge clk) begin
    if (reset) begin
      row0_valid <= 1'b0;
      row1_valid <= 1'b0;
    end else if (frame[5]) begin
      row0_valid <= held_valid;
      row1_valid <= row_min_valid;
    end
    if (frame[5]) begin
      row0_tag <= {held_key[23:22] - key_offset, held_key[21:0]};
      row0_index <= held_index;
      row1_tag <= {row_min_key[23:22] - key_offset, row_min_key[21:0]};
      row1_index <= row_min_index;
    end
  end

endmodule
