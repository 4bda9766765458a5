// Dispatch of both request streams to the banks on credit.
// A head goes when its bank has a credit for its stream and no older request
// of the other stream stays behind waiting for the same bank. Both heads may
// go to one bank in the same cycle, and lkp_first then tells the bank that
// the lookup is the older. Each stream drives one shared bus with a valid per
// bank.
module pct_dispatch (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             ack_head_valid,
  input  logic [2:0]       ack_head_bank,
  input  logic [1:0]       ack_head_older,
  input  logic [2:0]       ack_second_bank,
  input  logic [5:0]       ack_head_set,
  input  logic [22:0]      ack_head_tag,
  input  logic [2:0]       ack_head_path,
  input  logic             ack_head_ecn,
  input  logic             ack_head_loss,
  input  logic             ack_head_rtt_valid,
  input  logic [15:0]      ack_head_rtt,
  output logic             ack_pop,

  input  logic             lkp_head_valid,
  input  logic [2:0]       lkp_head_bank,
  input  logic [1:0]       lkp_head_older,
  input  logic [2:0]       lkp_second_bank,
  input  logic [5:0]       lkp_head_set,
  input  logic [22:0]      lkp_head_tag,
  input  logic [19:0]      lkp_head_flow,
  input  logic [11:0]      lkp_head_id,
  input  logic [15:0]      lkp_head_tick,
  input  logic [7:0]       lkp_head_seq,
  output logic             lkp_pop,

  input  logic [7:0]       bank_ack_credit,
  input  logic [7:0]       bank_lkp_credit,
  input  logic [7:0]       bank_ready,
  output logic             banks_ready,

  output logic [7:0]       ack_valid,
  output logic [5:0]       ack_set,
  output logic [22:0]      ack_tag,
  output logic [2:0]       ack_path,
  output logic             ack_ecn,
  output logic             ack_loss,
  output logic             ack_rtt_valid,
  output logic [15:0]      ack_rtt,

  output logic [7:0]       lkp_valid,
  output logic             lkp_first,
  output logic [5:0]       lkp_set,
  output logic [22:0]      lkp_tag,
  output logic [19:0]      lkp_flow,
  output logic [11:0]      lkp_id,
  output logic [15:0]      lkp_tick,
  output logic [7:0]       lkp_seq
);

  logic [7:0]      ack_credit_return;
  logic [7:0]      lkp_credit_return;
  logic [7:0]      ready_return;
  logic [7:0][2:0] ack_credit;
  logic [7:0][2:0] lkp_credit;
  logic [7:0]      ack_credit_free;
  logic [7:0]      lkp_credit_free;
  logic [7:0]      ack_take;
  logic [7:0]      lkp_take;
  logic            ack_blocked;
  logic            lkp_blocked;
  logic            ack_go;
  logic            lkp_go;
  logic            ack_bus_clk;
  logic            lkp_bus_clk;

  // Spine registers from the banks. They take the reset so that a credit or
  // ready sent just before a short reset pulse is never counted after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_credit_return <= 8'd0;
      lkp_credit_return <= 8'd0;
      ready_return <= 8'd0;
      banks_ready <= 1'b0;
    end else begin
      ack_credit_return <= bank_ack_credit;
      lkp_credit_return <= bank_lkp_credit;
      ready_return <= bank_ready;
      banks_ready <= &ready_return;
    end
  end

  // Ordering rule. Only the younger head can be blocked, because the older
  // head has no older request of the other stream. An older head to the same
  // bank stays behind only for want of a credit, so its credit stands in for
  // its go and the two decisions form no loop.
  assign ack_blocked = (ack_head_older != 2'd0 & lkp_head_bank == ack_head_bank & !lkp_credit_free[ack_head_bank]) | (ack_head_older[1] & lkp_second_bank == ack_head_bank);
  assign lkp_blocked = (lkp_head_older != 2'd0 & ack_head_bank == lkp_head_bank & !ack_credit_free[lkp_head_bank]) | (lkp_head_older[1] & ack_second_bank == lkp_head_bank);

  assign ack_go = ack_head_valid & ack_credit_free[ack_head_bank] & !ack_blocked;
  assign lkp_go = lkp_head_valid & lkp_credit_free[lkp_head_bank] & !lkp_blocked;
  assign ack_pop = ack_go;
  assign lkp_pop = lkp_go;

  // credits, one counter per bank and stream
  for (genvar k = 0; k < 8; k++) begin : gen_credit
    assign ack_take[k] = ack_go & (ack_head_bank == 3'(k));
    assign lkp_take[k] = lkp_go & (lkp_head_bank == 3'(k));
    assign ack_credit_free[k] = ack_credit[k] != 3'd0;
    assign lkp_credit_free[k] = lkp_credit[k] != 3'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        ack_credit[k] <= 3'd4;
        lkp_credit[k] <= 3'd4;
      end else begin
        ack_credit[k] <= ack_credit[k] - {2'd0, ack_take[k]} + {2'd0, ack_credit_return[k]};
        lkp_credit[k] <= lkp_credit[k] - {2'd0, lkp_take[k]} + {2'd0, lkp_credit_return[k]};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (ack_credit[k] <= 3'd4);
        assert (lkp_credit[k] <= 3'd4);
      end
    end
  end

  // at most one head has older requests of the other stream
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ack_head_valid && lkp_head_valid && ack_head_older != 2'd0 && lkp_head_older != 2'd0));
    end
  end

  // dispatch registers at the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 8'd0;
      lkp_valid <= 8'd0;
    end else begin
      ack_valid <= ack_take;
      lkp_valid <= lkp_take;
    end
  end

  // An older lookup is the lookup head, so the order bit is the same for
  // every bank that gets both requests.
  always_ff @(posedge clk) begin
    lkp_first <= ack_head_older != 2'd0;
  end

  // The buses load whenever a head waits, which keeps the gate enables off
  // the dispatch decision. A blocked head reloads the same value.
  pct_clock_gate u_ack_bus_gate (
    .clk         (clk),
    .enable      (ack_head_valid),
    .test_enable (scan_en),
    .gated_clk   (ack_bus_clk)
  );

  always_ff @(posedge ack_bus_clk) begin
    ack_set <= ack_head_set;
    ack_tag <= ack_head_tag;
    ack_path <= ack_head_path;
    ack_ecn <= ack_head_ecn;
    ack_loss <= ack_head_loss;
    ack_rtt_valid <= ack_head_rtt_valid;
    ack_rtt <= ack_head_rtt;
  end

  pct_clock_gate u_lkp_bus_gate (
    .clk         (clk),
    .enable      (lkp_head_valid),
    .test_enable (scan_en),
    .gated_clk   (lkp_bus_clk)
  );

  always_ff @(posedge lkp_bus_clk) begin
    lkp_set <= lkp_head_set;
    lkp_tag <= lkp_head_tag;
    lkp_flow <= lkp_head_flow;
    lkp_id <= lkp_head_id;
    lkp_tick <= lkp_head_tick;
    lkp_seq <= lkp_head_seq;
  end

endmodule
