// Response egress: one queue per bank, the priority choice and the output
// skid buffer beside the south pins. Each cycle in which the skid register is
// empty, the egress takes one queue head in this order: a response that has
// waited 64 cycles, the oldest response whose lookup found its bank free, the
// oldest response. Age is the lookup's acceptance sequence number.
module pct_egress (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [7:0]       bank_rsp_valid,
  input  logic [7:0][23:0] bank_rsp_data,
  input  logic [7:0][7:0]  bank_rsp_seq,
  input  logic [7:0]       bank_rsp_free,
  output logic [7:0]       bank_rsp_credit,

  output logic             rsp_valid,
  output logic [23:0]      rsp_data,
  input  logic             rsp_ready,

  output logic             response_late
);

  logic [7:0]       head_valid;
  logic [7:0][23:0] head_data;
  logic [7:0][7:0]  head_seq;
  logic [7:0]       head_free;
  logic [7:0]       head_late;
  logic [7:0]       head_overdue;
  logic [7:0][1:0]  head_class;
  logic [7:0][7:0]  beats;
  logic [7:0]       winner;
  logic [7:0]       pop;
  logic             push;
  logic [23:0]      push_data;
  logic             skid_valid;
  logic [23:0]      skid_data;
  logic             output_load;
  logic [6:0]       now;

  // Waiting times are measured on a count of its own, to keep the time
  // base's fanout off the 48 arrival stamps and age checks.
  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 7'd0;
    end else begin
      now <= now + 7'd1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_queue
    pct_response_queue u_queue (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .now            (now),
      .bank_rsp_valid (bank_rsp_valid[k]),
      .bank_rsp_data  (bank_rsp_data[k]),
      .bank_rsp_seq   (bank_rsp_seq[k]),
      .bank_rsp_free  (bank_rsp_free[k]),
      .pop            (pop[k]),
      .head_valid     (head_valid[k]),
      .head_data      (head_data[k]),
      .head_seq       (head_seq[k]),
      .head_free      (head_free[k]),
      .head_late      (head_late[k]),
      .head_overdue   (head_overdue[k])
    );

    assign head_class[k] = head_overdue[k] ? 2'd2 : {1'b0, head_free[k]};
  end

  // One sequence compare per pair of heads. The sequence numbers in flight
  // span less than half the 8-bit range, so the sign of the difference orders
  // them, and the lower bank wins an impossible tie.
  for (genvar i = 0; i < 8; i++) begin : gen_row
    for (genvar j = 0; j < 8; j++) begin : gen_column
      if (i == j) begin : gen_self
        assign beats[i][j] = 1'b1;
      end else if (i < j) begin : gen_upper
        logic signed [7:0] difference;

        assign difference = head_seq[j] - head_seq[i];
        assign beats[i][j] = !head_valid[j] | (head_class[i] > head_class[j]) | (head_class[i] == head_class[j] & difference >= 0);
      end else begin : gen_lower
        assign beats[i][j] = !head_valid[j] | !beats[j][i];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      winner[k] = head_valid[k] & (&beats[k]);
    end
  end

  // take one head while the skid register is empty
  assign push = !skid_valid & (head_valid != 8'd0);
  assign pop = push ? winner : 8'd0;

  always_comb begin
    push_data = 24'd0;
    for (int k = 0; k < 8; k++) begin
      push_data = push_data | (head_data[k] & {24{winner[k]}});
    end
  end

  // response credits back to the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rsp_credit <= 8'd0;
    end else begin
      bank_rsp_credit <= pop;
    end
  end

  // New lookups are held off from 48 cycles on, so that the lookups already
  // in flight have left before an overdue response takes the output at 64 and
  // none of them waits behind it.
  assign response_late = head_late != 8'd0;

  // Output skid buffer. rsp_ready is not registered at its pin, it loads the
  // output register directly. The egress pushes only while the skid register
  // is empty, so a push always finds room whatever rsp_ready does.
  assign output_load = rsp_ready | !rsp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        rsp_valid <= skid_valid | push;
      end
      skid_valid <= (skid_valid | push) & !output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      rsp_data <= skid_valid ? skid_data : push_data;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($onehot0(winner));
      assert (!(head_valid != 8'd0 && winner == 8'd0));
    end
  end

endmodule
