// Core side of the register port: the handshake into clk, the configuration
// registers with their broadcast to the banks, and the status reads. An access
// is taken once the synchronized request is high and every bank has cleared.
// busy covers the whole access until the request has fallen again, and done
// tells the front end that read_data holds the result.
module pct_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             banks_ready,

  input  logic             request,
  input  logic             request_write,
  input  logic [5:0]       request_address,
  input  logic [15:0]      request_data,
  output logic             busy,
  output logic             done,
  output logic [15:0]      read_data,

  output logic [7:0]       cfg_weight_ecn,
  output logic [7:0]       cfg_weight_rtt,
  output logic [7:0]       cfg_weight_loss,
  output logic [15:0]      cfg_gap,

  output logic [7:0]       stat_read,
  input  logic [7:0]       bank_stat_valid,
  input  logic [7:0][15:0] bank_stat_word
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    STATUS,
    FINISH
  } state_t;

  state_t            state;
  logic              request_sync;
  logic              access_write;
  logic [5:0]        access_address;
  logic [15:0]       access_data;
  logic [2:0]        access_bank;
  logic              status_access;
  logic [7:0]        weight_ecn;
  logic [7:0]        weight_rtt;
  logic [7:0]        weight_loss;
  logic [15:0]       gap;
  logic [15:0]       gap_clamped;
  logic [15:0]       config_word;
  logic [7:0]        stat_valid;
  logic [7:0][15:0]  stat_word;

  pct_sync2 u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  // The front end holds these steady from before the request rises until the
  // access has finished, so they are sampled here without a synchronizer.
  always_ff @(posedge clk) begin
    if (state == IDLE & request_sync) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode
  assign access_bank = access_address[2:0];
  assign status_access = access_address[5:3] == 3'b001;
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
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      stat_read <= 8'd0;
    end else begin
      stat_read <= 8'd0;
      case (state)
        IDLE: begin
          if (request_sync & banks_ready) begin
            state <= EXECUTE;
            busy <= 1'b1;
          end
        end
        EXECUTE: begin
          if (status_access & !access_write) begin
            state <= STATUS;
            stat_read[access_bank] <= 1'b1;
          end else begin
            state <= FINISH;
            done <= 1'b1;
          end
        end
        STATUS: begin
          if (stat_valid[access_bank]) begin
            state <= FINISH;
            done <= 1'b1;
          end
        end
        FINISH: begin
          if (!request_sync) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data, zero for writes
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_data <= access_write ? 16'd0 : config_word;
    end else if (state == STATUS) begin
      read_data <= stat_word[access_bank];
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_ecn <= 8'd32;
      weight_rtt <= 8'd1;
      weight_loss <= 8'd128;
      gap <= 16'd16;
    end else if (state == EXECUTE & access_write) begin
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
