// Reference model of the Wallisite-WFQ scheduler

package wfq_model_pkg;

  localparam int FLOWS = 4096;
  localparam longint TAG_SPAN = 64'sd1 << 30;
  localparam longint TAG_MASK = TAG_SPAN - 1;
  localparam longint RESPONSE_FLOOR = 64'sd1 << 21;
  localparam longint SCRUB_LAG = 64'sd1 << 27;
  localparam longint SCRUB_BACK = 64'sd1 << 26;
  localparam longint NEVER = 64'sd1 << 60;

  // A command takes part in every selection that starts this long after its
  // acceptance, so its tag was computed before then.
  localparam longint MERGE_CYCLES = 128;

  // Every entry is scrubbed within 512 frames; the margin covers the write.
  localparam longint SCRUB_CYCLES = 512 * 6 + 64;

  // The interface gives no bound on when a drop is counted, so counters read
  // during traffic are held only to drops accepted this long before the read.
  localparam longint DROP_CYCLES = 256;

  typedef enum int {IDLE, ELIGIBLE, IN_FLIGHT} flow_state_t;

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic int increment(int weight, int length);
    longint product;
    if (length == 0) length = 1;
    product = longint'(length) * longint'(weight);
    return int'((product + 2047) >>> 11);
  endfunction

  // configuration packet between acceptance and the check of its reply
  class reply_check;
    int op;
    int id;
    int flow;
    int register_number;
    int result;
    bit deferred;
    longint data;
    longint accepted;
    longint replied;
    int shown_before;

    // a transfer counts in the grant count from the second cycle after it
    int taken_before;
    int refused_low;
    int refused_high;

    // entry snapshot at acceptance
    flow_state_t state;
    bit pending;
    bit pending_event;
    longint tag;
    longint base;
    longint command_accepted;
    longint quiet_from;
    int step;
    int low;
  endclass

  class wfq_model;
    longint now = 0;
    int errors = 0;
    int error_limit = 5;

    // flows
    flow_state_t state[FLOWS];
    longint tag[FLOWS];
    bit pending[FLOWS];
    bit pending_event[FLOWS];
    longint base[FLOWS];
    int step[FLOWS];
    int low[FLOWS];
    longint accepted[FLOWS];
    longint quiet_from[FLOWS];
    int weight[FLOWS];
    int eligible[$];
    int eligible_slot[FLOWS];

    // grants, index 0 stands for the reset state
    longint grant_tag[$];
    longint grant_vmax[$];
    int grant_flow[$];
    longint grant_shown[$];
    longint grant_start[$];
    longint grant_taken[$];

    // counters
    longint event_drops[$];
    longint response_drops[$];
    int refused_accepted;
    int refused_replied;

    // configuration
    reply_check replies[$];
    reply_check deferred[$];
    int replies_checked = 0;
    int deferred_checked = 0;

    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function void reset(longint start_cycle);
      for (int f = 0; f < FLOWS; f++) begin
        state[f] = IDLE;
        tag[f] = 0;
        pending[f] = 0;
        pending_event[f] = 0;
        base[f] = 0;
        step[f] = 0;
        low[f] = 0;
        accepted[f] = start_cycle;
        quiet_from[f] = start_cycle;
        weight[f] = 2048;
        eligible_slot[f] = -1;
      end
      eligible.delete();
      grant_tag = '{0};
      grant_vmax = '{0};
      grant_flow = '{-1};
      grant_shown = '{start_cycle};
      grant_start = '{start_cycle - 6};
      grant_taken = '{start_cycle - 1};
      event_drops.delete();
      response_drops.delete();
      refused_accepted = 0;
      refused_replied = 0;
      replies.delete();
      deferred.delete();
    endfunction

    function int grants();
      return grant_tag.size() - 1;
    endfunction

    function longint v();
      return grant_tag[grants()];
    endfunction

    function longint vmax();
      return grant_vmax[grants()];
    endfunction

    // grants transferred by the end of a cycle
    function int taken_by(longint when);
      int k = grants();
      while (k > 0 && grant_taken[k] > when) k--;
      return k;
    endfunction

    // eligible list
    function void add_eligible(int f);
      if (eligible_slot[f] >= 0) return;
      eligible_slot[f] = eligible.size();
      eligible.push_back(f);
    endfunction

    function void remove_eligible(int f);
      int slot = eligible_slot[f];
      int last;
      if (slot < 0) return;
      last = eligible[eligible.size() - 1];
      eligible[slot] = last;
      eligible_slot[last] = slot;
      void'(eligible.pop_back());
      eligible_slot[f] = -1;
    endfunction

    // commands, a response before an event of the same cycle
    function void response(int f, bit empty, int length);
      if (state[f] != IN_FLIGHT) begin
        response_drops.push_back(now);
        return;
      end
      accepted[f] = now;
      if (empty) begin
        state[f] = IDLE;
        quiet_from[f] = now + MERGE_CYCLES;
        return;
      end
      state[f] = ELIGIBLE;
      pending[f] = 1;
      pending_event[f] = 0;
      base[f] = tag[f];
      step[f] = increment(weight[f], length);
      low[f] = grants();
      add_eligible(f);
    endfunction

    function void event_command(int f, int length);
      if (state[f] != IDLE) begin
        event_drops.push_back(now);
        return;
      end
      accepted[f] = now;
      state[f] = ELIGIBLE;
      pending[f] = 1;
      pending_event[f] = 1;
      base[f] = tag[f];
      step[f] = increment(weight[f], length);
      low[f] = grants();
      add_eligible(f);
    endfunction

    // Highest grant whose V a command accepted at 'when' may have used:
    // selections that started before its effect, below grant 'limit'.
    function int window_high(int first, longint when, int limit);
      int j = first;
      while (j + 1 < limit && grant_start[j + 1] < when + MERGE_CYCLES) j++;
      return j;
    endfunction

    function longint candidate(bit is_event, longint old, int inc, int j);
      if (is_event) return larger(old, grant_tag[j]) + inc;
      return larger(old, grant_vmax[j] - RESPONSE_FLOOR) + inc;
    endfunction

    // lowest index of the window: V of the grants shown at acceptance, and
    // Vmax one grant older since it follows V a cycle later
    function int window_low(bit is_event, int first);
      if (is_event || first == 0) return first;
      return first - 1;
    endfunction

    function bit match_candidate(bit is_event, longint old, int inc, int first, int high,
                                 longint tag30, output longint found,
                                 output longint least, output longint most);
      bit hit = 0;
      least = NEVER;
      most = -NEVER;
      found = 0;
      for (int j = window_low(is_event, first); j <= high; j++) begin
        longint c = candidate(is_event, old, inc, j);
        least = smaller(least, c);
        most = larger(most, c);
        if (!hit && (c & TAG_MASK) == tag30) begin
          hit = 1;
          found = c;
        end
      end
      return hit;
    endfunction

    function longint largest_candidate(int f, int limit);
      longint most = -NEVER;
      int high;
      if (!pending[f]) return tag[f];
      high = window_high(low[f], accepted[f], limit);
      for (int j = window_low(pending_event[f], low[f]); j <= high; j++)
        most = larger(most, candidate(pending_event[f], base[f], step[f], j));
      return most;
    endfunction

    // 30-bit value taken as the unwrapped tag nearest Vmax
    function longint unwrap(longint tag30);
      longint difference = (tag30 - vmax()) & TAG_MASK;
      if (difference >= TAG_SPAN / 2) difference -= TAG_SPAN;
      return vmax() + difference;
    endfunction

    // Lower bound on the start of the selection of grant k, shown now: starts
    // are 6 cycles apart, grant k-4 has left the queue of four by the end of
    // the frame that selects grant k, and with an empty queue a grant shows
    // at most 8 cycles after its start.
    function longint start_bound(int k);
      longint bound = grant_start[k - 1] + 6;
      if (k >= 5) bound = larger(bound, grant_taken[k - 4] - 5);
      if (bound > grant_taken[k - 1]) bound = larger(bound, now - 8);
      return bound;
    endfunction

    // Every selection that yields a later grant starts at or after this.
    function longint horizon(bit grant_showing, longint grant_seen_last);
      int k = grants();
      longint bound = grant_start[k] + 6;
      if (!grant_showing && grant_taken[k] < NEVER) begin
        if (bound > grant_taken[k]) bound = larger(bound, now - 8);
        if (now - grant_seen_last >= 64) bound = larger(bound, now - 64);
      end
      return bound;
    endfunction

    function void grant(int flow, longint tag30);
      int k = grants() + 1;
      longint start = start_bound(k);
      longint found;
      longint least;
      longint most;

      if (state[flow] != ELIGIBLE) begin
        fail($sformatf("grant %0d of flow %0d tag 0x%08h: flow is %s in the model", k, flow, tag30,
                       state[flow].name()));
        found = unwrap(tag30);
      end else if (!pending[flow]) begin
        found = tag[flow];
        if ((found & TAG_MASK) != tag30)
          fail($sformatf("grant %0d of flow %0d: tag 0x%08h, model 0x%08h", k, flow, tag30,
                         found & TAG_MASK));
      end else if (!match_candidate(pending_event[flow], base[flow], step[flow], low[flow],
                                    window_high(low[flow], accepted[flow], k), tag30,
                                    found, least, most)) begin
        fail($sformatf("grant %0d of flow %0d: tag 0x%08h, model 0x%08h to 0x%08h (%s accepted at cycle %0d, old tag 0x%08h, increment %0d)",
                       k, flow, tag30, least & TAG_MASK, most & TAG_MASK,
                       pending_event[flow] ? "event" : "response", accepted[flow],
                       base[flow] & TAG_MASK, step[flow]));
        found = unwrap(tag30);
      end

      // exactness over the flows that surely took part
      foreach (eligible[i]) begin
        int f = eligible[i];
        longint other;
        if (f == flow || accepted[f] > start - MERGE_CYCLES) continue;
        other = largest_candidate(f, k);
        if (other < found || (other == found && f < flow))
          fail($sformatf("grant %0d of flow %0d tag 0x%08h (selection from cycle %0d): flow %0d with tag 0x%08h, eligible since cycle %0d, comes first",
                         k, flow, found & TAG_MASK, start, f, other & TAG_MASK, accepted[f]));
      end

      remove_eligible(flow);
      state[flow] = IN_FLIGHT;
      tag[flow] = found;
      pending[flow] = 0;
      quiet_from[flow] = now;
      grant_tag.push_back(found);
      grant_vmax.push_back(larger(grant_vmax[k - 1], found));
      grant_flow.push_back(flow);
      grant_shown.push_back(now);
      grant_start.push_back(start);
      grant_taken.push_back(NEVER);
    endfunction

    function void grant_transfer();
      grant_taken[grants()] = now;
    endfunction

    // configuration
    function void configure(bit [63:0] packet);
      reply_check item = new;
      item.op = packet[63:60];
      item.id = packet[59:52];
      item.flow = packet[11:0];
      item.register_number = packet[3:0];
      item.accepted = now;
      item.shown_before = grants();
      item.taken_before = taken_by(now - 2);
      item.refused_low = refused_replied;
      item.refused_high = refused_accepted;
      item.result = 0;
      item.data = 0;
      item.deferred = 0;
      case (item.op)
        1: begin
          if (packet[31:16] == 0) item.result = 1;
          else weight[item.flow] = packet[31:16];
        end
        2: item.data = weight[item.flow];
        3: begin
          item.deferred = 1;
          item.state = state[item.flow];
          item.pending = pending[item.flow];
          item.pending_event = pending_event[item.flow];
          item.tag = tag[item.flow];
          item.base = base[item.flow];
          item.step = step[item.flow];
          item.low = low[item.flow];
          item.command_accepted = accepted[item.flow];
          item.quiet_from = quiet_from[item.flow];
        end
        4: begin
          if (item.register_number > 6) item.result = 2;
          else if (item.register_number == 0) item.data = 1;
          else item.deferred = 1;
        end
        default: item.result = 2;
      endcase
      if (item.result != 0) refused_accepted++;
      replies.push_back(item);
    endfunction

    function int outstanding();
      return replies.size();
    endfunction

    function void reply(bit [63:0] word);
      reply_check item;
      if (replies.size() == 0) begin
        fail($sformatf("reply 0x%016h without a configuration packet", word));
        return;
      end
      item = replies.pop_front();
      replies_checked++;
      if (item.result != 0) refused_replied++;
      if (word[63:60] != item.op || word[59:52] != item.id || word[49:48] != item.result ||
          word[51:50] != 0 || word[47:32] != 0) begin
        fail($sformatf("reply 0x%016h: expected op %0d id 0x%02h result %0d (packet accepted at cycle %0d)",
                       word, item.op, item.id, item.result, item.accepted));
        return;
      end
      if (item.deferred) begin
        item.data = word[31:0];
        item.replied = now;
        deferred.push_back(item);
      end else if (word[31:0] != item.data[31:0]) begin
        fail($sformatf("reply 0x%016h (op %0d flow %0d register %0d id 0x%02h): data 0x%08h, model 0x%08h",
                       word, item.op, item.flow, item.register_number, item.id, word[31:0],
                       item.data[31:0]));
      end
    endfunction

    // highest grant whose selection may have started before 'when'
    function int grants_before(longint when);
      int k = grants();
      while (k > 0 && grant_start[k] >= when) k--;
      return k;
    endfunction

    function int drops_before(bit responses, longint last);
      int count = 0;
      if (responses) foreach (response_drops[i]) count += (response_drops[i] <= last);
      else foreach (event_drops[i]) count += (event_drops[i] <= last);
      return count;
    endfunction

    function void check_range(reply_check item, string name, longint low_value, longint high_value);
      if (item.data < low_value || item.data > high_value)
        fail($sformatf("%s read %0d (packet at cycle %0d, reply at cycle %0d), model %0d to %0d",
                       name, item.data, item.accepted, item.replied, low_value, high_value));
    endfunction

    function void check_status(reply_check item);
      int high = grants_before(item.replied);
      bit hit = 0;
      case (item.register_number)
        1: check_range(item, "dropped events",
                       smaller(drops_before(0, item.accepted - DROP_CYCLES), 65535),
                       smaller(drops_before(0, item.replied), 65535));
        2: check_range(item, "dropped responses",
                       smaller(drops_before(1, item.accepted - DROP_CYCLES), 65535),
                       smaller(drops_before(1, item.replied), 65535));
        3: check_range(item, "refused packets", smaller(item.refused_low, 65535),
                       smaller(item.refused_high, 65535));
        4: begin
          for (int j = item.shown_before; j <= high; j++)
            if ((grant_tag[j] & TAG_MASK) == item.data) hit = 1;
          if (!hit)
            fail($sformatf("V read 0x%08h (packet at cycle %0d), model V of grants %0d to %0d: 0x%08h to 0x%08h",
                           item.data, item.accepted, item.shown_before, high,
                           grant_tag[item.shown_before] & TAG_MASK, grant_tag[high] & TAG_MASK));
        end
        5: begin
          for (int j = (item.shown_before > 0) ? item.shown_before - 1 : 0; j <= high; j++)
            if ((grant_vmax[j] & TAG_MASK) == item.data) hit = 1;
          if (!hit)
            fail($sformatf("Vmax read 0x%08h (packet at cycle %0d), model 0x%08h to 0x%08h",
                           item.data, item.accepted, grant_vmax[item.shown_before] & TAG_MASK,
                           grant_vmax[high] & TAG_MASK));
        end
        6: check_range(item, "grant count", item.taken_before, taken_by(item.replied - 2));
        default: ;
      endcase
    endfunction

    function void check_entry(reply_check item);
      int f = item.flow;
      int high = grants_before(item.replied);
      int granted = 0;
      longint tag30 = item.data[31:2];
      bit flight = item.data[1];
      bit backlogged = item.data[0];
      bit tag_ok = 0;
      bit scrubbed = 0;
      bit must_scrub = 0;
      string expected;

      for (int j = item.shown_before + 1; j <= high && granted == 0; j++)
        if (grant_flow[j] == f) granted = j;

      if (backlogged != (item.state != IDLE))
        fail($sformatf("entry of flow %0d read 0x%08h (packet at cycle %0d): backlogged bit, model %s",
                       f, item.data, item.accepted, item.state.name()));
      if (item.state == IN_FLIGHT && !flight || item.state == IDLE && flight ||
          item.state == ELIGIBLE && flight && granted == 0)
        fail($sformatf("entry of flow %0d read 0x%08h (packet at cycle %0d): in-flight bit, model %s",
                       f, item.data, item.accepted, item.state.name()));

      if (item.state == ELIGIBLE && granted != 0) begin
        tag_ok = (grant_tag[granted] & TAG_MASK) == tag30;
        expected = $sformatf("0x%08h (grant %0d)", grant_tag[granted] & TAG_MASK, granted);
      end else if (item.state == ELIGIBLE && item.pending) begin
        longint found;
        longint least;
        longint most;
        int top = smaller(window_high(item.low, item.command_accepted, grants() + 1),
                          grants_before(item.replied));
        tag_ok = match_candidate(item.pending_event, item.base, item.step, item.low,
                                 larger(top, item.low), tag30, found, least, most);
        expected = $sformatf("0x%08h to 0x%08h", least & TAG_MASK, most & TAG_MASK);
      end else begin
        tag_ok = (item.tag & TAG_MASK) == tag30;
        expected = $sformatf("0x%08h", item.tag & TAG_MASK);
        // entries that are not eligible may have been scrubbed
        if (item.state != ELIGIBLE) begin
          for (int j = 0; j <= high; j++) begin
            if (grant_vmax[j] - item.tag <= SCRUB_LAG) continue;
            if (((grant_vmax[j] - SCRUB_BACK) & TAG_MASK) == tag30) scrubbed = 1;
            if (larger(grant_shown[j], item.quiet_from) + SCRUB_CYCLES <= item.accepted)
              must_scrub = 1;
          end
          if (must_scrub) begin
            tag_ok = scrubbed;
            expected = {expected, " scrubbed to Vmax - 2^26"};
          end else if (scrubbed) begin
            tag_ok = 1;
          end
        end
      end
      if (!tag_ok)
        fail($sformatf("entry of flow %0d read tag 0x%08h (packet at cycle %0d, reply at cycle %0d), model %s",
                       f, tag30, item.accepted, item.replied, expected));
    endfunction

    // deferred reads whose window of grants is known
    function void resolve(longint bound);
      int kept = 0;
      foreach (deferred[i]) begin
        reply_check item = deferred[i];
        if (item.replied > bound) begin
          deferred[kept] = item;
          kept++;
          continue;
        end
        deferred_checked++;
        if (item.op == 3) check_entry(item);
        else check_status(item);
      end
      while (deferred.size() > kept) void'(deferred.pop_back());
    endfunction
  endclass

endpackage
