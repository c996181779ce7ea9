--- a/tb/wfq_model.sv
+++ b/tb/wfq_model.sv
@@ -56,6 +56,9 @@
     int refused_low;
     int refused_high;
 
+    // status register 0, whose bit 1 is the zero-length flag
+    bit status_flag;
+
     // entry snapshot at acceptance
     flow_state_t state;
     bit pending;
@@ -101,6 +104,15 @@
     int refused_accepted;
     int refused_replied;
 
+    // The half that takes the next tie at the root. A grant that may or may
+    // not have been decided by a tie leaves it unknown until a sure tie.
+    int tie_half;
+    bit tie_known;
+    int ties_checked = 0;
+
+    // first response with a length of 0 since reset
+    longint zero_length_at;
+
     // configuration
     reply_check replies[$];
     reply_check deferred[$];
@@ -137,6 +149,9 @@
       response_drops.delete();
       refused_accepted = 0;
       refused_replied = 0;
+      tie_half = 0;
+      tie_known = 1;
+      zero_length_at = NEVER;
       replies.delete();
       deferred.delete();
     endfunction
@@ -180,6 +195,7 @@
 
     // commands, a response before an event of the same cycle
     function void response(int f, bit empty, int length);
+      if (length == 0 && zero_length_at == NEVER) zero_length_at = now;
       if (state[f] != IN_FLIGHT) begin
         response_drops.push_back(now);
         return;
@@ -253,6 +269,23 @@
       return hit;
     endfunction
 
+    // whether some candidate tag of a flow equals a value, and whether all do
+    function void match_tag(int f, int limit, longint value, output bit some, output bit all);
+      int high;
+      if (!pending[f]) begin
+        some = tag[f] == value;
+        all = some;
+        return;
+      end
+      some = 0;
+      all = 1;
+      high = window_high(low[f], accepted[f], limit);
+      for (int j = window_low(pending_event[f], low[f]); j <= high; j++) begin
+        if (candidate(pending_event[f], base[f], step[f], j) == value) some = 1;
+        else all = 0;
+      end
+    endfunction
+
     function longint largest_candidate(int f, int limit);
       longint most = -NEVER;
       int high;
@@ -298,6 +331,9 @@
       longint found;
       longint least;
       longint most;
