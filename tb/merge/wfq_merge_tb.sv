// Leaf merges of the winner's group against its rescan, directed bench
`timescale 1ns/1ps

module wfq_merge_tb;
  import wfq_model_pkg::*;

  localparam int TAG_BANKS = 8;
  localparam int GROUPS = 128;
  localparam int PHASES = 6;
  localparam int DELAYS = 18;
  localparam int LENGTH = 64;
  localparam int RUN_LENGTH = 2000;
  localparam int GRANT_LIMIT = 600;
  localparam int QUIET = 160;
  localparam int STALL_LIMIT = 1000;

  // Two flows of a group, the lower one in row 0 and the upper one in row
  // 1, are granted on one tag and come back with one tag while eight other
  // flows of the group, on a far larger tag, win frame after frame. Their
  // merges then wait out the hold of every frame and start in slot 3 of a
  // frame that the group wins again. No two flows under test share a word.
  localparam int LOWER = 10;
  localparam int UPPER = 20;
  localparam int RUN = 8;
  localparam int RUN_POSITIONS[RUN] = '{0, 2, 4, 6, 8, 12, 14, 16};

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        evt_valid = 0;
  logic [63:0] evt_data = 0;
  wire         evt_ready;
  logic        cfg_valid = 0;
  logic [63:0] cfg_data = 0;
  wire         cfg_ready;
  logic        deq_valid = 0;
  logic [31:0] deq_data = 0;
  wire         deq_ready;
  wire         gnt_valid;
  wire  [63:0] gnt_data;
  logic        gnt_ready = 1;
  wire         rpl_valid;
  wire  [63:0] rpl_data;
  logic        rpl_ready = 1;
  logic        scan_en = 0;
  logic [17:0] scan_in = 0;
  wire  [17:0] scan_out;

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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real    period_ns = 1.176;
  longint cycle = 0;
  bit     in_reset = 1;
  longint rose = -100000;
  wfq_model model;

  // queue manager
  logic [63:0] event_queue[$];
  longint event_due[$];
  logic [31:0] response_queue[$];
  longint response_due[$];
  bit     evt_taken;
  bit     deq_taken;
  longint evt_since;
  longint deq_since;
  longint accepted_at[FLOWS];
  bit     in_flight[FLOWS];
  longint last_grant;

  // tag bank pins, as the macro models record them
  longint sweep_end = -1;
  bit     swept_254;
  bit     write_due[FLOWS];
  longint written_at[FLOWS];

  // One record for each frame with loop reads, in grant order: the group
  // that its rescan read and the flows that the read found eligible.
  typedef struct {
    longint cycle;
    int     group;
    int     flows[$];
  } rescan_t;

  rescan_t rescans[$];
  int      rescan_checks;
  int      held_ties;
  int      case_grants[$];

  function automatic void finish_bench();
    if (model.errors > 0) begin
      $display("errors %0d", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void give_up(string text);
    model.fail(text);
    finish_bench();
  endfunction

  function automatic int slot_of(longint when);
    return int'((when - sweep_end - 1) % PHASES) + 1;
  endfunction

  function automatic logic [63:0] event_word(int flow, int length);
    logic [63:0] word = 0;
    word[25:12] = 14'(length);
    word[11:0] = 12'(flow);
    return word;
  endfunction

  // An empty response still carries a length of 1.
  function automatic logic [31:0] response_word(int flow, bit empty, int length);
    logic [31:0] word = 0;
    word[26] = empty;
    word[25:12] = 14'(empty ? 1 : length);
    word[11:0] = 12'(flow);
    return word;
  endfunction

  // inputs, a tenth of a period after the edge
  function automatic void drive();
    if (in_reset) return;
    if (evt_taken) evt_valid = 0;
    if (deq_taken) deq_valid = 0;
    evt_taken = 0;
    deq_taken = 0;
    if (!evt_valid && event_queue.size() > 0 && event_due[0] <= cycle) begin
      evt_data = event_queue.pop_front();
      void'(event_due.pop_front());
      evt_valid = 1;
      evt_since = cycle;
    end
    if (!deq_valid && response_queue.size() > 0 && response_due[0] <= cycle) begin
      deq_data = response_queue.pop_front();
      void'(response_due.pop_front());
      deq_valid = 1;
      deq_since = cycle;
    end
  endfunction

  // The loop reads rows 0 and 1 of the winner's group in slots 3 and 4 of
  // every frame with a winner. An update's write is the first write to its
  // word after its acceptance, since no two flows under test share a word.
  function automatic void watch_banks();
    bit     enable[TAG_BANKS];
    bit     write[TAG_BANKS];
    int     address[TAG_BANKS];
    int     enabled = 0;
    int     written = 0;
    bit     same = 1;
    int     slot;
    rescan_t record;

    for (int b = 0; b < TAG_BANKS; b++) begin
      enable[b] = fakeram_256x64_pins::enable[b];
      write[b] = fakeram_256x64_pins::write[b];
      address[b] = fakeram_256x64_pins::address[b];
      enabled += enable[b];
      written += enable[b] && write[b];
      same &= address[b] == address[0];
    end

    // slot 1 follows the sweep's write of address 255
    if (sweep_end < 0) begin
      if (written == TAG_BANKS && same && address[0] == 255 && swept_254) sweep_end = cycle;
      swept_254 = written == TAG_BANKS && same && address[0] == 254;
      return;
    end
    slot = slot_of(cycle);

    // update writes
    for (int b = 0; b < TAG_BANKS; b++) begin
      if (!(enable[b] && write[b])) continue;
      for (int half = 0; half < 2; half++) begin
        int f = (address[b] << 4) | (b << 1) | half;
        if (write_due[f]) begin
          write_due[f] = 0;
          written_at[f] = cycle;
        end
      end
    end

    // loop read of row 0, the rescan's view of the group
    if (slot == 3 && enabled == TAG_BANKS && written == 0 && same && address[0] % 2 == 0) begin
      record.cycle = cycle;
      record.group = address[0] / 2;
      for (int f = record.group * 32; f < record.group * 32 + 32; f++)
        if (model.state[f] == ELIGIBLE && !write_due[f]) record.flows.push_back(f);
      rescans.push_back(record);
    end
  endfunction

  // The rescan's minimum joins the next selection at the root, so grant k
  // must rank no later than any flow that the loop reads of grant k-1 found
  // eligible, other than that frame's winner and the winner of the frame
  // just before it, which the rescan masks. Tags from the loop read use V of
  // grant k-2 at the latest. Equal tags in different halves are left alone,
  // since the root of later steppings takes them by turns. A held tie is a
  // flow on the winner's tag, above it in the same half, whose write came
  // after the loop reads of the frame before, so that its merge was held.
  function automatic void check_rescan(int winner, longint tag);
    int k = model.grants() + 1;
    rescan_t record;
    int masked;
    int earlier = -1;
    longint other;

    if (k < 2) return;
    if (rescans.size() < k - 1) begin
      model.fail($sformatf("grant %0d of flow %0d with %0d frames of loop reads seen", k, winner, rescans.size()));
      return;
    end
    record = rescans[k - 2];
    masked = model.grant_flow[k - 1];
    if (k >= 3 && rescans[k - 3].cycle + PHASES == record.cycle) earlier = model.grant_flow[k - 2];
    rescan_checks++;

    foreach (record.flows[i]) begin
      int f = record.flows[i];
      bit same_half;
      if (f == masked || f == earlier || f == winner) continue;
      other = model.largest_candidate(f, k - 1);
      same_half = (f >> 11) == (winner >> 11);
      if (other == tag && f > winner && same_half && written_at[f] > record.cycle - PHASES) held_ties++;
      if (other < tag || (other == tag && f < winner && same_half))
        model.fail($sformatf("grant %0d of flow %0d tag 0x%08h: flow %0d with tag 0x%08h, written at cycle %0d and read by the rescan of group %0d at cycle %0d, comes first",
                             k, winner, tag & TAG_MASK, f, other & TAG_MASK, written_at[f], record.group,
                             record.cycle));
    end
  endfunction

  function automatic void grant_seen();
    int f = gnt_data[11:0];
    longint tag = model.unwrap(gnt_data[41:12]);

    if (gnt_data[63:42] != 0) model.fail($sformatf("grant 0x%016h: bits 63:42 not 0", gnt_data));
    check_rescan(f, tag);
    model.grant(f, gnt_data[41:12]);
    model.grant_transfer();
    if (in_flight[f]) model.fail($sformatf("flow %0d granted again before its dequeue response", f));
    in_flight[f] = 1;
    case_grants.push_back(f);
    last_grant = cycle;
  endfunction

  // commands that change the entry write it
  function automatic void response_taken();
    int f = deq_data[11:0];
    in_flight[f] = 0;
    accepted_at[f] = cycle;
    if (model.state[f] == IN_FLIGHT) begin
      write_due[f] = 1;
      written_at[f] = -1;
    end
    model.response(f, deq_data[26], deq_data[25:12]);
    deq_taken = 1;
  endfunction

  function automatic void event_taken();
    int f = evt_data[11:0];
    if (model.state[f] == IDLE) begin
      write_due[f] = 1;
      written_at[f] = -1;
    end
    accepted_at[f] = cycle;
    model.event_command(f, evt_data[25:12]);
    evt_taken = 1;
  endfunction

  // outputs, just before the next edge
  function automatic void sample();
    bit busy = evt_ready || cfg_ready || deq_ready || gnt_valid || rpl_valid;

    if (cycle >= rose && cycle <= rose + 256 && busy)
      model.fail($sformatf("ready or valid high in the sweep (evt %0b cfg %0b deq %0b gnt %0b rpl %0b)",
                           evt_ready, cfg_ready, deq_ready, gnt_valid, rpl_valid));
    if (in_reset) return;
    watch_banks();

    // a response goes before an event of the same cycle, as in the block
    if (gnt_valid && gnt_ready) grant_seen();
    if (deq_valid && deq_ready && !deq_taken) response_taken();
    if (evt_valid && evt_ready && !evt_taken) event_taken();
    if (rpl_valid) model.fail($sformatf("reply 0x%016h with no configuration packet sent", rpl_data));

    // progress
    if (model.eligible.size() > 0 && cycle - last_grant > STALL_LIMIT)
      give_up($sformatf("no grant for %0d cycles with %0d flows eligible", STALL_LIMIT, model.eligible.size()));
    if (evt_valid && cycle - evt_since > STALL_LIMIT)
      give_up($sformatf("event 0x%016h not accepted in %0d cycles", evt_data, STALL_LIMIT));
    if (deq_valid && cycle - deq_since > STALL_LIMIT)
      give_up($sformatf("dequeue response 0x%08h not accepted in %0d cycles", deq_data, STALL_LIMIT));
  endfunction

  task automatic engine();
    forever begin
      @(posedge clk);
      cycle++;
      model.now = cycle;
      #(period_ns * 0.1);
      drive();
      #(period_ns * 0.8);
      sample();
      if (model.errors >= model.error_limit) finish_bench();
    end
  endtask

  task automatic power_up();
    repeat (10) @(posedge clk);
    if (fakeram_256x64_pins::enable.size() != TAG_BANKS)
      give_up($sformatf("pins of %0d tag banks recorded, expected %0d", fakeram_256x64_pins::enable.size(),
                        TAG_BANKS));
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    rose = cycle;
    model.now = cycle;
    model.reset(cycle);
    last_grant = cycle;
    in_reset = 0;
    while (cycle < rose + 600 && !(evt_ready && deq_ready && cfg_ready)) @(negedge clk);
    if (!(evt_ready && deq_ready && cfg_ready))
      give_up($sformatf("ports not ready 600 cycles after the reset release at cycle %0d", rose));
    if (sweep_end < 0) give_up("no sweep seen at the tag bank pins");
  endtask

  task automatic wait_grants(int number, int count);
    longint limit = cycle + GRANT_LIMIT;
    while (case_grants.size() < count && cycle < limit) @(negedge clk);
    if (case_grants.size() < count)
      model.fail($sformatf("case %0d: %0d of %0d grants after %0d cycles", number, case_grants.size(), count,
                           GRANT_LIMIT));
  endtask

  // The two flows are granted first and answered only once the run has
  // begun, delay cycles after its first grant, one a cycle. Every flow
  // still in flight at the end gets an empty response.
  task automatic run_case(int number, int delay, bit lower_first);
    int     group = 1 + number % (GROUPS - 1);
    int     lower = group * 32 + LOWER;
    int     upper = group * 32 + UPPER;
    int     first = lower_first ? lower : upper;
    int     second = lower_first ? upper : lower;
    longint start;
    string  order = "";

    case_grants.delete();
    event_queue.push_back(event_word(lower, LENGTH));
    event_due.push_back(cycle + 1);
    event_queue.push_back(event_word(upper, LENGTH));
    event_due.push_back(cycle + 2);
    wait_grants(number, 2);

    // the run
    for (int i = 0; i < RUN; i++) begin
      event_queue.push_back(event_word(group * 32 + RUN_POSITIONS[i], RUN_LENGTH));
      event_due.push_back(cycle + 1 + i);
    end
    wait_grants(number, 3);
    start = last_grant + delay;
    response_queue.push_back(response_word(first, 0, LENGTH));
    response_due.push_back(start);
    response_queue.push_back(response_word(second, 0, LENGTH));
    response_due.push_back(start + 1);
    wait_grants(number, RUN + 4);

    // drain
    start = cycle + 1;
    for (int f = group * 32; f < group * 32 + 32; f++)
      if (in_flight[f]) begin
        response_queue.push_back(response_word(f, 1, 1));
        response_due.push_back(start);
      end
    repeat (QUIET) @(negedge clk);

    foreach (case_grants[i]) order = {order, $sformatf(" %0d", case_grants[i] % 32)};
    $display("case %0d: group %0d, responses %0d cycles after the run's first grant, %s first, responses accepted at cycles %0d %0d, grants%s",
             number, group, delay, lower_first ? "lower" : "upper", accepted_at[first], accepted_at[second], order);
  endtask

  initial begin
    int number = 0;

    void'($value$plusargs("period_ns=%f", period_ns));
    model = new;
    for (int f = 0; f < FLOWS; f++) begin
      write_due[f] = 0;
      written_at[f] = -1;
      accepted_at[f] = -1;
      in_flight[f] = 0;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      engine();
    join_none
    power_up();

    for (int lower_first = 0; lower_first < 2; lower_first++)
      for (int delay = 0; delay < DELAYS; delay++) begin
        run_case(number, delay, lower_first);
        number++;
      end

    // at rest
    for (int f = 0; f < FLOWS; f++)
      if (in_flight[f]) model.fail($sformatf("flow %0d still in flight at the end", f));
    if (model.eligible.size() != 0 || response_queue.size() != 0 || deq_valid)
      model.fail($sformatf("%0d flows eligible and %0d responses waiting at the end", model.eligible.size(),
                           response_queue.size() + deq_valid));
    if (rescans.size() != model.grants())
      model.fail($sformatf("%0d frames with loop reads, %0d grants", rescans.size(), model.grants()));
    $display("cycles %0d cases %0d grants %0d, grants checked against the rescan before them %0d, held ties %0d",
             cycle, number, model.grants(), rescan_checks, held_ties);
    if (held_ties == 0) model.fail("no grant met a held merge on its own tag");
    finish_bench();
  end

endmodule
