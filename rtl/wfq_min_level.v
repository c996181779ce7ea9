// One level of a compare-and-mux tree, candidate 2n paired with 2n+1
module wfq_min_level #(
  parameter NODES       = 64,
  parameter INDEX_WIDTH = 5
) (
  input  wire [2*NODES-1:0]               in_valid,
  input  wire [2*NODES*24-1:0]            in_key,
  input  wire [2*NODES*INDEX_WIDTH-1:0]   in_index,
  output wire [NODES-1:0]                 out_valid,
  output wire [NODES*24-1:0]              out_key,
  output wire [NODES*(INDEX_WIDTH+1)-1:0] out_index
);

  genvar n;
  generate
    for (n = 0; n < NODES; n = n + 1) begin : node
      wire                   take_left;
      wire                   key_equal_unused;
      wire [INDEX_WIDTH-1:0] index;

      wfq_min_node #(
        .INDEX_WIDTH (INDEX_WIDTH)
      ) u_node (
        .left_valid  (in_valid[2*n]),
        .left_key    (in_key[48*n +: 24]),
        .left_index  (in_index[2*n*INDEX_WIDTH +: INDEX_WIDTH]),
        .right_valid (in_valid[2*n+1]),
        .right_key   (in_key[48*n+24 +: 24]),
        .right_index (in_index[(2*n+1)*INDEX_WIDTH +: INDEX_WIDTH]),
        .tie_left    (1'b1),
        .out_valid   (out_valid[n]),
        .out_key     (out_key[24*n +: 24]),
        .out_index   (index),
        .take_left   (take_left),
        .key_equal   (key_equal_unused)
      );

      // winning side as the new top index bit
      assign out_index[n*(INDEX_WIDTH+1) +: INDEX_WIDTH+1] = {~take_left, index};
    end
  endgenerate

endmodule
