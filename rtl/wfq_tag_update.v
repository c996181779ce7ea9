// Increment and tag rule
//
// A command's reciprocal weight arrives one cycle after the command is
// issued. We multiply the length by each byte of the weight in the next
// cycle, then add the two partial products and round up to whole tag units
// in the one after, which hands the update to its bank queue. The tag rule is combinational: the bank sequencer feeds it
// the entry that its read returned and registers the new word.

module wfq_tag_update (
  input  wire        clk,
  input  wire        reset,

  input  wire        command_valid,
  input  wire [11:0] command_flow,
  input  wire [1:0]  command_kind,
  input  wire [13:0] command_length,
  input  wire        command_empty,
  input  wire [15:0] weight,

  output wire        update_valid,
  output wire [11:0] update_flow,
  output wire [1:0]  update_kind,
  output wire        update_empty,
  output wire [18:0] update_increment,

  input  wire [1:0]  rule_kind,
  input  wire        rule_empty,
  input  wire [18:0] rule_increment,
  input  wire [31:0] rule_entry,
  input  wire [29:0] time_v,
  input  wire [29:0] time_vmax,
  output wire [31:0] rule_result,
  output wire        rule_write,
  output wire        rule_eligible,
  output wire        rule_drop_event,
  output wire        rule_drop_response
);

  localparam [1:0] KIND_EVENT = 2'd0;
  localparam [1:0] KIND_RESPONSE = 2'd1;

  // weight read
  reg        read_valid;
  reg [11:0] read_flow;
  reg [1:0]  read_kind;
  reg [13:0] read_length;
  reg        read_empty;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= command_valid;
    end
  end

  // A length of 0 counts as 1.
  always @(posedge clk) begin
    if (command_valid) begin
      read_flow <= command_flow;
      read_kind <= command_kind;
      read_length <= (command_length == 14'd0) ? 14'd1 : command_length;
      read_empty <= command_empty;
    end
  end

  // weight registered
  reg        weight_valid;
  reg [11:0] weight_flow;
  reg [1:0]  weight_kind;
  reg [13:0] weight_length;
  reg        weight_empty;

  always @(posedge clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      weight_flow <= read_flow;
      weight_kind <= read_kind;
      weight_length <= read_length;
      weight_empty <= read_empty;
    end
  end

  // stage 1: partial products
  reg        product_valid;
  reg [11:0] product_flow;
  reg [1:0]  product_kind;
  reg        product_empty;
  reg [21:0] product_low;
  reg [21:0] product_high;

  always @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  always @(posedge clk) begin
    if (weight_valid) begin
      product_flow <= weight_flow;
      product_kind <= weight_kind;
      product_empty <= weight_empty;
      product_low <= weight_length * weight[7:0];
      product_high <= weight_length * weight[15:8];
    end
  end

  // stage 2: sum, rounded up to tag units
  wire [29:0] product_rounded;

  assign product_rounded = {8'd0, product_low} + {product_high, 8'd0} + 30'd2047;

  assign update_valid = product_valid;
  assign update_flow = product_flow;
  assign update_kind = product_kind;
  assign update_empty = product_empty;
  assign update_increment = product_rounded[29:11];

  // stage 3: tag rule
  wire [29:0] tag;
  wire        in_flight;
  wire        backlogged;
  wire        idle;
  wire [29:0] response_floor;
  wire [29:0] base_time;
  wire [29:0] difference;
  wire        tag_behind;
  wire [29:0] tag_sum;
  wire [29:0] base_sum;
  wire [29:0] finish_tag;
  wire        event_taken;
  wire        response_taken;

  assign tag = rule_entry[31:2];
  assign in_flight = rule_entry[1];
  assign backlogged = rule_entry[0];
  assign idle = ~backlogged & ~in_flight;

  assign response_floor = {time_vmax[29:21] - 9'd1, time_vmax[20:0]};
  assign base_time = (rule_kind == KIND_EVENT) ? time_v : response_floor;
  assign difference = tag - base_time;
  // Equal times give the same maximum either way, so the sign alone decides.
  assign tag_behind = difference[29];
  // both sums beside the compare, to keep the adder off the compare's path
  assign tag_sum = tag + {11'd0, rule_increment};
  assign base_sum = base_time + {11'd0, rule_increment};
  assign finish_tag = tag_behind ? base_sum : tag_sum;

  assign event_taken = (rule_kind == KIND_EVENT) & idle;
  assign response_taken = (rule_kind == KIND_RESPONSE) & in_flight;

  assign rule_write = event_taken | response_taken;
  assign rule_eligible = event_taken | (response_taken & ~rule_empty);
  assign rule_result = rule_eligible ? {finish_tag, 2'b01} : {tag, 2'b00};
  assign rule_drop_event = (rule_kind == KIND_EVENT) & ~idle;
  assign rule_drop_response = (rule_kind == KIND_RESPONSE) & ~in_flight;

endmodule
