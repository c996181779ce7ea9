// Unknown values on the control outputs of the wfq_slice netlist after reset
`timescale 1ns/1ps

module xcheck_tb #(
  parameter SCAN_WIDTH = 18
);

  localparam RESET_CYCLES = 8;
  localparam SETTLE = 4;
  localparam IDLE_CYCLES = 300;
  localparam TIMEOUT = 1000;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         evt_valid = 1'b0;
  reg  [63:0] evt_data = 64'd0;
  reg         cfg_valid = 1'b0;
  reg  [63:0] cfg_data = 64'd0;
  reg         deq_valid = 1'b0;
  reg  [31:0] deq_data = 32'd0;
  reg         gnt_ready = 1'b1;
  reg         rpl_ready = 1'b1;
  wire        evt_ready;
  wire        cfg_ready;
  wire        deq_ready;
  wire        gnt_valid;
  wire [63:0] gnt_data;
  wire        rpl_valid;
  wire [63:0] rpl_data;
  wire [SCAN_WIDTH - 1:0] scan_out;

  wfq_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .evt_ready (evt_ready),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready),
    .deq_valid (deq_valid),
    .deq_data  (deq_data),
    .deq_ready (deq_ready),
    .gnt_valid (gnt_valid),
    .gnt_data  (gnt_data),
    .gnt_ready (gnt_ready),
    .rpl_valid (rpl_valid),
    .rpl_data  (rpl_data),
    .rpl_ready (rpl_ready),
    .scan_en   (1'b0),
    .scan_in   ({SCAN_WIDTH{1'b0}}),
    .scan_out  (scan_out)
  );

  // The cells have no delays, so the period only orders the events.
  always #5 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Outputs change only on rising edges, so they are sampled on falling
  // edges, where the testbench also drives its inputs.
  wire [4:0] control = {evt_ready, cfg_ready, deq_ready, gnt_valid, rpl_valid};
  reg        checking = 1'b0;
  integer    unknown = 0;
  integer    checked = 0;
  integer    grants = 0;
  integer    replies = 0;
  reg [63:0] last_grant;
  reg [63:0] last_reply;

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        if (unknown < 10)
          $display("X cycle %0d: evt_ready %b cfg_ready %b deq_ready %b gnt_valid %b rpl_valid %b",
                   cycle, evt_ready, cfg_ready, deq_ready, gnt_valid, rpl_valid);
        unknown = unknown + 1;
      end
      if (gnt_valid === 1'b1 && ^gnt_data === 1'bx) begin
        if (unknown < 10)
          $display("X cycle %0d: gnt_data %h while gnt_valid", cycle, gnt_data);
        unknown = unknown + 1;
      end
      if (rpl_valid === 1'b1 && ^rpl_data === 1'bx) begin
        if (unknown < 10)
          $display("X cycle %0d: rpl_data %h while rpl_valid", cycle, rpl_data);
        unknown = unknown + 1;
      end
      if (gnt_valid === 1'b1 && gnt_ready) begin
        grants = grants + 1;
        last_grant = gnt_data;
      end
      if (rpl_valid === 1'b1 && rpl_ready) begin
        replies = replies + 1;
        last_reply = rpl_data;
      end
    end
  end

  integer failures = 0;

  task fail(input [8*48-1:0] message);
    begin
      $display("FAIL traffic: %0s in %0d cycles", message, TIMEOUT);
      failures = failures + 1;
    end
  endtask

  // A transfer happens at the rising edge after a falling edge at which
  // valid and ready are both high.
  task send_event(input [63:0] data);
    integer waited;
    begin
      evt_valid = 1'b1;
      evt_data = data;
      waited = 0;
      while (evt_ready !== 1'b1 && waited < TIMEOUT) begin
        @(negedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      evt_valid = 1'b0;
      if (waited >= TIMEOUT)
        fail("the event was not accepted");
    end
  endtask

  task send_config(input [63:0] data);
    integer waited;
    begin
      cfg_valid = 1'b1;
      cfg_data = data;
      waited = 0;
      while (cfg_ready !== 1'b1 && waited < TIMEOUT) begin
        @(negedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      cfg_valid = 1'b0;
      if (waited >= TIMEOUT)
        fail("the configuration packet was not accepted");
    end
  endtask

  task send_response(input [31:0] data);
    integer waited;
    begin
      deq_valid = 1'b1;
      deq_data = data;
      waited = 0;
      while (deq_ready !== 1'b1 && waited < TIMEOUT) begin
        @(negedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      deq_valid = 1'b0;
      if (waited >= TIMEOUT)
        fail("the dequeue response was not accepted");
    end
  endtask

  integer released;
  integer ready_at;
  integer waited;

  initial begin
    // reset, with every flop and memory word unknown
    repeat (SETTLE) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;

    // the sweep ends when the readies rise
    while (!(evt_ready === 1'b1 && cfg_ready === 1'b1 && deq_ready === 1'b1) && cycle < released + TIMEOUT)
      @(negedge clk);
    ready_at = cycle;
    if (cycle >= released + TIMEOUT)
      fail("the readies did not rise after reset");
    else
      $display("readies high %0d cycles after the release of rst_n", ready_at - released);

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("idle until cycle %0d", cycle);

    // a status read, an event for flow 5 of 100 bytes, its grant and an
    // empty dequeue response
    send_config({4'd4, 8'h5a, 52'd0});
    for (waited = 0; replies == 0 && waited < TIMEOUT; waited = waited + 1)
      @(negedge clk);
    if (replies == 0)
      fail("no reply came");
    else
      $display("reply %h at cycle %0d", last_reply, cycle);

    send_event({38'd0, 14'd100, 12'd5});
    for (waited = 0; grants == 0 && waited < TIMEOUT; waited = waited + 1)
      @(negedge clk);
    if (grants == 0)
      fail("no grant came");
    else
      $display("grant %h at cycle %0d", last_grant, cycle);

    send_response({5'd0, 1'b1, 14'd1, 12'd5});
    repeat (100) @(negedge clk);

    // results
    if (unknown == 0 && failures == 0)
      $display("PASS xcheck: control outputs known in all %0d cycles checked from reset cycle %0d on, %0d grants, %0d replies",
               checked, SETTLE + 1, grants, replies);
    else
      $display("FAIL xcheck: %0d unknown values in %0d cycles, %0d traffic failures", unknown, checked, failures);
    $finish;
  end

endmodule
