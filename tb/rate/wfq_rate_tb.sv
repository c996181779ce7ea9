// Grant rate of flows that all sit in one tag bank, with and without scrub rewrites
`timescale 1ns/1ps

module wfq_rate_tb;

  localparam int FLOWS = 4096;
  localparam int ACTIVE = 24;
  localparam int BANK = 5;
  localparam int LENGTH = 16383;
  localparam int SCRUB_WEIGHT = 65535;
  localparam int PLAIN_WEIGHT = 2048;
  localparam longint TAG_MASK = (64'd1 << 30) - 1;
  localparam longint HALF_SPAN = 64'd1 << 29;
  localparam longint SCRUB_LAG = 64'd1 << 27;
  localparam int WINDOW = 36000;
  localparam int SHORT_WINDOW = 3000;
  localparam int STALL_LIMIT = 1000;
  localparam int CASE_LIMIT = 200000;
  localparam int PASS_GAP = 300;
  localparam int TAG_BANKS = 8;

  // A command takes part in every selection that starts this long after its
  // acceptance, and a grant reaches the port at most this long after its
  // selection starts.
  localparam int MERGE_CYCLES = 128;
  localparam int GRANT_CYCLES = 8;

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
  longint case_start = 0;
  int     errors = 0;

  // reset state
  bit     in_reset = 1;
  longint fell = 0;
  longint rose = -100000;

  // flows under test
  int     flow_list[ACTIVE];
  bit     active[FLOWS];
  bit     granted[FLOWS];
  bit     tag_known[FLOWS];
  longint last_tag[FLOWS];
  int     increment;

  // queue manager
  logic [63:0] event_queue[$];
  logic [63:0] config_queue[$];
  logic [7:0]  reply_ids[$];
  int     response_queue[$];
  bit     evt_taken;
  bit     cfg_taken;
  bit     deq_taken;
  longint evt_since;
  longint cfg_since;
  longint deq_since;
  longint accepted_at[FLOWS];
  longint granted_at[FLOWS];
  int     most_waiting;
  int     waiting_at[CASE_LIMIT + 2];
  longint longest_wait;
  longint total_wait;
  int     next_id = 0;
  int     responses_accepted;

  // grants
  bit     traffic;
  longint grant_cycle[$];
  longint last_grant;
  longint time_v;
  longint time_vmax;
  int     backward_grants;
  int     tag_errors;
  int     order_errors;

  // tag bank pins, as the macro models record them
  longint sweep_end;
  bit     swept_254;
  bit     slot1_enable[TAG_BANKS];
  bit     slot1_write[TAG_BANKS];
  int     slot1_address[TAG_BANKS];
  int     rewrites[TAG_BANKS];
  int     update_writes[TAG_BANKS];
  int     scrub_reads;
  longint rewrite_cycle[$];
  int     rewrite_bank[$];

  function automatic bit ahead(longint a, longint b);
    longint difference = (a - b) & TAG_MASK;
    return difference != 0 && difference < HALF_SPAN;
  endfunction

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic real per_us(longint grants, longint cycles);
    return grants * 1000.0 / (cycles * period_ns);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_bench();
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endfunction

  // A stall or time-out ends the run, since nothing after it can be measured.
  function automatic void give_up(string message);
    fail(message);
    finish_bench();
  endfunction

  function automatic void clear_state();
    for (int f = 0; f < FLOWS; f++) begin
      active[f] = 0;
      granted[f] = 0;
      tag_known[f] = 0;
    end
    event_queue.delete();
    config_queue.delete();
    reply_ids.delete();
    response_queue.delete();
    evt_taken = 0;
    cfg_taken = 0;
    deq_taken = 0;
    evt_valid = 0;
    cfg_valid = 0;
    deq_valid = 0;
    responses_accepted = 0;
    most_waiting = 0;
    longest_wait = 0;
    total_wait = 0;
    traffic = 0;
    grant_cycle.delete();
    time_v = 0;
    time_vmax = 0;
    backward_grants = 0;
    tag_errors = 0;
    order_errors = 0;
    sweep_end = -1;
    swept_254 = 0;
    scrub_reads = 0;
    for (int b = 0; b < TAG_BANKS; b++) begin
      rewrites[b] = 0;
      update_writes[b] = 0;
    end
    rewrite_cycle.delete();
    rewrite_bank.delete();
  endfunction

  // packets
  function automatic logic [63:0] weight_write(int flow, int weight);
    logic [63:0] word = 0;
    word[63:60] = 4'd1;
    word[59:52] = 8'(next_id);
    word[31:16] = 16'(weight);
    word[11:0] = 12'(flow);
    return word;
  endfunction

  function automatic logic [63:0] event_word(int flow);
    logic [63:0] word = 0;
    word[25:12] = 14'(LENGTH);
    word[11:0] = 12'(flow);
    return word;
  endfunction

  function automatic logic [31:0] response_word(int flow);
    logic [31:0] word = 0;
    word[25:12] = 14'(LENGTH);
    word[11:0] = 12'(flow);
    return word;
  endfunction

  // inputs, a tenth of a period after the edge
  function automatic void drive();
    if (in_reset) begin
      evt_valid = 0;
      cfg_valid = 0;
      deq_valid = 0;
      return;
    end
    if (evt_taken) evt_valid = 0;
    if (cfg_taken) cfg_valid = 0;
    if (deq_taken) deq_valid = 0;
    evt_taken = 0;
    cfg_taken = 0;
    deq_taken = 0;
    if (!evt_valid && event_queue.size() > 0) begin
      evt_data = event_queue.pop_front();
      evt_valid = 1;
      evt_since = cycle;
    end
    if (!cfg_valid && config_queue.size() > 0) begin
      cfg_data = config_queue.pop_front();
      cfg_valid = 1;
      cfg_since = cycle;
    end
  endfunction

  // The scrub reads one address of every bank in slot 1 of every second
  // frame, and a bank with a flagged entry reads that word again in slot 1
  // of the next frame and writes it in slot 2. Slot 1 follows the sweep's
  // write of address 255.
  function automatic void watch_banks();
`ifdef WFQ_BANK_PINS
    bit enable[TAG_BANKS];
    bit write[TAG_BANKS];
    int address[TAG_BANKS];
    int written = 0;
    bit same = 1;
    bit scrub = 1;
    bit rewrite;
    int slot;

    for (int b = 0; b < TAG_BANKS; b++) begin
      enable[b] = fakeram_256x64_pins::enable[b];
      write[b] = fakeram_256x64_pins::write[b];
      address[b] = fakeram_256x64_pins::address[b];
      written += enable[b] && write[b];
      same &= address[b] == address[0];
    end

    if (sweep_end < 0) begin
      if (written == TAG_BANKS && same && address[0] == 255 && swept_254) sweep_end = cycle;
      swept_254 = written == TAG_BANKS && same && address[0] == 254;
      return;
    end
    slot = int'((cycle - sweep_end - 1) % 6) + 1;

    case (slot)
      1: begin
        slot1_enable = enable;
        slot1_write = write;
        slot1_address = address;
        for (int b = 0; b < TAG_BANKS; b++)
          if (enable[b] && write[b]) update_writes[b]++;
      end
      2: begin
        for (int b = 0; b < TAG_BANKS; b++) begin
          rewrite = slot1_enable[b] && !slot1_write[b] && enable[b] && write[b] && address[b] == slot1_address[b];
          if (rewrite) begin
            rewrites[b]++;
            rewrite_cycle.push_back(cycle);
            rewrite_bank.push_back(b);
          end else if (enable[b] && write[b]) begin
            update_writes[b]++;
          end
          scrub &= slot1_enable[b] && !slot1_write[b] && !rewrite && slot1_address[b] == slot1_address[0];
        end
        if (scrub) scrub_reads++;
      end
      default:
        for (int b = 0; b < TAG_BANKS; b++)
          if (enable[b] && write[b]) update_writes[b]++;
    endcase
