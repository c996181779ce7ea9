// Reset synchroniser: rst_n pin to the synchronous active-high reset
module wfq_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset
);

  // The first stage may go metastable, so it feeds only the second.
  reg release_meta;
  reg release_sync;

  always @(posedge clk) begin
    release_meta <= rst_n;
    release_sync <= release_meta;
  end

  assign reset = ~release_sync;

endmodule
