// Clock gate checks of C0, bound into its RTL modules

// A name that the RTL no longer has must stop the build, not become an
// implicit net.
`default_nettype none

// One gate against the loads of its registers. We sample at the falling
// edge, where the gated clock is high exactly when the gate passed the last
// rising edge, and compare with the loads sampled at the falling edge
// before. The bench changes its inputs a tenth of a period after the rising
// edge, so the loads have settled by mid-cycle. The checks start one cycle
// after the first reset.
module wfq_gate_check #(
  parameter string NAME  = "",
  parameter        WIDTH = 1
) (
  input wire             clk,
  input wire             reset,
  input wire             test_enable,
  input wire             gated_clk,
  input wire             loads,
  input wire             allowed,
  input wire [WIDTH-1:0] registers
);

  reg reset_seen = 1'b0;
  reg armed = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | reset;
    armed <= reset_seen;
  end

  open_with_load: assert property (@(negedge clk) disable iff (!armed)
    gated_clk |-> $past(allowed | test_enable))
    else $error("%s gate open in a cycle with no load of its registers", NAME);

  shut_on_load: assert property (@(negedge clk) disable iff (!armed)
    $past(loads | test_enable) |-> gated_clk)
    else $error("%s gate shut in a cycle that loads its registers", NAME);

  held_while_shut: assert property (@(negedge clk) disable iff (!armed)
    !gated_clk |-> $stable(registers))
    else $error("%s registers changed while their gate was shut", NAME);

endmodule

// Registers on the free clock that must change only after a cycle of their
// load condition, sampled as in the gate check
module wfq_hold_check #(
  parameter string NAME  = "",
  parameter        WIDTH = 1
) (
  input wire             clk,
  input wire             reset,
  input wire             loads,
  input wire [WIDTH-1:0] registers
);

  reg reset_seen = 1'b0;
  reg armed = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | reset;
    armed <= reset_seen;
  end

  held_without_load: assert property (@(negedge clk) disable iff (!armed)
    !$past(loads) |-> $stable(registers))
    else $error("%s registers changed in a cycle with no load", NAME);

endmodule

// intake skid buffers and order queue
module wfq_intake_gate_checks (
  input wire        clk,
  input wire        reset,
  input wire        scan_en,
  input wire        deq_push,
  input wire        evt_push,
  input wire        cfg_push,
  input wire        entry_push,
  input wire        command_valid,
  input wire [1:0]  command_kind,
  input wire        reply_push,
  input wire [1:0]  deq_count,
  input wire [1:0]  evt_count,
  input wire [1:0]  cfg_count,
  input wire        deq_head_clk,
  input wire        deq_tail_clk,
  input wire        evt_head_clk,
  input wire        evt_tail_clk,
  input wire        order_clk,
  input wire [26:0] deq_head,
  input wire [26:0] deq_tail,
  input wire [25:0] evt_head,
  input wire [25:0] evt_tail,
  input wire [11:0] order_source
);

  wire deq_pop = command_valid & (command_kind == 2'd1);
  wire evt_pop = command_valid & (command_kind == 2'd0);
  wire cfg_pop = reply_push;

  // The head loads when the buffer's first entry changes and the tail when
  // a push fills the second entry.
  wire deq_head_loads = (deq_pop & (deq_count == 2'd2)) | (deq_push & ((deq_count == 2'd0) | deq_pop));
  wire deq_tail_loads = deq_push & (((deq_count == 2'd1) & ~deq_pop) | ((deq_count == 2'd2) & deq_pop));
  wire evt_head_loads = (evt_pop & (evt_count == 2'd2)) | (evt_push & ((evt_count == 2'd0) | evt_pop));
  wire evt_tail_loads = evt_push & (((evt_count == 2'd1) & ~evt_pop) | ((evt_count == 2'd2) & evt_pop));
  wire cfg_head_loads = (cfg_pop & (cfg_count == 2'd2)) | (cfg_push & ((cfg_count == 2'd0) | cfg_pop));
  wire cfg_tail_loads = cfg_push & (((cfg_count == 2'd1) & ~cfg_pop) | ((cfg_count == 2'd2) & cfg_pop));
  wire order_loads = command_valid | deq_push | evt_push | entry_push;

  // A tail gate also opens on a push at a count of 1 with a pop, whose tail
  // is never read. That holds only while no push comes at a count of 2.
  wire deq_tail_allowed = deq_push & (deq_count == 2'd1);
  wire evt_tail_allowed = evt_push & (evt_count == 2'd1);
  wire cfg_tail_allowed = cfg_push & (cfg_count == 2'd1);

  reg reset_seen = 1'b0;
  reg armed = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | reset;
    armed <= reset_seen;
  end

  deq_push_with_room: assert property (@(posedge clk) disable iff (!armed) deq_push |-> (deq_count != 2'd2))
    else $error("deq push at a count of 2");

  evt_push_with_room: assert property (@(posedge clk) disable iff (!armed) evt_push |-> (evt_count != 2'd2))
    else $error("evt push at a count of 2");

  cfg_push_with_room: assert property (@(posedge clk) disable iff (!armed) cfg_push |-> (cfg_count != 2'd2))
    else $error("cfg push at a count of 2");

  wfq_gate_check #(.NAME("deq_head"), .WIDTH(27)) u_deq_head (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (deq_head_clk),
    .loads (deq_head_loads), .allowed (deq_head_loads), .registers (deq_head));

  wfq_gate_check #(.NAME("deq_tail"), .WIDTH(27)) u_deq_tail (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (deq_tail_clk),
    .loads (deq_tail_loads), .allowed (deq_tail_allowed), .registers (deq_tail));

  wfq_gate_check #(.NAME("evt_head"), .WIDTH(26)) u_evt_head (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (evt_head_clk),
    .loads (evt_head_loads), .allowed (evt_head_loads), .registers (evt_head));

  wfq_gate_check #(.NAME("evt_tail"), .WIDTH(26)) u_evt_tail (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (evt_tail_clk),
    .loads (evt_tail_loads), .allowed (evt_tail_allowed), .registers (evt_tail));

  wfq_gate_check #(.NAME("order_source"), .WIDTH(12)) u_order (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (order_clk),
    .loads (order_loads), .allowed (order_loads), .registers (order_source));

  // configuration buffer, two gates an entry
  genvar part;

  generate
    for (part = 0; part < 2; part = part + 1) begin : cfg_half
      wfq_gate_check #(.NAME("cfg_head"), .WIDTH(20)) u_head (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (cfg_part[part].head_clk),
        .loads (cfg_head_loads), .allowed (cfg_head_loads), .registers (cfg_part[part].head));

      wfq_gate_check #(.NAME("cfg_tail"), .WIDTH(20)) u_tail (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (cfg_part[part].tail_clk),
        .loads (cfg_tail_loads), .allowed (cfg_tail_allowed), .registers (cfg_part[part].tail));
    end
  endgenerate

endmodule

bind wfq_intake wfq_intake_gate_checks u_gate_checks (
  .clk (clk), .reset (reset), .scan_en (scan_en),
  .deq_push (deq_valid & deq_ready), .evt_push (evt_valid & evt_ready), .cfg_push (cfg_valid & cfg_ready),
  .entry_push (cfg_valid & cfg_ready & (cfg_data[63:60] == 4'd3)),
  .command_valid (command_valid), .command_kind (command_kind), .reply_push (reply_push),
  .deq_count (deq_count), .evt_count (evt_count), .cfg_count (cfg_count),
  .deq_head_clk (deq_head_clk), .deq_tail_clk (deq_tail_clk), .evt_head_clk (evt_head_clk),
  .evt_tail_clk (evt_tail_clk), .order_clk (order_clk),
  .deq_head (deq_head), .deq_tail (deq_tail), .evt_head (evt_head), .evt_tail (evt_tail),
  .order_source (order_source));

// tag update stages
bind wfq_tag_update wfq_gate_check #(.NAME("read stage"), .WIDTH(29)) u_read_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (read_clk),
  .loads (command_valid), .allowed (command_valid),
  .registers ({read_flow, read_kind, read_length, read_empty}));

bind wfq_tag_update wfq_gate_check #(.NAME("weight stage"), .WIDTH(29)) u_weight_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (weight_clk),
  .loads (read_valid), .allowed (read_valid),
  .registers ({weight_flow, weight_kind, weight_length, weight_empty}));

bind wfq_tag_update wfq_gate_check #(.NAME("product_low"), .WIDTH(22)) u_product_low_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (product_low_clk),
  .loads (weight_valid), .allowed (weight_valid), .registers (product_low));

bind wfq_tag_update wfq_gate_check #(.NAME("product_high"), .WIDTH(22)) u_product_high_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (product_high_clk),
  .loads (weight_valid), .allowed (weight_valid), .registers (product_high));

bind wfq_tag_update wfq_gate_check #(.NAME("product command"), .WIDTH(15)) u_product_command_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (product_command_clk),
  .loads (weight_valid), .allowed (weight_valid),
  .registers ({product_flow, product_kind, product_empty}));

// weight store
bind wfq_weight_store wfq_gate_check #(.NAME("command_weight"), .WIDTH(16)) u_command_weight_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (command_weight_clk),
  .loads (command_pending), .allowed (command_pending), .registers (command_weight));

// bank sequencer
module wfq_bank_seq_gate_checks (
  input wire        clk,
  input wire        reset,
  input wire        scan_en,
  input wire [5:0]  frame,
  input wire        sweeping,
  input wire        winner_frame,
  input wire        winner_row,
  input wire        scrub_check,
  input wire [7:0]  read_fire,
  input wire [7:0]  write_fire,
  input wire        fetch_valid,
  input wire        check_valid,
  input wire [2:0]  check_bank,
  input wire        check_context,
  input wire        update_valid,
  input wire [2:0]  update_bank,
  input wire [7:0]  context_ready,
  input wire        sweep_clk,
  input wire        scrub_address_clk,
  input wire        scrub_flags_clk,
  input wire        fetch_clk,
  input wire        check_clk,
  input wire        check_entry_clk,
  input wire        check_other_clk,
  input wire        merge_clk,
  input wire [7:0]  sweep_address,
  input wire [15:0] scrub_addresses,
  input wire [15:0] scrub_flags,
  input wire [26:0] fetch_stage,
  input wire [26:0] check_stage,
  input wire [31:0] check_entry,
  input wire [31:0] check_other,
  input wire [35:0] merge_request
);

  genvar bank;
  genvar part;

  // A bank has an update waiting while its queue holds one and a context
  // is free.
  wire [7:0] waiting;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : waiting_bank
      assign waiting[bank] = (g_bank[bank].queue_count != 2'd0) & (g_bank[bank].busy != 2'b11);
    end
  endgenerate

  wire sweep_loads = reset | sweeping;
  wire winner_loads = winner_frame & ((frame[3] & ~winner_row) | (frame[4] & winner_row));
  wire scrub_address_loads = reset | scrub_check;
  wire scrub_flags_loads = reset | scrub_check | frame[1];
  wire fetch_loads = (read_fire != 8'd0);
  wire fetch_allowed = (waiting != 8'd0);
  wire merge_loads = (write_fire != 8'd0);
  wire merge_allowed = (context_ready != 8'd0);

  wfq_gate_check #(.NAME("sweep_address"), .WIDTH(8)) u_sweep (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (sweep_clk),
    .loads (sweep_loads), .allowed (sweep_loads), .registers (sweep_address));

  generate
    for (part = 0; part < 2; part = part + 1) begin : winner_half
      wfq_gate_check #(.NAME("winner_word"), .WIDTH(32)) u_word (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (winner_part[part].word_clk),
        .loads (winner_loads), .allowed (winner_loads), .registers (winner_part[part].word));
    end
  endgenerate

  wfq_gate_check #(.NAME("scrub address"), .WIDTH(16)) u_scrub_address (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (scrub_address_clk),
    .loads (scrub_address_loads), .allowed (scrub_address_loads), .registers (scrub_addresses));

  wfq_gate_check #(.NAME("scrub_flags"), .WIDTH(16)) u_scrub_flags (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (scrub_flags_clk),
    .loads (scrub_flags_loads), .allowed (scrub_flags_loads), .registers (scrub_flags));

  wfq_gate_check #(.NAME("fetch stage"), .WIDTH(27)) u_fetch (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (fetch_clk),
    .loads (fetch_loads), .allowed (fetch_allowed), .registers (fetch_stage));

  wfq_gate_check #(.NAME("check stage"), .WIDTH(27)) u_check (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (check_clk),
    .loads (fetch_valid), .allowed (fetch_valid), .registers (check_stage));

  wfq_gate_check #(.NAME("check_entry"), .WIDTH(32)) u_check_entry (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (check_entry_clk),
    .loads (fetch_valid), .allowed (fetch_valid), .registers (check_entry));

  wfq_gate_check #(.NAME("check_other"), .WIDTH(32)) u_check_other (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (check_other_clk),
    .loads (fetch_valid), .allowed (fetch_valid), .registers (check_other));

  wfq_gate_check #(.NAME("merge request"), .WIDTH(36)) u_merge (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (merge_clk),
    .loads (merge_loads), .allowed (merge_allowed), .registers (merge_request));

  // per bank: update queue, context addresses and write data
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : per_bank
      wire push = update_valid & (update_bank == bank);
      wire [1:0] count = g_bank[bank].queue_count;
      wire head_loads = (push & ((count == 2'd0) | ((count == 2'd1) & read_fire[bank]))) |
                        (read_fire[bank] & (count == 2'd2));
      wire head_allowed = push | ((count == 2'd2) & (g_bank[bank].busy != 2'b11));
      wire [1:0] address_loads = {read_fire[bank] & g_bank[bank].busy[0], read_fire[bank] & ~g_bank[bank].busy[0]};
      wire [1:0] address_allowed = {(count != 2'd0) & (g_bank[bank].busy == 2'b01), (count != 2'd0) & ~g_bank[bank].busy[0]};

      wfq_gate_check #(.NAME("queue_entry"), .WIDTH(31)) u_queue (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (g_bank[bank].queue_clk),
        .loads (head_loads), .allowed (head_allowed), .registers (g_bank[bank].queue_entry));

      wfq_gate_check #(.NAME("queue_tail"), .WIDTH(31)) u_tail (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (g_bank[bank].tail_clk),
        .loads (push), .allowed (push), .registers (g_bank[bank].queue_tail));

      for (part = 0; part < 2; part = part + 1) begin : slot
        wire word_loads = check_valid & (check_bank == bank) & (check_context == part);

        wfq_gate_check #(.NAME("context address"), .WIDTH(9)) u_address (
          .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (g_bank[bank].address_clk[part]),
          .loads (address_loads[part]), .allowed (address_allowed[part]),
          .registers ({g_bank[bank].g_context[part].context_address, g_bank[bank].g_context[part].context_half}));

        wfq_gate_check #(.NAME("word_low"), .WIDTH(32)) u_word_low (
          .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (g_bank[bank].word_low_clk[part]),
          .loads (word_loads), .allowed (word_loads), .registers (g_bank[bank].g_context[part].word_low));

        wfq_gate_check #(.NAME("word_high"), .WIDTH(33)) u_word_high (
          .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (g_bank[bank].word_high_clk[part]),
          .loads (word_loads), .allowed (word_loads),
          .registers ({g_bank[bank].g_context[part].word_high, g_bank[bank].g_context[part].context_eligible}));
      end
    end
  endgenerate

endmodule

bind wfq_bank_seq wfq_bank_seq_gate_checks u_gate_checks (
  .clk (clk), .reset (reset), .scan_en (scan_en), .frame (frame), .sweeping (sweeping),
  .winner_frame (winner_frame), .winner_row (win_flow[4]), .scrub_check (scrub_check),
  .read_fire (read_fire), .write_fire (write_fire), .fetch_valid (fetch_valid),
  .check_valid (check_valid), .check_bank (check_bank), .check_context (check_context),
  .update_valid (update_valid), .update_bank (update_flow[3:1]), .context_ready (context_ready),
  .sweep_clk (sweep_clk), .scrub_address_clk (scrub_address_clk), .scrub_flags_clk (scrub_flags_clk),
  .fetch_clk (fetch_clk), .check_clk (check_clk), .check_entry_clk (check_entry_clk),
  .check_other_clk (check_other_clk), .merge_clk (merge_clk),
  .sweep_address (sweep_address), .scrub_addresses ({scrub_address, scrub_write_address}),
  .scrub_flags (scrub_flags),
  .fetch_stage ({fetch_bank, fetch_context, fetch_half, fetch_kind, fetch_empty, fetch_increment}),
  .check_stage ({check_bank, check_context, check_half, check_kind, check_empty, check_increment}),
  .check_entry (check_entry), .check_other (check_other),
  .merge_request ({merge_group, merge_index, merge_tag}));

// rescan pipeline
module wfq_rescan_gate_checks (
  input wire       clk,
  input wire       reset,
  input wire       scan_en,
  input wire [5:0] frame
);

  wire first_loads = reset | frame[3] | frame[4];

  genvar node;

  generate
    for (node = 0; node < 4; node = node + 1) begin : level2
      wfq_gate_check #(.NAME("rescan first half"), .WIDTH(27)) u_first (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (first[node].first_clk),
        .loads (first_loads), .allowed (first_loads),
        .registers ({first[node].valid, first[node].key, first[node].index}));
    end
  endgenerate

endmodule

bind wfq_rescan wfq_rescan_gate_checks u_gate_checks (
  .clk (clk), .reset (reset), .scan_en (scan_en), .frame (frame));

bind wfq_rescan wfq_gate_check #(.NAME("held"), .WIDTH(29)) u_held_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (held_clk),
  .loads (reset | frame[4]), .allowed (reset | frame[4]),
  .registers ({held_valid, held_key, held_index}));

bind wfq_rescan wfq_gate_check #(.NAME("row0"), .WIDTH(29)) u_row0_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (row0_clk),
  .loads (reset | frame[5]), .allowed (reset | frame[5]),
  .registers ({row0_valid, row0_tag, row0_index}));

bind wfq_rescan wfq_gate_check #(.NAME("row1"), .WIDTH(29)) u_row1_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (row1_clk),
  .loads (reset | frame[5]), .allowed (reset | frame[5]),
  .registers ({row1_valid, row1_tag, row1_index}));

// selection tree, leaves and merge
module wfq_select_gate_checks #(
  parameter GROUPS = 128
) (
  input wire              clk,
  input wire              reset,
  input wire              scan_en,
  input wire [5:0]        frame,
  input wire              running,
  input wire              win_take,
  input wire              write_enable,
  input wire [6:0]        write_group,
  input wire              merge_valid,
  input wire [7:0]        pool_valid,
  input wire [7:0]        pool_ready,
  input wire              read_valid,
  input wire              compare_valid,
  input wire [GROUPS/32-1:0] offset_clk,
  input wire [GROUPS/4-1:0]  tree_offset,
  input wire              read_clk,
  input wire              compare_clk,
  input wire              compare_leaf_clk,
  input wire              write_back_clk,
  input wire [15:0]       bypass,
  input wire [23:0]       bypass_key,
  input wire [48:0]       winner,
  input wire [35:0]       read_stage,
  input wire [35:0]       compare_stage,
  input wire [29:0]       compare_leaf,
  input wire [35:0]       write_back
);

  genvar item;

  wire offset_loads = reset | frame[5];
  wire stage1_loads = reset | frame[0];
  // Stage 2 also changes one cycle after a reset, since stage 1's gate
  // passes the edge at which the reset ends, and in every cycle of shift,
  // where scan_en holds stage 1's gate open.
  reg  reset_before = 1'b0;
  wire stage2_loads = reset | reset_before | frame[1] | scan_en;

  always @(posedge clk) begin
    reset_before <= reset;
  end

  wire bypass_loads = reset | frame[0];
  wire winner_loads = reset | win_take;
  wire read_loads = (pool_ready != 8'd0);
  wire read_allowed = running & ~frame[4] & ~frame[0] & (pool_valid != 8'd0);

  generate
    for (item = 0; item < GROUPS / 32; item = item + 1) begin : offset
      wfq_gate_check #(.NAME("key offset copies"), .WIDTH(8)) u_offset (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (offset_clk[item]),
        .loads (offset_loads), .allowed (offset_loads), .registers (tree_offset[8*item +: 8]));
    end

    for (item = 0; item < GROUPS; item = item + 1) begin : group
      wire leaf_loads = reset | (write_enable & (write_group == item));

      wfq_gate_check #(.NAME("leaf"), .WIDTH(30)) u_leaf (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (leaf[item].gated_clk),
        .loads (leaf_loads), .allowed (leaf_loads),
        .registers ({leaf[item].valid, leaf[item].tag, leaf[item].index}));
    end

    for (item = 0; item < GROUPS / 8; item = item + 1) begin : level3
      wfq_gate_check #(.NAME("stage1"), .WIDTH(33)) u_stage1 (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (stage1[item].stage_clk),
        .loads (stage1_loads), .allowed (stage1_loads),
        .registers ({stage1[item].valid, stage1[item].key, stage1[item].index}));
    end

    // Stage 2 loads in every cycle on the free clock and must still change
    // only after cycle 2, which rests on stage 1's gate.
    for (item = 0; item < 2; item = item + 1) begin : half
      wfq_hold_check #(.NAME("stage2"), .WIDTH(36)) u_stage2 (
        .clk (clk), .reset (reset), .loads (stage2_loads),
        .registers ({stage2[item].valid, stage2[item].key, stage2[item].index}));
    end

    // A merge request goes into the lowest free slot of the pool.
    for (item = 0; item < 8; item = item + 1) begin : pool
      wire slot_loads;

      if (item == 0) begin : lowest
        assign slot_loads = merge_valid & ~pool_valid[0];
      end else begin : above
        assign slot_loads = merge_valid & ~pool_valid[item] & (&pool_valid[item-1:0]);
      end

      wfq_gate_check #(.NAME("merge pool slot"), .WIDTH(36)) u_slot (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (slot[item].slot_clk),
        .loads (slot_loads), .allowed (slot_loads),
        .registers ({slot[item].group, slot[item].index, slot[item].tag}));
    end
  endgenerate

  // bypass and winner, on the free clock with load muxes
  wfq_hold_check #(.NAME("bypass"), .WIDTH(16)) u_bypass (
    .clk (clk), .reset (reset), .loads (bypass_loads), .registers (bypass));

  wfq_hold_check #(.NAME("bypass_key"), .WIDTH(24)) u_bypass_key (
    .clk (clk), .reset (reset), .loads (frame[0]), .registers (bypass_key));

  wfq_hold_check #(.NAME("winner"), .WIDTH(49)) u_winner (
    .clk (clk), .reset (reset), .loads (winner_loads), .registers (winner));

  wfq_gate_check #(.NAME("merge read"), .WIDTH(36)) u_read (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (read_clk),
    .loads (read_loads), .allowed (read_allowed), .registers (read_stage));

  wfq_gate_check #(.NAME("merge compare"), .WIDTH(36)) u_compare (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (compare_clk),
    .loads (read_valid), .allowed (read_valid), .registers (compare_stage));

  wfq_gate_check #(.NAME("merge compare leaf"), .WIDTH(30)) u_compare_leaf (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (compare_leaf_clk),
    .loads (read_valid), .allowed (read_valid), .registers (compare_leaf));

  wfq_gate_check #(.NAME("merge write-back"), .WIDTH(36)) u_write_back (
    .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (write_back_clk),
    .loads (compare_valid), .allowed (compare_valid), .registers (write_back));

endmodule

bind wfq_select wfq_select_gate_checks #(.GROUPS(GROUPS)) u_gate_checks (
  .clk (clk), .reset (reset), .scan_en (scan_en), .frame (frame), .running (running),
  .win_take (win_take), .write_enable (write_enable), .write_group (write_group),
  .merge_valid (merge_valid), .pool_valid (pool_valid), .pool_ready (pool_ready),
  .read_valid (read_valid), .compare_valid (compare_valid),
  .offset_clk (offset_clk), .tree_offset (tree_offset),
  .read_clk (read_clk), .compare_clk (compare_clk), .compare_leaf_clk (compare_leaf_clk),
  .write_back_clk (write_back_clk),
  .bypass ({bypass_half_valid, bypass_tag_high, bypass_group, bypass_index}),
  .bypass_key (bypass_key),
  .winner ({win_flow, win_tag, prev_valid, prev_flow}),
  .read_stage ({read_group, read_index, read_tag}),
  .compare_stage ({compare_group, compare_index, compare_tag}),
  .compare_leaf ({compare_leaf_valid, compare_leaf_tag, compare_leaf_index}),
  .write_back ({write_back_group, write_back_index, write_back_tag}));

// virtual time, queues and counters
module wfq_grant_gate_checks (
  input wire       clk,
  input wire       reset,
  input wire       scan_en,
  input wire       grant_valid,
  input wire       grant_pop,
  input wire [3:0] grant_filled,
  input wire       reply_push,
  input wire       reply_pop,
  input wire [3:0] reply_filled
);

  genvar entry;

  // Every entry loads on a pop, and a push loads the first free entry
  // before the pop.
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
      wire grant_first_free;
      wire reply_first_free;

      if (entry == 0) begin : head
        assign grant_first_free = ~grant_filled[0];
        assign reply_first_free = ~reply_filled[0];
      end else begin : behind
        assign grant_first_free = ~grant_filled[entry] & grant_filled[entry-1];
        assign reply_first_free = ~reply_filled[entry] & reply_filled[entry-1];
      end

      wire grant_loads = grant_pop | (grant_valid & grant_first_free);
      wire reply_loads = reply_pop | (reply_push & reply_first_free);

      wfq_gate_check #(.NAME("grant queue low"), .WIDTH(21)) u_grant_low (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (grant_entry[entry].low_clk),
        .loads (grant_loads), .allowed (grant_loads), .registers (grant_entry[entry].low));

      wfq_gate_check #(.NAME("grant queue high"), .WIDTH(21)) u_grant_high (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (grant_entry[entry].high_clk),
        .loads (grant_loads), .allowed (grant_loads), .registers (grant_entry[entry].high));

      wfq_gate_check #(.NAME("reply queue low"), .WIDTH(23)) u_reply_low (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (reply_entry[entry].low_clk),
        .loads (reply_loads), .allowed (reply_loads), .registers (reply_entry[entry].low));

      wfq_gate_check #(.NAME("reply queue high"), .WIDTH(23)) u_reply_high (
        .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (reply_entry[entry].high_clk),
        .loads (reply_loads), .allowed (reply_loads), .registers (reply_entry[entry].high));
    end
  endgenerate

endmodule

bind wfq_grant wfq_grant_gate_checks u_gate_checks (
  .clk (clk), .reset (reset), .scan_en (scan_en),
  .grant_valid (grant_valid), .grant_pop (gnt_valid & gnt_ready), .grant_filled (grant_filled),
  .reply_push (reply_push), .reply_pop (rpl_valid & rpl_ready), .reply_filled (reply_filled));

bind wfq_grant wfq_gate_check #(.NAME("time_v"), .WIDTH(30)) u_time_v_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (time_v_clk),
  .loads (reset | grant_valid), .allowed (reset | grant_valid), .registers (time_v));

// Vmax keeps its mux for V behind, so its gate opens in every cycle after
// a grant whether or not the value changes.
bind wfq_grant wfq_gate_check #(.NAME("time_vmax"), .WIDTH(32)) u_time_vmax_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (time_vmax_clk),
  .loads (reset | vmax_pending), .allowed (reset | vmax_pending), .registers ({time_vmax, key_base}));

bind wfq_grant wfq_gate_check #(.NAME("dropped_events"), .WIDTH(16)) u_events_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (events_clk),
  .loads (reset | drop_event), .allowed (reset | drop_event), .registers (dropped_events));

bind wfq_grant wfq_gate_check #(.NAME("dropped_responses"), .WIDTH(16)) u_responses_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (responses_clk),
  .loads (reset | drop_response), .allowed (reset | drop_response), .registers (dropped_responses));

bind wfq_grant wfq_gate_check #(.NAME("refused_packets"), .WIDTH(16)) u_refusals_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (refusals_clk),
  .loads (reset | (reply_push & (config_result != 2'd0))),
  .allowed (reset | (reply_push & (config_result != 2'd0))), .registers (refused_packets));

bind wfq_grant wfq_gate_check #(.NAME("grant_count"), .WIDTH(32)) u_grants_gate_check (
  .clk (clk), .reset (reset), .test_enable (scan_en), .gated_clk (grants_clk),
  .loads (reset | grant_counted), .allowed (reset | grant_counted), .registers (grant_count));

`default_nettype wire