`endif
  endfunction

  function automatic void reply_seen();
    logic [7:0] id;
    if (reply_ids.size() == 0) begin
      fail($sformatf("reply 0x%016h with no packet outstanding", rpl_data));
      return;
    end
    id = reply_ids.pop_front();
    if (rpl_data[63:60] != 4'd1 || rpl_data[59:52] != id || rpl_data[51:0] != 0)
      fail($sformatf("reply 0x%016h to weight write %0d, expected op 1, result 0 and data 0", rpl_data, id));
  endfunction

  // Every flow whose response was accepted MERGE_CYCLES before the
  // selection started must lose to the winner. The next tag of such a flow
  // is its last one plus an increment, and ties go to the lower flow.
  function automatic void check_order(int winner, longint tag);
    longint next_tag;
    foreach (flow_list[i]) begin
      int f = flow_list[i];
      if (f == winner || granted[f] || !tag_known[f]) continue;
      if (accepted_at[f] > cycle - GRANT_CYCLES - MERGE_CYCLES) continue;
      next_tag = (last_tag[f] + increment) & TAG_MASK;
      if (ahead(tag, next_tag) || (tag == next_tag && f < winner)) begin
        order_errors++;
        if (order_errors <= 10)
          $display("WARNING cycle %0d: flow %0d granted at tag 0x%08h while flow %0d, eligible since cycle %0d, had 0x%08h",
                   cycle, winner, tag, f, accepted_at[f], next_tag);
      end
    end
  endfunction

  function automatic void grant_seen();
    int f = gnt_data[11:0];
    longint tag = gnt_data[41:12];
    longint expected;

    if (gnt_data[63:42] != 0) fail($sformatf("grant 0x%016h: bits 63:42 not 0", gnt_data));
    if (!active[f]) begin
      fail($sformatf("grant of flow %0d, which was sent no event", f));
    end else if (granted[f]) begin
      fail($sformatf("flow %0d granted again before its dequeue response", f));
    end else begin
      granted[f] = 1;
      granted_at[f] = cycle;
      response_queue.push_back(f);
    end

    // Each flow's tag moves by exactly one increment a grant here, because
    // no live tag falls 2^21 behind Vmax and the scrub must leave eligible
    // and in-flight entries alone.
    expected = (last_tag[f] + increment) & TAG_MASK;
    if (tag_known[f] && tag != expected) begin
      tag_errors++;
      if (tag_errors <= 10)
        $display("WARNING cycle %0d: flow %0d granted with tag 0x%08h, expected 0x%08h", cycle, f, tag, expected);
    end
    tag_known[f] = 1;
    last_tag[f] = tag;
    check_order(f, tag);

    if (grant_cycle.size() > 0 && ahead(time_v, tag)) backward_grants++;
    time_v = tag;
    if (ahead(tag, time_vmax)) time_vmax = tag;
    grant_cycle.push_back(cycle);
    last_grant = cycle;
  endfunction

  // outputs, just before the next edge
  function automatic void sample();
    bit busy = evt_ready || cfg_ready || deq_ready || gnt_valid || rpl_valid;

    // the pin passes two flops and may miss the first edge
    if ((!rst_n && cycle >= fell + 4) || (cycle >= rose && cycle <= rose + 256))
      if (busy)
        fail($sformatf("ready or valid high in reset or sweep (evt %0b cfg %0b deq %0b gnt %0b rpl %0b)",
                       evt_ready, cfg_ready, deq_ready, gnt_valid, rpl_valid));
    if (in_reset) return;
    watch_banks();

    if (rpl_valid && rpl_ready) reply_seen();
    if (gnt_valid && gnt_ready) grant_seen();

    // the response goes out in the cycle of its grant's transfer
    if (!deq_valid && response_queue.size() > 0) begin
      deq_data = response_word(response_queue.pop_front());
      deq_valid = 1;
      deq_since = cycle;
    end

    waiting_at[cycle - case_start] = response_queue.size() + deq_valid;
    if (waiting_at[cycle - case_start] > most_waiting) most_waiting = waiting_at[cycle - case_start];

    // progress
    if (traffic && cycle - last_grant > STALL_LIMIT)
      give_up($sformatf("no grant transferred for %0d cycles with %0d flows backlogged", STALL_LIMIT, ACTIVE));
    if (deq_valid && cycle - deq_since > STALL_LIMIT)
      give_up($sformatf("dequeue response 0x%08h not accepted in %0d cycles", deq_data, STALL_LIMIT));
    if (evt_valid && cycle - evt_since > STALL_LIMIT)
      give_up($sformatf("event 0x%016h not accepted in %0d cycles", evt_data, STALL_LIMIT));
    if (cfg_valid && cycle - cfg_since > STALL_LIMIT)
      give_up($sformatf("configuration packet 0x%016h not accepted in %0d cycles", cfg_data, STALL_LIMIT));
    if (cycle - case_start > CASE_LIMIT)
      give_up($sformatf("case not finished after %0d cycles", CASE_LIMIT));
  endfunction

  // Readies come from registers, so a valid raised at the sample point
  // still meets the ready of this cycle and transfers at the next edge.
  function automatic void accept();
    int f;
    if (in_reset) return;
    if (deq_valid && deq_ready && !deq_taken) begin
      f = deq_data[11:0];
      if (!granted[f]) fail($sformatf("dequeue response for flow %0d, which was not granted", f));
      granted[f] = 0;
      deq_taken = 1;
      responses_accepted++;
      accepted_at[f] = cycle;
      total_wait += cycle - granted_at[f];
      if (cycle - granted_at[f] > longest_wait) longest_wait = cycle - granted_at[f];
    end
    if (evt_valid && evt_ready && !evt_taken) begin
      evt_taken = 1;
      accepted_at[evt_data[11:0]] = cycle;
    end
    if (cfg_valid && cfg_ready && !cfg_taken) cfg_taken = 1;
  endfunction

  task automatic engine();
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.1);
      drive();
      #(period_ns * 0.8);
      sample();
      #(period_ns * 0.05);
      accept();
      if (errors >= 20) finish_bench();
    end
  endtask

  task automatic reset_block();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    fell = cycle;
    in_reset = 1;
    clear_state();
    repeat (8) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1;
    rose = cycle;
    case_start = cycle;
    in_reset = 0;
    while (cycle < rose + 600 && !(evt_ready && deq_ready && cfg_ready)) @(negedge clk);
    if (!(evt_ready && deq_ready && cfg_ready))
      give_up($sformatf("ports not ready 600 cycles after the reset release at cycle %0d", rose));
  endtask

  // weights first, then one event a flow
  task automatic start_case(int weight);
    longint limit;
    reset_block();
    increment = int'((longint'(LENGTH) * weight + 2047) >> 11);
    foreach (flow_list[i]) begin
      config_queue.push_back(weight_write(flow_list[i], weight));
      reply_ids.push_back(8'(next_id));
      next_id++;
    end
    limit = cycle + 2000;
    while ((reply_ids.size() > 0 || cfg_valid) && cycle < limit) @(negedge clk);
    if (reply_ids.size() > 0) give_up($sformatf("%0d weight write replies missing", reply_ids.size()));

    foreach (flow_list[i]) begin
      active[flow_list[i]] = 1;
      event_queue.push_back(event_word(flow_list[i]));
    end
    last_grant = cycle;
    traffic = 1;
    $display("case: weight %0d, increment %0d, traffic from cycle %0d", weight, increment, cycle);
  endtask

  task automatic wait_until(longint goal);
    while (cycle < goal) @(negedge clk);
  endtask

  task automatic wait_grants(int count);
    while (grant_cycle.size() < count) @(negedge clk);
  endtask

  function automatic int grants_between(longint low, longint high);
    int count = 0;
    foreach (grant_cycle[i])
      if (grant_cycle[i] >= low && grant_cycle[i] <= high) count++;
    return count;
  endfunction

  // rate over grants 1 to count, from the first transfer to the last
  function automatic real first_grants_rate(int count);
    return per_us(count - 1, grant_cycle[count - 1] - grant_cycle[0]);
  endfunction

  function automatic int busiest_bank();
    int best = 0;
    for (int b = 1; b < TAG_BANKS; b++)
      if (update_writes[b] > update_writes[best]) best = b;
    return best;
  endfunction

  // grant count of every cycle, then the window and its worst stretch
  task automatic window_figures(string name, longint start, output real rate, output real worst);
    int per_cycle[];
    int total = 0;
    int running = 0;
    int least;
    per_cycle = new[WINDOW];
    foreach (grant_cycle[i])
      if (grant_cycle[i] >= start && grant_cycle[i] < start + WINDOW) begin
        per_cycle[grant_cycle[i] - start]++;
        total++;
      end
    for (int c = 0; c < SHORT_WINDOW; c++) running += per_cycle[c];
    least = running;
    for (int c = SHORT_WINDOW; c < WINDOW; c++) begin
      running += per_cycle[c] - per_cycle[c - SHORT_WINDOW];
      if (running < least) least = running;
    end
    rate = per_us(total, WINDOW);
    worst = per_us(least, SHORT_WINDOW);
    $display("%s: %0d grants in cycles %0d to %0d, at least %0d in any %0d cycles", name, total, start,
             start + WINDOW - 1, least, SHORT_WINDOW);
  endtask

  // A pass is a run of the bank's rewrites no more than PASS_GAP cycles
  // apart. Its grants can run ahead of the bank by the responses that pile
  // up at the queue manager, so the responses served give what the bank
  // sustains.
  task automatic pass_figures(longint start, output real rate, output real served, output int passes);
    int bank = busiest_bank();
    longint first = -1;
    longint last = -1;
    longint pass_cycles = 0;
    int pass_grants = 0;
    int pass_served = 0;
    int count = 0;
    passes = 0;
    rate = 0.0;
    served = 0.0;
    for (int i = 0; i <= rewrite_cycle.size(); i++) begin
      bit in_window = i < rewrite_cycle.size() && rewrite_bank[i] == bank && rewrite_cycle[i] >= start &&
                      rewrite_cycle[i] < start + WINDOW;
      if (i < rewrite_cycle.size() && !in_window) continue;
      if (first >= 0 && (i == rewrite_cycle.size() || rewrite_cycle[i] - last > PASS_GAP)) begin
        int grants = grants_between(first, last);
        $display("scrub pass %0d: %0d rewrites in cycles %0d to %0d, %0d grants, %.2f grants per us, responses waiting %0d before and %0d after",
                 passes + 1, count, first, last, grants, per_us(grants, last - first + 1),
                 waiting_at[first - case_start], waiting_at[last - case_start]);
        passes++;
        pass_cycles += last - first + 1;
        pass_grants += grants;
        pass_served += grants - (waiting_at[last - case_start] - waiting_at[first - case_start]);
        first = -1;
      end
      if (i == rewrite_cycle.size()) break;
      if (first < 0) begin
        first = rewrite_cycle[i];
        count = 0;
      end
      last = rewrite_cycle[i];
      count++;
    end
    if (pass_cycles > 0) begin
      rate = per_us(pass_grants, pass_cycles);
      served = per_us(pass_served, pass_cycles);
    end
  endtask

  function automatic void bank_summary(string name);
    int all = 0;
    int bank = busiest_bank();
    for (int b = 0; b < TAG_BANKS; b++) all += rewrites[b];
    $display("%s: %0d grants, %0d responses, %0d scrub reads, %0d rewrites in all banks, %0d in bank pins %0d (the one with the updates)",
             name, grant_cycle.size(), responses_accepted, scrub_reads, all, rewrites[bank], bank);
    $display("%s: %0d grants with a tag behind the last winner's, %0d grant tags off the one-increment step, %0d grants not exact",
             name, backward_grants, tag_errors, order_errors);
    $display("%s: responses from grant to acceptance %.1f cycles on average, %0d at most, at most %0d waiting at once",
             name, real'(total_wait) / larger(responses_accepted, 1), longest_wait, most_waiting);
  endfunction

  initial begin
    real rate;
    real worst;
    real served;
    int passes;
    longint warm_up;
    longint start;

    void'($value$plusargs("period_ns=%f", period_ns));

    // 24 flows of one tag bank, each in a group of its own
    foreach (flow_list[i]) flow_list[i] = ((10 * i + 3) << 4) | (BANK << 1) | (i & 1);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      engine();
    join_none
`ifdef WFQ_BANK_PINS
    repeat (2) @(posedge clk);
    if (fakeram_256x64_pins::enable.size() != TAG_BANKS)
      give_up($sformatf("pins of %0d tag banks recorded, expected %0d", fakeram_256x64_pins::enable.size(), TAG_BANKS));
