// Compare-and-mux node of the selection and rescan trees
//
// The node passes on the candidate with the smaller key, read MSB first in
// 4-bit digits. The validity bit acts as a digit above the key, so an
// invalid candidate always loses. Each output digit is selected by the
// compare of its own digit and the digits above it only, which lets the next
// level start on the top digits before the low ones have settled here. The
// index needs the whole compare and is selected last.
module wfq_min_node #(
  parameter INDEX_WIDTH = 5
) (
  input  wire                   left_valid,
  input  wire [23:0]            left_key,
  input  wire [INDEX_WIDTH-1:0] left_index,
  input  wire                   right_valid,
  input  wire [23:0]            right_key,
  input  wire [INDEX_WIDTH-1:0] right_index,
  input  wire                   tie_left,
  output wire                   out_valid,
  output wire [23:0]            out_key,
  output wire [INDEX_WIDTH-1:0] out_index,
  output wire                   take_left,
  output wire                   key_equal
);

  localparam DIGITS = 6;

  // digit compares
  wire [DIGITS-1:0] digit_less;
  wire [DIGITS-1:0] digit_same;

  genvar d;
  generate
    for (d = 0; d < DIGITS; d = d + 1) begin : digit
      assign digit_less[d] = left_key[4*d+3:4*d] < right_key[4*d+3:4*d];
      assign digit_same[d] = left_key[4*d+3:4*d] == right_key[4*d+3:4*d];
    end
  endgenerate

  // Prefix from the top. Element DIGITS is the validity bit. After the
  // scan, ahead[k] means the left input is smaller on validity and digits
  // DIGITS-1 down to k, and level[k] that they are all equal.
  wire [DIGITS:0] ahead_0;
  wire [DIGITS:0] level_0;

  assign ahead_0 = {left_valid & ~right_valid, digit_less};
  assign level_0 = {left_valid ~^ right_valid, digit_same};

  // distance 1
  wire [DIGITS:0] ahead_1;
  wire [DIGITS:0] level_1;

  assign ahead_1[DIGITS] = ahead_0[DIGITS];
  assign level_1[DIGITS] = level_0[DIGITS];

  generate
    for (d = 0; d < DIGITS; d = d + 1) begin : span_1
      assign ahead_1[d] = ahead_0[d+1] | (level_0[d+1] & ahead_0[d]);
      assign level_1[d] = level_0[d+1] & level_0[d];
    end
  endgenerate

  // distance 2
  wire [DIGITS:0] ahead_2;
  wire [DIGITS:0] level_2;

  assign ahead_2[DIGITS:DIGITS-1] = ahead_1[DIGITS:DIGITS-1];
  assign level_2[DIGITS:DIGITS-1] = level_1[DIGITS:DIGITS-1];

  generate
    for (d = 0; d < DIGITS - 1; d = d + 1) begin : span_2
      assign ahead_2[d] = ahead_1[d+2] | (level_1[d+2] & ahead_1[d]);
      assign level_2[d] = level_1[d+2] & level_1[d];
    end
  endgenerate

  // distance 4
  wire [DIGITS-1:0] ahead;
  wire [DIGITS-1:0] level;

  generate
    for (d = 0; d < DIGITS; d = d + 1) begin : span_4
      if (d + 4 <= DIGITS) begin : merged
        assign ahead[d] = ahead_2[d+4] | (level_2[d+4] & ahead_2[d]);
        assign level[d] = level_2[d+4] & level_2[d];
      end else begin : passed
        assign ahead[d] = ahead_2[d];
        assign level[d] = level_2[d];
      end
    end
  endgenerate

  // digit select
  generate
    for (d = 0; d < DIGITS; d = d + 1) begin : select
      wire pick_left;
      assign pick_left = ahead[d] | level[d];
      assign out_key[4*d+3:4*d] = pick_left ? left_key[4*d+3:4*d] : right_key[4*d+3:4*d];
    end
  endgenerate

  // full compare and index
  assign key_equal = level[0];
  assign take_left = ahead[0] | (key_equal & tie_left);
  assign out_valid = left_valid | right_valid;
  assign out_index = take_left ? left_index : right_index;

endmodule
