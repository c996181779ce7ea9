// Behavioural model of the fakeram_256x128 macro for simulation
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [127:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [127:0] memory [0:255];

  // A write returns the old word. With the macro disabled the output is
  // undefined, so the model makes it unknown to catch a design that reads it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {(127 + 1){1'bx}};
    end
  end

endmodule
