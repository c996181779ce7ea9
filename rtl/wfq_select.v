// Selection tree over the group minima
//
// Every group keeps its minimum in a leaf of flip-flops behind its own clock
// gate. In cycles 1 and 2 the tree reduces the leaves to one candidate per
// half; in cycle 3 the last winner's fresh group minimum in the bypass
// register and the two half candidates are compared in pairs at once, and
// the root picks the winner from the three results. Leaf merges from the
// tag banks wait in a small pool and then read, compare and write the leaf
// over three cycles.
module wfq_select #(
  parameter GROUPS = 128
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [5:0]  frame,
  input  wire        running,
  input  wire [1:0]  key_base,
  input  wire        grant_room,
  output wire        win_take,
  output wire [6:0]  win_group_next,
  output reg         win_strobe,
  output reg  [11:0] win_flow,
  output reg  [23:0] win_tag,
  output reg         prev_valid,
  output reg  [11:0] prev_flow,
  input  wire        row0_valid,
  input  wire [23:0] row0_tag,
  input  wire [3:0]  row0_index,
  input  wire        row1_valid,
  input  wire [23:0] row1_tag,
  input  wire [3:0]  row1_index,
  input  wire        merge_valid,
  input  wire [6:0]  merge_group,
  input  wire [4:0]  merge_index,
  input  wire [23:0] merge_tag,
  output reg         merge_full
);

  localparam POOL = 8;
  localparam [POOL-1:0] POOL_ONE = 1;
  localparam [3:0]      FULL_COUNT = POOL - 2;

  // key of a tag is {tag[23:22] + key_offset, tag[21:0]}
  wire [1:0] key_offset;

  assign key_offset = 2'd1 - key_base;

  // Key offset of the tree, one register copy for every eight leaves, kept
  // apart through synthesis so that the fan-out to the leaves sits ahead of
  // the registers. The copies load at the end of cycle 6, so a selection
  // uses the key base of the frame before. The order stays exact because
  // Vmax moves by at most 2^20 a grant, which keeps every live tag inside
  // the key window of the older base.
  localparam COPIES = GROUPS / 8;

  wire [2*COPIES-1:0] tree_offset;

  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : offset_copy
      reg [1:0] value;

      (* keep *)
      always @(posedge clk) begin
        if (reset) begin
          value <= 2'd1;
        end else if (frame[5]) begin
          value <= key_offset;
        end
      end

      assign tree_offset[2*copy +: 2] = value;
    end
  endgenerate

  // Set at the end of cycle 3, so it covers this frame from cycle 4 and
  // the previous frame up to cycle 3.
  reg        had_winner;
  wire [6:0] winner_group;

  assign winner_group = win_flow[11:5];

  // bypass register
  reg [1:0]  bypass_half_valid;
  reg [23:0] bypass_key;
  reg [1:0]  bypass_tag_high;
  reg [6:0]  bypass_group;
  reg [4:0]  bypass_index;

  // merge write stage
  reg        merge_write;
  reg [6:0]  write_back_group;
  reg [4:0]  write_back_index;
  reg [23:0] write_back_tag;

  // Leaf write bus. The bypass value goes in at the end of cycle 2 and the
  // winner's leaf is cleared at the end of cycle 4, which masks it for the
  // next selection. Merges never write in those cycles.
  wire              bypass_write;
  wire              clear_write;
  wire              write_enable;
  wire [6:0]        write_group;
  wire              write_valid;
  wire [23:0]       write_tag;
  wire [4:0]        write_index;
  wire [GROUPS-1:0] leaf_enable;

  assign bypass_write = frame[1] & had_winner;
  assign clear_write = win_strobe;
  assign write_enable = bypass_write | clear_write | merge_write;
  assign write_group = merge_write ? write_back_group : winner_group;
  assign write_valid = ~reset & (merge_write | (bypass_write & (|bypass_half_valid)));
  assign write_tag = merge_write ? write_back_tag : {bypass_tag_high, bypass_key[21:0]};
  assign write_index = merge_write ? write_back_index : bypass_index;

  // leaves
  wire [GROUPS-1:0]    leaf_valid;
  wire [GROUPS*24-1:0] leaf_tag;
  wire [GROUPS*5-1:0]  leaf_index;
  wire [GROUPS*24-1:0] leaf_key;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : leaf
      localparam [6:0] GROUP = g;

      wire       gated_clk;
      reg        valid;
      reg [23:0] tag;
      reg [4:0]  index;

      assign leaf_enable[g] = reset | (write_enable & (write_group == GROUP));

      wfq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (leaf_enable[g]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        valid <= write_valid;
        tag <= write_tag;
        index <= write_index;
      end

      assign leaf_valid[g] = valid;
      assign leaf_tag[24*g +: 24] = tag;
      assign leaf_index[5*g +: 5] = index;
      assign leaf_key[24*g +: 24] = {tag[23:22] + tree_offset[2*(g/8) +: 2], tag[21:0]};
    end
  endgenerate

  // cycle 1, levels 1 to 3
  wire [GROUPS/2-1:0]    level1_valid;
  wire [GROUPS/2*24-1:0] level1_key;
  wire [GROUPS/2*6-1:0]  level1_index;
  wire [GROUPS/4-1:0]    level2_valid;
  wire [GROUPS/4*24-1:0] level2_key;
  wire [GROUPS/4*7-1:0]  level2_index;
  wire [GROUPS/8-1:0]    level3_valid;
  wire [GROUPS/8*24-1:0] level3_key;
  wire [GROUPS/8*8-1:0]  level3_index;

  wfq_min_level #(
    .NODES       (GROUPS/2),
    .INDEX_WIDTH (5)
  ) u_level1 (
    .in_valid  (leaf_valid),
    .in_key    (leaf_key),
    .in_index  (leaf_index),
    .out_valid (level1_valid),
    .out_key   (level1_key),
    .out_index (level1_index)
  );

  wfq_min_level #(
    .NODES       (GROUPS/4),
    .INDEX_WIDTH (6)
  ) u_level2 (
    .in_valid  (level1_valid),
    .in_key    (level1_key),
    .in_index  (level1_index),
    .out_valid (level2_valid),
    .out_key   (level2_key),
    .out_index (level2_index)
  );

  wfq_min_level #(
    .NODES       (GROUPS/8),
    .INDEX_WIDTH (7)
  ) u_level3 (
    .in_valid  (level2_valid),
    .in_key    (level2_key),
    .in_index  (level2_index),
    .out_valid (level3_valid),
    .out_key   (level3_key),
    .out_index (level3_index)
  );

  reg [GROUPS/8-1:0]    stage1_valid;
  reg [GROUPS/8*24-1:0] stage1_key;
  reg [GROUPS/8*8-1:0]  stage1_index;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= {GROUPS/8{1'b0}};
    end else begin
      stage1_valid <= level3_valid;
    end
    stage1_key <= level3_key;
    stage1_index <= level3_index;
  end

  // cycle 1, final compare of the last rescan, row 0 wins ties
  wire [23:0] row0_key;
  wire [23:0] row1_key;
  wire        rescan_valid;
  wire [23:0] rescan_key;
  wire [3:0]  rescan_index;
  wire        take_row0;
  wire        rescan_equal_unused;

  assign row0_key = {row0_tag[23:22] + tree_offset[1:0], row0_tag[21:0]};
  assign row1_key = {row1_tag[23:22] + tree_offset[1:0], row1_tag[21:0]};

  wfq_min_node #(
    .INDEX_WIDTH (4)
  ) u_rescan_node (
    .left_valid  (row0_valid),
    .left_key    (row0_key),
    .left_index  (row0_index),
    .right_valid (row1_valid),
    .right_key   (row1_key),
    .right_index (row1_index),
    .tie_left    (1'b1),
    .out_valid   (rescan_valid),
    .out_key     (rescan_key),
    .out_index   (rescan_index),
    .take_left   (take_row0),
    .key_equal   (rescan_equal_unused)
  );

  always @(posedge clk) begin
    if (reset) begin
      bypass_half_valid <= 2'b00;
    end else if (frame[0]) begin
      bypass_half_valid[0] <= had_winner & rescan_valid & ~winner_group[6];
      bypass_half_valid[1] <= had_winner & rescan_valid & winner_group[6];
    end
    if (frame[0]) begin
      bypass_key <= rescan_key;
      bypass_tag_high <= take_row0 ? row0_tag[23:22] : row1_tag[23:22];
      // own copy of the group, off the wide fan-out of win_flow
      bypass_group <= winner_group;
      bypass_index <= {~take_row0, rescan_index};
    end
  end

  // cycle 2, levels 4 to 6
  wire [GROUPS/16-1:0]    level4_valid;
  wire [GROUPS/16*24-1:0] level4_key;
  wire [GROUPS/16*9-1:0]  level4_index;
  wire [GROUPS/32-1:0]    level5_valid;
  wire [GROUPS/32*24-1:0] level5_key;
  wire [GROUPS/32*10-1:0] level5_index;
  wire [1:0]              level6_valid;
  wire [2*24-1:0]         level6_key;
  wire [2*11-1:0]         level6_index;

  wfq_min_level #(
    .NODES       (GROUPS/16),
    .INDEX_WIDTH (8)
  ) u_level4 (
    .in_valid  (stage1_valid),
    .in_key    (stage1_key),
    .in_index  (stage1_index),
    .out_valid (level4_valid),
    .out_key   (level4_key),
    .out_index (level4_index)
  );

  wfq_min_level #(
    .NODES       (GROUPS/32),
    .INDEX_WIDTH (9)
  ) u_level5 (
    .in_valid  (level4_valid),
    .in_key    (level4_key),
    .in_index  (level4_index),
    .out_valid (level5_valid),
    .out_key   (level5_key),
    .out_index (level5_index)
  );

  wfq_min_level #(
    .NODES       (2),
    .INDEX_WIDTH (10)
  ) u_level6 (
    .in_valid  (level5_valid),
    .in_key    (level5_key),
    .in_index  (level5_index),
    .out_valid (level6_valid),
    .out_key   (level6_key),
    .out_index (level6_index)
  );

  reg [1:0]      stage2_valid;
  reg [2*24-1:0] stage2_key;
  reg [2*11-1:0] stage2_index;

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 2'b00;
    end else begin
      stage2_valid <= level6_valid;
    end
    stage2_key <= level6_key;
    stage2_index <= level6_index;
  end

  // cycle 3, bypass and tree candidates
  wire        tree0_valid;
  wire [23:0] tree0_key;
  wire [11:0] tree0_flow;
  wire [23:0] tree0_tag;
  wire        tree1_valid;
  wire [23:0] tree1_key;
  wire [11:0] tree1_flow;
  wire [23:0] tree1_tag;
  wire        bypass_valid;
  wire [11:0] bypass_flow;
  wire [23:0] bypass_tag;

  assign tree0_valid = stage2_valid[0];
  assign tree0_key = stage2_key[23:0];
  assign tree0_flow = {1'b0, stage2_index[10:0]};
  assign tree0_tag = {tree0_key[23:22] - tree_offset[1:0], tree0_key[21:0]};
  assign tree1_valid = stage2_valid[1];
  assign tree1_key = stage2_key[47:24];
  assign tree1_flow = {1'b1, stage2_index[21:11]};
  assign tree1_tag = {tree1_key[23:22] - tree_offset[1:0], tree1_key[21:0]};
  assign bypass_valid = |bypass_half_valid;
  assign bypass_flow = {bypass_group, bypass_index};
  assign bypass_tag = {bypass_tag_high, bypass_key[21:0]};

  // Cycle 3, the three candidates compared in pairs at once. Every compare
  // ranks by key and then by flow number, as the tree does, so the results
  // agree and give the winner of the bypass merge followed by the root
  // compare. Only the decisions are used, and synthesis removes the muxes.
  wire        bypass_first0;
  wire        bypass_equal0;
  wire        bypass_first1;
  wire        bypass_equal1;
  wire        tree0_first;
  wire        tree_equal;
  wire [2:0]  pair_valid_unused;
  wire [71:0] pair_key_unused;
  wire [35:0] pair_flow_unused;

  wfq_min_node #(
    .INDEX_WIDTH (12)
  ) u_bypass_tree0 (
    .left_valid  (bypass_valid),
    .left_key    (bypass_key),
    .left_index  (bypass_flow),
    .right_valid (tree0_valid),
    .right_key   (tree0_key),
    .right_index (tree0_flow),
    .tie_left    (bypass_group < tree0_flow[11:5]),
    .out_valid   (pair_valid_unused[0]),
    .out_key     (pair_key_unused[23:0]),
    .out_index   (pair_flow_unused[11:0]),
    .take_left   (bypass_first0),
    .key_equal   (bypass_equal0)
  );

  wfq_min_node #(
    .INDEX_WIDTH (12)
  ) u_bypass_tree1 (
    .left_valid  (bypass_valid),
    .left_key    (bypass_key),
    .left_index  (bypass_flow),
    .right_valid (tree1_valid),
    .right_key   (tree1_key),
    .right_index (tree1_flow),
    .tie_left    (bypass_group < tree1_flow[11:5]),
    .out_valid   (pair_valid_unused[1]),
    .out_key     (pair_key_unused[47:24]),
    .out_index   (pair_flow_unused[23:12]),
    .take_left   (bypass_first1),
    .key_equal   (bypass_equal1)
  );

  wfq_min_node #(
    .INDEX_WIDTH (12)
  ) u_tree0_tree1 (
    .left_valid  (tree0_valid),
    .left_key    (tree0_key),
    .left_index  (tree0_flow),
    .right_valid (tree1_valid),
    .right_key   (tree1_key),
    .right_index (tree1_flow),
    .tie_left    (1'b1),
    .out_valid   (pair_valid_unused[2]),
    .out_key     (pair_key_unused[71:48]),
    .out_index   (pair_flow_unused[35:24]),
    .take_left   (tree0_first),
    .key_equal   (tree_equal)
  );

  // bypass into its half
  wire        bypass_takes0;
  wire        bypass_takes1;
  wire        half0_valid;
  wire [11:0] half0_flow;
  wire [23:0] half0_tag;
  wire        half1_valid;
  wire [11:0] half1_flow;
  wire [23:0] half1_tag;

  assign bypass_takes0 = bypass_half_valid[0] & bypass_first0;
  assign bypass_takes1 = bypass_half_valid[1] & bypass_first1;
  assign half0_valid = tree0_valid | bypass_half_valid[0];
  assign half0_flow = bypass_takes0 ? bypass_flow : tree0_flow;
  assign half0_tag = bypass_takes0 ? bypass_tag : tree0_tag;
  assign half1_valid = tree1_valid | bypass_half_valid[1];
  assign half1_flow = bypass_takes1 ? bypass_flow : tree1_flow;
  assign half1_tag = bypass_takes1 ? bypass_tag : tree1_tag;

  // cycle 3, root and winner
  wire        root_valid;
  wire [11:0] root_flow;
  wire [23:0] root_tag;

  wfq_select_root u_root (
    .half0_valid   (half0_valid),
    .half0_flow    (half0_flow),
    .half0_tag     (half0_tag),
    .half1_valid   (half1_valid),
    .half1_flow    (half1_flow),
    .half1_tag     (half1_tag),
    .bypass_takes0 (bypass_takes0),
    .bypass_takes1 (bypass_takes1),
    .bypass_first0 (bypass_first0),
    .bypass_first1 (bypass_first1),
    .tree0_first   (tree0_first),
    .bypass_equal0 (bypass_equal0),
    .bypass_equal1 (bypass_equal1),
    .tree_equal    (tree_equal),
    .win_valid     (root_valid),
    .win_flow      (root_flow),
    .win_tag       (root_tag)
  );

  assign win_take = frame[2] & running & grant_room & root_valid;
  assign win_group_next = root_flow[11:5];

  always @(posedge clk) begin
    if (reset) begin
      had_winner <= 1'b0;
      win_strobe <= 1'b0;
      win_flow <= 12'd0;
      win_tag <= 24'd0;
      prev_valid <= 1'b0;
    end else begin
      if (frame[2]) begin
        had_winner <= win_take;
      end
      win_strobe <= win_take;
      if (win_take) begin
        win_flow <= root_flow;
        win_tag <= root_tag;
        prev_valid <= had_winner;
      end
    end
    if (win_take) begin
      prev_flow <= win_flow;
    end
  end

  // Merge pool. A merge of the winner's group is dropped in cycle 4, since
  // the rescan read both rows after its row write. From cycle 4 until cycle
  // 2 of the next frame no merge of that group starts, because the bypass
  // value overwrites the leaf at the end of cycle 2. Picks are skipped in
  // cycles 5 and 1 so that no merge writes in cycles 2 and 4.
  reg [POOL-1:0]     pool_valid;
  wire [POOL*7-1:0]  pool_group;
  wire [POOL*5-1:0]  pool_index;
  wire [POOL*24-1:0] pool_tag;
  wire [POOL-1:0]    pool_drop;
  wire [POOL-1:0]    pool_ready;
  wire [POOL-1:0]    push_onehot;

  reg                read_valid;
  reg [6:0]          read_group;
  reg [4:0]          read_index;
  reg [23:0]         read_tag;

  reg                compare_valid;
  reg [6:0]          compare_group;
  reg [4:0]          compare_index;
  reg [23:0]         compare_tag;
  reg                compare_leaf_valid;
  reg [23:0]         compare_leaf_tag;
  reg [4:0]          compare_leaf_index;

  wire               hold_window;
  wire               pick_cycle;

  assign hold_window = had_winner & ~frame[2];
  assign pick_cycle = running & ~frame[4] & ~frame[0];

  genvar s;
  generate
    for (s = 0; s < POOL; s = s + 1) begin : slot
      reg [6:0]  group;
      reg [4:0]  index;
      reg [23:0] tag;
      wire       held;
      wire       busy;

      always @(posedge clk) begin
        if (push_onehot[s]) begin
          group <= merge_group;
          index <= merge_index;
          tag <= merge_tag;
        end
      end

      assign pool_group[7*s +: 7] = group;
      assign pool_index[5*s +: 5] = index;
      assign pool_tag[24*s +: 24] = tag;

      assign held = hold_window & (group == winner_group);
      assign busy = (read_valid & (group == read_group)) | (compare_valid & (group == compare_group));
      assign pool_drop[s] = win_strobe & (group == winner_group);
      assign pool_ready[s] = pool_valid[s] & pick_cycle & ~held & ~busy;
    end
  endgenerate

  // round-robin pick from the pointer up
  reg  [2:0]      pick_pointer;
  wire [POOL-1:0] upper_slots;
  wire [POOL-1:0] upper_ready;
  wire [POOL-1:0] pick_from;
  wire [POOL-1:0] pick_onehot;
  wire            pick;

  assign upper_slots = ~((POOL_ONE << pick_pointer) - POOL_ONE);
  assign upper_ready = pool_ready & upper_slots;
  assign pick_from = (|upper_ready) ? upper_ready : pool_ready;
  assign pick_onehot = pick_from & (~pick_from + POOL_ONE);
  assign pick = |pool_ready;

  reg [6:0]  pick_group;
  reg [4:0]  pick_index;
  reg [23:0] pick_tag;
  reg [2:0]  pick_slot;
  integer    m;

  always @* begin
    pick_group = 7'd0;
    pick_index = 5'd0;
    pick_tag = 24'd0;
    pick_slot = 3'd0;
    for (m = 0; m < POOL; m = m + 1) begin
      pick_group = pick_group | ({7{pick_onehot[m]}} & pool_group[7*m +: 7]);
      pick_index = pick_index | ({5{pick_onehot[m]}} & pool_index[5*m +: 5]);
      pick_tag = pick_tag | ({24{pick_onehot[m]}} & pool_tag[24*m +: 24]);
      pick_slot = pick_slot | ({3{pick_onehot[m]}} & m[2:0]);
    end
  end

  // lowest free slot takes a new merge
  wire [POOL-1:0] pool_free;
  wire [POOL-1:0] pool_valid_next;

  assign pool_free = ~pool_valid;
  assign push_onehot = {POOL{merge_valid}} & pool_free & (~pool_free + POOL_ONE);
  assign pool_valid_next = (pool_valid & ~pick_onehot & ~pool_drop) | push_onehot;

  // Full while two slots or fewer are free, since two more requests may
  // already be on their way when the flag is seen.
  reg [3:0] pool_count;
  integer   c;

  always @* begin
    pool_count = 4'd0;
    for (c = 0; c < POOL; c = c + 1) begin
      pool_count = pool_count + {3'd0, pool_valid_next[c]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pool_valid <= {POOL{1'b0}};
      pick_pointer <= 3'd0;
      merge_full <= 1'b0;
    end else begin
      pool_valid <= pool_valid_next;
      if (pick) begin
        pick_pointer <= pick_slot + 3'd1;
      end
      merge_full <= pool_count >= FULL_COUNT;
    end
  end

  // merge read, through one 128-to-1 mux between registers
  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick;
    end
    read_group <= pick_group;
    read_index <= pick_index;
    read_tag <= pick_tag;
  end

  always @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid & ~(win_strobe & (read_group == winner_group));
    end
    compare_group <= read_group;
    compare_index <= read_index;
    compare_tag <= read_tag;
    compare_leaf_valid <= leaf_valid[read_group];
    compare_leaf_tag <= leaf_tag[24*read_group +: 24];
    compare_leaf_index <= leaf_index[5*read_group +: 5];
  end

  // merge compare, lower index wins equal keys
  wire [23:0] entry_key;
  wire [23:0] stored_key;
  wire        entry_wins;

  assign entry_key = {compare_tag[23:22] + key_offset, compare_tag[21:0]};
  assign stored_key = {compare_leaf_tag[23:22] + key_offset, compare_leaf_tag[21:0]};
  assign entry_wins = ~compare_leaf_valid | (entry_key < stored_key) | ((entry_key == stored_key) & (compare_index < compare_leaf_index));

  always @(posedge clk) begin
    if (reset) begin
      merge_write <= 1'b0;
    end else begin
      merge_write <= compare_valid & entry_wins & ~(win_strobe & (compare_group == winner_group));
    end
    write_back_group <= compare_group;
    write_back_index <= compare_index;
    write_back_tag <= compare_tag;
  end

endmodule
