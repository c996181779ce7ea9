// Wallisite-WFQ scheduler slice, one egress port
module wfq_slice #(
  parameter GROUPS = 128
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        evt_valid,
  input  wire [63:0] evt_data,
  output wire        evt_ready,
  input  wire        cfg_valid,
  input  wire [63:0] cfg_data,
  output wire        cfg_ready,
  input  wire        deq_valid,
  input  wire [31:0] deq_data,
  output wire        deq_ready,

  output wire        gnt_valid,
  output wire [63:0] gnt_data,
  input  wire        gnt_ready,
  output wire        rpl_valid,
  output wire [63:0] rpl_data,
  input  wire        rpl_ready,

  input  wire        scan_en,
  input  wire [17:0] scan_in,
  output wire [17:0] scan_out
);

  genvar bank;

  // reset
  wire reset;

  wfq_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // frame and loop
  wire [5:0]  frame;
  wire        running;
  wire        sweeping;
  wire [7:0]  sweep_address;
  wire [1:0]  key_base;
  wire        grant_room;
  wire        win_take;
  wire [6:0]  win_group_next;
  wire        win_strobe;
  wire [11:0] win_flow;
  wire [23:0] win_tag;
  wire        prev_valid;
  wire [11:0] prev_flow;
  wire        row0_valid;
  wire [23:0] row0_tag;
  wire [3:0]  row0_index;
  wire        row1_valid;
  wire [23:0] row1_tag;
  wire [3:0]  row1_index;
  wire        merge_valid;
  wire [6:0]  merge_group;
  wire [4:0]  merge_index;
  wire [23:0] merge_tag;
  wire        merge_full;

  // tag banks
  wire [7:0]   tag_enable;
  wire [7:0]   tag_write;
  wire [63:0]  tag_address;
  wire [511:0] tag_write_data;
  wire [511:0] tag_read_data;

  // weight banks
  wire [1:0]   weight_enable;
  wire [1:0]   weight_write;
  wire [15:0]  weight_address;
  wire [255:0] weight_write_data;
  wire [255:0] weight_read_data;

  // command stream
  wire [7:0]  bank_room;
  wire        stream_room;
  wire [1:0]  weight_busy;
  wire        command_valid;
  wire [11:0] command_flow;
  wire [1:0]  command_kind;
  wire [13:0] command_length;
  wire        command_empty;
  wire [15:0] command_weight;
  wire        update_valid;
  wire [11:0] update_flow;
  wire [1:0]  update_kind;
  wire        update_empty;
  wire [18:0] update_increment;

  // tag rule
  wire [1:0]  rule_kind;
  wire        rule_empty;
  wire [18:0] rule_increment;
  wire [31:0] rule_entry;
  wire [31:0] rule_result;
  wire        rule_write;
  wire        rule_eligible;
  wire        rule_drop_event;
  wire        rule_drop_response;

  // grants, times and counters
  wire        grant_valid;
  wire [11:0] grant_flow;
  wire [29:0] grant_tag;
  wire [29:0] time_v;
  wire [29:0] time_vmax;
  wire        drop_event;
  wire        drop_response;

  // configuration
  wire        reply_room;
  wire        config_accept;
  wire        weight_request;
  wire        weight_request_write;
  wire [11:0] config_flow;
  wire [15:0] config_weight;
  wire        weight_accept;
  wire        weight_done;
  wire [15:0] weight_data;
  wire        status_reply;
  wire [3:0]  config_op;
  wire [7:0]  config_id;
  wire [3:0]  config_register;
  wire [1:0]  config_result;
  wire        reply_push;
  wire        entry_done;
  wire [31:0] entry_data;
  wire [2:0]  status_reserved;

  wfq_intake u_intake (
    .clk             (clk),
    .reset           (reset),
    .running         (running),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (evt_ready),
    .deq_valid       (deq_valid),
    .deq_data        (deq_data),
    .deq_ready       (deq_ready),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .bank_room       (bank_room),
    .stream_room     (stream_room),
    .weight_busy     (weight_busy),
    .command_valid   (command_valid),
    .command_flow    (command_flow),
    .command_kind    (command_kind),
    .command_length  (command_length),
    .command_empty   (command_empty),
    .reply_room      (reply_room),
    .config_accept   (config_accept),
    .weight_request  (weight_request),
    .weight_write    (weight_request_write),
    .config_flow     (config_flow),
    .config_weight   (config_weight),
    .weight_accept   (weight_accept),
    .status_reply    (status_reply),
    .config_op       (config_op),
    .config_id       (config_id),
    .config_register (config_register),
    .config_result   (config_result),
    .reply_push      (reply_push)
  );

  wfq_weight_store u_weight_store (
    .clk              (clk),
    .reset            (reset),
    .sweeping         (sweeping),
    .sweep_address    (sweep_address),
    .command_read     (command_valid),
    .command_flow     (command_flow),
    .command_weight   (command_weight),
    .config_request   (weight_request),
    .config_write     (weight_request_write),
    .config_flow      (config_flow),
    .config_weight    (config_weight),
    .config_accept    (weight_accept),
    .config_busy      (weight_busy),
    .config_done      (weight_done),
    .config_read_data (weight_data),
    .bank_enable      (weight_enable),
    .bank_write       (weight_write),
    .bank_address     (weight_address),
    .bank_write_data  (weight_write_data),
    .bank_read_data   (weight_read_data)
  );

  wfq_tag_update u_tag_update (
    .clk                (clk),
    .reset              (reset),
    .command_valid      (command_valid),
    .command_flow       (command_flow),
    .command_kind       (command_kind),
    .command_length     (command_length),
    .command_empty      (command_empty),
    .weight             (command_weight),
    .update_valid       (update_valid),
    .update_flow        (update_flow),
    .update_kind        (update_kind),
    .update_empty       (update_empty),
    .update_increment   (update_increment),
    .rule_kind          (rule_kind),
    .rule_empty         (rule_empty),
    .rule_increment     (rule_increment),
    .rule_entry         (rule_entry),
    .time_v             (time_v),
    .time_vmax          (time_vmax),
    .rule_result        (rule_result),
    .rule_write         (rule_write),
    .rule_eligible      (rule_eligible),
    .rule_drop_event    (rule_drop_event),
    .rule_drop_response (rule_drop_response)
  );

  wfq_bank_seq u_bank_seq (
    .clk                (clk),
    .reset              (reset),
    .frame              (frame),
    .running            (running),
    .sweeping           (sweeping),
    .sweep_address      (sweep_address),
    .win_take           (win_take),
    .win_group_next     (win_group_next),
    .win_strobe         (win_strobe),
    .win_flow           (win_flow),
    .merge_valid        (merge_valid),
    .merge_group        (merge_group),
    .merge_index        (merge_index),
    .merge_tag          (merge_tag),
    .merge_full         (merge_full),
    .grant_valid        (grant_valid),
    .grant_flow         (grant_flow),
    .grant_tag          (grant_tag),
    .time_vmax          (time_vmax),
    .command_issue      (command_valid),
    .command_bank       (command_flow[3:1]),
    .bank_room          (bank_room),
    .stream_room        (stream_room),
    .update_valid       (update_valid),
    .update_flow        (update_flow),
    .update_kind        (update_kind),
    .update_empty       (update_empty),
    .update_increment   (update_increment),
    .rule_kind          (rule_kind),
    .rule_empty         (rule_empty),
    .rule_increment     (rule_increment),
    .rule_entry         (rule_entry),
    .rule_result        (rule_result),
    .rule_write         (rule_write),
    .rule_eligible      (rule_eligible),
    .rule_drop_event    (rule_drop_event),
    .rule_drop_response (rule_drop_response),
    .entry_done         (entry_done),
    .entry_data         (entry_data),
    .drop_event         (drop_event),
    .drop_response      (drop_response),
    .bank_enable        (tag_enable),
    .bank_write         (tag_write),
    .bank_address       (tag_address),
    .bank_write_data    (tag_write_data),
    .bank_read_data     (tag_read_data)
  );

  wfq_select #(
    .GROUPS (GROUPS)
  ) u_select (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .frame          (frame),
    .running        (running),
    .key_base       (key_base),
    .grant_room     (grant_room),
    .win_take       (win_take),
    .win_group_next (win_group_next),
    .win_strobe     (win_strobe),
    .win_flow       (win_flow),
    .win_tag        (win_tag),
    .prev_valid     (prev_valid),
    .prev_flow      (prev_flow),
    .row0_valid     (row0_valid),
    .row0_tag       (row0_tag),
    .row0_index     (row0_index),
    .row1_valid     (row1_valid),
    .row1_tag       (row1_tag),
    .row1_index     (row1_index),
    .merge_valid    (merge_valid),
    .merge_group    (merge_group),
    .merge_index    (merge_index),
    .merge_tag      (merge_tag),
    .merge_full     (merge_full)
  );

  wfq_rescan u_rescan (
    .clk        (clk),
    .reset      (reset),
    .frame      (frame),
    .key_base   (key_base),
    .win_flow   (win_flow),
    .prev_valid (prev_valid),
    .prev_flow  (prev_flow),
    .bank_rdata (tag_read_data),
    .row0_valid (row0_valid),
    .row0_tag   (row0_tag),
    .row0_index (row0_index),
    .row1_valid (row1_valid),
    .row1_tag   (row1_tag),
    .row1_index (row1_index)
  );

  wfq_grant u_grant (
    .clk             (clk),
    .reset           (reset),
    .grant_valid     (grant_valid),
    .grant_flow      (grant_flow),
    .grant_tag       (grant_tag),
    .grant_room      (grant_room),
    .time_v          (time_v),
    .time_vmax       (time_vmax),
    .key_base        (key_base),
    .gnt_valid       (gnt_valid),
    .gnt_data        (gnt_data),
    .gnt_ready       (gnt_ready),
    .drop_event      (drop_event),
    .drop_response   (drop_response),
    .config_accept   (config_accept),
    .reply_room      (reply_room),
    .status_reply    (status_reply),
    .weight_done     (weight_done),
    .weight_data     (weight_data),
    .entry_done      (entry_done),
    .entry_data      (entry_data),
    .config_op       (config_op),
    .config_id       (config_id),
    .config_register (config_register),
    .config_result   (config_result),
    .status_reserved (status_reserved),
    .reply_push      (reply_push),
    .rpl_valid       (rpl_valid),
    .rpl_data        (rpl_data),
    .rpl_ready       (rpl_ready)
  );

  wfq_tie_low u_tie_low (
    .low (status_reserved)
  );

  // memories
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_tag_bank
      wfq_sram_256x64 u_tag_bank (
        .clk        (clk),
        .enable     (tag_enable[bank]),
        .write      (tag_write[bank]),
        .address    (tag_address[8*bank +: 8]),
        .write_data (tag_write_data[64*bank +: 64]),
        .read_data  (tag_read_data[64*bank +: 64])
      );
    end
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_weight_bank
      wfq_sram_256x128 u_weight_bank (
        .clk        (clk),
        .enable     (weight_enable[bank]),
        .write      (weight_write[bank]),
        .address    (weight_address[8*bank +: 8]),
        .write_data (weight_write_data[128*bank +: 128]),
        .read_data  (weight_read_data[128*bank +: 128])
      );
    end
  endgenerate

  // The flow replaces these with the scan chains.
  assign scan_out = 18'd0;

endmodule
