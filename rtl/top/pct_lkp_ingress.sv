// Lookup ingress: pin register, tick and sequence stamp, hash and skid buffer.
// Dispatch sees the two oldest lookups, so that one can pass the other.
module pct_lkp_ingress #(
  parameter int SETS = 64,
  localparam int SET_BITS = $clog2(SETS),
  localparam int TAG_BITS = 32 - 3 - SET_BITS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                lkp_valid,
  input  logic [63:0]         lkp_data,
  output logic                lkp_ready,

  input  logic [15:0]         tick_now,
  input  logic                banks_ready,
  input  logic                response_late,

  input  logic                pop,
  input  logic                pop_second,
  input  logic                ack_pop,
  input  logic [1:0]          ack_stored,
  input  logic                ack_pin_valid,

  output logic [1:0]          stored,
  output logic                head_valid,
  output logic [2:0]          head_bank,
  output logic [1:0]          head_older,
  output logic [SET_BITS-1:0] head_set,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [19:0]         head_flow,
  output logic [11:0]         head_id,
  output logic [15:0]         head_tick,
  output logic [7:0]          head_seq,

  output logic                second_valid,
  output logic [2:0]          second_bank,
  output logic [1:0]          second_older,
  output logic [SET_BITS-1:0] second_set,
  output logic [TAG_BITS-1:0] second_tag,
  output logic [19:0]         second_flow,
  output logic [11:0]         second_id,
  output logic [15:0]         second_tick,
  output logic [7:0]          second_seq
);

  localparam int WIDTH = SET_BITS + TAG_BITS + 20 + 12 + 16 + 8;

  logic                pin_valid;
  logic [31:0]         pin_destination;
  logic [19:0]         pin_flow;
  logic [11:0]         pin_id;
  logic [7:0]          sequence_count;
  logic [2:0]          bank;
  logic [SET_BITS-1:0] set;
  logic [TAG_BITS-1:0] tag;
  logic [1:0]          older;
  logic [WIDTH-1:0]    head_payload;
  logic [WIDTH-1:0]    second_payload;
  logic [1:0]          stored_next;
  logic                room;

  // pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= lkp_valid & lkp_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_destination <= lkp_data[31:0];
    pin_flow <= lkp_data[51:32];
    pin_id <= lkp_data[63:52];
  end

  // acceptance sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_count <= 8'd0;
    end else begin
      sequence_count <= sequence_count + {7'd0, pin_valid};
    end
  end

  pct_hash #(
    .SETS (SETS)
  ) u_hash (
    .destination (pin_destination),
    .bank        (bank),
    .set         (set),
    .tag         (tag)
  );

  // Every waiting acknowledgment is older than the lookup in the pin register,
  // including one accepted at the same edge.
  assign older = ack_stored + {1'b0, ack_pin_valid};

  pct_ingress_queue #(
    .WIDTH (WIDTH)
  ) u_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pin_valid        (pin_valid),
    .pin_bank         (bank),
    .pin_payload      ({set, tag, pin_flow, pin_id, tick_now, sequence_count}),
    .pin_older        (older),
    .pop              (pop),
    .pop_second       (pop_second),
    .other_pop        (ack_pop),
    .other_pop_second (1'b0),
    .head_valid       (head_valid),
    .head_bank        (head_bank),
    .head_payload     (head_payload),
    .head_older       (head_older),
    .second_valid     (second_valid),
    .second_bank      (second_bank),
    .second_payload   (second_payload),
    .second_older     (second_older),
    .stored           (stored),
    .stored_next      (stored_next)
  );

  assign {head_set, head_tag, head_flow, head_id, head_tick, head_seq} = head_payload;
  assign {second_set, second_tag, second_flow, second_id, second_tick, second_seq} = second_payload;

  // ready as for acknowledgments, and low while a response is late
  assign room = (stored_next == 2'd0) | (stored_next == 2'd1 & !lkp_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= banks_ready & room & !response_late;
    end
  end

endmodule
