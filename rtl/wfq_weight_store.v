// Reciprocal weight store
//
// Two weight banks hold eight 16-bit reciprocal weights a row, bank f[11],
// row f[10:3], lane f[2:0]. Commands read their weight in the cycle they are
// issued. Configuration reads and writes use a bank in a cycle without a
// command read of it, or take it after waiting one cycle. A weight write is
// a row read followed at once by the row write, since the macro has no mask.

module wfq_weight_store (
  input  wire         clk,
  input  wire         reset,
  input  wire         sweeping,
  input  wire [7:0]   sweep_address,

  input  wire         command_read,
  input  wire [11:0]  command_flow,
  output reg  [15:0]  command_weight,

  input  wire         config_request,
  input  wire         config_write,
  input  wire [11:0]  config_flow,
  input  wire [15:0]  config_weight,
  output wire         config_accept,
  output wire [1:0]   config_busy,
  output reg          config_done,
  output wire [15:0]  config_read_data,

  output wire [1:0]   bank_enable,
  output wire [1:0]   bank_write,
  output wire [15:0]  bank_address,
  output wire [255:0] bank_write_data,
  input  wire [255:0] bank_read_data
);

  localparam [127:0] DEFAULT_ROW = {8{16'd2048}};

  genvar bank;

  // configuration access
  reg config_waited;
  reg config_write_phase;
  wire config_force;
  wire config_clash;

  assign config_force = config_write_phase | (config_request & config_waited);
  assign config_clash = command_read & (command_flow[11] == config_flow[11]);
  assign config_accept = config_request & ~config_done & (config_waited | ~config_clash);
  assign config_busy[0] = config_force & ~config_flow[11];
  assign config_busy[1] = config_force & config_flow[11];

  always @(posedge clk) begin
    if (reset) begin
      config_waited <= 1'b0;
      config_done <= 1'b0;
      config_write_phase <= 1'b0;
    end else begin
      config_waited <= config_request & ~config_accept;
      config_done <= config_accept;
      config_write_phase <= config_accept & config_write;
    end
  end

  // row returned for configuration, and the same row with one lane replaced
  wire [127:0] config_row;
  wire [127:0] config_row_written;

  assign config_row = config_flow[11] ? bank_read_data[255:128] : bank_read_data[127:0];
  assign config_read_data = config_row[16*config_flow[2:0] +: 16];

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign config_row_written[16*lane +: 16] = (config_flow[2:0] == lane) ? config_weight : config_row[16*lane +: 16];
    end
  endgenerate

  // command weight, registered one cycle after the read
  reg       command_pending;
  reg       command_bank;
  reg [2:0] command_lane;
  wire [127:0] command_row;

  always @(posedge clk) begin
    if (reset) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= command_read;
    end
  end

  always @(posedge clk) begin
    if (command_read) begin
      command_bank <= command_flow[11];
      command_lane <= command_flow[2:0];
    end
  end

  assign command_row = command_bank ? bank_read_data[255:128] : bank_read_data[127:0];

  always @(posedge clk) begin
    if (command_pending) begin
      command_weight <= command_row[16*command_lane +: 16];
    end
  end

  // bank ports
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire config_here;
      wire command_here;
      wire config_read_here;
      wire config_write_here;

      assign config_here = (config_flow[11] == bank);
      assign command_here = command_read & (command_flow[11] == bank);
      assign config_read_here = config_accept & config_here;
      assign config_write_here = config_write_phase & config_here;

      assign bank_enable[bank] = sweeping | command_here | config_read_here | config_write_here;
      assign bank_write[bank] = sweeping | config_write_here;
      assign bank_address[8*bank +: 8] = sweeping ? sweep_address :
                                         command_here ? command_flow[10:3] :
                                         config_flow[10:3];
      assign bank_write_data[128*bank +: 128] = sweeping ? DEFAULT_ROW : config_row_written;
    end
  endgenerate

endmodule
