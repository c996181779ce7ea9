// Tag bank sequencer
//
// We run a six-cycle frame over the eight tag banks. Slots 3 and 4 carry the
// loop's row reads and the winner's in-flight write follows in slot 5 or 6;
// the other slots serve the scrub and two read-modify-write contexts per
// bank, fed from a two-entry queue per bank, so that a bank can overlap one
// update's read with another's write. At most one update read and one
// update write go out a cycle over all banks, so a single tag-rule stage
// serves every bank and at most one leaf merge leaves a cycle.

module wfq_bank_seq (
  input  wire         clk,
  input  wire         reset,
  output reg  [5:0]   frame,
  output reg          running,
  output reg          sweeping,
  output reg  [7:0]   sweep_address,

  input  wire         win_take,
  input  wire [6:0]   win_group_next,
  input  wire         win_strobe,
  input  wire [11:0]  win_flow,

  output reg          merge_valid,
  output reg  [6:0]   merge_group,
  output reg  [4:0]   merge_index,
  output reg  [23:0]  merge_tag,
  input  wire         merge_full,

  output wire         grant_valid,
  output wire [11:0]  grant_flow,
  output wire [29:0]  grant_tag,
  input  wire [29:0]  time_vmax,

  input  wire         command_issue,
  input  wire [2:0]   command_bank,
  output wire [7:0]   bank_room,
  output wire         stream_room,

  input  wire         update_valid,
  input  wire [11:0]  update_flow,
  input  wire [1:0]   update_kind,
  input  wire         update_empty,
  input  wire [18:0]  update_increment,

  output wire [1:0]   rule_kind,
  output wire         rule_empty,
  output wire [18:0]  rule_increment,
  output wire [31:0]  rule_entry,
  input  wire [31:0]  rule_result,
  input  wire         rule_write,
  input  wire         rule_eligible,
  input  wire         rule_drop_event,
  input  wire         rule_drop_response,

  output wire         entry_done,
  output wire [31:0]  entry_data,
  output wire         drop_event,
  output wire         drop_response,

  output wire [7:0]   bank_enable,
  output wire [7:0]   bank_write,
  output wire [63:0]  bank_address,
  output wire [511:0] bank_write_data,
  input  wire [511:0] bank_read_data
);

  localparam [1:0] KIND_ENTRY = 2'd2;

  // Commands between their issue and the end of their context. The limit,
  // with the merge queue behind it, bounds the time from acceptance to the
  // leaf merge when merges run at their slowest, two a frame.
  localparam [3:0] OUTSTANDING_LIMIT = 4'd12;

  genvar bank;

  function [7:0] round_robin;
    input [7:0] request;
    input [2:0] last;
    reg   [7:0] after_last;
    reg   [7:0] candidates;
    begin
      after_last = request & ~((8'd2 << last) - 8'd1);
      candidates = (after_last != 8'd0) ? after_last : request;
      round_robin = candidates & (~candidates + 8'd1);
    end
  endfunction

  function [2:0] encode;
    input [7:0] one_hot;
    begin
      encode = {|(one_hot & 8'hf0), |(one_hot & 8'hcc), |(one_hot & 8'haa)};
    end
  endfunction

  // An entry is stale when it is not eligible and (Vmax - T) mod 2^30 lies
  // above 2^27 and below 2^29. We split T at bit 27: the borrow of the low
  // 27 bits and their equality settle the difference of the top 3 bits.
  function stale_entry;
    input [31:0] entry;
    input [29:0] vmax;
    reg   [2:0]  top;
    reg          borrow;
    reg          same_low;
    begin
      top = vmax[29:27] - entry[31:29];
      borrow = (entry[28:2] > vmax[26:0]);
      same_low = (entry[28:2] == vmax[26:0]);
      stale_entry = ~(entry[0] & ~entry[1]) &
                    (borrow ? (top == 3'd2 || top == 3'd3 || top == 3'd4) :
                              ((top == 3'd1 && !same_low) || top == 3'd2 || top == 3'd3));
    end
  endfunction

  // initialisation sweep, then the frame
  always @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
      running <= 1'b0;
      frame <= 6'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
        running <= 1'b1;
        frame <= 6'b000001;
      end
    end else begin
      frame <= {frame[4:0], frame[5]};
    end
  end

  // this frame's winner
  reg         winner_frame;
  reg  [63:0] winner_word;
  wire [2:0]  winner_bank;
  wire        winner_row;
  wire [7:0]  winner_address;
  wire [63:0] winner_read;
  wire [63:0] winner_current;
  wire [63:0] winner_data;
  wire        winner_write_slot;
  wire        slot5_guard;

  assign winner_bank = win_flow[3:1];
  assign winner_row = win_flow[4];
  assign winner_address = win_flow[11:4];
  assign winner_current = (frame[4] & winner_row) ? winner_read : winner_word;
  assign winner_data = winner_word | (win_flow[0] ? 64'h0000_0002_0000_0000 : 64'h0000_0000_0000_0002);
  assign winner_write_slot = winner_frame & ((frame[4] & ~winner_row) | (frame[5] & winner_row));
  assign slot5_guard = winner_frame & frame[4] & winner_row;

  always @(posedge clk) begin
    if (reset) begin
      winner_frame <= 1'b0;
    end else if (frame[2]) begin
      winner_frame <= win_take;
    end
  end

  // the loop's read of the winner's word, row 0 in cycle 4, row 1 in cycle 5
  always @(posedge clk) begin
    if (winner_frame && ((frame[3] && !winner_row) || (frame[4] && winner_row))) begin
      winner_word <= winner_read;
    end
  end

  assign grant_valid = winner_frame & frame[4];
  assign grant_flow = win_flow;
  assign grant_tag = win_flow[0] ? winner_current[63:34] : winner_current[31:2];

  // Scrub, in two passes so that no bank port depends on data read in the
  // same cycle. Every second frame all banks read one address in slot 1 and
  // flag their stale entries at the end of cycle 2. In the next frame, a
  // bank with a flag reads the word again in slot 1 and writes it in slot 2.
  // The address stays locked against updates from the first read to the
  // write, so only the winner's in-flight bit can change in between, and
  // that bit lies on an entry that was eligible and so not flagged.
  reg         scrub_phase;
  reg         scrub_due;
  reg         scrub_check;
  reg  [7:0]  scrub_address;
  reg  [7:0]  scrub_write_address;
  reg  [15:0] scrub_flags;
  wire [29:0] scrub_tag;
  wire        scrub_locked;
  wire        scrub_read;
  wire [15:0] scrub_stale;
  wire [7:0]  context_locked;

  assign scrub_tag = {time_vmax[29:26] - 4'd1, time_vmax[25:0]};
  assign scrub_locked = (context_locked != 8'd0);
  assign scrub_read = running & frame[0] & scrub_due & ~scrub_locked & (scrub_flags == 16'd0);

  always @(posedge clk) begin
    if (reset) begin
      scrub_phase <= 1'b0;
      scrub_due <= 1'b0;
      scrub_check <= 1'b0;
      scrub_address <= 8'd0;
      scrub_flags <= 16'd0;
    end else begin
      if (frame[5]) begin
        scrub_phase <= ~scrub_phase;
        if (scrub_phase) begin
          scrub_due <= 1'b1;
        end
      end else if (scrub_read) begin
        scrub_due <= 1'b0;
      end
      scrub_check <= scrub_read;
      if (scrub_check) begin
        scrub_address <= scrub_address + 8'd1;
        scrub_flags <= scrub_stale;
      end else if (frame[1]) begin
        scrub_flags <= 16'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (scrub_check) begin
      scrub_write_address <= scrub_address;
    end
  end

  // update read and write arbitration
  wire [7:0] read_request;
  wire [7:0] write_request;
  wire [7:0] read_fire;
  wire [7:0] write_fire;
  wire [2:0] read_index;
  wire [2:0] write_index;
  reg  [2:0] read_last;
  reg  [2:0] write_last;

  assign read_fire = round_robin(read_request, read_last);
  assign write_fire = round_robin(write_request, write_last);
  assign read_index = encode(read_fire);
  assign write_index = encode(write_fire);

  always @(posedge clk) begin
    if (reset) begin
      read_last <= 3'd7;
      write_last <= 3'd7;
    end else begin
      if (read_fire != 8'd0) begin
        read_last <= read_index;
      end
      if (write_fire != 8'd0) begin
        write_last <= write_index;
      end
    end
  end

  // read and rule stages, common to all banks
  reg         fetch_valid;
  reg  [2:0]  fetch_bank;
  reg         fetch_context;
  reg         fetch_half;
  reg  [1:0]  fetch_kind;
  reg         fetch_empty;
  reg  [18:0] fetch_increment;
  reg         check_valid;
  reg  [2:0]  check_bank;
  reg         check_context;
  reg         check_half;
  reg  [1:0]  check_kind;
  reg         check_empty;
  reg  [18:0] check_increment;
  reg  [31:0] check_entry;
  reg  [31:0] check_other;
  wire [63:0] check_word_next;
  wire [247:0] queue_entries;
  wire [22:0] read_entry;
  wire [7:0]  read_targets;

  assign read_entry = queue_entries[31*read_index +: 23];

  // Update reads return in cycles 1, 2, 3 and 6 and the loop's reads in
  // cycles 4 and 5, so one bank mux serves both.
  wire [2:0]  word_bank;
  wire [63:0] bank_word;

  assign word_bank = (frame[3] | frame[4]) ? winner_bank : fetch_bank;
  assign bank_word = bank_read_data[64*word_bank +: 64];
  assign winner_read = bank_word;

  always @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      fetch_valid <= (read_fire != 8'd0);
      check_valid <= fetch_valid;
    end
  end

  always @(posedge clk) begin
    if (read_fire != 8'd0) begin
      fetch_bank <= read_index;
      fetch_context <= read_targets[read_index];
      fetch_half <= read_entry[22];
      fetch_kind <= read_entry[21:20];
      fetch_empty <= read_entry[19];
      fetch_increment <= read_entry[18:0];
    end
    if (fetch_valid) begin
      check_bank <= fetch_bank;
      check_context <= fetch_context;
      check_half <= fetch_half;
      check_kind <= fetch_kind;
      check_empty <= fetch_empty;
      check_increment <= fetch_increment;
      check_entry <= fetch_half ? bank_word[63:32] : bank_word[31:0];
      check_other <= fetch_half ? bank_word[31:0] : bank_word[63:32];
    end
  end

  assign rule_kind = check_kind;
  assign rule_empty = check_empty;
  assign rule_increment = check_increment;
  assign rule_entry = check_entry;
  assign check_word_next = check_half ? {rule_result, check_other} : {check_other, rule_result};

  assign entry_done = check_valid & (check_kind == KIND_ENTRY);
  assign entry_data = rule_entry;
  assign drop_event = check_valid & rule_drop_event;
  assign drop_response = check_valid & rule_drop_response;

  // outstanding commands, from issue to the end of their context
  reg  [3:0] outstanding;
  wire [3:0] completions;

  assign completions = {3'd0, check_valid & ~rule_write} + {3'd0, write_fire != 8'd0};
  assign stream_room = (outstanding < OUTSTANDING_LIMIT);

  always @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, command_issue} - completions;
    end
  end

  // per-bank queue, context, scrub and port
  wire [63:0]  context_addresses;
  wire [7:0]   context_halves;
  wire [7:0]   context_eligible;
  wire [191:0] context_tags;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      // Two queued updates a bank. A command reserves its place at issue
      // and keeps it until its read, so the queue cannot overflow.
      reg  [30:0] queue_entry;
      reg  [30:0] queue_tail;
      reg  [1:0]  queue_count;
      reg  [1:0]  reserved;
      wire        push;
      wire        pop;
      wire [30:0] incoming;

      assign push = update_valid & (update_flow[3:1] == bank);
      assign pop = read_fire[bank];
      assign incoming = {update_flow[11:4], update_flow[0], update_kind, update_empty, update_increment};

      always @(posedge clk) begin
        if (reset) begin
          queue_count <= 2'd0;
          reserved <= 2'd0;
        end else begin
          queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
          reserved <= reserved + {1'b0, command_issue & (command_bank == bank)} - {1'b0, pop};
        end
      end

      always @(posedge clk) begin
        if (push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & pop))) begin
          queue_entry <= incoming;
        end else if (pop) begin
          queue_entry <= queue_tail;
        end
        if (push) begin
          queue_tail <= incoming;
        end
      end

      // contexts
      reg  [1:0]   busy;
      reg  [1:0]   ready;
      reg  [1:0]   eligible;
      reg  [1:0]   half;
      reg  [15:0]  address;
      reg  [3:0]   carry;
      reg  [127:0] word;
      wire         winner_here;
      wire         rescrub;
      wire         rescrub_read;
      wire         rescrub_write;
      wire         scrub_hold;
      wire         taken;
      wire         check_here;
      wire         target;
      wire         same_row;
      wire         write_select;
      wire [7:0]   write_address;
      wire [63:0]  write_word;
      wire [1:0]   write_carry;
      wire         guard;
      integer      slot;

      assign winner_here = winner_write_slot & (winner_bank == bank);
      assign rescrub = (scrub_flags[2*bank +: 2] != 2'b00);
      assign rescrub_read = frame[0] & rescrub;
      assign rescrub_write = frame[1] & rescrub;
      assign taken = frame[2] | frame[3] | winner_here | scrub_read | rescrub_read | rescrub_write;
      assign scrub_hold = ((scrub_due | scrub_check) & (queue_entry[30:23] == scrub_address)) |
                          (rescrub & (queue_entry[30:23] == scrub_write_address));
      assign check_here = check_valid & (check_bank == bank);

      // A queued update waits while the other context works on its row.
      assign target = busy[0];
      assign same_row = (busy[0] & (address[7:0] == queue_entry[30:23])) |
                        (busy[1] & (address[15:8] == queue_entry[30:23]));
      assign write_select = ~ready[0];
      assign write_address = address[8*write_select +: 8];
      assign write_word = word[64*write_select +: 64];
      assign write_carry = carry[2*write_select +: 2];
      assign guard = slot5_guard & (winner_bank == bank) & (write_address == winner_address);

      always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
          if (reset) begin
            busy[slot] <= 1'b0;
            ready[slot] <= 1'b0;
            carry[2*slot +: 2] <= 2'd0;
          end else if (pop & (target == slot[0])) begin
            busy[slot] <= 1'b1;
            ready[slot] <= 1'b0;
            carry[2*slot +: 2] <= 2'd0;
          end else begin
            // A write that read the word before the winner's in-flight
            // write must carry the bit, or it would clear it.
            if (winner_here & busy[slot] & (address[8*slot +: 8] == winner_address)) begin
              carry[2*slot + win_flow[0]] <= 1'b1;
            end
            if (check_here & (check_context == slot[0])) begin
              if (rule_write) begin
                ready[slot] <= 1'b1;
              end else begin
                busy[slot] <= 1'b0;
              end
            end
            if (write_fire[bank] & (write_select == slot[0])) begin
              busy[slot] <= 1'b0;
              ready[slot] <= 1'b0;
            end
          end
        end
      end

      always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
          if (pop & (target == slot[0])) begin
            address[8*slot +: 8] <= queue_entry[30:23];
            half[slot] <= queue_entry[22];
          end
          if (check_here & (check_context == slot[0])) begin
            word[64*slot +: 64] <= check_word_next;
            eligible[slot] <= rule_eligible;
          end
        end
      end

      // A bank port either reads or writes in a cycle, and a ready context
      // writes before a new read starts.
      assign read_request[bank] = (queue_count != 2'd0) & ~(busy[0] & busy[1]) & ~same_row &
                                  (ready == 2'b00) & ~taken & ~scrub_hold;
      assign write_request[bank] = (ready != 2'b00) & ~taken & ~(merge_full & eligible[write_select]) & ~guard;

      assign bank_room[bank] = ~reserved[1];
      assign read_targets[bank] = target;
      assign context_locked[bank] = (busy[0] & (address[7:0] == scrub_address)) |
                                    (busy[1] & (address[15:8] == scrub_address));
      assign queue_entries[31*bank +: 31] = queue_entry;
      assign context_addresses[8*bank +: 8] = write_address;
      assign context_halves[bank] = half[write_select];
      assign context_eligible[bank] = eligible[write_select];
      assign context_tags[24*bank +: 24] = half[write_select] ? write_word[57:34] : write_word[25:2];

      // stale entries of the word read by the scrub
      wire [63:0] read_word;
      wire [63:0] scrubbed;

      assign read_word = bank_read_data[64*bank +: 64];
      assign scrub_stale[2*bank] = stale_entry(read_word[31:0], time_vmax);
      assign scrub_stale[2*bank+1] = stale_entry(read_word[63:32], time_vmax);
      assign scrubbed = {scrub_flags[2*bank+1] ? scrub_tag : read_word[63:34], read_word[33:32], scrub_flags[2*bank] ? scrub_tag : read_word[31:2], read_word[1:0]};

      // port
      assign bank_enable[bank] = sweeping | win_take | (frame[3] & win_strobe) | winner_here | scrub_read | rescrub_read | rescrub_write | write_fire[bank] | read_fire[bank];
      assign bank_write[bank] = sweeping | winner_here | rescrub_write | write_fire[bank];
      assign bank_address[8*bank +: 8] = frame[2] ? {win_group_next, 1'b0} :
                                         frame[3] ? {win_flow[11:5], 1'b1} :
                                         sweeping ? sweep_address :
                                         winner_here ? winner_address :
                                         scrub_read ? scrub_address :
                                         (rescrub_read | rescrub_write) ? scrub_write_address :
                                         (ready != 2'b00) ? write_address :
                                         queue_entry[30:23];
      assign bank_write_data[64*bank +: 64] = sweeping ? 64'd0 :
                                              winner_here ? winner_data :
                                              rescrub_write ? scrubbed :
                                              (write_word | {30'd0, write_carry[1], 1'b0, 30'd0, write_carry[0], 1'b0});
    end
  endgenerate

  // leaf merge request, the cycle after the row write
  always @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= (write_fire != 8'd0) & context_eligible[write_index];
    end
  end

  always @(posedge clk) begin
    if (write_fire != 8'd0) begin
      merge_group <= context_addresses[8*write_index+1 +: 7];
      merge_index <= {context_addresses[8*write_index], write_index, context_halves[write_index]};
      merge_tag <= context_tags[24*write_index +: 24];
    end
  end

endmodule
