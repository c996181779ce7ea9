// Kept tie-low cells for the reserved status bits
module wfq_tie_low (
  output wire [2:0] low
);

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_tie
      (* keep, dont_touch = "true" *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (low[bit_index])
      );
    end
  endgenerate

endmodule
