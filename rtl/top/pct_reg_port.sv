// Register port front end in reg_clk. It captures the pins, holds an access
// steady and carries it into clk with a four-phase request and acknowledge.
// A new request goes out only once the core side is idle, so an access left
// behind by a reset of this domain ends before the next one starts.
module pct_reg_port (
  input  logic        reg_clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [15:0] request_data,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [15:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    ISSUED
  } state_t;

  state_t      state;
  logic        pin_req;
  logic        pin_write;
  logic [5:0]  pin_addr;
  logic [15:0] pin_wdata;
  logic        armed;
  logic        start;
  logic        busy_sync;
  logic        done_sync;

  // pin registers
  always_ff @(posedge reg_clk) begin
    pin_req <= reg_req;
    pin_write <= reg_write;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  pct_sync2 u_busy_sync (
    .clk   (reg_clk),
    .reset (reset),
    .d     (core_busy),
    .q     (busy_sync)
  );

  pct_sync2 u_done_sync (
    .clk   (reg_clk),
    .reset (reset),
    .d     (core_done),
    .q     (done_sync)
  );

  // A request counts only after reg_req has been seen low, also across a
  // reset, so that an access left without reg_ack is never repeated.
  assign start = (state == IDLE) & armed & pin_req;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      armed <= !pin_req;
    end else if (start) begin
      armed <= 1'b0;
    end else if (!pin_req) begin
      armed <= 1'b1;
    end
  end

  // The hold registers take no reset, so that a reset of this domain can not
  // change an access that the core side may still be carrying out.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= pin_write;
      request_address <= pin_addr;
      request_data <= pin_wdata;
    end
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (!busy_sync & !done_sync) begin
            state <= ISSUED;
            request <= 1'b1;
          end
        end
        ISSUED: begin
          if (done_sync) begin
            state <= IDLE;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_read_data;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
