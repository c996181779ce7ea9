// Inbound buffers and the command stream
//
// Each inbound port has a two-entry buffer whose ready is a register, loaded
// from the room left after this cycle. An order queue keeps the acceptance
// order of responses, events and configuration entry reads, response first
// within a cycle, and the stream issues one command a cycle in that order
// when its bank queue, the outstanding limit and its weight bank allow.
// Configuration packets run one at a time and leave their buffer when their
// reply is queued.

module wfq_intake (
  input  wire        clk,
  input  wire        reset,
  input  wire        running,

  input  wire        evt_valid,
  input  wire [63:0] evt_data,
  output wire        evt_ready,
  input  wire        deq_valid,
  input  wire [31:0] deq_data,
  output wire        deq_ready,
  input  wire        cfg_valid,
  input  wire [63:0] cfg_data,
  output wire        cfg_ready,

  input  wire [7:0]  bank_room,
  input  wire        stream_room,
  input  wire [1:0]  weight_busy,
  output wire        command_valid,
  output wire [11:0] command_flow,
  output wire [1:0]  command_kind,
  output wire [13:0] command_length,
  output wire        command_empty,

  input  wire        reply_room,
  output wire        config_accept,
  output wire        weight_request,
  output wire        weight_write,
  output wire [11:0] config_flow,
  output wire [15:0] config_weight,
  input  wire        weight_accept,
  output wire        status_reply,
  output wire [3:0]  config_op,
  output wire [7:0]  config_id,
  output wire [3:0]  config_register,
  output wire [1:0]  config_result,
  input  wire        reply_push
);

  localparam [1:0] KIND_EVENT = 2'd0;
  localparam [1:0] KIND_RESPONSE = 2'd1;
  localparam [1:0] KIND_ENTRY = 2'd2;

  localparam [3:0] OP_WEIGHT_WRITE = 4'd1;
  localparam [3:0] OP_WEIGHT_READ = 4'd2;
  localparam [3:0] OP_ENTRY_READ = 4'd3;
  localparam [3:0] OP_STATUS_READ = 4'd4;

  integer i;

  // A ready register still holds its old value in the first cycle of a
  // reset, so the port sees it gated.
  reg evt_ready_q;
  reg deq_ready_q;
  reg cfg_ready_q;

  assign evt_ready = evt_ready_q & ~reset;
  assign deq_ready = deq_ready_q & ~reset;
  assign cfg_ready = cfg_ready_q & ~reset;

  wire issue_response;
  wire issue_event;
  wire issue_entry;

  // response buffer: {empty, length, flow}
  wire        deq_push;
  wire [26:0] deq_incoming;
  reg  [26:0] deq_head;
  reg  [26:0] deq_tail;
  reg  [1:0]  deq_count;
  wire [1:0]  deq_count_next;

  assign deq_push = deq_valid & deq_ready;
  assign deq_incoming = deq_data[26:0];
  assign deq_count_next = deq_count + {1'b0, deq_push} - {1'b0, issue_response};

  always @(posedge clk) begin
    if (reset) begin
      deq_count <= 2'd0;
      deq_ready_q <= 1'b0;
    end else begin
      deq_count <= deq_count_next;
      deq_ready_q <= running & (deq_count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (issue_response && deq_count == 2'd2) begin
      deq_head <= deq_tail;
    end else if (deq_push && (deq_count == 2'd0 || issue_response)) begin
      deq_head <= deq_incoming;
    end
    if (deq_push && (deq_count_next == 2'd2)) begin
      deq_tail <= deq_incoming;
    end
  end

  // event buffer: {length, flow}
  wire        evt_push;
  wire [25:0] evt_incoming;
  reg  [25:0] evt_head;
  reg  [25:0] evt_tail;
  reg  [1:0]  evt_count;
  wire [1:0]  evt_count_next;

  assign evt_push = evt_valid & evt_ready;
  assign evt_incoming = evt_data[25:0];
  assign evt_count_next = evt_count + {1'b0, evt_push} - {1'b0, issue_event};

  always @(posedge clk) begin
    if (reset) begin
      evt_count <= 2'd0;
      evt_ready_q <= 1'b0;
    end else begin
      evt_count <= evt_count_next;
      evt_ready_q <= running & (evt_count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (issue_event && evt_count == 2'd2) begin
      evt_head <= evt_tail;
    end else if (evt_push && (evt_count == 2'd0 || issue_event)) begin
      evt_head <= evt_incoming;
    end
    if (evt_push && (evt_count_next == 2'd2)) begin
      evt_tail <= evt_incoming;
    end
  end

  // configuration buffer: {op, id, weight, flow}
  wire        cfg_push;
  wire        cfg_pop;
  wire [39:0] cfg_incoming;
  reg  [39:0] cfg_head;
  reg  [39:0] cfg_tail;
  reg  [1:0]  cfg_count;
  wire [1:0]  cfg_count_next;

  assign cfg_push = cfg_valid & cfg_ready;
  assign cfg_pop = reply_push;
  assign cfg_incoming = {cfg_data[63:52], cfg_data[31:16], cfg_data[11:0]};
  assign cfg_count_next = cfg_count + {1'b0, cfg_push} - {1'b0, cfg_pop};
  assign config_accept = cfg_push;

  always @(posedge clk) begin
    if (reset) begin
      cfg_count <= 2'd0;
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_count <= cfg_count_next;
      cfg_ready_q <= running & (cfg_count_next != 2'd2) & reply_room;
    end
  end

  always @(posedge clk) begin
    if (cfg_pop && cfg_count == 2'd2) begin
      cfg_head <= cfg_tail;
    end else if (cfg_push && (cfg_count == 2'd0 || cfg_pop)) begin
      cfg_head <= cfg_incoming;
    end
    if (cfg_push && (cfg_count_next == 2'd2)) begin
      cfg_tail <= cfg_incoming;
    end
  end

  // configuration decode
  wire        cfg_present;
  wire        weight_zero;
  wire        status_known;
  wire        op_weight_write;
  wire        op_weight_read;
  wire        op_entry_read;
  wire        op_status_read;
  wire        refused_weight;
  wire        refused_other;
  reg         cfg_issued;

  assign cfg_present = (cfg_count != 2'd0);
  assign config_op = cfg_head[39:36];
  assign config_id = cfg_head[35:28];
  assign config_weight = cfg_head[27:12];
  assign config_flow = cfg_head[11:0];
  assign config_register = cfg_head[3:0];

  assign weight_zero = (config_weight == 16'd0);
  assign status_known = (config_register <= 4'd6);
  assign op_weight_write = (config_op == OP_WEIGHT_WRITE);
  assign op_weight_read = (config_op == OP_WEIGHT_READ);
  assign op_entry_read = (config_op == OP_ENTRY_READ);
  assign op_status_read = (config_op == OP_STATUS_READ);
  assign refused_weight = op_weight_write & weight_zero;
  assign refused_other = ~op_weight_write & ~op_weight_read & ~op_entry_read & ~(op_status_read & status_known);

  assign config_result = refused_weight ? 2'd1 : refused_other ? 2'd2 : 2'd0;
  assign status_reply = cfg_present & (op_status_read | refused_weight | refused_other);
  assign weight_request = cfg_present & ~cfg_issued & ((op_weight_write & ~weight_zero) | op_weight_read);
  assign weight_write = op_weight_write;

  always @(posedge clk) begin
    if (reset) begin
      cfg_issued <= 1'b0;
    end else if (cfg_pop) begin
      cfg_issued <= 1'b0;
    end else if (weight_accept || issue_entry) begin
      cfg_issued <= 1'b1;
    end
  end

  // Order queue of the stream, two bits an entry. An entry read joins it
  // when its packet is accepted, so it sees every command accepted before
  // it and none accepted after it.
  localparam [1:0] SOURCE_RESPONSE = 2'd0;
  localparam [1:0] SOURCE_EVENT = 2'd1;
  localparam [1:0] SOURCE_CONFIG = 2'd2;

  reg  [11:0] order_source;
  reg  [2:0]  order_count;
  reg  [11:0] order_source_next;
  reg  [2:0]  order_count_next;
  wire        order_pop;
  wire        entry_marker;
  wire [1:0]  head_source;
  reg  [2:0]  order_base;
  reg  [2:0]  event_position;
  reg  [2:0]  config_position;

  assign entry_marker = cfg_push & (cfg_data[63:60] == OP_ENTRY_READ);
  assign head_source = order_source[1:0];

  always @* begin
    if (order_pop) begin
      order_source_next = {2'b00, order_source[11:2]};
      order_base = order_count - 3'd1;
    end else begin
      order_source_next = order_source;
      order_base = order_count;
    end
    event_position = order_base + {2'b00, deq_push};
    config_position = event_position + {2'b00, evt_push};
    order_count_next = config_position + {2'b00, entry_marker};
    for (i = 0; i < 6; i = i + 1) begin
      if (deq_push && order_base == i[2:0]) begin
        order_source_next[2*i +: 2] = SOURCE_RESPONSE;
      end
      if (evt_push && event_position == i[2:0]) begin
        order_source_next[2*i +: 2] = SOURCE_EVENT;
      end
      if (entry_marker && config_position == i[2:0]) begin
        order_source_next[2*i +: 2] = SOURCE_CONFIG;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      order_count <= 3'd0;
    end else begin
      order_count <= order_count_next;
    end
    order_source <= order_source_next;
  end

  // stream issue
  reg  [11:0] head_flow;
  reg  [13:0] head_length;
  reg  [1:0]  head_kind;
  reg         head_empty;
  reg         head_present;

  always @* begin
    case (head_source)
      SOURCE_RESPONSE: begin
        head_flow = deq_head[11:0];
        head_length = deq_head[25:12];
        head_kind = KIND_RESPONSE;
        head_empty = deq_head[26];
        head_present = 1'b1;
      end
      SOURCE_EVENT: begin
        head_flow = evt_head[11:0];
        head_length = evt_head[25:12];
        head_kind = KIND_EVENT;
        head_empty = 1'b0;
        head_present = 1'b1;
      end
      default: begin
        head_flow = config_flow;
        head_length = 14'd0;
        head_kind = KIND_ENTRY;
        head_empty = 1'b0;
        head_present = cfg_present & op_entry_read & ~cfg_issued;
      end
    endcase
  end

  assign command_valid = running & (order_count != 3'd0) & head_present & bank_room[head_flow[3:1]] & stream_room & ~weight_busy[head_flow[11]];
  assign command_flow = head_flow;
  assign command_kind = head_kind;
  assign command_length = head_length;
  assign command_empty = head_empty;

  assign order_pop = command_valid;
  assign issue_response = command_valid & (head_source == SOURCE_RESPONSE);
  assign issue_event = command_valid & (head_source == SOURCE_EVENT);
  assign issue_entry = command_valid & (head_source == SOURCE_CONFIG);

endmodule
