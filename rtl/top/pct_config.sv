// Configuration registers, their broadcast to the banks, and status reads.
// The handshake holds access high while an access is under way. In its first
// cycle a write or a configuration read is carried out at once, and a status
// read sends a strobe to its bank and waits for the captured word. Either way
// result_valid comes back for one cycle. The control and the registers take
// the core reset.
module pct_config (
  input  logic             clk,
  input  logic             reset,

  input  logic             access,
  input  logic             access_write,
  input  logic [5:0]       access_address,
  input  logic [15:0]      access_data,
  output logic             result_valid,
  output logic [15:0]      result_data,

  output logic [7:0]       cfg_weight_ecn,
  output logic [7:0]       cfg_weight_rtt,
  output logic [7:0]       cfg_weight_loss,
  output logic [15:0]      cfg_gap,

  output logic [7:0]       stat_read,
  input  logic [7:0]       bank_stat_valid,
  input  logic [7:0][15:0] bank_stat_word
);

  logic              started;
  logic              first;
  logic              status_read;
  logic              status_pending;
  logic              status_back;
  logic [2:0]        access_bank;
  logic [7:0]        weight_ecn;
  logic [7:0]        weight_rtt;
  logic [7:0]        weight_loss;
  logic [15:0]       gap;
  logic [15:0]       gap_clamped;
  logic [15:0]       config_word;
  logic [7:0]        stat_valid;
  logic [7:0][15:0]  stat_word;

  // address decode
  assign access_bank = access_address[2:0];
  assign status_read = access_address[5:3] == 3'b001 & !access_write;
  assign gap_clamped = (access_data[15] & access_data[14:0] != 15'd0) ? 16'h8000 : access_data;

  always_comb begin
    case (access_address)
      6'd0: config_word = {8'd0, weight_ecn};
      6'd1: config_word = {8'd0, weight_rtt};
      6'd2: config_word = {8'd0, weight_loss};
      6'd3: config_word = gap;
      default: config_word = 16'd0;
    endcase
  end

  // access sequence
  assign first = access & !started;
  assign status_back = access & status_pending & stat_valid[access_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      status_pending <= 1'b0;
      result_valid <= 1'b0;
      stat_read <= 8'd0;
    end else begin
      started <= access;
      stat_read <= 8'd0;
      if (first & status_read) begin
        stat_read[access_bank] <= 1'b1;
      end
      status_pending <= access & (status_pending | (first & status_read)) & !status_back;
      result_valid <= (first & !status_read) | status_back;
    end
  end

  // result, zero for writes
  always_ff @(posedge clk) begin
    if (first) begin
      result_data <= access_write ? 16'd0 : config_word;
    end else if (status_back) begin
      result_data <= stat_word[access_bank];
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_ecn <= 8'd32;
      weight_rtt <= 8'd1;
      weight_loss <= 8'd128;
      gap <= 16'd16;
    end else if (first & access_write) begin
      case (access_address)
        6'd0: weight_ecn <= access_data[7:0];
        6'd1: weight_rtt <= access_data[7:0];
        6'd2: weight_loss <= access_data[7:0];
        6'd3: gap <= gap_clamped;
        default: ;
      endcase
    end
  end

  // broadcast to the banks
  always_ff @(posedge clk) begin
    cfg_weight_ecn <= weight_ecn;
    cfg_weight_rtt <= weight_rtt;
    cfg_weight_loss <= weight_loss;
    cfg_gap <= gap;
  end

  // status words from the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 8'd0;
    end else begin
      stat_valid <= bank_stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_word <= bank_stat_word;
  end

endmodule
