// Unit testbench of pct_bank: flowlet ages past the tick wrap and at the largest gap
module pct_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pct_tb_pkg::*;

  // One tick every three cycles: a scrub pass of at most 34,304 cycles then
  // covers about 11,400 ticks, well inside the 16,384 that the clamp allows.
  localparam int TICK_CYCLES = 3;
  localparam int RESPONSE_TIMEOUT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic        ack_valid = 1'b0;
  logic [5:0]  ack_set = '0;
  logic [22:0] ack_tag = '0;
  logic [2:0]  ack_path = '0;
  logic        ack_ecn = 1'b0;
  logic        ack_loss = 1'b0;
  logic        ack_rtt_valid = 1'b0;
  logic [15:0] ack_rtt = '0;
  logic        ack_credit;
  logic        lkp_valid = 1'b0;
  logic        lkp_first = 1'b0;
  logic [5:0]  lkp_set = '0;
  logic [22:0] lkp_tag = '0;
  logic [19:0] lkp_flow = '0;
  logic [11:0] lkp_id = '0;
  logic [15:0] lkp_tick = '0;
  logic [7:0]  lkp_seq = '0;
  logic        lkp_credit;
  logic        rsp_valid;
  logic [23:0] rsp_data;
  logic [7:0]  rsp_seq;
  logic        rsp_free;
  logic        rsp_credit = 1'b0;
  logic [7:0]  cfg_weight_ecn = 8'd32;
  logic [7:0]  cfg_weight_rtt = 8'd1;
  logic [7:0]  cfg_weight_loss = 8'd128;
  logic [15:0] cfg_gap = 16'd16;
  logic [15:0] tick = '0;
  logic        stat_read = 1'b0;
  logic        stat_valid;
  logic [15:0] stat_word;
  logic        ready;

  pct_bank dut (.*);

  real    period_ns = 1.111;
  longint cycle_count = 0;
  longint true_tick = 0;
  int     tick_phase = 0;
  bit     tick_running = 1'b0;
  int     error_count = 0;
  int     checks = 0;
  int     acks_sent = 0;
  int     lookups_sent = 0;
  int     ack_credits = 0;
  int     lkp_credits = 0;
  int     credits_owed = 0;
  int     next_id = 0;

  typedef struct packed {
    logic [23:0] data;
    logic [7:0]  seq;
  } response_t;

  response_t responses[$];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 10) $display("ERROR cycle %0d tick %0d: %s", cycle_count, true_tick, text);
  endfunction

  // Responses and credits, read at the falling edge
  always @(negedge clk) begin
    cycle_count++;
    if (rst_n) begin
      if (rsp_valid) begin
        responses.push_back('{data: rsp_data, seq: rsp_seq});
        credits_owed++;
      end
      if (ack_credit) ack_credits++;
      if (lkp_credit) lkp_credits++;
    end
  end

  // Reference for the destinations and flows used here
  logic [31:0] records [longint];
  bit          known [longint];
  bit          entry_valid [FLOWLET_WORDS][2];
  logic [11:0] entry_partial [FLOWLET_WORDS][2];
  longint      entry_last [FLOWLET_WORDS][2];
  logic [2:0]  entry_path [FLOWLET_WORDS][2];

  function automatic longint dest_key(input int set, input logic [22:0] tag);
    return longint'({set[5:0], tag});
  endfunction

  function automatic void touch(input longint key);
    if (!known.exists(key)) begin
      known[key] = 1'b1;
      for (int p = 0; p < PATHS; p++) records[key * PATHS + p] = '0;
    end
  endfunction

  function automatic config_t settings();
    return '{weight_ecn: cfg_weight_ecn, weight_rtt: cfg_weight_rtt, weight_loss: cfg_weight_loss, gap: cfg_gap};
  endfunction

  // Inputs change at the falling edge; the tick moves on with the cycles
  task automatic step();
    @(negedge clk);
    if (tick_running) begin
      tick_phase++;
      if (tick_phase == TICK_CYCLES) begin
        tick_phase = 0;
        true_tick++;
      end
    end
    tick = true_tick[15:0];
    ack_valid = 1'b0;
    lkp_valid = 1'b0;
    rsp_credit = credits_owed > 0;
    if (credits_owed > 0) credits_owed--;
  endtask

  task automatic run_to_tick(input longint target);
    while (true_tick < target) step();
  endtask

  task automatic send_ack(input int set, input logic [22:0] tag, input int path, input bit ecn);
    longint key;
    step();
    ack_valid = 1'b1;
    ack_set = 6'(set);
    ack_tag = tag;
    ack_path = 3'(path);
    ack_ecn = ecn;
    ack_loss = 1'b0;
    ack_rtt_valid = 1'b1;
    ack_rtt = 16'd400;
    key = dest_key(set, tag);
    touch(key);
    records[key * PATHS + path] = record_update(records[key * PATHS + path], ecn, 1'b0, 1'b1, 16'd400);
    acks_sent++;
    repeat (12) step();
  endtask

  // One lookup, driven in the current cycle and checked against the flowlet
  // rule on true (unwrapped) ages
  task automatic lookup(input int set, input logic [22:0] tag, input logic [19:0] flow, input string label,
                        output longint seen_tick);
    longint      key;
    logic [23:0] expected;
    logic [7:0]  seq;
    logic [7:0]  word;
    logic [31:0] path_records [PATHS];
    longint      age [2];
    int          best;
    int          match;
    int          victim;
    int          path;
    int          waited;
    bit          new_destination;
    bit          new_flowlet;
    config_t     current;

    seen_tick = true_tick;
    key = dest_key(set, tag);
    new_destination = !known.exists(key);
    touch(key);
    current = settings();
    for (int p = 0; p < PATHS; p++) path_records[p] = records[key * PATHS + p];
    best = 0;
    for (int p = 1; p < PATHS; p++) begin
      if (path_score(path_records[p], current) < path_score(path_records[best], current)) best = p;
    end

    word = flow[7:0];
    match = -1;
    for (int e = 1; e >= 0; e--) begin
      age[e] = true_tick - entry_last[word][e];
      if (entry_valid[word][e] && entry_partial[word][e] == flow[19:8]) match = e;
    end
    if (match >= 0 && age[match] <= longint'(current.gap)) begin
      path = int'(entry_path[word][match]);
      new_flowlet = 1'b0;
      entry_last[word][match] = true_tick;
    end else begin
      path = best;
      new_flowlet = 1'b1;
      victim = match >= 0 ? match : (!entry_valid[word][0] ? 0 : 1);
      entry_valid[word][victim] = 1'b1;
      entry_partial[word][victim] = flow[19:8];
      entry_last[word][victim] = true_tick;
      entry_path[word][victim] = 3'(best);
    end

    seq = 8'(lookups_sent);
    expected = pack_response(12'(next_id), 3'(path), new_destination, new_flowlet, path_records[path][9:3]);
    lkp_valid = 1'b1;
    lkp_set = 6'(set);
    lkp_tag = tag;
    lkp_flow = flow;
    lkp_id = 12'(next_id);
    lkp_tick = true_tick[15:0];
    lkp_seq = seq;
    next_id = (next_id + 1) % 4096;
    lookups_sent++;

    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      step();
      waited++;
    end
    checks++;
    if (responses.size() == 0) begin
      fail($sformatf("%s: no response", label));
    end else begin
      if (responses[0].data != expected)
        fail($sformatf("%s: got %s, expected %s", label, response_text(responses[0].data), response_text(expected)));
      if (responses[0].seq != seq) fail($sformatf("%s: rsp_seq %0d, expected %0d", label, responses[0].seq, seq));
      void'(responses.pop_front());
    end
    $display("NOTE %s: %s", label, expected[16] ? "new flowlet" : "live flowlet");
  endtask

  localparam longint START_TICK = 100;
  localparam longint GAP_TICK = 1100;

  initial begin : main
    logic [22:0] tag_a;
    logic [22:0] tag_b;
    logic [19:0] flow_wrap;
    logic [19:0] flow_old;
    logic [19:0] flow_at_gap;
    logic [19:0] flow_past_gap;
    int          set_a;
    int          set_b;
    longint      seen;
    longint      seen_wrap;
    longint      seen_old;
    longint      seen_at_gap;
    longint      seen_past_gap;

    foreach (entry_valid[w, e]) entry_valid[w][e] = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    while (!ready) begin
      step();
      if (cycle_count > 2000) begin
        fail("ready did not rise after reset");
        break;
      end
    end

    set_a = 5;
    set_b = 9;
    tag_a = 23'h12_3456;
    tag_b = 23'h65_4321;
    flow_wrap = {12'hA5A, 8'd10};
    flow_old = {12'h3C3, 8'd40};
    flow_at_gap = {12'h111, 8'd20};
    flow_past_gap = {12'h222, 8'd30};
    true_tick = START_TICK;
    tick_running = 1'b1;

    // Path 0 is made worse first, so new flowlets here take path 1
    send_ack(set_a, tag_a, 0, 1'b1);
    lookup(set_a, tag_a, flow_wrap, "flow seen before the wrap", seen_wrap);
    lookup(set_a, tag_a, flow_old, "flow to be left idle", seen_old);
    send_ack(set_a, tag_a, 1, 1'b1);
    send_ack(set_a, tag_a, 1, 1'b1);

    // The largest gap: one flow returns exactly at it and one a tick later
    cfg_gap = GAP_LIMIT;
    run_to_tick(GAP_TICK);
    lookup(set_b, tag_b, flow_at_gap, "flow to return at the gap", seen_at_gap);
    lookup(set_b, tag_b, flow_past_gap, "flow to return one tick past the gap", seen_past_gap);
    send_ack(set_b, tag_b, 0, 1'b1);
    run_to_tick(seen_at_gap + 32768);
    lookup(set_b, tag_b, flow_at_gap, "age 32768 at gap 32768", seen);
    if (seen != seen_at_gap + 32768) fail("bench: lookup missed its tick");
    run_to_tick(seen_past_gap + 32769);
    lookup(set_b, tag_b, flow_past_gap, "age 32769 at gap 32768", seen);
    if (seen != seen_past_gap + 32769) fail("bench: lookup missed its tick");

    // Ages between the scrub's clamp and the wrap, and past the wrap, where
    // the 16-bit difference alone would show a live flow
    run_to_tick(seen_old + 60000);
    lookup(set_a, tag_a, flow_old, "age 60000 at gap 32768", seen);
    cfg_gap = 16'd16;
    run_to_tick(seen_wrap + 65536 + 5);
    lookup(set_a, tag_a, flow_wrap, "age 65541 at gap 16", seen);

    // After the wrap the table works on the new tick values
    run_to_tick(seen + 16);
    lookup(set_a, tag_a, flow_wrap, "age 16 at gap 16 after the wrap", seen);
    run_to_tick(seen + 17);
    lookup(set_a, tag_a, flow_wrap, "age 17 at gap 16 after the wrap", seen);

    repeat (40) step();
    if (ack_credits != acks_sent) fail($sformatf("%0d ack credits for %0d acknowledgments", ack_credits, acks_sent));
    if (lkp_credits != lookups_sent) fail($sformatf("%0d lookup credits for %0d lookups", lkp_credits, lookups_sent));
    if (responses.size() != 0) fail($sformatf("%0d responses with no lookup", responses.size()));
    $display("NOTE %0d lookups checked over %0d cycles", checks, cycle_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("ERROR watchdog at cycle %0d", cycle_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
