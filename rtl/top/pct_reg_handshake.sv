// Core side of the register port handshake.
// It runs on the register port's reset brought into clk, so a core reset
// leaves it alone. An access starts once the synchronized request is high,
// the core is out of reset and every bank has cleared, and it finishes when
// the configuration block returns a result. done then holds the result for
// the front end until the request falls.
module pct_reg_handshake (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [15:0] request_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  input  logic        core_reset,
  input  logic        banks_ready,

  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [15:0] access_data,
  input  logic        result_valid,
  input  logic [15:0] result_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    FINISH
  } state_t;

  state_t state;
  logic   request_sync;
  logic   start;

  pct_sync2 u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  assign start = (state == IDLE) & request_sync & banks_ready & !core_reset;

  // The front end holds these steady from before the request rises until the
  // access has finished, so they are sampled here without a synchronizer.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // A result that has come back was carried out before any core reset, so it
  // completes the access. Without one, a core reset takes the access back to
  // IDLE, and it starts again on the reset values once the banks have cleared.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      read_data <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
            busy <= 1'b1;
          end
        end
        ACCESS: begin
          if (result_valid) begin
            state <= FINISH;
            done <= 1'b1;
            read_data <= result_data;
          end else if (core_reset) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        FINISH: begin
          if (!request_sync) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access = state == ACCESS;

endmodule
