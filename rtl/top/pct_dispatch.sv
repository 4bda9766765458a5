// Dispatch of both request streams to the banks on credit.
// A request goes when its bank has a credit for its stream and no older
// request of either stream stays behind waiting for the same bank. Of the two
// oldest lookups the younger goes first when both can, and never past one to
// its own bank. When an acknowledgment and a lookup go to one bank together,
// lkp_first tells the bank whether the lookup is the older.
module pct_dispatch #(
  parameter int SETS = 64,
  localparam int SET_BITS = $clog2(SETS),
  localparam int TAG_BITS = 32 - 3 - SET_BITS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                ack_head_valid,
  input  logic [2:0]          ack_head_bank,
  input  logic [1:0]          ack_head_older,
  input  logic [2:0]          ack_second_bank,
  input  logic [SET_BITS-1:0] ack_head_set,
  input  logic [TAG_BITS-1:0] ack_head_tag,
  input  logic [2:0]          ack_head_path,
  input  logic                ack_head_ecn,
  input  logic                ack_head_loss,
  input  logic                ack_head_rtt_valid,
  input  logic [15:0]         ack_head_rtt,
  output logic                ack_pop,

  input  logic                lkp_head_valid,
  input  logic [2:0]          lkp_head_bank,
  input  logic [1:0]          lkp_head_older,
  input  logic [2:0]          lkp_second_bank,
  input  logic [SET_BITS-1:0] lkp_head_set,
  input  logic [TAG_BITS-1:0] lkp_head_tag,
  input  logic [19:0]         lkp_head_flow,
  input  logic [11:0]         lkp_head_id,
  input  logic [15:0]         lkp_head_tick,
  input  logic [7:0]          lkp_head_seq,
  input  logic                lkp_second_valid,
  input  logic [1:0]          lkp_second_older,
  input  logic [SET_BITS-1:0] lkp_second_set,
  input  logic [TAG_BITS-1:0] lkp_second_tag,
  input  logic [19:0]         lkp_second_flow,
  input  logic [11:0]         lkp_second_id,
  input  logic [15:0]         lkp_second_tick,
  input  logic [7:0]          lkp_second_seq,
  output logic                lkp_pop,
  output logic                lkp_pop_second,

  input  logic [7:0]          bank_ack_credit,
  input  logic [7:0]          bank_lkp_credit,
  input  logic [7:0]          bank_ready,
  output logic                banks_ready,

  output logic [7:0]          ack_valid,
  output logic [SET_BITS-1:0] ack_set,
  output logic [TAG_BITS-1:0] ack_tag,
  output logic [2:0]          ack_path,
  output logic                ack_ecn,
  output logic                ack_loss,
  output logic                ack_rtt_valid,
  output logic [15:0]         ack_rtt,

  output logic [7:0]          lkp_valid,
  output logic                lkp_first,
  output logic [SET_BITS-1:0] lkp_set,
  output logic [TAG_BITS-1:0] lkp_tag,
  output logic [19:0]         lkp_flow,
  output logic [11:0]         lkp_id,
  output logic [15:0]         lkp_tick,
  output logic [7:0]          lkp_seq
);

  logic [7:0]      ack_credit_return;
  logic [7:0]      lkp_credit_return;
  logic [7:0]      ready_return;
  logic [7:0][2:0] ack_credit;
  logic [7:0][2:0] lkp_credit;
  logic [7:0]      ack_credit_free;
  logic [7:0]      lkp_credit_free;
  logic [7:0][2:0] lkp_credit_kept;
  logic [7:0][2:0] lkp_credit_spent;
  logic [7:0]      ack_take;
  logic [7:0]      lkp_take;
  logic            ack_blocked;
  logic            lkp_blocked;
  logic            lkp_second_blocked;
  logic            ack_go;
  logic            lkp_go;
  logic            lkp_pass;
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

  // Ordering rule. Only a request younger than the other stream's head can
  // be blocked. An older lookup head to the same bank stays behind for want of
  // a credit or because the second lookup goes, and an older acknowledgment
  // head only for want of a credit, so these stand in for their go and the
  // decisions form no loop.
  assign ack_blocked = (ack_head_older != 2'd0 & lkp_head_bank == ack_head_bank & (!lkp_credit_free[ack_head_bank] | lkp_pass)) | (ack_head_older[1] & lkp_second_bank == ack_head_bank);
  assign lkp_blocked = (lkp_head_older != 2'd0 & ack_head_bank == lkp_head_bank & !ack_credit_free[lkp_head_bank]) | (lkp_head_older[1] & ack_second_bank == lkp_head_bank);
  assign lkp_second_blocked = (lkp_second_older != 2'd0 & ack_head_bank == lkp_second_bank & !ack_credit_free[lkp_second_bank]) | (lkp_second_older[1] & ack_second_bank == lkp_second_bank);

  // A lookup that has waited never finds its bank free, and the one behind it
  // may, so the second lookup goes ahead of the head whenever it can. The head
  // then loses at most two cycles, because lkp_ready lets in a new lookup only
  // every second cycle while one waits.
  assign lkp_pass = lkp_second_valid & lkp_second_bank != lkp_head_bank & lkp_credit_free[lkp_second_bank] & !lkp_second_blocked;

  assign ack_go = ack_head_valid & ack_credit_free[ack_head_bank] & !ack_blocked;
  assign lkp_go = lkp_head_valid & lkp_credit_free[lkp_head_bank] & !lkp_blocked & !lkp_pass;
  assign ack_pop = ack_go;
  assign lkp_pop = lkp_go | lkp_pass;
  assign lkp_pop_second = lkp_pass;

  // credits, one counter per bank and stream
  for (genvar k = 0; k < 8; k++) begin : gen_credit
    assign ack_take[k] = ack_go & (ack_head_bank == 3'(k));
    assign lkp_take[k] = (lkp_go & (lkp_head_bank == 3'(k))) | (lkp_pass & (lkp_second_bank == 3'(k)));
    assign ack_credit_free[k] = ack_credit[k] != 3'd0;
    assign lkp_credit_free[k] = lkp_credit[k] != 3'd0;

    // The take comes last in the cycle, so it selects between two counts
    // that are ready early.
    assign lkp_credit_kept[k] = lkp_credit[k] + {2'd0, lkp_credit_return[k]};
    assign lkp_credit_spent[k] = lkp_credit_kept[k] - 3'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        ack_credit[k] <= 3'd4;
        lkp_credit[k] <= 3'd4;
      end else begin
        ack_credit[k] <= ack_credit[k] - {2'd0, ack_take[k]} + {2'd0, ack_credit_return[k]};
        lkp_credit[k] <= lkp_take[k] ? lkp_credit_spent[k] : lkp_credit_kept[k];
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

  // The lookup that goes is older than the acknowledgment head when the head
  // counts it among its older lookups.
  always_ff @(posedge clk) begin
    lkp_first <= lkp_pass ? ack_head_older[1] : ack_head_older != 2'd0;
  end

  // The buses load whenever a head waits, which keeps the gate enables off
  // the dispatch decision. A bus that sends nothing loads a value no bank
  // takes.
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
    lkp_set <= lkp_pass ? lkp_second_set : lkp_head_set;
    lkp_tag <= lkp_pass ? lkp_second_tag : lkp_head_tag;
    lkp_flow <= lkp_pass ? lkp_second_flow : lkp_head_flow;
    lkp_id <= lkp_pass ? lkp_second_id : lkp_head_id;
    lkp_tick <= lkp_pass ? lkp_second_tick : lkp_head_tick;
    lkp_seq <= lkp_pass ? lkp_second_seq : lkp_head_seq;
  end

endmodule
