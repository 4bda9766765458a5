// Top-level bench of request order at dispatch: a lookup that waits behind another lookup never passes an older acknowledgment to its own bank
module dispatch_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pct_tb_pkg::*;

  localparam real REG_CLK_NS = 5.0;
  localparam int CLEAR_LIMIT = 1200;
  localparam int ROUND_LIMIT = 400;
  localparam int SETTLE_CYCLES = 24;
  localparam longint WATCHDOG_EDGES = 200000;
  localparam int TAG_BITS = 29 - $clog2(SETS);

  typedef logic [TAG_BITS-1:0] tag_t;

  // A request waits in its queue until its edge, and a lookup also until the
  // acknowledgments before it have been accepted
  typedef struct {
    logic [95:0] data;
    longint      not_before;
  } ack_item_t;

  typedef struct {
    logic [63:0] data;
    longint      not_before;
    int          after_acks;
  } lookup_item_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [95:0] ack_data = '0;
  logic        lkp_valid = 1'b0;
  logic        lkp_ready;
  logic [63:0] lkp_data = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [23:0] rsp_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

`ifdef BANK_SETS
  euphrates_pct_s256 dut (.*);
`else
  euphrates_pct dut (.*);
`endif

  // clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;

  // state
  longint       edge_count = 0;
  longint       release_edge = 0;
  bit           core_up = 1'b0;
  int           error_count = 0;
  int           acks_accepted = 0;
  int           checked_count = 0;
  int           round_count = 0;
  ack_item_t    ack_queue[$];
  lookup_item_t lookup_queue[$];
  bit           pending_ack = 1'b0;
  bit           pending_lookup = 1'b0;
  bit           pending_response = 1'b0;
  logic [23:0]  pending_response_data;
  bit           tag_outstanding [4096];
  bit           tag_checked [4096];
  logic [23:0]  tag_expected [4096];
  string        tag_case [4096];
  int           outstanding_count = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 20) $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  function automatic void trace(input string text);
    $display("TRACE %s", text);
  endfunction

  // Port driver: inputs change at the falling edge, and the ready outputs
  // read there are the values that the next rising edge samples.
  always @(negedge clk) begin
    longint next_edge;
    next_edge = edge_count + 1;

    ack_valid = rst_n && ack_queue.size() > 0 && ack_queue[0].not_before <= next_edge;
    ack_data = ack_valid ? ack_queue[0].data : '0;
    pending_ack = ack_valid && ack_ready;

    lkp_valid = rst_n && lookup_queue.size() > 0 && lookup_queue[0].not_before <= next_edge
                && lookup_queue[0].after_acks <= acks_accepted;
    lkp_data = lkp_valid ? lookup_queue[0].data : '0;
    pending_lookup = lkp_valid && lkp_ready;

    pending_response = core_up && rsp_valid && rsp_ready;
    pending_response_data = rsp_data;
  end

  always @(posedge clk) begin
    edge_count++;

    if (pending_response) take_response(pending_response_data);

    if (pending_ack) begin
      trace($sformatf("ACK %0d %024h", edge_count, ack_queue[0].data));
      void'(ack_queue.pop_front());
      acks_accepted++;
    end

    if (pending_lookup) begin
      logic [11:0] tag;
      tag = lookup_queue[0].data[63:52];
      trace($sformatf("LKP %0d %016h", edge_count, lookup_queue[0].data));
      if (tag_outstanding[tag]) fail($sformatf("tag 0x%03h sent again before its response", tag));
      tag_outstanding[tag] = 1'b1;
      outstanding_count++;
      void'(lookup_queue.pop_front());
    end

    pending_ack = 1'b0;
    pending_lookup = 1'b0;
    pending_response = 1'b0;

    if (edge_count > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_EDGES));
      finish_run();
    end
  end

  function automatic void take_response(input logic [23:0] response);
    logic [11:0] tag;
    tag = response[11:0];
    trace($sformatf("RSP %0d %06h", edge_count, response));
    if (!tag_outstanding[tag]) begin
      fail($sformatf("response with no waiting lookup: %s", response_text(response)));
      return;
    end
    tag_outstanding[tag] = 1'b0;
    outstanding_count--;
    if (tag_checked[tag]) begin
      tag_checked[tag] = 1'b0;
      checked_count++;
      if (response != tag_expected[tag])
        fail($sformatf("%s: got %s, expected %s", tag_case[tag], response_text(response),
                       response_text(tag_expected[tag])));
    end
  endfunction

  task automatic finish_run();
    if (checked_count != round_count)
      fail($sformatf("%0d of %0d rounds' lookups answered", checked_count, round_count));
    if (error_count == 0) begin
      $display("checked %0d lookups behind an older acknowledgment", checked_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Requests
  function automatic logic [95:0] ack_word(input logic [31:0] destination, input int path, input bit mark);
    // A send time half the count away gives a sample that is dropped, so
    // that only the mark and the loss change the record.
    return make_ack(destination, path, mark, mark, 32'h8000_0000);
  endfunction

  int          next_flow = 1;
  logic [11:0] next_tag = 12'd1;

  function automatic logic [11:0] fresh_tag();
    logic [11:0] tag;
    tag = next_tag;
    next_tag = next_tag + 12'd1;
    if (next_tag == 12'd0) next_tag = 12'd1;
    return tag;
  endfunction

  function automatic void push_ack(input logic [31:0] destination, input int path, input bit mark, input longint edge_number);
    ack_item_t item;
    item.data = ack_word(destination, path, mark);
    item.not_before = edge_number;
    ack_queue.push_back(item);
  endfunction

  function automatic logic [11:0] push_lookup(input logic [31:0] destination, input logic [19:0] flow,
                                              input longint edge_number, input int after_acks);
    lookup_item_t item;
    logic [11:0] tag;
    tag = fresh_tag();
    item.data = make_lookup(destination, flow, tag);
    item.not_before = edge_number;
    item.after_acks = after_acks;
    lookup_queue.push_back(item);
    return tag;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (ack_queue.size() > 0 || lookup_queue.size() > 0 || outstanding_count > 0) begin
      @(posedge clk);
      waited++;
      if (waited > ROUND_LIMIT) begin
        fail($sformatf("%0d lookups still unanswered %0d cycles into a round", outstanding_count, ROUND_LIMIT));
        finish_run();
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // One round. Bank busy_ack gets a run of acknowledgments to one
  // destination, so that its acknowledgment credits run out, and then the
  // first acknowledgment of a new destination, which marks path 0. Bank
  // busy_lookup gets a run of lookups of one flow, so that the lookup head
  // waits for a credit, and behind them a lookup of the new destination,
  // accepted after its acknowledgment. That lookup must hit the way the
  // acknowledgment allocated and leave path 0.
  //
  // The acknowledgment head lacks a credit only until the bank's next slot
  // returns one, so the run lengths and the offset between the streams are
  // swept to place the second lookup in such a cycle.
  task automatic order_round(input int busy_ack, input int busy_lookup, input int acks_ahead, input int lookups_ahead,
                             input int lookup_offset);
    longint      start;
    logic [31:0] destination;
    logic [31:0] ack_filler;
    logic [31:0] lookup_filler;
    logic [19:0] filler_flow;
    logic [11:0] tag;
    int          after_acks;

    round_count++;
    destination = make_dest(busy_ack, 1 + round_count % (SETS - 1), tag_t'(256 + round_count));
    ack_filler = make_dest(busy_ack, 0, tag_t'(1));
    lookup_filler = make_dest(busy_lookup, 0, tag_t'(2));
    filler_flow = 20'(next_flow);
    next_flow++;
    start = edge_count + 3;

    for (int k = 0; k < acks_ahead; k++) push_ack(ack_filler, 7, 1'b0, start);
    push_ack(destination, 0, 1'b1, start);
    after_acks = acks_accepted + acks_ahead + 1;

    for (int k = 0; k < lookups_ahead; k++) void'(push_lookup(lookup_filler, filler_flow, start + lookup_offset, 0));
    tag = push_lookup(destination, 20'(next_flow), start + lookup_offset, after_acks);
    next_flow++;

    tag_checked[tag] = 1'b1;
    tag_expected[tag] = pack_response(tag, 3'd1, 1'b0, 1'b1, 7'd0);
    tag_case[tag] = $sformatf("round %0d (banks %0d and %0d, %0d acknowledgments and %0d lookups ahead, offset %0d)",
                              round_count, busy_ack, busy_lookup, acks_ahead, lookups_ahead, lookup_offset);

    wait_idle();
  endtask

  // reset and clearing
  task automatic core_reset();
    int waited;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count + 2;
    core_up = 1'b1;
    trace($sformatf("RESET %0d", release_edge));
    waited = 0;
    while (!(ack_ready && lkp_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > CLEAR_LIMIT) begin
        fail($sformatf("ports not ready %0d cycles after the release", CLEAR_LIMIT));
        finish_run();
      end
    end
  endtask

  initial begin
    int busy_ack;
    int busy_lookup;

    trace("RUN dispatch_order");
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset();

    for (int pass = 0; pass < 2; pass++) begin
      for (int acks_ahead = 4; acks_ahead <= 6; acks_ahead++) begin
        for (int lookups_ahead = 5; lookups_ahead <= 6; lookups_ahead++) begin
          for (int lookup_offset = -3; lookup_offset <= 5; lookup_offset++) begin
            busy_ack = round_count % BANKS;
            busy_lookup = (busy_ack + 1 + (round_count / BANKS) % (BANKS - 1)) % BANKS;
            order_round(busy_ack, busy_lookup, acks_ahead, lookups_ahead, lookup_offset);
          end
        end
      end
    end

    finish_run();
  end

endmodule