+      int half = flow >> 11;
+      bit sure_tie = 0;
+      bit maybe_tie = 0;
 
       if (state[flow] != ELIGIBLE) begin
         fail($sformatf("grant %0d of flow %0d tag 0x%08h: flow is %s in the model", k, flow, tag30,
@@ -318,17 +354,40 @@
         found = unwrap(tag30);
       end
 
-      // exactness over the flows that surely took part
+      // Exactness over the flows that surely took part. Equal tags go to the
+      // lower flow number within a half, and between the halves by turns.
       foreach (eligible[i]) begin
         int f = eligible[i];
         longint other;
-        if (f == flow || accepted[f] > start - MERGE_CYCLES) continue;
+        bit other_half = (f >> 11) != half;
+        bit some;
+        bit all;
+        bit sure = accepted[f] <= start - MERGE_CYCLES;
+        if (f == flow) continue;
+        if (other_half) begin
+          match_tag(f, k, found, some, all);
+          if (sure && all) sure_tie = 1;
+          else if (some) maybe_tie = 1;
+        end
+        if (!sure) continue;
         other = largest_candidate(f, k);
-        if (other < found || (other == found && f < flow))
+        if (other < found || (other == found && f < flow && !other_half))
           fail($sformatf("grant %0d of flow %0d tag 0x%08h (selection from cycle %0d): flow %0d with tag 0x%08h, eligible since cycle %0d, comes first",
                          k, flow, found & TAG_MASK, start, f, other & TAG_MASK, accepted[f]));
       end
 
+      // ties at the root
+      if (sure_tie) begin
+        if (tie_known && tie_half != half)
+          fail($sformatf("grant %0d of flow %0d tag 0x%08h: a tie at the root went to half %0d, but half %0d had the turn",
+                         k, flow, found & TAG_MASK, half, tie_half));
+        if (tie_known) ties_checked++;
+        tie_half = 1 - half;
+        tie_known = 1;
+      end else if (maybe_tie) begin
+        tie_known = 0;
+      end
+
       remove_eligible(flow);
       state[flow] = IN_FLIGHT;
       tag[flow] = found;
@@ -361,6 +420,7 @@
       item.result = 0;
       item.data = 0;
       item.deferred = 0;
+      item.status_flag = 0;
       case (item.op)
         1: begin
           if (packet[31:16] == 0) item.result = 1;
@@ -381,7 +441,7 @@
         end
         4: begin
           if (item.register_number > 6) item.result = 2;
-          else if (item.register_number == 0) item.data = 1;
+          else if (item.register_number == 0) item.status_flag = 1;
           else item.deferred = 1;
         end
         default: item.result = 2;
@@ -413,6 +473,8 @@
         item.data = word[31:0];
         item.replied = now;
         deferred.push_back(item);
+      end else if (item.status_flag) begin
+        check_status_flag(item, word[31:0]);
       end else if (word[31:0] != item.data[31:0]) begin
         fail($sformatf("reply 0x%016h (op %0d flow %0d register %0d id 0x%02h): data 0x%08h, model 0x%08h",
                        word, item.op, item.flow, item.register_number, item.id, word[31:0],
@@ -420,6 +482,20 @@
       end
     endfunction
 
+    // Status register 0: bit 0 is 1, bit 1 the zero-length flag. A read
+    // sees a response of length 0 accepted in its own cycle or earlier, and
+    // may see one accepted before its reply was queued.
+    function void check_status_flag(reply_check item, logic [31:0] data);
+      bit must = zero_length_at <= item.accepted;
+      bit may = zero_length_at <= now - 2;
+      string flag = "0 or 1";
+      if (must) flag = "1";
+      else if (!may) flag = "0";
+      if ((data & ~32'h2) != 1 || (data[1] && !may) || (!data[1] && must))
+        fail($sformatf("status read 0x%08h (packet at cycle %0d, reply at cycle %0d), model 0x1 with bit 1 %s",
+                       data, item.accepted, now, flag));
+    endfunction
+
     // highest grant whose selection may have started before 'when'
     function int grants_before(longint when);
       int k = grants();
--- a/tb/wfq_slice_tb.sv
+++ b/tb/wfq_slice_tb.sv
@@ -154,6 +154,7 @@
   int     group_updates;
   int     same_cycle_pairs;
   logic [29:0] status_v;
+  logic [31:0] status_word;
   logic [31:0] entry_word[FLOWS];
 
   // scrub scenario: planted idle entries, in four waves
@@ -487,6 +488,7 @@
     if (model.replies.size() > 0) begin
       if (model.replies[0].op == 3) entry_replied(model.replies[0].flow, rpl_data[31:0]);
       if (model.replies[0].op == 4 && model.replies[0].register_number == 4) status_v = rpl_data[29:0];
+      if (model.replies[0].op == 4 && model.replies[0].register_number == 0) status_word = rpl_data[31:0];
     end
     model.reply(rpl_data);
     if (lock_fifo.size() == 0) return;
@@ -717,9 +719,10 @@
     wait_cycles(100);
     if (model.deferred.size() > 0)
       model.fail($sformatf("%0d reads still unresolved at the end", model.deferred.size()));
-    $display("cycles %0d grants %0d replies %0d deferred reads %0d events dropped %0d responses dropped %0d refused %0d",
+    $display("cycles %0d grants %0d replies %0d deferred reads %0d events dropped %0d responses dropped %0d refused %0d root ties checked %0d",
              cycle, model.grants(), model.replies_checked, model.deferred_checked,
-             model.event_drops.size(), model.response_drops.size(), model.refused_accepted);
+             model.event_drops.size(), model.response_drops.size(), model.refused_accepted,
+             model.ties_checked);
     finish_bench();
   endtask
 
@@ -829,6 +832,9 @@
     longint aligned;
     int first = model.grants();
     int missed = 0;
+    int left[2] = '{0, 0};
+    int last_half = -1;
+    int alternated = 0;
 
     grant_ready_chance = 0;
     for (int g = 0; g < 128; g++) begin
@@ -878,22 +884,112 @@
     foreach (sweep[i]) begin
       int f = sweep[i];
       if (model.tag[f] != aligned + offset[f]) missed++;
+      if (offset[f] == 0) left[f >> 11]++;
       length_of[f] = 0;
       burst_of[f] = 0;
     end
+
+    // The flows on the common tag are granted in one run, and while both
+    // halves have some left, every grant is a tie at the root.
+    for (int k = first + 1; k <= model.grants(); k++) begin
+      int half = model.grant_flow[k] >> 11;
+      if (model.grant_tag[k] != aligned) continue;
+      if (left[0] > 0 && left[1] > 0 && last_half >= 0) begin
+        if (half == last_half)
+          model.fail($sformatf("tree sweep: grant %0d of flow %0d is a second tie in a row to half %0d",
+                               k, model.grant_flow[k], half));
+        alternated++;
+      end
+      left[half]--;
+      last_half = half;
+    end
+
     foreach (decoys[i]) begin
       length_of[decoys[i]] = 0;
       burst_of[decoys[i]] = 0;
     end
-    $display("tree sweep below 0x%0h: %0d flows from tag 0x%08h, %0d grants", span, sweep.size(),
-             aligned & TAG_MASK, model.grants() - first);
+    $display("tree sweep below 0x%0h: %0d flows from tag 0x%08h, %0d grants, %0d root ties in turn",
+             span, sweep.size(), aligned & TAG_MASK, model.grants() - first, alternated);
+    if (alternated < 100) model.fail($sformatf("tree sweep: only %0d root ties in turn", alternated));
     if (missed > 0) model.fail($sformatf("tree sweep: %0d flows not granted at their planned tags", missed));
   endtask
 
+  function automatic string flow_list(int flows[$]);
+    string text = "";
+    foreach (flows[i]) text = {text, (i > 0) ? " " : "", $sformatf("%0d", flows[i])};
+    return text;
+  endfunction
+
+  // Flows of both halves on one tag, released together behind a grant queue
+  // full of decoys on distinct tags. The halves take the ties at the root in
+  // turn, from 'first_half', and each half gives its flows in flow order.
+  task automatic root_ties(int per_half, int first_half);
+    int decoys[$];
+    int flows[2][$];
+    int expected[$];
+    int granted[$];
+    bit taken[int];
+    bit tied[int];
+    int first = model.grants();
+    int length = 500;
+
+    grant_ready_chance = 0;
+    while (decoys.size() < 4) begin
+      int f = pick(0, FLOWS - 1);
+      if (taken.exists(f) || model.state[f] != IDLE) continue;
+      taken[f] = 1;
+      decoys.push_back(f);
+      length_of[f] = (decoys.size() == 1) ? 1 : 1000 * (1 << decoys.size());
+      burst_of[f] = 1;
+      schedule_event(f, cycle);
+    end
+    wait_grants(first + 1, 2000);
+    wait_cycles(100);
+
+    for (int half = 0; half < 2; half++) begin
+      while (flows[half].size() < per_half) begin
+        int f = half * 2048 + pick(0, 2047);
+        if (taken.exists(f) || model.state[f] != IDLE) continue;
+        taken[f] = 1;
+        flows[half].push_back(f);
+        tied[f] = 1;
+      end
+      flows[half].sort();
+      foreach (flows[half][i]) begin
+        length_of[flows[half][i]] = length;
+        burst_of[flows[half][i]] = 1;
+        schedule_event(flows[half][i], cycle);
+      end
+    end
+    for (int i = 0; i < per_half; i++) begin
+      expected.push_back(flows[first_half][i]);
+      expected.push_back(flows[1 - first_half][i]);
+    end
+    while (event_queue.size() > 0 || evt_valid) @(negedge clk);
+    wait_cycles(MERGE_CYCLES + 20);
+
+    grant_ready_chance = 1024;
+    wait_settled(3000);
+    for (int k = first + 1; k <= model.grants(); k++)
+      if (tied.exists(model.grant_flow[k])) granted.push_back(model.grant_flow[k]);
+    foreach (taken[f]) begin
+      length_of[f] = 0;
+      burst_of[f] = 0;
+    end
+    $display("root ties from half %0d: flows %s", first_half, flow_list(granted));
+    if (granted != expected)
+      model.fail($sformatf("root ties from half %0d: flows %s granted, expected %s", first_half,
+                           flow_list(granted), flow_list(expected)));
+  endtask
+
   task automatic run_same_group();
     int group = pick(1, 126);
     int first;
     power_up();
+
+    // The first set leaves the turn with half 1, since its last grant is no tie.
+    root_ties(3, 0);
+    root_ties(3, 1);
     tree_sweep(16);
     tree_sweep(4096);
     first = model.grants();
@@ -1321,6 +1417,15 @@
     finish_run();
   endtask
 
+  // status register 0 read back, bit 1 against its expected value
+  task automatic expect_zero_length(bit expected, string when);
+    status_word = 32'hffff_ffff;
+    read_status(0);
+    wait_config();
+    if (status_word[1] !== expected || status_word[0] !== 1'b1)
+      model.fail($sformatf("status read 0x%08h %s, expected bit 1 %0d", status_word, when, expected));
+  endtask
+
   task automatic run_event_rules();
     int violator;
     int eligible_flow = 776;
@@ -1340,6 +1445,7 @@
     same_cycle_chance = 512;
     start_traffic(30);
     wait_grants(400, 10000);
+    expect_zero_length(0, "before any response of length 0");
 
     // event for a flow in flight
     violator = flow_pool[0];
@@ -1366,10 +1472,11 @@
     limit = cycle + 3000;
     while (cycle < limit && !grant_open[eligible_flow]) @(negedge clk);
 
-    // a zero length on a response is taken as 1
+    // a zero length on a response is taken as 1, and sets the status flag
     directed_responses.push_back({5'd0, 1'b0, 14'd0, 12'(eligible_flow)});
     limit = cycle + 3000;
     while (cycle < limit && grant_open[eligible_flow]) @(negedge clk);
+    expect_zero_length(1, "after a response of length 0");
     while (cycle < limit && !grant_open[eligible_flow]) @(negedge clk);
     directed_responses.push_back({5'd0, 1'b1, 14'd1, 12'(eligible_flow)});
     wait_cycles(300);
@@ -1380,6 +1487,20 @@
       model.fail($sformatf("directed drops: %0d events, %0d responses; expected 2 and 1",
                            model.event_drops.size(), model.response_drops.size()));
     wait_grants(model.grants() + 300, 5000);
+    expect_zero_length(1, "300 grants after a response of length 0");
+
+    // the flag is cleared by reset alone, and a dropped empty response of
+    // length 0 sets it again
+    apply_reset(pick(3, 8));
+    wait_ready();
+    expect_zero_length(0, "after reset");
+    directed_responses.push_back({5'd0, 1'b1, 14'd0, 12'(idle_flow)});
+    wait_cycles(20);
+    expect_zero_length(1, "after a dropped empty response of length 0");
+    if (model.response_drops.size() != 1)
+      model.fail($sformatf("%0d responses dropped after reset, expected 1", model.response_drops.size()));
+    start_traffic(30);
+    wait_grants(model.grants() + 200, 5000);
     finish_run();
   endtask
 
