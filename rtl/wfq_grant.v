// Grants, virtual time, status and configuration replies
//
// A grant enters the grant queue at the end of cycle 5 and becomes V; Vmax
// and the key base follow at the end of cycle 6. Both outbound queues hold
// four entries and shift towards entry 0, which drives the port. Every
// accepted configuration packet holds a reply place from its acceptance
// until its reply has been transferred.

module wfq_grant (
  input  wire        clk,
  input  wire        reset,

  input  wire        grant_valid,
  input  wire [11:0] grant_flow,
  input  wire [29:0] grant_tag,
  output wire        grant_room,
  output reg  [29:0] time_v,
  output reg  [29:0] time_vmax,
  output reg  [1:0]  key_base,

  output wire        gnt_valid,
  output wire [63:0] gnt_data,
  input  wire        gnt_ready,

  input  wire        drop_event,
  input  wire        drop_response,

  input  wire        config_accept,
  output wire        reply_room,
  input  wire        status_reply,
  input  wire        weight_done,
  input  wire [15:0] weight_data,
  input  wire        entry_done,
  input  wire [31:0] entry_data,
  input  wire [3:0]  config_op,
  input  wire [7:0]  config_id,
  input  wire [3:0]  config_register,
  input  wire [1:0]  config_result,
  input  wire [2:0]  status_reserved,
  output wire        reply_push,

  output wire        rpl_valid,
  output wire [63:0] rpl_data,
  input  wire        rpl_ready
);

  localparam [3:0] OP_WEIGHT_READ = 4'd2;
  localparam [3:0] OP_ENTRY_READ = 4'd3;
  localparam [3:0] OP_STATUS_READ = 4'd4;

  integer i;

  // virtual time
  reg         vmax_pending;
  wire [29:0] vmax_difference;
  wire        v_behind;

  // V equal to Vmax leaves Vmax as it is either way.
  assign vmax_difference = time_v - time_vmax;
  assign v_behind = vmax_difference[29];

  always @(posedge clk) begin
    if (reset) begin
      time_v <= 30'd0;
      time_vmax <= 30'd0;
      key_base <= 2'd0;
      vmax_pending <= 1'b0;
    end else begin
      vmax_pending <= grant_valid;
      if (grant_valid) begin
        time_v <= grant_tag;
      end
      if (vmax_pending && !v_behind) begin
        time_vmax <= time_v;
        key_base <= time_v[23:22];
      end
    end
  end

  // grant queue, {tag, flow} an entry
  reg  [167:0] grant_entries;
  reg  [3:0]   grant_filled;
  reg  [167:0] grant_entries_next;
  reg  [3:0]   grant_filled_next;
  reg  [3:0]   grant_slot;
  wire         grant_pop;

  assign grant_pop = gnt_valid & gnt_ready;

  always @* begin
    if (grant_pop) begin
      grant_entries_next = {42'd0, grant_entries[167:42]};
      grant_filled_next = {1'b0, grant_filled[3:1]};
    end else begin
      grant_entries_next = grant_entries;
      grant_filled_next = grant_filled;
    end
    grant_slot = ~grant_filled_next & {grant_filled_next[2:0], 1'b1};
    for (i = 0; i < 4; i = i + 1) begin
      if (grant_valid && grant_slot[i]) begin
        grant_entries_next[42*i +: 42] = {grant_tag, grant_flow};
        grant_filled_next[i] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      grant_filled <= 4'd0;
    end else begin
      grant_filled <= grant_filled_next;
    end
    grant_entries <= grant_entries_next;
  end

  // Checked in cycle 3: the queue cannot fill before this frame's grant
  // arrives at the end of cycle 5.
  assign grant_room = ~grant_filled[3];

  // The queues still hold their entries in the first cycle of a reset.
  assign gnt_valid = grant_filled[0] & ~reset;
  assign gnt_data = {22'd0, grant_entries[41:0]};

  // Counters. The grant count follows a transfer by one cycle, which keeps
  // gnt_ready out of its carry chain.
  reg [15:0] dropped_events;
  reg [15:0] dropped_responses;
  reg [15:0] refused_packets;
  reg [31:0] grant_count;
  reg        grant_counted;
  wire       refusal;

  assign refusal = reply_push & (config_result != 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      dropped_events <= 16'd0;
      dropped_responses <= 16'd0;
      refused_packets <= 16'd0;
      grant_count <= 32'd0;
      grant_counted <= 1'b0;
    end else begin
      grant_counted <= grant_pop;
      if (drop_event && dropped_events != 16'hffff) begin
        dropped_events <= dropped_events + 16'd1;
      end
      if (drop_response && dropped_responses != 16'hffff) begin
        dropped_responses <= dropped_responses + 16'd1;
      end
      if (refusal && refused_packets != 16'hffff) begin
        refused_packets <= refused_packets + 16'd1;
      end
      if (grant_counted) begin
        grant_count <= grant_count + 32'd1;
      end
    end
  end

  // status registers
  reg [31:0] status_value;

  always @* begin
    case (config_register)
      4'd0: status_value = {28'd0, status_reserved, 1'b1};
      4'd1: status_value = {16'd0, dropped_events};
      4'd2: status_value = {16'd0, dropped_responses};
      4'd3: status_value = {16'd0, refused_packets};
      4'd4: status_value = {2'd0, time_v};
      4'd5: status_value = {2'd0, time_vmax};
      default: status_value = grant_count;
    endcase
  end

  // reply mux
  reg [31:0] reply_data;

  always @* begin
    if (config_result != 2'd0) begin
      reply_data = 32'd0;
    end else if (config_op == OP_STATUS_READ) begin
      reply_data = status_value;
    end else if (config_op == OP_ENTRY_READ) begin
      reply_data = entry_data;
    end else if (config_op == OP_WEIGHT_READ) begin
      reply_data = {16'd0, weight_data};
    end else begin
      reply_data = 32'd0;
    end
  end

  assign reply_push = status_reply | weight_done | entry_done;

  // reply queue, {op, id, result, data} an entry
  reg  [183:0] reply_entries;
  reg  [3:0]   reply_filled;
  reg  [183:0] reply_entries_next;
  reg  [3:0]   reply_filled_next;
  reg  [3:0]   reply_slot;
  wire         reply_pop;

  assign reply_pop = rpl_valid & rpl_ready;

  always @* begin
    if (reply_pop) begin
      reply_entries_next = {46'd0, reply_entries[183:46]};
      reply_filled_next = {1'b0, reply_filled[3:1]};
    end else begin
      reply_entries_next = reply_entries;
      reply_filled_next = reply_filled;
    end
    reply_slot = ~reply_filled_next & {reply_filled_next[2:0], 1'b1};
    for (i = 0; i < 4; i = i + 1) begin
      if (reply_push && reply_slot[i]) begin
        reply_entries_next[46*i +: 46] = {config_op, config_id, config_result, reply_data};
        reply_filled_next[i] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      reply_filled <= 4'd0;
    end else begin
      reply_filled <= reply_filled_next;
    end
    reply_entries <= reply_entries_next;
  end

  assign rpl_valid = reply_filled[0] & ~reset;
  assign rpl_data = {reply_entries[45:34], 2'd0, reply_entries[33:32], 16'd0, reply_entries[31:0]};

  // reply places held from acceptance to transfer
  reg  [2:0] replies_reserved;
  wire [2:0] replies_reserved_next;

  assign replies_reserved_next = replies_reserved + {2'd0, config_accept} - {2'd0, reply_pop};
  assign reply_room = (replies_reserved_next != 3'd4);

  always @(posedge clk) begin
    if (reset) begin
      replies_reserved <= 3'd0;
    end else begin
      replies_reserved <= replies_reserved_next;
    end
  end

endmodule
