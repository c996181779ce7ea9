// Behavioural model of the fakeram_256x64 macro for simulation

// With WFQ_BANK_PINS defined, every instance records its pins at each clock
// edge in this package, where the testbench checks them against the bank
// schedule. The netlists keep the macros, so the record is the same on the
// RTL and on every netlist.
`ifdef WFQ_BANK_PINS
package fakeram_256x64_pins;

  bit enable[$];
  bit write[$];
  int address[$];

  function automatic int enroll();
    enable.push_back(1'b0);
    write.push_back(1'b0);
    address.push_back(0);
    return enable.size() - 1;
  endfunction

endpackage
`endif

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

  // A write returns the old word. With the macro disabled the output is
  // undefined, so the model makes it unknown to catch a design that reads it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {(63 + 1){1'bx}};
    end
  end

`ifdef WFQ_BANK_PINS
  int pins_index = 0;

  initial pins_index = fakeram_256x64_pins::enroll();

  always @(posedge clk) begin
    fakeram_256x64_pins::enable[pins_index] = ce_in;
    fakeram_256x64_pins::write[pins_index] = we_in;
    fakeram_256x64_pins::address[pins_index] = addr_in;
  end
`endif

endmodule