`endif

    // large weight: the window starts when Vmax passes 2^27 beyond the idle entries
    start_case(SCRUB_WEIGHT);
    wait_grants(1);
    while (!ahead(time_vmax, SCRUB_LAG)) @(negedge clk);
    start = cycle + 1;
    warm_up = start - grant_cycle[0];
    wait_until(start + WINDOW);
    window_figures("scrub window", start, rate, worst);
    $display("FIGURE one_bank_scrub_grants_per_us %.2f", rate);
    $display("FIGURE one_bank_scrub_worst_3000_grants_per_us %.2f", worst);
    pass_figures(start, rate, served, passes);
    $display("FIGURE one_bank_scrub_passes %0d", passes);
    $display("FIGURE one_bank_scrub_pass_grants_per_us %.2f", rate);
    $display("FIGURE one_bank_scrub_pass_responses_per_us %.2f", served);
    $display("FIGURE one_bank_scrub_warm_up_cycles %0d", warm_up);
    $display("FIGURE one_bank_scrub_tag_errors %0d", tag_errors);
    $display("FIGURE one_bank_scrub_inexact_grants %0d", order_errors);
    bank_summary("scrub case");

    // weight 2048, the same window after the first grant
    start_case(PLAIN_WEIGHT);
    wait_grants(6000);
    $display("FIGURE one_bank_1000_grants_per_us %.2f", first_grants_rate(1000));
    $display("FIGURE one_bank_6000_grants_per_us %.2f", first_grants_rate(6000));
    start = grant_cycle[0] + warm_up;
    wait_until(start + WINDOW);
    window_figures("plain window", start, rate, worst);
    $display("FIGURE one_bank_noscrub_grants_per_us %.2f", rate);
    $display("FIGURE one_bank_noscrub_worst_3000_grants_per_us %.2f", worst);
    $display("FIGURE one_bank_noscrub_tag_errors %0d", tag_errors);
    $display("FIGURE one_bank_noscrub_inexact_grants %0d", order_errors);
    bank_summary("plain case");

    finish_bench();
  end

endmodule
