// Acknowledgment ingress: pin register, RTT sample, hash and skid buffer
module pct_ack_ingress #(
  parameter int SETS = 64,
  localparam int SET_BITS = $clog2(SETS),
  localparam int TAG_BITS = 32 - 3 - SET_BITS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                ack_valid,
  input  logic [68:0]         ack_data,
  output logic                ack_ready,

  input  logic [31:0]         time_now,
  input  logic                banks_ready,

  input  logic                pop,
  input  logic                lkp_pop,
  input  logic                lkp_pop_second,
  input  logic [1:0]          lkp_stored,

  output logic                pin_valid,
  output logic [1:0]          stored,
  output logic                head_valid,
  output logic [2:0]          head_bank,
  output logic [1:0]          head_older,
  output logic [2:0]          second_bank,
  output logic [SET_BITS-1:0] head_set,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [2:0]          head_path,
  output logic                head_ecn,
  output logic                head_loss,
  output logic                head_rtt_valid,
  output logic [15:0]         head_rtt
);

  localparam int WIDTH = SET_BITS + TAG_BITS + 3 + 1 + 1 + 1 + 16;

  logic [31:0]         pin_destination;
  logic [2:0]          pin_path;
  logic                pin_ecn;
  logic                pin_loss;
  logic [31:0]         pin_send_time;
  logic [31:0]         elapsed;
  logic                rtt_valid;
  logic [15:0]         rtt;
  logic [2:0]          bank;
  logic [SET_BITS-1:0] set;
  logic [TAG_BITS-1:0] tag;
  logic [WIDTH-1:0]    head_payload;
  logic [1:0]          stored_next;
  logic                room;

  // pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ack_valid & ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_destination <= ack_data[31:0];
    pin_path <= ack_data[34:32];
    pin_ecn <= ack_data[35];
    pin_loss <= ack_data[36];
    pin_send_time <= ack_data[68:37];
  end

  // RTT sample against the time base of the accepting edge
  assign elapsed = time_now - pin_send_time;
  assign rtt_valid = !elapsed[31];
  assign rtt = (elapsed[30:16] != 15'd0) ? 16'hffff : elapsed[15:0];

  pct_hash #(
    .SETS (SETS)
  ) u_hash (
    .destination (pin_destination),
    .bank        (bank),
    .set         (set),
    .tag         (tag)
  );

  pct_ingress_queue #(
    .WIDTH (WIDTH)
  ) u_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pin_valid        (pin_valid),
    .pin_bank         (bank),
    .pin_payload      ({set, tag, pin_path, pin_ecn, pin_loss, rtt_valid, rtt}),
    .pin_older        (lkp_stored),
    .pop              (pop),
    .pop_second       (1'b0),
    .other_pop        (lkp_pop),
    .other_pop_second (lkp_pop_second),
    .head_valid       (head_valid),
    .head_bank        (head_bank),
    .head_payload     (head_payload),
    .head_older       (head_older),
    .second_valid     (),
    .second_bank      (second_bank),
    .second_payload   (),
    .second_older     (),
    .stored           (stored),
    .stored_next      (stored_next)
  );

  assign {head_set, head_tag, head_path, head_ecn, head_loss, head_rtt_valid, head_rtt} = head_payload;

  // A transfer may land in the pin register whenever ack_ready is high, so
  // ready stays high only while that entry would still fit.
  assign room = (stored_next == 2'd0) | (stored_next == 2'd1 & !ack_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_ready <= 1'b0;
    end else begin
      ack_ready <= banks_ready & room;
    end
  end

endmodule
