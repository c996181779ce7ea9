// Scan shift of every chain of the wfq_slice netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.vh"

  localparam CYCLES = 2 * LONGEST + 32;

  // The clock rises once before the first bit is driven, so scan_in starts
  // unknown to keep that edge from shifting a known value in.
  reg                 clk = 1'b0;
  reg  [CHAINS - 1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS - 1:0] scan_out;

  wfq_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .evt_valid (1'b0),
    .evt_data  (64'd0),
    .evt_ready (),
    .cfg_valid (1'b0),
    .cfg_data  (64'd0),
    .cfg_ready (),
    .deq_valid (1'b0),
    .deq_data  (32'd0),
    .deq_ready (),
    .gnt_valid (),
    .gnt_data  (),
    .gnt_ready (1'b0),
    .rpl_valid (),
    .rpl_data  (),
    .rpl_ready (1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  reg  [0:CYCLES - 1] sent [0:CHAINS - 1];
  reg  [15:0]         lfsr [0:CHAINS - 1];
  reg                 level [0:CHAINS - 1];
  integer             run [0:CHAINS - 1];
  integer             errors [0:CHAINS - 1];
  integer             first_known [0:CHAINS - 1];
  integer             chain;
  integer             cycle;
  integer             failed;
  reg                 expected;

  // Each chain gets its own sequence of runs of 1 to 16 equal bits, with
  // pseudo-random lengths, so that a chain that reaches the wrong scan_out
  // or has the wrong length shows a mismatch. Runs rather than random bits
  // keep most flops still in a cycle, which makes the simulation several
  // times faster.
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);
      level[chain] = chain[0];
      run[chain] = 0;
      errors[chain] = 0;
      first_known[chain] = -1;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (run[chain] == 0) begin
          level[chain] = ~level[chain];
          run[chain] = 1 + lfsr[chain][3:0];
          lfsr[chain] = {lfsr[chain][14:0], 1'b0} ^ (lfsr[chain][15] ? 16'h1021 : 16'h0000);
        end
        run[chain] = run[chain] - 1;
        sent[chain][cycle] = level[chain];
        scan_in[chain] = level[chain];
      end

      // After the rising edge of shift cycle n, scan_out shows the bit sent
      // in cycle n - length, and nothing known before.
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (first_known[chain] < 0 && scan_out[chain] !== 1'bx)
          first_known[chain] = cycle + 1;
        if (cycle + 1 < chain_length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            if (errors[chain] < 3)
              $display("MISMATCH chain %0d, shift %0d: scan_out %b before the chain is filled",
                       chain, cycle + 1, scan_out[chain]);
            errors[chain] = errors[chain] + 1;
          end
        end else begin
          expected = sent[chain][cycle + 1 - chain_length[chain]] ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("MISMATCH chain %0d, shift %0d: scan_out %b, expected %b",
                       chain, cycle + 1, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    // results
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0)
        $display("PASS chain %0d: %0d flops, %0d shifts, first bit out after %0d",
                 chain, chain_length[chain], CYCLES, first_known[chain]);
      else begin
        $display("FAIL chain %0d: %0d flops, %0d mismatches in %0d shifts, first known bit after %0d",
                 chain, chain_length[chain], errors[chain], CYCLES, first_known[chain]);
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("PASS shift: %0d chains", CHAINS);
    else
      $display("FAIL shift: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
