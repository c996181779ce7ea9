// Self-checking top-level testbench of wfq_slice
`timescale 1ns/1ps

module wfq_slice_tb;
  import wfq_model_pkg::*;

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
  logic        gnt_ready = 0;
  wire         rpl_valid;
  wire  [63:0] rpl_data;
  logic        rpl_ready = 0;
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

  localparam int EVT = 0;
  localparam int DEQ = 1;
  localparam int CFG = 2;
  localparam int ENDLESS = -1;

  // queue manager phases of a flow
  localparam int QM_IDLE = 0;
  localparam int QM_EVENT = 1;
  localparam int QM_WAITING = 2;
  localparam int QM_RESPONSE = 3;

  string  test_name;
  real    period_ns;
  longint cycle = 0;
  longint cycle_limit = 60000;
  wfq_model model;

  // random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int per_1024);
    return (random32() & 1023) < per_1024;
  endfunction

  // reset state
  bit     in_reset = 1;
  longint fell = 0;
  longint rose = -100000;
  longint first_ready[3];
  longint first_accept[3];

  // queue manager
  bit     active[FLOWS];
  int     phase[FLOWS];
  int     backlog[FLOWS];
  int     burst_of[FLOWS];
  int     length_of[FLOWS];
  bit     hold[FLOWS];
  bit     release_now[FLOWS];
  int     locked[FLOWS];
  bit     grant_open[FLOWS];
  bit     await_empty[FLOWS];
  longint due[FLOWS];
  bit     next_empty[FLOWS];
  int     next_length[FLOWS];
  longint last_command[FLOWS];
  int     event_queue[$];
  int     response_queue[$];
  logic [63:0] directed_events[$];
  logic [31:0] directed_responses[$];
  logic [63:0] config_queue[$];
  int     config_lock_queue[$];
  int     lock_fifo[$];
  int     cfg_lock;
  bit     evt_directed;
  bit     deq_directed;
  bit     evt_taken;
  bit     deq_taken;
  bit     cfg_taken;

  // knobs
  bit traffic = 0;
  bit draining = 0;
  bit hold_all = 0;
  bit reply_stall = 0;
  int delay_low = 1;
  int delay_high = 8;
  int burst_low = 1;
  int burst_high = 20;
  int gap_low = 0;
  int gap_high = 40;
  int length_mode = 0;
  int grant_ready_chance = 1024;
  int reply_ready_chance = 1024;
  int config_chance = 0;
  int event_chance = 1024;
  int response_chance = 1024;
  int same_cycle_chance = 0;
  int flow_pool[$];

  // observation
  bit     grant_held;
  bit     reply_held;
  logic [63:0] held_grant;
  logic [63:0] held_reply;
  longint last_grant_seen;
  int     stall_cycles;
  int     config_stalled_accepts;
  int     same_group_twice;
  int     partner_updates;
  int     group_updates;
  int     same_cycle_pairs;
  logic [29:0] status_v;
  logic [31:0] entry_word[FLOWS];

  // scrub scenario: planted idle entries, in four waves
  int     wave_flow[4][16];
  longint wave_vmax[4];
  int     waves_planted;
  int     read_next;
  bit     planted[FLOWS];
  bit     scrub_seen[FLOWS];
  int     scrub_bands[2][16];
  int     scrub_parity[2];
  longint scrub_lag_least;
  longint scrub_lag_most;

  // Bank pins against the bank schedule, as the macro models record them
  // (WFQ_BANK_PINS). At most three grants wait behind the one at the port,
  // since the grant queue holds four, and one more can be on its way from
  // its loop read to the queue.
  localparam int TAG_BANKS = 8;
  localparam int WEIGHT_BANKS = 2;
  localparam int LOOP_AHEAD = 4;
  longint sweep_end = -1;
  bit     swept_254;
  bit     loop_read;
  int     loop_address;
  int     loop_reads;
  int     scrub_reads;
  int     scrub_rewrites;
  int     other_reads;
  int     other_writes;
  bit     slot1_enable[TAG_BANKS];
  bit     slot1_write[TAG_BANKS];
  int     slot1_address[TAG_BANKS];
  int     weight_reads;
  int     weight_writes;
  int     events_accepted;
  int     responses_accepted;
  int     entry_reads_accepted;
  int     weight_reads_accepted;
  int     weight_writes_accepted;

  // packet lengths
  function automatic int packet_length(int f);
    int r;
    if (length_of[f] > 0) return length_of[f];
    case (length_mode)
      1: return 16383;
      2: return pick(1, 16383);
      3: return pick(8000, 16383);
      default: begin
        r = pick(0, 99);
        if (r < 40) return pick(64, 128);
        if (r < 70) return pick(1, 1518);
        if (r < 90) return pick(1519, 9000);
        return pick(9001, 16383);
      end
    endcase
  endfunction

  function automatic int burst_size(int f);
    if (burst_of[f] != 0) return burst_of[f];
    return pick(burst_low, burst_high);
  endfunction

  function automatic void schedule_event(int f, longint when);
    int packets = burst_size(f);
    phase[f] = QM_EVENT;
    due[f] = when;
    next_length[f] = packet_length(f);
    backlog[f] = (packets == ENDLESS) ? ENDLESS : packets - 1;
    event_queue.push_back(f);
  endfunction

  function automatic void clear_queue_manager();
    for (int f = 0; f < FLOWS; f++) begin
      phase[f] = QM_IDLE;
      backlog[f] = 0;
      hold[f] = 0;
      release_now[f] = 0;
      locked[f] = 0;
      grant_open[f] = 0;
      await_empty[f] = 0;
      last_command[f] = -100000;
    end
    event_queue.delete();
    response_queue.delete();
    directed_events.delete();
    directed_responses.delete();
    config_queue.delete();
    config_lock_queue.delete();
    lock_fifo.delete();
    evt_taken = 0;
    deq_taken = 0;
    cfg_taken = 0;
    grant_held = 0;
    reply_held = 0;
    stall_cycles = 0;
  endfunction

  // configuration packets
  function automatic logic [63:0] packet(int op, int id, int field);
    logic [63:0] word = 0;
    word[63:60] = op;
    word[59:52] = id;
    word[31:0] = field;
    return word;
  endfunction

  function automatic void send_config(int op, int flow, int weight, int lock);
    config_queue.push_back(packet(op, pick(0, 255), (weight << 16) | flow));
    config_lock_queue.push_back(lock);
  endfunction

  function automatic void read_status(int register_number);
    send_config(4, register_number, 0, -1);
  endfunction

  function automatic bit flow_quiet(int f);
    return phase[f] == QM_IDLE && locked[f] == 0 && last_command[f] < cycle - 150 &&
           !(evt_valid && evt_data[11:0] == f) && !(deq_valid && deq_data[11:0] == f);
  endfunction

  function automatic void random_config();
    int r = pick(0, 99);
    int f = pick(0, FLOWS - 1);
    if (r < 30) begin
      read_status(pick(0, 6));
    end else if (r < 45) begin
      send_config(2, f, 0, -1);
    end else if (r < 60) begin
      if (flow_pool.size() > 0) f = flow_pool[pick(0, flow_pool.size() - 1)];
      send_config(3, f, 0, f);
    end else if (r < 75) begin
      if (!active[f] && flow_quiet(f)) send_config(1, f, pick(0, 3) == 0 ? pick(1, 65535) : pick(1, 8192), f);
      else read_status(pick(0, 6));
    end else if (r < 85) begin
      send_config(pick(0, 1) ? 0 : pick(5, 15), f, pick(0, 65535), -1);
    end else if (r < 92) begin
      read_status(pick(7, 15));
    end else begin
      send_config(1, f, 0, -1);
    end
  endfunction

  // inputs for this cycle
  task automatic offer_config();
    int f;
    if (config_queue.size() == 0 && config_chance > 0 && chance(config_chance)) random_config();
    if (config_queue.size() == 0) return;
    f = config_lock_queue[0];
    if (f >= 0) begin
      if (evt_valid && evt_data[11:0] == f || deq_valid && deq_data[11:0] == f) return;
      locked[f]++;
    end
    cfg_data = config_queue.pop_front();
    cfg_lock = config_lock_queue.pop_front();
    cfg_valid = 1;
  endtask

  task automatic offer_event_for(int f);
    evt_data = 0;
    evt_data[11:0] = f;
    evt_data[25:12] = next_length[f];
    evt_valid = 1;
    evt_directed = 0;
  endtask

  task automatic offer_response();
    int f;
    if (directed_responses.size() > 0) begin
      deq_data = directed_responses.pop_front();
      deq_valid = 1;
      deq_directed = 1;
      return;
    end
    if (!chance(response_chance)) return;
    foreach (response_queue[i]) begin
      f = response_queue[i];
      if (due[f] > cycle || locked[f] > 0) continue;
      if ((hold[f] || hold_all) && !release_now[f]) continue;
      response_queue.delete(i);
      release_now[f] = 0;
      deq_data = 0;
      deq_data[11:0] = f;
      deq_data[25:12] = next_length[f];
      deq_data[26] = next_empty[f];
      deq_valid = 1;
      deq_directed = 0;

      // an empty response and the next event of its flow in one cycle
      if (next_empty[f] && same_cycle_chance > 0 && chance(same_cycle_chance) && !evt_valid &&
          deq_ready && evt_ready && traffic && !draining && active[f]) begin
        int packets = burst_size(f);
        next_length[f] = packet_length(f);
        backlog[f] = (packets == ENDLESS) ? ENDLESS : packets - 1;
        offer_event_for(f);
        same_cycle_pairs++;
      end
      return;
    end
  endtask

  task automatic offer_event();
    int f;
    if (directed_events.size() > 0) begin
      evt_data = directed_events.pop_front();
      evt_valid = 1;
      evt_directed = 1;
      return;
    end
    if (!chance(event_chance)) return;
    foreach (event_queue[i]) begin
      f = event_queue[i];
      if (due[f] > cycle || locked[f] > 0) continue;
      event_queue.delete(i);
      offer_event_for(f);
      return;
    end
  endtask

  task automatic drive();
    if (in_reset) begin
      evt_valid = 0;
      deq_valid = 0;
      cfg_valid = 0;
      gnt_ready = 0;
      rpl_ready = 0;
      return;
    end
    gnt_ready = chance(grant_ready_chance);
    rpl_ready = !reply_stall && chance(reply_ready_chance);
    if (cfg_taken) cfg_valid = 0;
    if (evt_taken) evt_valid = 0;
    if (deq_taken) deq_valid = 0;
    cfg_taken = 0;
    evt_taken = 0;
    deq_taken = 0;
    if (!cfg_valid) offer_config();
    if (!deq_valid) offer_response();
    if (!evt_valid) offer_event();
  endtask

  // outputs of this cycle
  function automatic void new_grant();
    int f = gnt_data[11:0];
    int k;
    longint start;
    if (gnt_data[63:42] != 0) model.fail($sformatf("grant 0x%016h: bits 63:42 not 0", gnt_data));
    assert (!grant_open[f])
      else $error("cycle %0d: flow %0d granted again without a dequeue response between", cycle, f);
    grant_open[f] = 1;
    if (f == trace_flow || trace_flow == FLOWS) $display("cycle %0d: grant of flow %0d tag 0x%08h", cycle, f, gnt_data[41:12]);
    model.grant(f, gnt_data[41:12]);
    last_grant_seen = cycle;
    stall_cycles = 0;

    // scenario coverage
    k = model.grants();
    start = model.grant_start[k];
    if (k > 1 && model.grant_flow[k - 1] >= 0 && model.grant_flow[k - 1] / 32 == f / 32)
      same_group_twice++;
    if (last_command[f ^ 1] >= start - 6 && last_command[f ^ 1] <= cycle) partner_updates++;
    for (int g = (f & ~31); g < (f & ~31) + 32; g++)
      if (g != f && last_command[g] >= start - 40 && last_command[g] <= start) begin
        group_updates++;
        break;
      end
  endfunction

  function automatic void grant_taken();
    int f = gnt_data[11:0];
    model.grant_transfer();
    await_empty[f] = 1;
    if (phase[f] != QM_WAITING) return;
    if (!draining && backlog[f] != 0) begin
      next_empty[f] = 0;
      next_length[f] = packet_length(f);
      if (backlog[f] > 0) backlog[f]--;
    end else begin
      next_empty[f] = 1;
      next_length[f] = 1;
    end
    due[f] = cycle + pick(delay_low, delay_high);
    phase[f] = QM_RESPONSE;
    response_queue.push_back(f);
  endfunction

  function automatic void response_taken();
    int f = deq_data[11:0];
    bit empty = deq_data[26];
    if (!deq_directed)
      assert (grant_open[f])
        else $error("cycle %0d: dequeue response for flow %0d, which was not granted", cycle, f);
    grant_open[f] = 0;
    if (f == trace_flow) $display("cycle %0d: response 0x%08h", cycle, deq_data);
    model.response(f, empty, deq_data[25:12]);
    if (deq_directed) return;
    last_command[f] = cycle;
    if (!empty) begin
      phase[f] = QM_WAITING;
      return;
    end
    await_empty[f] = 0;
    phase[f] = QM_IDLE;
    if (evt_valid && !evt_directed && evt_data[11:0] == f) return;
    if (traffic && !draining && active[f]) schedule_event(f, cycle + pick(gap_low, gap_high));
  endfunction

  function automatic void event_taken();
    int f = evt_data[11:0];
    if (!evt_directed)
      assert (!await_empty[f])
        else $error("cycle %0d: event for flow %0d between its grant and its empty response", cycle, f);
    if (f == trace_flow) $display("cycle %0d: event 0x%016h", cycle, evt_data);
    model.event_command(f, evt_data[25:12]);
    if (evt_directed) return;
    last_command[f] = cycle;
    phase[f] = QM_WAITING;
  endfunction

  function automatic void config_taken();
    if (reply_stall) config_stalled_accepts++;
    case (cfg_data[63:60])
      1: if (cfg_data[31:16] != 0) weight_writes_accepted++;
      2: weight_reads_accepted++;
      3: entry_reads_accepted++;
      default: ;
    endcase
    if (cfg_data[11:0] == trace_flow) $display("cycle %0d: configuration 0x%016h", cycle, cfg_data);
    model.configure(cfg_data);
    lock_fifo.push_back(cfg_lock);
    if (model.outstanding() > 4)
      model.fail($sformatf("configuration packet accepted with %0d replies outstanding",
                           model.outstanding() - 1));
  endfunction

  // Lag behind Vmax at the first scrub of a planted entry, taken from the
  // value that the scrub wrote (Vmax - 2^26). The write may use a Vmax one
  // grant newer than the stale test did, so the figure is close, not exact.
  function automatic void entry_replied(int f, logic [31:0] word);
    longint written = word[31:2];
    longint own = model.tag[f] & TAG_MASK;
    longint vmax_then;
    longint lag;
    bit borrow;
    entry_word[f] = word;
    if (!planted[f] || scrub_seen[f] || written == own) return;
    scrub_seen[f] = 1;
    vmax_then = (written + SCRUB_BACK) & TAG_MASK;
    lag = (vmax_then - own) & TAG_MASK;
    borrow = own[26:0] > vmax_then[26:0];
    if (lag <= SCRUB_LAG || lag >= TAG_SPAN / 2) begin
      model.fail($sformatf("entry of flow %0d changed from 0x%08h to 0x%08h, a lag of 0x%08h", f, own, written, lag));
      return;
    end
    scrub_bands[borrow][lag >> 25]++;
    scrub_parity[(f >> 4) & 1]++;
    scrub_lag_least = smaller(scrub_lag_least, lag);
    scrub_lag_most = larger(scrub_lag_most, lag);
  endfunction

  function automatic void reply_taken();
    int f;
    if (model.replies.size() > 0) begin
      if (model.replies[0].op == 3) entry_replied(model.replies[0].flow, rpl_data[31:0]);
      if (model.replies[0].op == 4 && model.replies[0].register_number == 4) status_v = rpl_data[29:0];
    end
    model.reply(rpl_data);
    if (lock_fifo.size() == 0) return;
    f = lock_fifo.pop_front();
    if (f >= 0 && locked[f] > 0) locked[f]--;
  endfunction

  function automatic void clear_bank_pins();
    sweep_end = -1;
    swept_254 = 0;
    loop_read = 0;
    loop_reads = 0;
    scrub_reads = 0;
    scrub_rewrites = 0;
    other_reads = 0;
    other_writes = 0;
    weight_reads = 0;
    weight_writes = 0;
    events_accepted = 0;
    responses_accepted = 0;
    entry_reads_accepted = 0;
    weight_reads_accepted = 0;
    weight_writes_accepted = 0;
  endfunction

  function automatic void count_other(bit write);
    if (write) other_writes++;
    else other_reads++;
  endfunction

  // A tag bank may be enabled only for an access of the bank schedule. Slots
  // 3 and 4 carry the loop's reads in all eight banks, and only in a frame
  // with a winner. In slot 1 the scrub reads one address of every bank, or
  // a flagged bank reads it again and writes it in slot 2. Every other
  // enable is the winner's write or an update's read or write, and
  // finish_run holds their count to the commands and grants.
  function automatic void check_bank_pins();
    bit enable[TAG_BANKS];
    bit write[TAG_BANKS];
    int address[TAG_BANKS];
    bit rewrite[TAG_BANKS];
    int enabled = 0;
    int written = 0;
    bit same = 1;
    bit scrub = 1;
    int slot;

    for (int b = 0; b < TAG_BANKS; b++) begin
      enable[b] = fakeram_256x64_pins::enable[b];
      write[b] = fakeram_256x64_pins::write[b];
      address[b] = fakeram_256x64_pins::address[b];
      enabled += enable[b];
      written += enable[b] && write[b];
      same &= address[b] == address[0];
    end

    // frame slot 1 follows the sweep's write of address 255
    if (sweep_end < 0) begin
      if (written == TAG_BANKS && same && address[0] == 255 && swept_254) sweep_end = cycle;
      swept_254 = written == TAG_BANKS && same && address[0] == 254;
      if (sweep_end < 0 && cycle == rose + 600)
        model.fail($sformatf("no sweep seen at the tag bank pins after the reset release at cycle %0d", rose));
      return;
    end
    slot = int'((cycle - sweep_end - 1) % 6) + 1;

    for (int b = 0; b < WEIGHT_BANKS; b++)
      if (fakeram_256x128_pins::enable[b]) begin
        if (fakeram_256x128_pins::write[b]) weight_writes++;
        else weight_reads++;
      end

    case (slot)
      1: begin
        slot1_enable = enable;
        slot1_write = write;
        slot1_address = address;
      end
      2: begin
        for (int b = 0; b < TAG_BANKS; b++) begin
          rewrite[b] = slot1_enable[b] && !slot1_write[b] && enable[b] && write[b] && address[b] == slot1_address[b];
          if (rewrite[b]) scrub_rewrites++;
          scrub &= slot1_enable[b] && !slot1_write[b] && !rewrite[b] && slot1_address[b] == slot1_address[0];
        end
        if (scrub) scrub_reads++;
        for (int b = 0; b < TAG_BANKS; b++) begin
          if (!rewrite[b] && !scrub && slot1_enable[b]) count_other(slot1_write[b]);
          if (!rewrite[b] && enable[b]) count_other(write[b]);
        end
      end
      3, 4: begin
        if (slot == 3) begin
          loop_read = enabled > 0;
          loop_address = address[0];
          if (loop_read) loop_reads++;
        end
        if (written > 0 || enabled != (loop_read ? TAG_BANKS : 0) ||
            loop_read && (!same || loop_address % 2 != 0 || address[0] != loop_address + slot - 3))
          model.fail($sformatf("slot %0d: %0d tag banks enabled and %0d written, not the loop's row %0d read in all eight banks or in none",
                               slot, enabled, written, slot - 3));
      end
      default:
        for (int b = 0; b < TAG_BANKS; b++)
          if (enable[b]) count_other(write[b]);
    endcase

    if (loop_reads < model.grants() || loop_reads > model.grants() + LOOP_AHEAD)
      model.fail($sformatf("%0d frames with loop reads of the tag banks and %0d grants shown", loop_reads,
                           model.grants()));
  endfunction

  // At rest each update has read its word once and written it once unless
  // dropped, an entry read has read it, and each grant has written the
  // winner's word. A weight bank is read by every command and by each weight
  // read and write, and written by each weight write.
  function automatic void check_bank_counts();
    int commands = events_accepted + responses_accepted + entry_reads_accepted;
    int writes = events_accepted + responses_accepted - model.event_drops.size() - model.response_drops.size();
    longint frames = (cycle - sweep_end) / 6;
    if (sweep_end < 0) return;
    $display("tag bank pins over %0d frames: %0d loop reads, %0d scrub reads, %0d scrub rewrites, %0d other reads, %0d other writes",
             frames, loop_reads, scrub_reads, scrub_rewrites, other_reads, other_writes);
    $display("weight bank pins: %0d reads, %0d writes", weight_reads, weight_writes);
    if (loop_reads != model.grants())
      model.fail($sformatf("%0d frames with loop reads, %0d grants", loop_reads, model.grants()));
    if (other_reads != commands)
      model.fail($sformatf("%0d other reads of the tag banks for %0d events, %0d responses and %0d entry reads",
                           other_reads, events_accepted, responses_accepted, entry_reads_accepted));
    if (other_writes != model.grants() + writes)
      model.fail($sformatf("%0d winner and update writes of the tag banks for %0d grants and %0d updates that write",
                           other_writes, model.grants(), writes));
    if (2 * scrub_reads > frames + 2 || 2 * scrub_reads < frames - 512)
      model.fail($sformatf("%0d scrub reads in %0d frames, not one every second frame", scrub_reads, frames));
    if (scrub_rewrites > TAG_BANKS * scrub_reads)
      model.fail($sformatf("%0d scrub rewrites for %0d scrub reads", scrub_rewrites, scrub_reads));
    if (weight_reads != commands + weight_reads_accepted + weight_writes_accepted ||
        weight_writes != weight_writes_accepted)
      model.fail($sformatf("%0d weight bank reads and %0d writes for %0d commands, %0d weight reads and %0d weight writes",
                           weight_reads, weight_writes, commands, weight_reads_accepted, weight_writes_accepted));
  endfunction

  function automatic void sample();
    bit busy = evt_ready || cfg_ready || deq_ready || gnt_valid || rpl_valid;

    // reset and sweep; the pin passes two flops and may miss the first edge
    if ((!rst_n && cycle >= fell + 4) || (cycle >= rose && cycle <= rose + 256)) begin
      if (busy)
        model.fail($sformatf("ready or valid high in reset or sweep (evt %0b cfg %0b deq %0b gnt %0b rpl %0b), reset released at cycle %0d",
                             evt_ready, cfg_ready, deq_ready, gnt_valid, rpl_valid, rose));
    end
    if (in_reset) return;
    if (first_ready[EVT] < 0 && evt_ready) first_ready[EVT] = cycle;
    if (first_ready[DEQ] < 0 && deq_ready) first_ready[DEQ] = cycle;
    if (first_ready[CFG] < 0 && cfg_ready) first_ready[CFG] = cycle;

    // grants
    if (grant_held && (!gnt_valid || gnt_data != held_grant))
      model.fail($sformatf("grant 0x%016h withdrawn or changed before its transfer", held_grant));
    if (gnt_valid && !grant_held) new_grant();
    grant_held = gnt_valid && !gnt_ready;
    held_grant = gnt_data;
    if (gnt_valid && gnt_ready) grant_taken();

    // replies
    if (reply_held && (!rpl_valid || rpl_data != held_reply))
      model.fail($sformatf("reply 0x%016h withdrawn or changed before its transfer", held_reply));
    reply_held = rpl_valid && !rpl_ready;
    held_reply = rpl_data;
    if (rpl_valid && rpl_ready) reply_taken();

    // inbound, a response before an event
    if (deq_valid && deq_ready) begin
      deq_taken = 1;
      responses_accepted++;
      if (first_accept[DEQ] < 0) first_accept[DEQ] = cycle;
      response_taken();
    end
    if (evt_valid && evt_ready) begin
      evt_taken = 1;
      events_accepted++;
      if (first_accept[EVT] < 0) first_accept[EVT] = cycle;
      event_taken();
    end
    if (cfg_valid && cfg_ready) begin
      cfg_taken = 1;
      if (first_accept[CFG] < 0) first_accept[CFG] = cycle;
      config_taken();
    end

    model.resolve(model.horizon(gnt_valid, last_grant_seen));
    check_bank_pins();

    // progress
    if (model.eligible.size() > 0 && gnt_ready) stall_cycles++;
    if (stall_cycles > 1500) begin
      model.fail($sformatf("no grant for 1500 cycles with %0d flows eligible", model.eligible.size()));
      stall_cycles = 0;
    end
  endfunction

  function automatic void finish_bench();
    if (model.errors > 0) begin
      $display("errors %0d", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Inputs change a tenth of a period after the edge and outputs are sampled
  // just before the next one, so every transfer is seen in its own cycle.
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

  // scenario steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_grants(int count, int timeout);
    longint limit = cycle + timeout;
    while (model.grants() < count && cycle < limit) @(negedge clk);
    if (model.grants() < count)
      model.fail($sformatf("only %0d of %0d grants after %0d cycles", model.grants(), count, timeout));
  endtask

  task automatic wait_config();
    longint limit = cycle + 5000;
    while ((config_queue.size() > 0 || cfg_valid || model.outstanding() > 0) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit) model.fail("configuration replies did not arrive");
  endtask

  // nothing pending apart from held responses
  task automatic wait_settled(int timeout);
    longint limit = cycle + timeout;
    bit busy = 1;
    while (busy && cycle < limit) begin
      busy = evt_valid || deq_valid || event_queue.size() > 0;
      for (int f = 0; f < FLOWS && !busy; f++)
        busy = phase[f] != QM_IDLE && !(phase[f] == QM_RESPONSE && hold[f]);
      if (busy) @(negedge clk);
    end
    if (busy) model.fail($sformatf("traffic not settled after %0d cycles", timeout));
  endtask

  task automatic release_reset();
    @(posedge clk);
    #(period_ns * (0.3 + 0.4 * (pick(0, 99) / 100.0)));
    rst_n = 1;
    rose = cycle;
    model.now = cycle;
    model.reset(cycle);
    clear_queue_manager();
    for (int i = 0; i < 3; i++) begin
      first_ready[i] = -1;
      first_accept[i] = -1;
    end
    last_grant_seen = cycle;
    clear_bank_pins();
    in_reset = 0;
  endtask

  task automatic apply_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * (0.3 + 0.4 * (pick(0, 99) / 100.0)));
    rst_n = 0;
    fell = cycle;
    in_reset = 1;
    repeat (low_cycles) @(posedge clk);
    release_reset();
  endtask

  task automatic wait_ready();
    while (cycle < rose + 600 && !(evt_ready && deq_ready && cfg_ready)) @(negedge clk);
    if (!(evt_ready && deq_ready && cfg_ready))
      model.fail($sformatf("ports not ready 600 cycles after the reset release at cycle %0d", rose));
  endtask

  task automatic power_up();
    rst_n = 0;
    in_reset = 1;
    fell = 0;
    repeat (10) @(posedge clk);
    if (fakeram_256x64_pins::enable.size() != TAG_BANKS || fakeram_256x128_pins::enable.size() != WEIGHT_BANKS)
      model.fail($sformatf("pins of %0d tag banks and %0d weight banks recorded, expected %0d and %0d",
                           fakeram_256x64_pins::enable.size(), fakeram_256x128_pins::enable.size(), TAG_BANKS,
                           WEIGHT_BANKS));
    release_reset();
    wait_ready();
  endtask

  function automatic void use_flows(int count, int bank);
    int f;
    flow_pool.delete();
    while (flow_pool.size() < count) begin
      f = pick(0, FLOWS - 1);
      if (bank >= 0) f = (f & ~14) | (bank << 1);
      if (active[f]) continue;
      active[f] = 1;
      flow_pool.push_back(f);
    end
  endfunction

  function automatic int random_weight();
    int r = pick(0, 9);
    if (r < 6) return pick(256, 4096);
    if (r < 9) return pick(1, 65535);
    return 2048;
  endfunction

  task automatic set_weights(bit random_weights);
    foreach (flow_pool[i])
      if (random_weights) send_config(1, flow_pool[i], random_weight(), -1);
    wait_config();
  endtask

  task automatic start_traffic(int spread);
    traffic = 1;
    draining = 0;
    foreach (flow_pool[i])
      if (phase[flow_pool[i]] == QM_IDLE) schedule_event(flow_pool[i], cycle + pick(0, spread));
  endtask

  // steady grant rate between grant 'first' and grant 'last'
  function automatic real grant_rate(int first, int last);
    longint span = model.grant_shown[last] - model.grant_shown[first];
    return (last - first) * 1000.0 / (span * period_ns);
  endfunction

  task automatic finish_run();
    longint limit;
    traffic = 0;
    draining = 1;
    hold_all = 0;
    reply_stall = 0;
    config_chance = 0;
    grant_ready_chance = 1024;
    reply_ready_chance = 1024;
    for (int f = 0; f < FLOWS; f++) hold[f] = 0;

    // every flow idle again
    limit = cycle + 20000;
    while (cycle < limit) begin
      bit busy = evt_valid || deq_valid || event_queue.size() > 0 || response_queue.size() > 0;
      for (int f = 0; f < FLOWS && !busy; f++) busy = phase[f] != QM_IDLE;
      if (!busy) break;
      @(negedge clk);
    end
    wait_cycles(300);
    for (int f = 0; f < FLOWS; f++)
      if (model.state[f] != IDLE)
        model.fail($sformatf("flow %0d still %s at the end (queue manager phase %0d)", f,
                             model.state[f].name(), phase[f]));
    check_bank_counts();

    // counters and times at rest
    for (int r = 0; r < 7; r++) read_status(r);
    wait_config();
    wait_cycles(100);
    if (model.deferred.size() > 0)
      model.fail($sformatf("%0d reads still unresolved at the end", model.deferred.size()));
    $display("cycles %0d grants %0d replies %0d deferred reads %0d events dropped %0d responses dropped %0d refused %0d",
             cycle, model.grants(), model.replies_checked, model.deferred_checked,
             model.event_drops.size(), model.response_drops.size(), model.refused_accepted);
    finish_bench();
  endtask

  // runs
  task automatic run_workload();
    int first;
    real rate;
    realtime steady_start;
    power_up();
    use_flows(384, -1);
    set_weights(1);
    delay_low = 1;
    delay_high = 12;
    burst_low = 4;
    burst_high = 40;
    gap_low = 0;
    gap_high = 60;
    config_chance = 3;
    start_traffic(200);
    wait_grants(400, 20000);
    first = model.grants();
    steady_start = $realtime;
    wait_grants(first + 3000, 30000);
    rate = grant_rate(first, model.grants());
    $display("FIGURE grants_per_us %.2f", rate);
    $display("FIGURE cycles %0d", model.grant_shown[model.grants()] - model.grant_shown[first]);
    $display("FIGURE steady_start_ns %.1f", steady_start);
    $display("FIGURE steady_end_ns %.1f", $realtime);
    if (rate < 141.0) model.fail($sformatf("grant rate %.2f per us, below 141", rate));
    finish_run();
  endtask

  task automatic run_reset();
    int f;
    int changed;
    power_up();
    use_flows(160, -1);
    set_weights(1);
    delay_low = 0;
    delay_high = 10;
    config_chance = 20;
    start_traffic(50);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(pick(400, 900));

      // a changed weight must read back as the default after reset
      changed = pick(0, FLOWS - 1);
      while (active[changed]) changed = pick(0, FLOWS - 1);
      send_config(1, changed, 777, -1);
      wait_cycles(pick(2, 40));
      apply_reset(pick(3, 8));

      // offered through the sweep, accepted in the first ready cycle
      f = flow_pool[pick(0, flow_pool.size() - 1)];
      next_length[f] = packet_length(f);
      backlog[f] = 0;
      phase[f] = QM_EVENT;
      due[f] = cycle;
      event_queue.push_back(f);
      directed_responses.push_back({5'd0, 1'b0, 14'd64, 12'(f ^ 1)});
      send_config(2, changed, 0, -1);
      read_status(4);
      read_status(2);
      wait_ready();
      wait_cycles(4);
      for (int i = 0; i < 3; i++)
        if (first_accept[i] != first_ready[i])
          model.fail($sformatf("interface %0d: ready first high in cycle %0d, first transfer in cycle %0d",
                               i, first_ready[i], first_accept[i]));
      wait_config();
      start_traffic(50);
    end

    // resets of the least length, one at each cycle of the frame after a
    // grant, with rst_n low over three rising edges
    for (int offset = 0; offset < 12; offset++) begin
      wait_cycles(pick(300, 600));
      wait_grants(model.grants() + 1, 2000);
      wait_cycles(offset);
      apply_reset(2);
      wait_ready();
      start_traffic(50);
    end

    // a shift with scan_en high, which only a reset ends; the queue manager
    // and the checks stay off, and scan_en changes where the other inputs do
    wait_cycles(pick(300, 600));
    in_reset = 1;
    @(posedge clk);
    #(period_ns * 0.1);
    scan_en = 1;
    repeat (200) @(posedge clk);
    #(period_ns * 0.1);
    scan_en = 0;
    apply_reset(2);
    wait_ready();
    start_traffic(50);
    wait_cycles(600);
    finish_run();
  endtask

  task automatic run_backpressure();
    power_up();
    use_flows(256, -1);
    set_weights(1);
    delay_low = 0;
    delay_high = 20;
    config_chance = 60;
    reply_ready_chance = 512;
    start_traffic(100);
    for (int round = 0; round < 40; round++) begin
      grant_ready_chance = pick(0, 4) * 256;
      reply_ready_chance = pick(1, 4) * 256;
      event_chance = pick(2, 4) * 256;
      response_chance = pick(2, 4) * 256;
      wait_cycles(pick(50, 500));
    end
    finish_run();
  endtask

  // Two flows of every group get tags that share their high digits: one on
  // a common tag, so that every node of the selection tree meets ties as the
  // grants sweep through the groups, and one at a random offset below
  // 'span'. All events are computed from one V, which stands while four
  // decoy grants fill the grant queue.
  task automatic tree_sweep(int span);
    int decoys[$];
    int sweep[$];
    int offset[int];
    bit taken[int];
    longint base;
    longint aligned;
    int first = model.grants();
    int missed = 0;

    grant_ready_chance = 0;
    for (int g = 0; g < 128; g++) begin
      int a = g * 32 + pick(0, 31);
      int b = g * 32 + pick(0, 31);
      while (b == a) b = g * 32 + pick(0, 31);
      sweep.push_back(a);
      sweep.push_back(b);
      offset[a] = 0;
      offset[b] = pick(0, span - 1);
      taken[a] = 1;
      taken[b] = 1;
    end

    // decoys fill the grant queue, then V stands
    while (decoys.size() < 4) begin
      int f = pick(0, FLOWS - 1);
      if (taken.exists(f)) continue;
      taken[f] = 1;
      decoys.push_back(f);
      length_of[f] = 1;
      burst_of[f] = 1;
      schedule_event(f, cycle);
    end
    wait_grants(first + 1, 2000);
    wait_cycles(100);
    read_status(4);
    wait_config();
    base = model.unwrap(status_v);
    aligned = ((base >> 12) + 1) << 12;

    foreach (sweep[i]) begin
      int f = sweep[i];
      longint length = aligned + offset[f] - larger(model.tag[f], base);
      if (model.weight[f] != 2048 || length < 1 || length > 16383)
        model.fail($sformatf("tree sweep: flow %0d cannot reach tag 0x%08h", f, aligned + offset[f]));
      length_of[f] = int'(length);
      burst_of[f] = 1;
      schedule_event(f, cycle);
    end
    while (event_queue.size() > 0 || evt_valid) @(negedge clk);
    wait_cycles(MERGE_CYCLES + 20);

    // grants in order of tag, then flow number
    grant_ready_chance = 1024;
    wait_settled(6000);
    foreach (sweep[i]) begin
      int f = sweep[i];
      if (model.tag[f] != aligned + offset[f]) missed++;
      length_of[f] = 0;
      burst_of[f] = 0;
    end
    foreach (decoys[i]) begin
      length_of[decoys[i]] = 0;
      burst_of[decoys[i]] = 0;
    end
    $display("tree sweep below 0x%0h: %0d flows from tag 0x%08h, %0d grants", span, sweep.size(),
             aligned & TAG_MASK, model.grants() - first);
    if (missed > 0) model.fail($sformatf("tree sweep: %0d flows not granted at their planned tags", missed));
  endtask

  task automatic run_same_group();
    int group = pick(1, 126);
    int first;
    power_up();
    tree_sweep(16);
    tree_sweep(4096);
    first = model.grants();
    same_group_twice = 0;
    partner_updates = 0;
    group_updates = 0;
    same_cycle_pairs = 0;
    flow_pool.delete();
    for (int i = 0; i < 32; i++) begin
      active[group * 32 + i] = 1;
      flow_pool.push_back(group * 32 + i);
      length_of[group * 32 + i] = 64;
      burst_of[group * 32 + i] = (i < 20) ? ENDLESS : 0;
    end
    for (int i = 0; i < 8; i++) begin
      active[(group + 1) * 32 + i * 4] = 1;
      flow_pool.push_back((group + 1) * 32 + i * 4);
    end
    delay_low = 0;
    delay_high = 14;
    burst_low = 1;
    burst_high = 3;
    gap_low = 0;
    gap_high = 12;
    same_cycle_chance = 512;

    // equal increments in the group, so ties go by flow number
    start_traffic(20);
    wait_grants(first + 1200, 20000);

    // mixed lengths
    for (int i = 0; i < 32; i++) length_of[group * 32 + i] = 0;
    length_mode = 2;
    wait_grants(first + 2000, 20000);
    $display("same group twice %0d, partner updates %0d, group updates before a win %0d, same-cycle pairs %0d",
             same_group_twice, partner_updates, group_updates, same_cycle_pairs);
    if (same_group_twice < 100 || partner_updates < 20 || group_updates < 100 || same_cycle_pairs < 5)
      model.fail("same-group cases not reached");
    finish_run();
  endtask

  task automatic max_flows(int first, int count);
    for (int i = 0; i < count; i++) begin
      int f = first + i * 37;
      active[f] = 1;
      flow_pool.push_back(f);
      length_of[f] = 16383;
      burst_of[f] = ENDLESS;
      send_config(1, f, 65535, -1);
    end
  endtask

  task automatic run_wrap();
    int late[3];
    int far_flow = 4000;
    longint limit;
    power_up();
    flow_pool.delete();
    max_flows(100, 3);
    for (int i = 0; i < 3; i++) begin
      int f = 1024 + i * 131;
      active[f] = 1;
      flow_pool.push_back(f);
      send_config(1, f, pick(32768, 65535), -1);
    end
    wait_config();
    length_mode = 3;
    delay_low = 0;
    delay_high = 6;
    burst_low = 1;
    burst_high = 30;
    start_traffic(10);

    // V crosses 2^24 about every 250 grants
    wait_grants(1500, 30000);
    $display("V 0x%08h after %0d grants, %0d crossings of 2^24", model.v() & TAG_MASK, model.grants(),
             model.v() >> 24);
    if (model.v() >> 24 < 4) model.fail("V crossed 2^24 fewer than four times");

    // late responses that win one after another, flows far ahead
    for (int i = 0; i < 3; i++) begin
      late[i] = 2000 + i * 2;
      send_config(1, late[i], 1, -1);
      send_config(1, far_flow + i, 65535, -1);
    end
    wait_config();
    for (int i = 0; i < 3; i++) begin
      hold[late[i]] = 1;
      length_of[late[i]] = 1;
      burst_of[late[i]] = 2;
      schedule_event(late[i], cycle);
    end
    limit = cycle + 5000;
    while (cycle < limit && !(await_empty[late[0]] && await_empty[late[1]] && await_empty[late[2]]))
      @(negedge clk);
    wait_grants(model.grants() + 120, 5000);
    for (int i = 0; i < 3; i++) begin
      length_of[far_flow + i] = 16383;
      burst_of[far_flow + i] = 1;
      schedule_event(far_flow + i, cycle);
    end
    wait_cycles(200);
    for (int i = 0; i < 3; i++) begin
      hold[late[i]] = 0;
      wait_cycles(pick(0, 8));
    end
    wait_grants(model.grants() + 400, 10000);
    finish_run();
  endtask

  task automatic run_slow_response();
    int quick = 3001;
    int slow = 3002;
    longint crossed;
    longint limit;
    power_up();
    flow_pool.delete();
    max_flows(7, 4);
    wait_config();
    active[quick] = 1;
    active[slow] = 1;
    length_of[quick] = 100;
    length_of[slow] = 300;
    burst_of[quick] = 3;
    burst_of[slow] = 2;
    delay_low = 0;
    delay_high = 3;
    start_traffic(4);
    schedule_event(quick, cycle + 30);
    schedule_event(slow, cycle + 30);
    hold[quick] = 1;
    hold[slow] = 1;

    // floor on a response after many maximum increments
    wait_grants(120, 5000);
    hold[quick] = 0;
    wait_grants(200, 5000);

    // in-flight tag moved by the scrub
    limit = cycle + 40000;
    while (cycle < limit && model.vmax() - model.tag[slow] <= SCRUB_LAG) @(negedge clk);
    crossed = cycle;
    wait_cycles(SCRUB_CYCLES + 40);
    send_config(3, slow, 0, slow);
    wait_config();
    $display("slow flow %0d: V 0x%08h, lag crossed 2^27 at cycle %0d", slow, model.v() & TAG_MASK, crossed);
    hold[slow] = 0;
    wait_grants(model.grants() + 60, 5000);
    finish_run();
  endtask

  task automatic run_small_weights();
    power_up();
    use_flows(64, -1);
    foreach (flow_pool[i]) send_config(1, flow_pool[i], pick(1, 40), -1);
    send_config(1, 3000, 2048, -1);
    active[3000] = 1;
    flow_pool.push_back(3000);
    length_of[3000] = 1500;
    wait_config();

    // a weight of 0 is refused and leaves the weight alone
    send_config(1, flow_pool[0], 0, -1);
    send_config(2, flow_pool[0], 0, -1);
    read_status(3);
    wait_config();
    length_mode = 2;
    delay_low = 0;
    delay_high = 10;
    burst_low = 1;
    burst_high = 30;
    start_traffic(30);
    wait_grants(1500, 20000);
    length_mode = 0;
    wait_grants(2500, 20000);
    finish_run();
  endtask

  task automatic run_reply_stall();
    int first;
    real rate;
    longint stall_end;
    power_up();
    use_flows(384, -1);
    set_weights(1);
    delay_low = 1;
    delay_high = 12;
    burst_low = 4;
    burst_high = 40;
    gap_high = 60;
    start_traffic(200);
    wait_grants(300, 20000);

    // configuration reads queued behind a stalled reply port
    reply_stall = 1;
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0) read_status(pick(0, 6));
      else send_config(2, pick(0, FLOWS - 1), 0, -1);
    end
    first = model.grants();
    stall_end = cycle + 2500;
    while (cycle < stall_end) @(negedge clk);
    rate = grant_rate(first, model.grants());
    $display("configuration packets accepted while replies stalled: %0d", config_stalled_accepts);
    $display("FIGURE reply_stall_grants_per_us %.2f", rate);
    if (rate < 141.0) model.fail($sformatf("grant rate %.2f per us with replies stalled, below 141", rate));
    if (config_stalled_accepts > 4)
      model.fail($sformatf("%0d configuration packets accepted while replies stalled", config_stalled_accepts));
    reply_stall = 0;
    wait_config();
    finish_run();
  endtask

  // planted entries: one packet each, small lengths, so their tags stay near V
  function automatic void plant_wave(int wave);
    for (int i = 0; i < 16; i++) begin
      int f = wave_flow[wave][i];
      planted[f] = 1;
      length_of[f] = pick(1, 400);
      burst_of[f] = 1;
      schedule_event(f, cycle + pick(0, 40));
    end
    waves_planted = wave + 1;
  endfunction

  // one entry read every 24 cycles, over planted entries not yet seen scrubbed
  function automatic void read_planted();
    if (cycle % 24 != 0) return;
    for (int n = 0; n < 64; n++) begin
      int f = wave_flow[read_next / 16][read_next % 16];
      read_next = (read_next + 1) % 64;
      if (planted[f] && !scrub_seen[f] && phase[f] == QM_IDLE && locked[f] == 0) begin
        send_config(3, f, 0, f);
        return;
      end
    end
  endfunction

  // Vmax ramp by flows of the largest increment that send one packet at a
  // time, so that each new tag starts from the latest V
  task automatic ramp(bit on);
    foreach (flow_pool[i]) active[flow_pool[i]] = on;
    if (on) start_traffic(4);
  endtask

  task automatic ramp_until(longint goal, bit all_seen, int timeout);
    longint limit = cycle + timeout;
    bit done = 0;
    while (!done && cycle < limit) begin
      @(negedge clk);
      if (waves_planted < 4 && model.vmax() >= wave_vmax[waves_planted]) plant_wave(waves_planted);
      read_planted();
      done = model.vmax() >= goal;
      if (all_seen) begin
        done = waves_planted == 4;
        for (int w = 0; w < 4 && done; w++)
          for (int i = 0; i < 16; i++) done &= scrub_seen[wave_flow[w][i]];
      end
    end
    if (!done) model.fail($sformatf("Vmax ramp not done after %0d cycles, Vmax 0x%08h", timeout, model.vmax() & TAG_MASK));
  endtask

  // Vmax stepped to 'goal' from a standing V by single events: coarse steps
  // at 31 tag units a byte, then one at a unit a byte
  task automatic step_vmax(longint goal, int coarse_a, int coarse_b, int fine);
    for (int step = 0; step < 40 && model.vmax() < goal; step++) begin
      longint gap = goal - model.v();
      int f = fine;
      int length = int'(gap);
      if (gap > 16383) begin
        f = (step % 2) ? coarse_b : coarse_a;
        length = int'(smaller((gap - 1) / 31, 16383));
      end
      length_of[f] = length;
      burst_of[f] = 1;
      schedule_event(f, cycle);
      wait_settled(2000);
    end
    if (model.vmax() != goal)
      model.fail($sformatf("Vmax 0x%08h, not stepped to 0x%08h", model.vmax() & TAG_MASK, goal & TAG_MASK));
  endtask

  task automatic run_scrub_dip();
    int idle_flow = 1234;
    int dip = 2345;
    int upper = 'h5a0;
    int lower = 'h5a1;
    int coarse_a = 3001;
    int coarse_b = 3017;
    int fine = 3033;
    bit taken[int];
    longint goal;
    longint limit;
    longint dip_v;
    power_up();
    flow_pool.delete();
    for (int i = 0; i < 5; i++) begin
      int f = 11 + i * 37;
      flow_pool.push_back(f);
      length_of[f] = 16383;
      burst_of[f] = 1;
      taken[f] = 1;
      send_config(1, f, 65535, -1);
    end
    send_config(1, coarse_a, 31 * 2048, -1);
    send_config(1, coarse_b, 31 * 2048, -1);
    wait_config();
    delay_low = 0;
    delay_high = 1;
    gap_low = 0;
    gap_high = 0;
    taken[idle_flow] = 1;
    taken[dip] = 1;
    taken[upper] = 1;
    taken[lower] = 1;
    taken[coarse_a] = 1;
    taken[coarse_b] = 1;
    taken[fine] = 1;

    // Planted entries sit at 64 addresses, even and odd, in every bank and
    // half. Wave 0 goes in at V = 0, the others as Vmax passes 2^25,
    // 3 x 2^25 and 2^27 - 2^24, so that the low 27 bits of their tags (and
    // with them the borrow of the stale test) differ from wave to wave.
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 16; i++) begin
        int f;
        do f = ((i * 16 + w * 4 + (i & 3)) << 4) | pick(0, 15);
        while (taken.exists(f));
        taken[f] = 1;
        wave_flow[w][i] = f;
      end
    wave_vmax = '{0, 64'sd1 << 25, 64'sd3 << 25, (64'sd1 << 27) - (64'sd1 << 24)};
    waves_planted = 0;
    read_next = 0;
    scrub_bands = '{default: '{default: 0}};
    scrub_parity = '{0, 0};
    scrub_lag_least = NEVER;
    scrub_lag_most = 0;

    // wave 0 and the idle flow, then a pair of entries one tag unit apart
    plant_wave(0);
    burst_of[idle_flow] = 1;
    length_of[idle_flow] = 500;
    schedule_event(idle_flow, cycle);
    wait_settled(2000);
    burst_of[lower] = 1;
    length_of[lower] = 999;
    burst_of[upper] = 1;
    length_of[upper] = 1000;
    schedule_event(lower, cycle);
    schedule_event(upper, cycle);
    wait_settled(2000);
    if (model.tag[upper] != model.tag[lower] + 1)
      model.fail($sformatf("boundary pair at tags 0x%08h and 0x%08h, not one apart", model.tag[upper], model.tag[lower]));
    goal = model.tag[upper] + SCRUB_LAG;

    // the dip flow waits in flight with its response held
    hold[dip] = 1;
    burst_of[dip] = 3;
    length_of[dip] = 1;
    schedule_event(dip, cycle + 20);

    // Vmax runs up to 2^27 above the pair's upper tag, then stands
    ramp(1);
    ramp_until(goal - (64'sd1 << 22), 0, 20000);
    ramp(0);
    wait_settled(3000);
    step_vmax(goal, coarse_a, coarse_b, fine);

    // V stands with only the dip flow in flight while the scrub goes round
    wait_cycles(SCRUB_CYCLES + 40);
    send_config(3, upper, 0, upper);
    send_config(3, lower, 0, lower);
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 16; i++) send_config(3, wave_flow[w][i], 0, wave_flow[w][i]);
    wait_config();
    if (entry_word[upper][31:2] != (model.tag[upper] & TAG_MASK))
      model.fail($sformatf("entry lagging Vmax by exactly 2^27 read 0x%08h, was 0x%08h", entry_word[upper][31:2],
                           model.tag[upper] & TAG_MASK));
    if (entry_word[lower][31:2] != ((goal - SCRUB_BACK) & TAG_MASK))
      model.fail($sformatf("entry lagging Vmax by 2^27 + 1 read 0x%08h, not Vmax - 2^26 = 0x%08h",
                           entry_word[lower][31:2], (goal - SCRUB_BACK) & TAG_MASK));

    // the late response dips V
    release_now[dip] = 1;
    limit = cycle + 3000;
    while (cycle < limit && model.grant_flow[model.grants()] != dip) @(negedge clk);
    dip_v = model.v();
    $display("V dipped to 0x%08h, Vmax 0x%08h, idle flow tag 0x%08h", dip_v & TAG_MASK,
             model.vmax() & TAG_MASK, model.tag[idle_flow] & TAG_MASK);
    if (model.vmax() - dip_v < RESPONSE_FLOOR / 2) model.fail("V did not dip below Vmax");
    wait_cycles(150);
    send_config(3, idle_flow, 0, idle_flow);
    wait_config();

    // the scrubbed idle flow turns backlogged: its tag starts from the dipped V
    schedule_event(idle_flow, cycle);
    limit = cycle + 2000;
    while (cycle < limit && model.grant_flow[model.grants()] != idle_flow) @(negedge clk);
    if (model.grant_flow[model.grants()] != idle_flow) model.fail("the idle flow was not granted");
    else if (model.v() != dip_v + 500)
      model.fail($sformatf("idle flow tag 0x%08h, expected V 0x%08h + 500", model.v() & TAG_MASK, dip_v & TAG_MASK));
    hold[dip] = 0;
    wait_settled(2000);

    // the ramp goes on until every planted entry has been seen scrubbed
    ramp(1);
    ramp_until(0, 1, 20000);
    ramp(0);
    wait_settled(3000);
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 16; i++) send_config(3, wave_flow[w][i], 0, wave_flow[w][i]);
    wait_config();

    // lags at the first scrub, in steps of 2^25 from 2^27
    $display("scrubbed entries by lag at the scrub (2^25 steps from 2^27), no borrow: %0d %0d %0d %0d, borrow: %0d %0d %0d %0d",
             scrub_bands[0][4], scrub_bands[0][5], scrub_bands[0][6], scrub_bands[0][7],
             scrub_bands[1][4], scrub_bands[1][5], scrub_bands[1][6], scrub_bands[1][7]);
    $display("lags at the scrub from 0x%08h to 0x%08h, even addresses %0d, odd %0d",
             scrub_lag_least, scrub_lag_most, scrub_parity[0], scrub_parity[1]);
    if (scrub_bands[0][4] == 0 || scrub_bands[1][4] + scrub_bands[1][5] + scrub_bands[1][6] + scrub_bands[1][7] == 0 ||
        scrub_bands[0][6] + scrub_bands[0][7] + scrub_bands[1][6] + scrub_bands[1][7] == 0 ||
        scrub_parity[0] == 0 || scrub_parity[1] == 0)
      model.fail("scrub lag bands not reached");
    finish_run();
  endtask

  task automatic run_event_rules();
    int violator;
    int eligible_flow = 776;
    int idle_flow = 778;
    longint limit;
    power_up();
    use_flows(64, -1);
    while (active[eligible_flow] || active[idle_flow]) begin
      eligible_flow += 4;
      idle_flow += 4;
    end
    delay_low = 0;
    delay_high = 10;
    burst_low = 1;
    burst_high = 4;
    gap_high = 20;
    same_cycle_chance = 512;
    start_traffic(30);
    wait_grants(400, 10000);

    // event for a flow in flight
    violator = flow_pool[0];
    hold[violator] = 1;
    limit = cycle + 5000;
    while (cycle < limit && !(await_empty[violator] && phase[violator] == QM_RESPONSE)) @(negedge clk);
    next_empty[violator] = 1;
    next_length[violator] = 1;
    backlog[violator] = 0;
    directed_events.push_back({38'd0, 14'd200, 12'(violator)});
    wait_cycles(20);
    hold[violator] = 0;
    wait_cycles(50);

    // event for an eligible flow, response for an idle flow
    grant_ready_chance = 0;
    wait_cycles(40);
    directed_events.push_back({38'd0, 14'd300, 12'(eligible_flow)});
    wait_cycles(5);
    directed_events.push_back({38'd0, 14'd301, 12'(eligible_flow)});
    directed_responses.push_back({5'd0, 1'b0, 14'd5, 12'(idle_flow)});
    wait_cycles(30);
    grant_ready_chance = 1024;
    limit = cycle + 3000;
    while (cycle < limit && !grant_open[eligible_flow]) @(negedge clk);

    // a zero length on a response is taken as 1
    directed_responses.push_back({5'd0, 1'b0, 14'd0, 12'(eligible_flow)});
    limit = cycle + 3000;
    while (cycle < limit && grant_open[eligible_flow]) @(negedge clk);
    while (cycle < limit && !grant_open[eligible_flow]) @(negedge clk);
    directed_responses.push_back({5'd0, 1'b1, 14'd1, 12'(eligible_flow)});
    wait_cycles(300);
    read_status(1);
    read_status(2);
    wait_config();
    if (model.event_drops.size() != 2 || model.response_drops.size() != 1)
      model.fail($sformatf("directed drops: %0d events, %0d responses; expected 2 and 1",
                           model.event_drops.size(), model.response_drops.size()));
    wait_grants(model.grants() + 300, 5000);
    finish_run();
  endtask

  // a reset, then a new pool of flows in one tag bank
  task automatic restart_in_bank(int count, int packets);
    traffic = 0;
    foreach (flow_pool[i]) begin
      active[flow_pool[i]] = 0;
      burst_of[flow_pool[i]] = 0;
    end
    apply_reset(8);
    wait_ready();
    use_flows(count, pick(0, 7));
    foreach (flow_pool[i]) burst_of[flow_pool[i]] = packets;
  endtask

  // Every active flow in one tag bank, in three mixes. Backlogged flows
  // alone keep their weights of 2048, so that the scrub rewrites nothing,
  // and must give 141 grants per us. Single-packet flows alone bring an
  // empty response and an event with every grant, half of the pairs in one
  // cycle, and must stay above the 74.4 M frames/s of 64-byte frames.
  task automatic run_one_bank();
    int first;
    real rate;
    power_up();
    use_flows(448, 5);
    set_weights(1);
    foreach (flow_pool[i]) burst_of[flow_pool[i]] = (i < 320) ? ENDLESS : 1;
    delay_low = 1;
    delay_high = 12;
    gap_low = 0;
    gap_high = 30;
    start_traffic(200);
    wait_grants(300, 20000);
    first = model.grants();
    wait_grants(first + 1600, 30000);
    rate = grant_rate(first, model.grants());
    $display("FIGURE one_bank_grants_per_us %.2f", rate);
    if (rate <= 74.4) model.fail($sformatf("one-bank grant rate %.2f per us, not above 74.4", rate));

    // backlogged flows alone
    restart_in_bank(64, ENDLESS);
    delay_low = 0;
    delay_high = 6;
    start_traffic(100);
    wait_grants(300, 20000);
    first = model.grants();
    wait_grants(first + 3000, 30000);
    rate = grant_rate(first, model.grants());
    $display("FIGURE one_bank_backlogged_grants_per_us %.2f", rate);
    if (rate < 141.0)
      model.fail($sformatf("backlogged flows in one tag bank: %.2f grants per us, below 141", rate));

    // single-packet flows alone
    restart_in_bank(256, 1);
    delay_low = 0;
    delay_high = 0;
    gap_low = 0;
    gap_high = 0;
    same_cycle_chance = 512;
    start_traffic(100);
    wait_grants(300, 20000);
    first = model.grants();
    wait_grants(first + 2000, 40000);
    rate = grant_rate(first, model.grants());
    $display("FIGURE one_bank_single_grants_per_us %.2f", rate);
    if (rate < 74.4)
      model.fail($sformatf("single-packet flows in one tag bank: %.2f grants per us, below 74.4", rate));
    same_cycle_chance = 0;
    finish_run();
  endtask

  task automatic run_config();
    int f;
    power_up();

    // every status register and refusal at rest
    for (int r = 0; r < 16; r++) read_status(r);
    for (int op = 0; op < 16; op++)
      if (op < 1 || op > 4) send_config(op, pick(0, FLOWS - 1), pick(0, 65535), -1);
    for (int i = 0; i < 8; i++) begin
      f = pick(0, FLOWS - 1);
      send_config(2, f, 0, -1);
      send_config(3, f, 0, f);
    end
    wait_config();

    // weight writes read back, a weight of 0 refused
    reply_ready_chance = 600;
    for (int i = 0; i < 40; i++) begin
      f = pick(0, FLOWS - 1);
      send_config(1, f, pick(1, 65535), -1);
      if (pick(0, 3) == 0) send_config(1, f, 0, -1);
      send_config(2, f, 0, -1);
    end
    wait_config();

    // entries of eligible and in-flight flows
    use_flows(16, -1);
    foreach (flow_pool[i]) send_config(1, flow_pool[i], pick(100, 5000), -1);
    wait_config();
    grant_ready_chance = 0;
    burst_low = 2;
    burst_high = 4;
    start_traffic(5);
    wait_cycles(200);
    foreach (flow_pool[i]) send_config(3, flow_pool[i], 0, flow_pool[i]);
    for (int r = 4; r < 7; r++) read_status(r);
    wait_config();
    foreach (flow_pool[i]) hold[flow_pool[i]] = 1;
    grant_ready_chance = 1024;
    wait_cycles(200);
    foreach (flow_pool[i]) send_config(3, flow_pool[i], 0, flow_pool[i]);
    wait_config();
    foreach (flow_pool[i]) hold[flow_pool[i]] = 0;

    // configuration mixed with traffic
    config_chance = 200;
    reply_ready_chance = 700;
    wait_grants(model.grants() + 800, 10000);
    config_chance = 0;
    finish_run();
  endtask

  bit ready_to_run = 0;
  int seed;
  int trace_flow = -1;

  initial begin
    wait (ready_to_run);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (ready_to_run);
    engine();
  end

  initial begin
    wait (ready_to_run);
    #(period_ns * cycle_limit);
    model.fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + test_name[i];
    void'($value$plusargs("trace=%d", trace_flow));
    if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    if (random_state == 0) random_state = 1;
    model = new;
    model.reset(0);
    void'($value$plusargs("errors=%d", model.error_limit));
    for (int f = 0; f < FLOWS; f++) begin
      active[f] = 0;
      burst_of[f] = 0;
      length_of[f] = 0;
    end
    clear_queue_manager();
    $display("test %s, clock period %.3f ns", test_name, period_ns);
    case (test_name)
      "workload", "reply_stall", "wrap", "slow_response", "scrub_dip": cycle_limit = 80000;
      "one_bank": cycle_limit = 150000;
      default: cycle_limit = 50000;
    endcase

    ready_to_run = 1;
    case (test_name)
      "workload":      run_workload();
      "reset":         run_reset();
      "backpressure":  run_backpressure();
      "same_group":    run_same_group();
      "wrap":          run_wrap();
      "slow_response": run_slow_response();
      "small_weights": run_small_weights();
      "reply_stall":   run_reply_stall();
      "scrub_dip":     run_scrub_dip();
      "event_rules":   run_event_rules();
      "one_bank":      run_one_bank();
      "config":        run_config();
      default: begin
        model.fail({"unknown test ", test_name});
        finish_bench();
      end
    endcase
  end

endmodule
