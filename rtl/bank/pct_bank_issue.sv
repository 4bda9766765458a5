// Slot and issue control of a bank.
// The bank works in two-cycle slots. In the even (read) cycle the oldest
// waiting or arriving request, as named by the order bits, is chosen, and
// its addresses go to the macros in the same cycle. It issues unless a
// pending scrub takes the slot, it is a lookup without a response credit,
// or its flowlet word is still being written by a lookup of the last
// HOLD_SLOTS slots. After reset the bank clears its tag and flowlet macros.
module pct_bank_issue #(
  parameter int QUEUE_DEPTH = 4,
  parameter int RSP_CREDITS = 6,
  parameter int HOLD_SLOTS = 3
) (
  input  logic       clk,
  input  logic       rst_n,

  // port registers and queue heads
  input  logic       ack_arrival,
  input  logic       lkp_arrival,
  input  logic       lkp_first,
  input  logic [7:0] lkp_arrival_word,
  input  logic [7:0] lkp_head_word,
  input  logic       rsp_credit_return,

  // slot state
  output logic       odd_cycle,
  output logic       clearing,
  output logic [7:0] clear_address,
  output logic       ready,
  output logic       read_slot,
  output logic       queues_empty,

  // issue
  output logic       request_present,
  output logic       candidate_lkp,
  output logic       scrub_pending,
  output logic       credits_home,
  output logic       issue_ack,
  output logic       issue_lkp,
  output logic       issue_scrub,
  output logic       issue_from_queue,
  output logic [7:0] issue_word,
  output logic       push_ack,
  output logic       push_lkp,
  output logic       pop_ack,
  output logic       pop_lkp
);

  localparam int ORDER_DEPTH = 2 * QUEUE_DEPTH;
  localparam int ORDER_WIDTH = $clog2(ORDER_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(RSP_CREDITS + 1);

  logic [ORDER_DEPTH-1:0]  order_bits;
  logic [ORDER_DEPTH-1:0]  order_bits_pushed;
  logic [ORDER_DEPTH-1:0]  order_bits_next;
  logic [ORDER_WIDTH-1:0]  order_count;
  logic [ORDER_WIDTH-1:0]  order_count_next;
  logic                    queued;
  logic                    both_arrive;
  logic                    arrival_lkp_first;
  logic [7:0]              candidate_word;
  logic                    head_held;
  logic                    arrival_held;
  logic                    candidate_held;
  logic                    lkp_blocked;
  logic                    scrub_takes_slot;
  logic                    request_go;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [5:0]              slot_count;
  logic                    scrub_overdue;
  logic [7:0]              scrub_word;
  logic                    scrub_held;
  logic [HOLD_SLOTS-1:0]   writer_valid;
  logic [7:0]              writer_word [HOLD_SLOTS];

  // slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  // clearing after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  assign read_slot = !odd_cycle && ready;

  // candidate request
  // With nothing queued the older of the arrivals is the candidate. Both
  // arrive together only from the top's dispatch, which then sends lkp_first.
  assign both_arrive = ack_arrival && lkp_arrival;
  assign arrival_lkp_first = lkp_arrival && (!ack_arrival || lkp_first);
  assign queues_empty = !queued;
  assign request_present = queued || ack_arrival || lkp_arrival;
  assign candidate_lkp = queued ? order_bits[0] : arrival_lkp_first;
  assign candidate_word = queued ? lkp_head_word : lkp_arrival_word;

  // flowlet hold, compared for both candidate words so that the late queue
  // state only picks the result
  always_comb begin
    head_held = 1'b0;
    arrival_held = 1'b0;
    scrub_held = 1'b0;
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      if (writer_valid[slot] && writer_word[slot] == lkp_head_word) begin
        head_held = 1'b1;
      end
      if (writer_valid[slot] && writer_word[slot] == lkp_arrival_word) begin
        arrival_held = 1'b1;
      end
      if (writer_valid[slot] && writer_word[slot] == scrub_word) begin
        scrub_held = 1'b1;
      end
    end
  end

  assign candidate_held = queued ? head_held : arrival_held;

  // issue decision
  // A scrub yields to any request that waits or arrives until it has been
  // pending for 64 slots, so it costs a request a slot only in a busy bank.
  assign lkp_blocked = credit_count == '0 || candidate_held;
  assign scrub_takes_slot = scrub_pending && !scrub_held && (scrub_overdue || !request_present);
  assign issue_scrub = read_slot && scrub_takes_slot;
  assign request_go = read_slot && !scrub_takes_slot && request_present && !(candidate_lkp && lkp_blocked);
  assign issue_ack = request_go && !candidate_lkp;
  assign issue_lkp = request_go && candidate_lkp;
  assign issue_from_queue = queued;
  assign issue_word = scrub_takes_slot ? scrub_word : candidate_word;

  // queue moves
  // Every arrival is written into its queue. A request that issues straight
  // from the port register is popped in the same cycle, which keeps the issue
  // decision off the write side of the queues.
  assign push_ack = ack_arrival;
  assign push_lkp = lkp_arrival;
  assign pop_ack = issue_ack;
  assign pop_lkp = issue_lkp;

  // order bits
  always_comb begin
    order_bits_pushed = order_bits;
    for (int position = 0; position < ORDER_DEPTH; position++) begin
      if ((ack_arrival || lkp_arrival) && order_count == ORDER_WIDTH'(position)) begin
        order_bits_pushed[position] = arrival_lkp_first;
      end
    end
    for (int position = 1; position < ORDER_DEPTH; position++) begin
      if (both_arrive && order_count == ORDER_WIDTH'(position - 1)) begin
        order_bits_pushed[position] = !lkp_first;
      end
    end
  end

  assign order_bits_next = (pop_ack || pop_lkp) ? order_bits_pushed >> 1 : order_bits_pushed;
  assign order_count_next = order_count + ORDER_WIDTH'(ack_arrival) + ORDER_WIDTH'(lkp_arrival) - ORDER_WIDTH'(pop_ack || pop_lkp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      queued <= 1'b0;
    end else begin
      order_count <= order_count_next;
      queued <= order_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    order_bits <= order_bits_next;
  end

  // response credits
  // A credit counts as home from the cycle it reaches the port register.
  assign credits_home = (credit_count + CREDIT_WIDTH'(rsp_credit_return)) == CREDIT_WIDTH'(RSP_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_WIDTH'(RSP_CREDITS);
    end else begin
      credit_count <= credit_count + CREDIT_WIDTH'(rsp_credit_return) - CREDIT_WIDTH'(issue_lkp);
    end
  end

  // scrub slots
  // A scrub becomes pending every 64 slots. One still pending when the next
  // comes due is overdue, and that next one is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      scrub_pending <= 1'b0;
      scrub_overdue <= 1'b0;
      scrub_word <= '0;
    end else begin
      if (read_slot) begin
        slot_count <= slot_count + 6'd1;
      end
      if (issue_scrub) begin
        scrub_pending <= 1'b0;
        scrub_overdue <= 1'b0;
        scrub_word <= scrub_word + 8'd1;
      end
      if (read_slot && slot_count == 6'd63) begin
        scrub_pending <= 1'b1;
        scrub_overdue <= scrub_pending && !issue_scrub;
      end
    end
  end

  // flowlet writers of the last slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_valid <= '0;
    end else if (read_slot) begin
      writer_valid <= {writer_valid[HOLD_SLOTS-2:0], issue_lkp};
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      writer_word[0] <= candidate_word;
      for (int slot = 1; slot < HOLD_SLOTS; slot++) begin
        writer_word[slot] <= writer_word[slot-1];
      end
    end
  end

  // Written with !== so that a reset that is still unknown in a four-state
  // simulation disables the checks as well.
  credit_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(rsp_credit_return && !issue_lkp && credit_count == CREDIT_WIDTH'(RSP_CREDITS)));
  order_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    order_count_next <= ORDER_WIDTH'(ORDER_DEPTH));
  scrub_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue_scrub && request_present && !scrub_overdue));

endmodule
