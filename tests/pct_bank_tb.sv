// Unit testbench of pct_bank and pct_bank_s256: slots, issue order, near ties, flowlet ages, resets in traffic and operation spacing
module pct_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pct_tb_pkg::*;

  // One tick every three cycles while the tick counts: a scrub pass of at
  // most 34,304 cycles then covers about 11,400 ticks, well inside the 16,384
  // that the clamp allows.
  localparam int TICK_CYCLES = 3;
  localparam longint SCRUB_AGE = 49152;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int QUEUE_DEPTH = 4;
  localparam int RSP_CREDITS = 6;

  // Set and tag widths follow the package's set count: 6 and 23 bits at 64
  // sets, 8 and 21 at 256
  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_BITS = 29 - SET_BITS;

  typedef logic [TAG_BITS-1:0] tag_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic        ack_valid = 1'b0;
  logic [SET_BITS-1:0] ack_set = '0;
  tag_t        ack_tag = '0;
  logic [2:0]  ack_path = '0;
  logic        ack_ecn = 1'b0;
  logic        ack_loss = 1'b0;
  logic        ack_rtt_valid = 1'b0;
  logic [15:0] ack_rtt = '0;
  logic        ack_credit;
  logic        lkp_valid = 1'b0;
  logic        lkp_first = 1'b0;
  logic [SET_BITS-1:0] lkp_set = '0;
  tag_t        lkp_tag = '0;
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

  // The delivered bank has eight scorers. A build for another value defines
  // BANK_SCORERS, and the expectations that depend on it follow. A build of
  // the derivative defines BANK_SETS as 256, takes the derivative's package
  // and tests pct_bank_s256, a module of its own.
`ifdef BANK_SCORERS
  localparam int SCORERS = `BANK_SCORERS;
`else
  localparam int SCORERS = 8;
`endif

`ifdef BANK_SETS
  if (`BANK_SETS != 256 || SETS != 256) begin : g_wrong_sets
    $fatal(1, "pct_bank_tb: BANK_SETS builds the 256-set bank with the derivative's package, not %0d sets with a package of %0d",
           `BANK_SETS, SETS);
  end

 `ifdef BANK_SCORERS
  pct_bank_s256 #(.SCORERS(SCORERS)) dut (.*);
 `else
  pct_bank_s256 dut (.*);
 `endif
`elsif BANK_SCORERS
  pct_bank #(.SCORERS(SCORERS)) dut (.*);
`else
  pct_bank dut (.*);
`endif

  // A lookup's flowlet word lands in cycle 7 of its slot (9 with four
  // scorers), so a lookup of the same word issues in the first slot after.
  localparam int REREAD_CYCLES = (SCORERS == 8) ? 8 : 10;

  real         period_ns = 1.000;
  longint      cycle_count = 0;
  longint      true_tick = 0;
  int          tick_phase = 0;
  bit          tick_running = 1'b0;
  int          error_count = 0;
  int          checks = 0;
  int          acks_sent = 0;
  int          lookups_sent = 0;
  int          ack_credits = 0;
  int          lkp_credits = 0;
  int          credits_owed = 0;
  bit          hold_credits = 1'b0;
  int          next_id = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Cycle of the first ready since the last reset, and the parity of the read cycles
  longint      ready_cycle = -1;
  int          read_parity = -1;

  // Credit pulses, by the cycle in which they are seen
  longint      ack_credit_cycles[$];
  longint      lkp_credit_cycles[$];

  // Lookups waiting for their responses, in order
  logic [23:0] expected_data[$];
  logic [7:0]  expected_seq[$];
  string       expected_label[$];

  // Time of the last rising edge of clk, set before the edge so that a gate
  // sees it already updated whatever the order of its processes.
  realtime     clk_rise_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.000;
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 10) $display("ERROR cycle %0d tick %0d: %s", cycle_count, true_tick, text);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Reference for the destinations and flows used here
  logic [31:0] records [longint];
  bit          known [longint];
  bit          entry_valid [FLOWLET_WORDS][2];
  logic [11:0] entry_partial [FLOWLET_WORDS][2];
  longint      entry_last [FLOWLET_WORDS][2];
  logic [2:0]  entry_path [FLOWLET_WORDS][2];

  function automatic longint dest_key(input int set, input tag_t tag);
    return longint'({SET_BITS'(set), tag});
  endfunction

  function automatic void touch(input longint key);
    if (!known.exists(key)) begin
      known[key] = 1'b1;
      for (int p = 0; p < PATHS; p++) records[key * PATHS + p] = '0;
    end
  endfunction

  // Ways of each set, and the status word as a read after idle returns it.
  // The respin's package counts its saturation bit, and only the respin
  // sets bit 15.
  localparam bit SATURATION_BIT = STATUS_BITS > 7;

  bit          way_valid [SETS][WAYS];
  tag_t        way_tag [SETS][WAYS];
  logic [1:0]  way_rrpv [SETS][WAYS];
  logic [15:0] status_expected = '0;

  // Re-reference replacement. A victim's destination leaves the reference,
  // so its next operation misses and starts from neutral records.
  function automatic void table_access(input int set, input tag_t tag, input bit miss);
    int     way;
    int     highest;
    longint victim;
    way = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (way_valid[set][w] && way_tag[set][w] == tag) way = w;
    end
    if ((way < 0) != miss) fail($sformatf("bench: set %0d tag 0x%06h disagrees with the ways", set, tag));
    if (way >= 0) begin
      way_rrpv[set][way] = 2'd0;
      return;
    end

    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[set][w]) way = w;
    end
    if (way < 0) begin
      highest = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (int'(way_rrpv[set][w]) > highest) highest = int'(way_rrpv[set][w]);
      end
      for (int w = WAYS - 1; w >= 0; w--) begin
        way_rrpv[set][w] = 2'(int'(way_rrpv[set][w]) + 3 - highest);
        if (way_rrpv[set][w] == 2'd3) way = w;
      end
      victim = dest_key(set, way_tag[set][way]);
      known.delete(victim);
      for (int p = 0; p < PATHS; p++) records.delete(victim * PATHS + p);
      status_expected[ST_EVICT] = 1'b1;
    end
    way_valid[set][way] = 1'b1;
    way_tag[set][way] = tag;
    way_rrpv[set][way] = 2'd2;
  endfunction

  function automatic config_t settings();
    return '{weight_ecn: cfg_weight_ecn, weight_rtt: cfg_weight_rtt, weight_loss: cfg_weight_loss, gap: cfg_gap};
  endfunction

  // Words kept for flows that stay idle past the wrap, and the words of the
  // flows of the gap and wrap cases
  function automatic bit reserved_word(input logic [7:0] word);
    return word inside {8'h00, 8'hFF, 8'h55, 8'hAA, 8'h33, 8'hCC, 8'h0F, 8'hF0, 8'd10, 8'd20, 8'd30, 8'd40};
  endfunction

  function automatic logic [19:0] random_flow();
    logic [19:0] flow;
    flow = 20'(random32());
    while (reserved_word(flow[7:0])) flow[7:0] = 8'(random32());
    return flow;
  endfunction

  function automatic void check_response();
    checks++;
    if (expected_data.size() == 0) begin
      fail($sformatf("response with no lookup: %s", response_text(rsp_data)));
      return;
    end
    if (rsp_data != expected_data[0])
      fail($sformatf("%s: got %s, expected %s", expected_label[0], response_text(rsp_data), response_text(expected_data[0])));
    if (rsp_seq != expected_seq[0]) fail($sformatf("%s: rsp_seq %0d, expected %0d", expected_label[0], rsp_seq, expected_seq[0]));
    void'(expected_data.pop_front());
    void'(expected_seq.pop_front());
    void'(expected_label.pop_front());
  endfunction

  // The one clocked step of the bench. Outputs are read at the falling edge,
  // inputs change there, and the tick moves on with the cycles.
  task automatic step();
    @(negedge clk);
    cycle_count++;
    if (rst_n) begin
      if (rsp_valid) begin
        check_response();
        credits_owed++;
      end
      if (ack_credit) begin
        ack_credits++;
        ack_credit_cycles.push_back(cycle_count);
      end
      if (lkp_credit) begin
        lkp_credits++;
        lkp_credit_cycles.push_back(cycle_count);
      end
      if (ready && ready_cycle < 0) ready_cycle = cycle_count;
    end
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
    rsp_credit = !hold_credits && credits_owed > 0;
    if (rsp_credit) credits_owed--;
  endtask

  task automatic run_to_tick(input longint target);
    while (true_tick < target) step();
  endtask

  // The scrub changes no entry younger than SCRUB_AGE, so the tick jumps
  // ahead until the oldest entry reaches that age, and counts from there.
  task automatic advance_to_tick(input longint target);
    longint oldest;
    longint limit;
    oldest = true_tick;
    foreach (entry_valid[w, e]) begin
      if (entry_valid[w][e] && entry_last[w][e] < oldest) oldest = entry_last[w][e];
    end
    limit = (target < oldest + SCRUB_AGE) ? target : oldest + SCRUB_AGE;
    if (true_tick < limit) begin
      true_tick = limit;
      tick_phase = 0;
      tick = true_tick[15:0];
    end
    run_to_tick(target);
  endtask

  // Request drivers: each drives its inputs for the cycle after the last step
  function automatic void drive_ack_sample(input int set, input tag_t tag, input int path, input bit ecn,
                                           input bit loss, input bit rtt_valid, input logic [15:0] rtt);
    longint key;
    bit     miss;
    ack_valid = 1'b1;
    ack_set = SET_BITS'(set);
    ack_tag = tag;
    ack_path = 3'(path);
    ack_ecn = ecn;
    ack_loss = loss;
    ack_rtt_valid = rtt_valid;
    ack_rtt = rtt;
    key = dest_key(set, tag);
    miss = !known.exists(key);
    table_access(set, tag, miss);
    touch(key);
    records[key * PATHS + path] = record_update(records[key * PATHS + path], ecn, loss, rtt_valid, rtt);
    if (miss) status_expected[ST_ACK_MISS] = 1'b1;
    if (loss) status_expected[ST_LOSS] = 1'b1;
    if (ecn) status_expected[ST_ECN] = 1'b1;
    if (!rtt_valid) status_expected[ST_RTT_DROP] = 1'b1;
    acks_sent++;
  endfunction

  function automatic void drive_ack(input int set, input tag_t tag, input int path, input bit ecn,
                                    input bit loss, input logic [15:0] rtt);
    drive_ack_sample(set, tag, path, ecn, loss, 1'b1, rtt);
  endfunction

  // The flowlet rule on true (unwrapped) ages
  function automatic void drive_lookup(input int set, input tag_t tag, input logic [19:0] flow,
                                       input string label);
    longint      key;
    logic [7:0]  word;
    logic [31:0] path_records [PATHS];
    longint      age [2];
    int          best;
    int          match;
    int          victim;
    int          path;
    bit          new_destination;
    bit          new_flowlet;
    config_t     current;

    key = dest_key(set, tag);
    new_destination = !known.exists(key);
    table_access(set, tag, new_destination);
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
      if (match >= 0) victim = match;
      else if (!entry_valid[word][0]) victim = 0;
      else if (!entry_valid[word][1]) victim = 1;
      else if (age[0] > longint'(current.gap)) victim = 0;
      else if (age[1] > longint'(current.gap)) victim = 1;
      else victim = (age[1] > age[0]) ? 1 : 0;
      entry_valid[word][victim] = 1'b1;
      entry_partial[word][victim] = flow[19:8];
      entry_last[word][victim] = true_tick;
      entry_path[word][victim] = 3'(best);
    end

    if (new_destination) status_expected[ST_LKP_MISS] = 1'b1;
    if (new_flowlet) status_expected[ST_NEW_FLOWLET] = 1'b1;
    if (SATURATION_BIT && !new_destination && path_records[path][9:0] == 10'h3FF) status_expected[15] = 1'b1;
    expected_data.push_back(pack_response(12'(next_id), 3'(path), new_destination, new_flowlet, path_records[path][9:3]));
    expected_seq.push_back(8'(lookups_sent));
    expected_label.push_back(label);
    lkp_valid = 1'b1;
    lkp_set = SET_BITS'(set);
    lkp_tag = tag;
    lkp_flow = flow;
    lkp_id = 12'(next_id);
    lkp_tick = true_tick[15:0];
    lkp_seq = 8'(lookups_sent);
    next_id = (next_id + 1) % 4096;
    lookups_sent++;
  endfunction

  task automatic wait_ack_room();
    while (acks_sent - ack_credits >= QUEUE_DEPTH) step();
  endtask

  task automatic wait_lookup_room();
    while (lookups_sent - lkp_credits >= QUEUE_DEPTH) step();
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    while (expected_data.size() != 0 && waited < RESPONSE_TIMEOUT) begin
      step();
      waited++;
    end
    if (expected_data.size() != 0) begin
      fail($sformatf("%s: no response", expected_label[0]));
      expected_data.delete();
      expected_seq.delete();
      expected_label.delete();
    end
  endtask

  // Nothing waits, nothing is under way and every credit is home
  task automatic wait_idle();
    wait_responses();
    while (acks_sent != ack_credits || lookups_sent != lkp_credits || credits_owed != 0) step();
    repeat (8) step();
  endtask

  task automatic send_ack(input int set, input tag_t tag, input int path, input bit ecn);
    step();
    drive_ack(set, tag, path, ecn, 1'b0, 16'd400);
    repeat (12) step();
  endtask

  // One lookup on its own, driven in the current cycle
  task automatic lookup(input int set, input tag_t tag, input logic [19:0] flow, input string label,
                        output longint seen_tick);
    string kind;
    seen_tick = true_tick;
    drive_lookup(set, tag, flow, label);
    kind = expected_data[expected_data.size() - 1][16] ? "new flowlet" : "live flowlet";
    wait_responses();
    $display("NOTE %s: %s", label, kind);
  endtask

  // Saturated from the first slot after ready. A scrub comes due every 64
  // slots and takes a slot once it has waited for 64, so in a bank that is
  // never idle the slots numbered 128, 256 and 384 from the first one carry
  // no request, and every other slot does.
  localparam int SATURATION_SLOTS = 400;
  localparam int SATURATION_SET = 50;
  localparam tag_t SATURATION_TAG = tag_t'(23'h2A_5A5A);

  function automatic string slot_list(input int slots [$]);
    string text;
    text = "";
    foreach (slots[i]) text = {text, $sformatf(" %0d", slots[i])};
    return text;
  endfunction

  task automatic saturate_from_ready();
    longint first_slot_cycle;
    longint slot;
    longint previous;
    int     skipped [$];
    int     expected [$];

    ack_credit_cycles.delete();
    while (cycle_count < ready_cycle + 2 * SATURATION_SLOTS) begin
      if (acks_sent - ack_credits < QUEUE_DEPTH) drive_ack(SATURATION_SET, SATURATION_TAG, random_below(PATHS), 1'b0, 1'b0, 16'd800);
      step();
    end
    wait_idle();

    // A credit seen in cycle c comes from an issue in the read cycle c - 1
    read_parity = int'((ack_credit_cycles[0] - 1) % 2);
    first_slot_cycle = (ready_cycle % 2 == read_parity) ? ready_cycle : ready_cycle + 1;
    previous = -1;
    foreach (ack_credit_cycles[i]) begin
      if ((ack_credit_cycles[i] - 1) % 2 != read_parity) fail("saturation: an acknowledgment issued in a write cycle");
      slot = (ack_credit_cycles[i] - 1 - first_slot_cycle) / 2;
      if (previous >= 0) for (longint s = previous + 1; s < slot; s++) skipped.push_back(int'(s));
      previous = slot;
    end
    for (int s = 128; s < previous; s += 128) expected.push_back(s);
    if (previous < 3 * 128) fail($sformatf("bench: saturation ended at slot %0d", previous));
    if (skipped != expected) begin
      fail($sformatf("saturated bank skipped slots%s, expected%s", slot_list(skipped), slot_list(expected)));
    end else begin
      $display("NOTE saturated from ready to slot %0d, the scrub took slots%s", previous, slot_list(skipped));
    end
  endtask

  // An acknowledgment right behind a lookup issues in the next slot, because
  // only lookups wait for a flowlet write. The lookup port still holds the
  // first lookup's flow then. A second lookup of the same word waits until
  // the first one's write has landed, four slots after it issued (five with
  // four scorers).
  task automatic ack_behind_lookup(input int set, input tag_t tag);
    logic [19:0] flow;
    wait_idle();
    ack_credit_cycles.delete();
    lkp_credit_cycles.delete();
    while ((cycle_count + 1) % 2 != read_parity) step();
    flow = random_flow();
    drive_lookup(set, tag, flow, "lookup ahead of an acknowledgment");
    step();
    step();
    drive_ack(set, tag, 3, 1'b1, 1'b0, 16'd640);
    step();
    flow[19:8] = ~flow[19:8];
    drive_lookup(set, tag, flow, "lookup of the word just written");
    wait_idle();
    if (lkp_credit_cycles.size() != 2 || ack_credit_cycles.size() != 1) begin
      fail("bench: credits missing after an acknowledgment behind a lookup");
    end else begin
      if (ack_credit_cycles[0] != lkp_credit_cycles[0] + 2)
        fail($sformatf("acknowledgment behind a lookup issued %0d cycles after it, not 2",
                       ack_credit_cycles[0] - lkp_credit_cycles[0]));
      if (lkp_credit_cycles[1] != lkp_credit_cycles[0] + REREAD_CYCLES)
        fail($sformatf("lookup of a word being written issued %0d cycles after the writer, not %0d",
                       lkp_credit_cycles[1] - lkp_credit_cycles[0], REREAD_CYCLES));
    end
  endtask

  // Acknowledgments need no response credit. With all six response credits
  // out (the responses are taken, but no credit goes back), eight
  // acknowledgments still issue one per slot.
  task automatic acks_without_credits(input int set, input tag_t tag);
    longint start;
    int     first_credit;
    int     sent;
    wait_idle();
    hold_credits = 1'b1;
    for (int i = 0; i < RSP_CREDITS; i++) begin
      wait_lookup_room();
      drive_lookup(set, tag, random_flow(), "lookup holding a response credit");
      step();
    end
    wait_responses();
    repeat (4) step();
    first_credit = ack_credits;
    start = cycle_count;
    sent = 0;
    while (ack_credits - first_credit < 8 && cycle_count < start + 40) begin
      if (sent < 8 && acks_sent - ack_credits < QUEUE_DEPTH) begin
        drive_ack(set, tag, sent, sent % 2 == 0, sent % 3 == 0, 16'(300 + 50 * sent));
        sent++;
      end
      step();
    end
    if (ack_credits - first_credit != 8)
      fail($sformatf("%0d of 8 acknowledgments issued while the response credits were out", ack_credits - first_credit));
    hold_credits = 1'b0;
    wait_idle();
  endtask

  // Lookups of different flowlet words issue one per slot while the
  // response credits come back at once, whatever the number of scorers. The
  // words (100 to 169 in steps of 3) hold no flow of a later case.
  localparam int RATE_LOOKUPS = 24;

  task automatic lookup_rate(input int set, input tag_t tag);
    longint slots;
    wait_idle();
    lkp_credit_cycles.delete();
    for (int i = 0; i < RATE_LOOKUPS; i++) begin
      wait_lookup_room();
      drive_lookup(set, tag, {12'hD00 + 12'(i), 8'(100 + 3 * i)}, "lookup at the full rate");
      step();
    end
    wait_idle();
    if (lkp_credit_cycles.size() != RATE_LOOKUPS) begin
      fail("bench: lookup credits missing at the full rate");
    end else begin
      slots = (lkp_credit_cycles[RATE_LOOKUPS - 1] - lkp_credit_cycles[0]) / 2 + 1;
      if (slots != RATE_LOOKUPS) fail($sformatf("%0d lookups took %0d slots, not one each", RATE_LOOKUPS, slots));
      else $display("NOTE %0d lookups of different words issued in %0d slots", RATE_LOOKUPS, slots);
    end
  endtask

  // A flow is set on path 0 of a new destination, and then 90 marks on that
  // path take its ECN fraction to the 1023 limit from the 74th on. The flow's
  // next lookup is live, so its response shows the saturated record.
  task automatic ecn_saturation(input int set, input tag_t tag);
    logic [19:0] flow;
    longint      seen;
    wait_idle();
    flow = random_flow();
    lookup(set, tag, flow, "flow set on path 0", seen);
    for (int i = 0; i < 90; i++) begin
      wait_ack_room();
      drive_ack(set, tag, 0, 1'b1, 1'b0, 16'(200 + random_below(400)));
      step();
    end
    wait_idle();
    lookup(set, tag, flow, "live flow on a path whose ECN fraction is saturated", seen);
    if (records[dest_key(set, tag) * PATHS][9:0] != 10'd1023) fail("bench: ECN fraction not saturated");
  endtask

  // Near ties under random weights. Five acknowledgments give every path a
  // random ECN fraction and loss history. Before each lookup one more per
  // path sets its smoothed RTT so that the eight scores fall within eight RTT
  // weights above a common target, in a random order, so a wrong bit in any
  // score moves the choice. The RTT weight is small in the first sets, for
  // tight ties, and large in the last, where the scores reach their top bits.
  localparam int TIE_DESTS = 4;
  localparam int TIE_ROUNDS = 8;

  task automatic score_ties();
    tag_t        tags [TIE_DESTS];
    int          sets [TIE_DESTS];
    int          mark_pct [TIE_DESTS][PATHS];
    logic [31:0] record;
    longint      base [PATHS];
    longint      target;
    longint      highest;
    longint      step_size;
    int          ecn;
    int          srtt;
    bit          marks [TIE_DESTS][PATHS];
    bit          losses [TIE_DESTS][PATHS];
    logic [15:0] samples [TIE_DESTS][PATHS];
    config_t     weights;

    for (int weight_set = 0; weight_set < 3; weight_set++) begin
      wait_idle();
      cfg_weight_ecn = 8'(random32());
      cfg_weight_rtt = 8'(1 + random_below(weight_set == 0 ? 7 : (weight_set == 1 ? 31 : 255)));
      cfg_weight_loss = 8'(random32());
      repeat (4) step();
      weights = settings();
      for (int d = 0; d < TIE_DESTS; d++) begin
        sets[d] = 16 + 4 * weight_set + d;
        tags[d] = tag_t'(random32());
        for (int p = 0; p < PATHS; p++) mark_pct[d][p] = random_below(101);
      end

      for (int round = 0; round < 5; round++) begin
        for (int p = 0; p < PATHS; p++) begin
          for (int d = 0; d < TIE_DESTS; d++) begin
            wait_ack_room();
            drive_ack(sets[d], tags[d], p, chance(mark_pct[d][p]), chance(50),
                      weight_set == 2 ? 16'hFFFF - 16'(random_below(4096)) : 16'(random32()));
            step();
          end
        end
      end

      for (int round = 0; round < TIE_ROUNDS; round++) begin
        for (int d = 0; d < TIE_DESTS; d++) begin
          highest = 0;
          for (int p = 0; p < PATHS; p++) begin
            record = records[dest_key(sets[d], tags[d]) * PATHS + p];
            marks[d][p] = chance(mark_pct[d][p]);
            losses[d][p] = chance(50);
            ecn = int'(record[9:0]) - (int'(record[9:0]) >> 4) + (marks[d][p] ? 64 : 0);
            if (ecn > 1023) ecn = 1023;
            srtt = int'(record[25:10]) - (int'(record[25:10]) >> 3);
            base[p] = longint'(weights.weight_ecn) * ecn + longint'(weights.weight_rtt) * srtt
                    + longint'(weights.weight_loss) * $countones({record[30:26], losses[d][p]});
            if (base[p] > highest) highest = base[p];
          end
          target = highest + longint'(weights.weight_rtt) * random_below(1024);
          for (int p = 0; p < PATHS; p++) begin
            step_size = (target + random_below(8 * int'(weights.weight_rtt)) - base[p] + weights.weight_rtt - 1)
                      / weights.weight_rtt;
            if (step_size > 8191) step_size = 8191;
            samples[d][p] = 16'(8 * step_size + random_below(8));
          end
        end
        for (int p = 0; p < PATHS; p++) begin
          for (int d = 0; d < TIE_DESTS; d++) begin
            wait_ack_room();
            drive_ack(sets[d], tags[d], p, marks[d][p], losses[d][p], samples[d][p]);
            step();
          end
        end
        for (int d = 0; d < TIE_DESTS; d++) begin
          wait_lookup_room();
          drive_lookup(sets[d], tags[d], random_flow(), $sformatf("near tie, weights %0d %0d %0d", weights.weight_ecn,
                       weights.weight_rtt, weights.weight_loss));
          step();
        end
        wait_responses();
      end
    end

    wait_idle();
    cfg_weight_ecn = CONFIG_RESET.weight_ecn;
    cfg_weight_rtt = CONFIG_RESET.weight_rtt;
    cfg_weight_loss = CONFIG_RESET.weight_loss;
    repeat (4) step();
    $display("NOTE near ties checked in %0d lookups", 3 * TIE_ROUNDS * TIE_DESTS);
  endtask

  // Flows of the phases below cycle through every flowlet word
  int next_word = 0;

  function automatic logic [19:0] fresh_flow();
    next_word = (next_word + 37) % FLOWLET_WORDS;
    return {12'(random32()), 8'(next_word)};
  endfunction

  // A status read after 32 idle cycles returns every event not yet returned
  task automatic read_status(input string label);
    logic [15:0] word;
    longint      valid_cycle;
    wait_idle();
    repeat (32) step();
    stat_read = 1'b1;
    valid_cycle = -1;
    word = '0;
    for (int i = 0; i < 6; i++) begin
      step();
      stat_read = 1'b0;
      if (stat_valid) begin
        if (valid_cycle >= 0) fail($sformatf("%s: stat_valid high for more than one cycle", label));
        valid_cycle = cycle_count;
        word = stat_word;
      end
    end
    checks++;
    if (valid_cycle < 0) fail($sformatf("%s: no stat_valid after the read strobe", label));
    else if (word != status_expected) fail($sformatf("%s: status 0x%04h, expected 0x%04h", label, word, status_expected));
    status_expected = '0;
  endtask

  // Core reset, in the current cycle, whatever is under way. Every waiting
  // or unanswered operation is dropped, and the time base starts again at
  // the release.
  longint      reset_asserted;
  longint      reset_released;
  bit          reset_ready_fell;

  task automatic reset_bank(input int hold);
    hold_reset(hold);
    wait_clear();
  endtask

  task automatic hold_reset(input int hold);
    rst_n = 1'b0;
    reset_asserted = cycle_count;
    stat_read = 1'b0;
    hold_credits = 1'b0;
    credits_owed = 0;
    expected_data.delete();
    expected_seq.delete();
    expected_label.delete();
    known.delete();
    records.delete();
    foreach (entry_valid[w, e]) entry_valid[w][e] = 1'b0;
    foreach (way_valid[s, w]) way_valid[s][w] = 1'b0;
    status_expected = '0;
    reset_ready_fell = 1'b0;
    repeat (hold) begin
      step();
      if (!ready) reset_ready_fell = 1'b1;
    end
    ack_credits = acks_sent;
    lkp_credits = lookups_sent;
    ack_credit_cycles.delete();
    lkp_credit_cycles.delete();
    rst_n = 1'b1;
    true_tick = 0;
    tick_phase = 0;
    tick = '0;
    reset_released = cycle_count;
  endtask

  task automatic wait_clear();
    while (!reset_ready_fell && cycle_count < reset_asserted + 4) begin
      step();
      if (!ready) reset_ready_fell = 1'b1;
    end
    if (!reset_ready_fell) fail("ready still high four cycles after the reset");
    ready_cycle = -1;
    while (!ready) begin
      step();
      if (cycle_count > reset_released + 600) begin
        fail("ready did not rise within 600 cycles of the release");
        break;
      end
    end
    if (ack_credits != acks_sent || lkp_credits != lookups_sent) fail("credits returned during clearing");
  endtask

  // Every path marked the same number of times, so that one unmarked
  // acknowledgment makes its path the best and shows its ECN level
  task automatic heat(input int set, input tag_t tag);
    for (int mark = 0; mark < 4; mark++) begin
      for (int p = 0; p < PATHS; p++) begin
        wait_ack_room();
        drive_ack(set, tag, p, 1'b1, 1'b0, 16'd3200);
        step();
      end
    end
  endtask

  task automatic keep_heated(input int set, input tag_t tag);
    longint key;
    key = dest_key(set, tag);
    if (!known.exists(key) || records[key * PATHS][9:0] < 10'd100) heat(set, tag);
  endtask

  task automatic probe(input int set, input tag_t tag, input string label);
    wait_lookup_room();
    drive_lookup(set, tag, fresh_flow(), label);
    step();
  endtask

  // Resets in mid-traffic. Before each one the set's destination has path 0
  // marked and four flows live on path 1, and a burst fills both queues and
  // the pipeline. After it the bank must start from an empty table and empty
  // flowlet words. Round r resets after 6 + r cycles of the burst, for 1 to 3
  // cycles, and drives an operation in every cycle from r / 2 to 3 after
  // ready, an acknowledgment first in the even rounds and a lookup first in
  // the odd ones.
  localparam int RESET_SET = 61;
  localparam tag_t RESET_TAG = tag_t'(23'h5A_0F0F);

  task automatic resets_in_traffic();
    logic [19:0] flows [4];
    int          offset;
    bit          lookup_first;
    bit          is_lookup;

    foreach (flows[f]) flows[f] = {12'h6A0 + 12'(f), 8'(16 * f + 3)};
    for (int round = 0; round < 8; round++) begin
      offset = round / 2;
      lookup_first = round % 2 == 1;
      wait_idle();
      for (int mark = 0; mark < 3; mark++) begin
        wait_ack_room();
        drive_ack(RESET_SET, RESET_TAG, 0, 1'b1, 1'b1, 16'd2400);
        step();
      end
      foreach (flows[f]) begin
        wait_lookup_room();
        drive_lookup(RESET_SET, RESET_TAG, flows[f], "flow set before a reset");
        step();
      end
      wait_idle();
      for (int c = 0; c < 6 + round; c++) begin
        if (acks_sent - ack_credits < QUEUE_DEPTH)
          drive_ack(RESET_SET, RESET_TAG, random_below(PATHS), 1'b1, chance(50), 16'(random32()));
        if (lookups_sent - lkp_credits < QUEUE_DEPTH)
          drive_lookup(RESET_SET, RESET_TAG, flows[c % 4], "lookup cut off by a reset");
        step();
      end
      reset_bank(1 + round % 3);

      repeat (offset) step();
      for (int k = offset; k < 4; k++) begin
        is_lookup = lookup_first ^ ((k - offset) % 2 == 1);
        if (is_lookup) begin
          drive_lookup(RESET_SET, RESET_TAG, flows[k], $sformatf("lookup %0d cycles after clearing", k));
          if (k == offset && expected_data[0][16:15] != 2'b11) fail("bench: first lookup after a reset not predicted new");
        end else begin
          drive_ack(RESET_SET, RESET_TAG, k == offset ? 0 : k, 1'b1, 1'b1, 16'd400);
        end
        step();
      end
      wait_idle();

      // Path 0 ends one RTT step below the others if its first record after
      // the reset was right
      for (int p = 1; p < PATHS; p++) begin
        wait_ack_room();
        drive_ack(RESET_SET, RESET_TAG, p, 1'b1, 1'b1, 16'd408);
        step();
      end
      foreach (flows[f]) begin
        wait_lookup_room();
        drive_lookup(RESET_SET, RESET_TAG, flows[f], "flow after a reset");
        step();
      end
      probe(RESET_SET, RESET_TAG, "new flow after a reset");
      read_status($sformatf("status after reset round %0d", round));
    end
    $display("NOTE 8 resets in mid-traffic, operations from 0 to 3 cycles after clearing");
  endtask

  // Two operations on one set, one to three slots apart, or in one cycle
  // when they come from both streams. Ways 0 to 2 hold heated destinations,
  // whose unmarked acknowledgments move the best path, and the misses
  // compete for the rest. Each pair is followed by a lookup of every
  // destination it touched.
  typedef struct packed {
    logic        is_lookup;
    tag_t        tag;
    logic [2:0]  path;
    logic        mark;
  } set_op_t;

  function automatic set_op_t ack_op(input tag_t tag, input int path, input bit mark);
    return '{is_lookup: 1'b0, tag: tag, path: 3'(path), mark: mark};
  endfunction

  function automatic set_op_t lookup_op(input tag_t tag);
    return '{is_lookup: 1'b1, tag: tag, path: 3'd0, mark: 1'b0};
  endfunction

  function automatic void drive_set_op(input int set, input set_op_t op, input string label);
    if (op.is_lookup) drive_lookup(set, op.tag, fresh_flow(), label);
    else drive_ack(set, op.tag, int'(op.path), op.mark, 1'b0, op.mark ? 16'd1600 : 16'd0);
  endfunction

  function automatic longint issue_cycle(input bit is_lookup, input int index);
    if (is_lookup) return (lkp_credit_cycles.size() > index) ? lkp_credit_cycles[index] : -100;
    return (ack_credit_cycles.size() > index) ? ack_credit_cycles[index] : -100;
  endfunction

  task automatic op_pair(input int set, input set_op_t first, input set_op_t second, input int slots,
                         input string label);
    longint first_issue;
    longint second_issue;
    int     expected_gap;
    wait_idle();
    ack_credit_cycles.delete();
    lkp_credit_cycles.delete();
    if (slots == 0 && first.is_lookup != second.is_lookup) begin
      lkp_first = first.is_lookup;
      drive_set_op(set, first, label);
      drive_set_op(set, second, label);
      step();
      lkp_first = 1'b0;
    end else begin
      drive_set_op(set, first, label);
      repeat ((slots == 0) ? 1 : 2 * slots) step();
      drive_set_op(set, second, label);
      step();
    end
    wait_idle();

    first_issue = issue_cycle(first.is_lookup, 0);
    second_issue = issue_cycle(second.is_lookup, first.is_lookup == second.is_lookup ? 1 : 0);
    expected_gap = 2 * ((slots == 0) ? 1 : slots);
    if (second_issue - first_issue != expected_gap)
      fail($sformatf("%s: issued %0d cycles apart, not %0d", label, second_issue - first_issue, expected_gap));

    probe(set, first.tag, {label, ", first destination"});
    if (second.tag != first.tag) probe(set, second.tag, {label, ", second destination"});
    wait_responses();
  endtask

  localparam int CONFLICT_SET = 37;

  task automatic set_conflicts();
    tag_t        heated [3];
    tag_t        missing [4];
    string       spacing;
    int          path;

    foreach (heated[i]) heated[i] = tag_t'(23'h10_0000 + 23'(4099 * i));
    for (int slots = 0; slots <= 3; slots++) begin
      spacing = (slots == 0) ? "back to back" : (slots == 1) ? "one slot apart" : $sformatf("%0d slots apart", slots);
      foreach (missing[i]) missing[i] = tag_t'(23'h20_0000 + 23'(16 * slots + i));

      keep_heated(CONFLICT_SET, heated[0]);
      path = random_below(PATHS);
      op_pair(CONFLICT_SET, ack_op(heated[0], path, 1'b0), ack_op(heated[0], path, 1'b0), slots,
              {"two acknowledgments to one record, ", spacing});
      keep_heated(CONFLICT_SET, heated[1]);
      op_pair(CONFLICT_SET, ack_op(heated[1], random_below(PATHS), 1'b0), lookup_op(heated[1]), slots,
              {"acknowledgment then lookup, ", spacing});
      keep_heated(CONFLICT_SET, heated[2]);
      op_pair(CONFLICT_SET, lookup_op(heated[2]), ack_op(heated[2], random_below(PATHS), 1'b0), slots,
              {"lookup then acknowledgment, ", spacing});
      keep_heated(CONFLICT_SET, heated[0]);
      keep_heated(CONFLICT_SET, heated[1]);
      op_pair(CONFLICT_SET, ack_op(heated[0], random_below(PATHS), 1'b0), ack_op(heated[1], random_below(PATHS), 1'b0),
              slots, {"acknowledgments to two ways, ", spacing});
      op_pair(CONFLICT_SET, lookup_op(missing[0]), ack_op(missing[0], 0, 1'b1), slots,
              {"lookup miss then acknowledgment hit, ", spacing});
      op_pair(CONFLICT_SET, ack_op(missing[1], 0, 1'b1), lookup_op(missing[1]), slots,
              {"acknowledgment miss then lookup hit, ", spacing});
      op_pair(CONFLICT_SET, lookup_op(missing[2]), lookup_op(missing[3]), slots, {"two misses, ", spacing});
    end
    $display("NOTE 28 operation pairs on one set checked");
  endtask

  // Lookups of one word right behind each other wait for the earlier write,
  // at the reset gap of 16 ticks
  task automatic same_word_pair(input int set, input tag_t tag, input logic [19:0] first,
                                input logic [19:0] second, input string label);
    wait_idle();
    lkp_credit_cycles.delete();
    drive_lookup(set, tag, first, label);
    step();
    drive_lookup(set, tag, second, label);
    step();
    wait_idle();
    if (lkp_credit_cycles.size() != 2) fail($sformatf("bench: %s: lookup credits missing", label));
    else if (lkp_credit_cycles[1] - lkp_credit_cycles[0] != REREAD_CYCLES)
      fail($sformatf("%s: the second lookup issued %0d cycles after the first, not %0d", label,
                     lkp_credit_cycles[1] - lkp_credit_cycles[0], REREAD_CYCLES));
  endtask

  localparam int FLOWLET_SET = 38;
  localparam tag_t FLOWLET_TAG = tag_t'(23'h31_4159);

  task automatic flowlet_back_to_back();
    logic [19:0] flows [4];
    logic [7:0]  word;
    heat(FLOWLET_SET, FLOWLET_TAG);
    for (int round = 0; round < 4; round++) begin
      word = 8'(61 + 50 * round);
      foreach (flows[f]) flows[f] = {12'h100 * 12'(f + 1) + 12'(round), word};
      same_word_pair(FLOWLET_SET, FLOWLET_TAG, flows[0], flows[0], "one flow behind itself");
      same_word_pair(FLOWLET_SET, FLOWLET_TAG, flows[1], flows[0], "second flow of the word, then the first");

      // Another best path, and every entry past the gap
      wait_ack_room();
      drive_ack(FLOWLET_SET, FLOWLET_TAG, random_below(PATHS), 1'b0, 1'b0, 16'd0);
      step();
      run_to_tick(true_tick + 17);
      same_word_pair(FLOWLET_SET, FLOWLET_TAG, flows[0], flows[0], "expired flow behind itself");
      run_to_tick(true_tick + 17);
      same_word_pair(FLOWLET_SET, FLOWLET_TAG, flows[2], flows[3], "two new flows on a word of expired entries");
      same_word_pair(FLOWLET_SET, FLOWLET_TAG, flows[3], flows[2], "the two new flows again");
      same_word_pair(FLOWLET_SET, FLOWLET_TAG, flows[1], flows[0], "two flows whose entries were taken");
    end
    $display("NOTE flowlet words read right behind their writes in 24 pairs");
  endtask

  // Operations after idle stretches, each on another row, way or set than
  // the one before. The gaps of 700 and 2500 cycles hold scrubs too, and
  // the flows stay live at the largest gap.
  localparam int IDLE_SET_A = 26;
  localparam int IDLE_SET_B = 27;

  task automatic idle_gaps();
    tag_t        tag_a;
    tag_t        tag_b;
    tag_t        tag_c;
    logic [19:0] flow_b;
    logic [19:0] flow_c;
    int          gaps [4];

    gaps = '{40, 100, 700, 2500};
    tag_a = tag_t'(23'h0A_AAAA);
    tag_b = tag_t'(23'h0B_BBBB);
    tag_c = tag_t'(23'h0C_CCCC);
    wait_idle();
    cfg_gap = GAP_LIMIT;
    repeat (4) step();
    heat(IDLE_SET_A, tag_a);
    heat(IDLE_SET_B, tag_b);
    heat(IDLE_SET_A, tag_c);
    flow_b = fresh_flow();
    flow_c = fresh_flow();
    probe(IDLE_SET_B, tag_b, "flow to return after idle");
    wait_ack_room();
    drive_ack(IDLE_SET_A, tag_c, 5, 1'b0, 1'b0, 16'd0);
    step();
    wait_lookup_room();
    drive_lookup(IDLE_SET_B, tag_b, flow_b, "flow set on another set");
    step();
    wait_lookup_room();
    drive_lookup(IDLE_SET_A, tag_c, flow_c, "flow set on another way");
    step();
    read_status("status before the idle gaps");

    foreach (gaps[g]) begin
      drive_ack_sample(IDLE_SET_A, tag_a, random_below(PATHS), 1'b0, g % 2 == 1, g != 2, 16'd0);
      step();
      repeat (gaps[g]) step();
      drive_lookup(IDLE_SET_B, tag_b, fresh_flow(), $sformatf("new flow on another set after %0d idle cycles", gaps[g]));
      step();
      repeat (gaps[g]) step();
      drive_lookup(IDLE_SET_A, tag_c, flow_c, $sformatf("live flow on another way after %0d idle cycles", gaps[g]));
      step();
      repeat (gaps[g]) step();
      drive_ack(IDLE_SET_A, tag_c, random_below(PATHS), 1'b0, 1'b0, 16'd0);
      step();
      repeat (gaps[g]) step();
      drive_lookup(IDLE_SET_A, tag_a, fresh_flow(), $sformatf("new flow on the other way after %0d idle cycles", gaps[g]));
      step();
      repeat (gaps[g]) step();
      drive_lookup(IDLE_SET_B, tag_b, flow_b, $sformatf("live flow on another set after %0d idle cycles", gaps[g]));
      step();
      read_status($sformatf("status after gaps of %0d cycles", gaps[g]));
      repeat (gaps[g]) step();
      read_status($sformatf("second status read after %0d idle cycles", gaps[g]));
    end
    cfg_gap = 16'd16;
    repeat (4) step();
    $display("NOTE operations and status reads after idle gaps of 40 to 2500 cycles");
  endtask

  // Both queues kept full, with arrivals from both streams in one cycle in
  // either order, so that every queue entry is written and read many times.
  // An entry freed by an issue is filled again in the next cycle, so a full
  // queue holds at least three operations in every cycle.
  // Then the response credits are held: exactly six lookups issue, and the
  // full queues stall behind the seventh until the credits come back.
  localparam tag_t QUEUE_TAGS [4] = '{tag_t'(23'h01_1111), tag_t'(23'h02_2222), tag_t'(23'h03_3333), tag_t'(23'h04_4444)};

  function automatic void queue_op(input bit is_lookup, input logic [19:0] flows [6]);
    int dest;
    dest = random_below(4);
    if (is_lookup)
      drive_lookup(20 + dest / 2, QUEUE_TAGS[dest], chance(30) ? flows[random_below(6)] : fresh_flow(), "lookup in full queues");
    else
      drive_ack(20 + dest / 2, QUEUE_TAGS[dest], random_below(PATHS), chance(40), chance(20), 16'(random32()));
  endfunction

  task automatic fill_queues(input int cycles, input logic [19:0] flows [6], inout int full_cycles, inout bit order [$]);
    longint start;
    bit     ack_room;
    bit     lookup_room;
    start = cycle_count;
    while (cycle_count < start + cycles) begin
      ack_room = acks_sent - ack_credits < QUEUE_DEPTH;
      lookup_room = lookups_sent - lkp_credits < QUEUE_DEPTH;
      if (ack_room && lookup_room) begin
        lkp_first = chance(50);
        queue_op(lkp_first, flows);
        queue_op(!lkp_first, flows);
        order.push_back(lkp_first);
        order.push_back(!lkp_first);
      end else if (ack_room) begin
        queue_op(1'b0, flows);
        order.push_back(1'b0);
      end else if (lookup_room) begin
        queue_op(1'b1, flows);
        order.push_back(1'b1);
      end
      step();
      lkp_first = 1'b0;
      if (ack_credits > acks_sent || lkp_credits > lookups_sent) fail("more credits than operations");
      if (acks_sent - ack_credits >= QUEUE_DEPTH - 1 && lookups_sent - lkp_credits >= QUEUE_DEPTH - 1) full_cycles++;
    end
  endtask

  task automatic full_queues();
    logic [19:0] flows [6];
    bit          order [$];
    int          full_cycles;
    int          first_checks;
    int          first_acks;
    int          first_lookups;
    int          lookups_ahead;
    int          acks_ahead;

    foreach (flows[f]) flows[f] = fresh_flow();
    wait_idle();
    full_cycles = 0;
    fill_queues(240, flows, full_cycles, order);
    wait_idle();
    if (full_cycles < 230) fail($sformatf("bench: both queues full in only %0d of 240 cycles", full_cycles));

    hold_credits = 1'b1;
    order.delete();
    first_checks = checks;
    first_acks = ack_credits;
    first_lookups = lkp_credits;
    full_cycles = 0;
    fill_queues(160, flows, full_cycles, order);
    lookups_ahead = 0;
    acks_ahead = 0;
    foreach (order[i]) begin
      if (order[i]) lookups_ahead++;
      if (lookups_ahead > RSP_CREDITS) break;
      if (!order[i]) acks_ahead++;
    end
    for (int wait_round = 0; wait_round < 2; wait_round++) begin
      if (lkp_credits - first_lookups != RSP_CREDITS || checks - first_checks != RSP_CREDITS)
        fail($sformatf("%0d lookups issued and %0d answered with the response credits out, not %0d",
                       lkp_credits - first_lookups, checks - first_checks, RSP_CREDITS));
      if (ack_credits - first_acks != acks_ahead)
        fail($sformatf("%0d acknowledgments issued ahead of the seventh lookup, not %0d", ack_credits - first_acks,
                       acks_ahead));
      repeat (400) step();
    end
    if (full_cycles < 150) fail($sformatf("bench: both queues full in only %0d of 160 cycles", full_cycles));
    hold_credits = 1'b0;
    wait_idle();
    $display("NOTE full queues drained, %0d acknowledgments ahead of the stalled lookup", acks_ahead);
  endtask

  // Every word gets an old entry (past the scrub's age) and a young one,
  // the young one in entry 0 of odd words and entry 1 of even words, on a
  // path that changes from word to word. A whole scrub pass then runs in an
  // idle bank, so that each word's scrub comes between its lookups and must
  // keep the young entry's path. Each word is then looked up back to back:
  // the young flow live on its path, then the old flow past the gap.
  localparam int SCRUB_PASS_CYCLES = 34304;

  function automatic logic [19:0] young_flow(input int word);
    return {12'h5C3, 8'(word)};
  endfunction

  function automatic logic [19:0] old_flow(input int word);
    return {12'h3A5, 8'(word)};
  endfunction

  task automatic scrub_between_lookups();
    tag_t        tags [PATHS];
    int          live_count;

    wait_idle();
    cfg_gap = GAP_LIMIT;
    repeat (4) step();
    for (int p = 0; p < PATHS; p++) begin
      tags[p] = tag_t'(23'h40_0000 + 23'(p * 257));
      for (int q = 0; q < PATHS; q++) begin
        if (q == p) continue;
        wait_ack_room();
        drive_ack(8 + p, tags[p], q, 1'b1, 1'b0, 16'd800);
        step();
      end
    end

    for (int w = 1; w < FLOWLET_WORDS; w += 2) begin
      wait_lookup_room();
      drive_lookup(8 + w % 8, tags[w % 8], young_flow(w), "flow to be renewed");
      step();
    end
    for (int w = 0; w < FLOWLET_WORDS; w++) begin
      wait_lookup_room();
      drive_lookup(8 + (w + 3) % 8, tags[(w + 3) % 8], old_flow(w), "flow to grow old");
      step();
    end
    wait_idle();
    advance_to_tick(true_tick + SCRUB_AGE + 1000);
    for (int w = 0; w < FLOWLET_WORDS; w++) begin
      wait_lookup_room();
      drive_lookup(8 + w % 8, tags[w % 8], young_flow(w), "young flow");
      step();
    end
    wait_idle();

    repeat (SCRUB_PASS_CYCLES) step();
    live_count = 0;
    for (int w = 0; w < FLOWLET_WORDS; w++) begin
      wait_lookup_room();
      drive_lookup(8 + w % 8, tags[w % 8], young_flow(w), "young flow after a scrub pass");
      if (!expected_data[expected_data.size() - 1][16]) live_count++;
      step();
      wait_lookup_room();
      drive_lookup(8 + (w + 3) % 8, tags[(w + 3) % 8], old_flow(w), "old flow after a scrub pass");
      step();
    end
    wait_idle();
    if (live_count != FLOWLET_WORDS) fail($sformatf("bench: %0d young flows predicted live", live_count));
    cfg_gap = 16'd16;
    repeat (4) step();
    $display("NOTE young and old entries of every word across a scrub pass");
  endtask

  // Rising edges of each gated clock of the bank. A counter is bound into
  // every clock gate cell and finds its gate by its instance path, which
  // reads the same in the RTL and in a flattened netlist. The entries of
  // one queue share a count, because a push loads one entry.
  localparam int LANE_STAGES = (SCORERS == 8) ? 4 : 6;
  localparam int TAG_RAM_GATE = 0;
  localparam int DATA_RAM_GATE = TAG_RAM_GATE + WAYS;
  localparam int FLOWLET_RAM_GATE = DATA_RAM_GATE + WAYS;
  localparam int ACK_ENTRY_GATE = FLOWLET_RAM_GATE + 1;
  localparam int LKP_ENTRY_GATE = ACK_ENTRY_GATE + 1;
  localparam int M_GATE = LKP_ENTRY_GATE + 1;
  localparam int ROW_GATE = M_GATE + 1;
  localparam int U_GATE = ROW_GATE + 1;
  localparam int TAG_PENDING_GATE = U_GATE + 1;
  localparam int ROW_PENDING_GATE = TAG_PENDING_GATE + 1;
  localparam int FLOWLET_PENDING_GATE = ROW_PENDING_GATE + 1;
  localparam int TREE_GATE = FLOWLET_PENDING_GATE + 1;
  localparam int PRODUCTS_GATE = TREE_GATE + 1;
  localparam int SUM_GATE = PRODUCTS_GATE + SCORERS;
  localparam int LANE_GATE = SUM_GATE + SCORERS;
  localparam int GATES = LANE_GATE + LANE_STAGES;
  localparam int GATE_CELLS = GATES + 2 * (QUEUE_DEPTH - 1);

  longint gate_edges [GATES] = '{default: 0};
  int     gate_cells = 0;

  function automatic string gate_name(input int gate, input int entry);
    if (gate < DATA_RAM_GATE) return $sformatf("g_way[%0d].u_tag_ram.u_gate", gate - TAG_RAM_GATE);
    if (gate < FLOWLET_RAM_GATE) return $sformatf("g_way[%0d].u_data_ram.u_gate", gate - DATA_RAM_GATE);
    if (gate >= LANE_GATE) return $sformatf("u_lanes.g_stage[%0d].u_gate", gate - LANE_GATE);
    if (gate >= SUM_GATE) return $sformatf("g_scorer[%0d].u_scorer.u_sum_gate", gate - SUM_GATE);
    if (gate >= PRODUCTS_GATE) return $sformatf("g_scorer[%0d].u_scorer.u_products_gate", gate - PRODUCTS_GATE);
    case (gate)
      FLOWLET_RAM_GATE:     return "u_flowlet_ram.u_gate";
      ACK_ENTRY_GATE:       return (entry < 0) ? "u_ack_queue.g_entry[*].u_gate" : $sformatf("u_ack_queue.g_entry[%0d].u_gate", entry);
      LKP_ENTRY_GATE:       return (entry < 0) ? "u_lkp_queue.g_entry[*].u_gate" : $sformatf("u_lkp_queue.g_entry[%0d].u_gate", entry);
      M_GATE:               return "u_m_gate";
      ROW_GATE:             return "u_row_gate";
      U_GATE:               return "u_u_gate";
      TAG_PENDING_GATE:     return "u_tag_pending_gate";
      ROW_PENDING_GATE:     return "u_row_pending_gate";
      FLOWLET_PENDING_GATE: return "u_flowlet_pending_gate";
      default:              return "u_min_tree.u_gate";
    endcase
  endfunction

  // A simulator may print an escaped name with its backslash and closing
  // space, so both are dropped before the compare.
  function automatic int gate_index(input string path);
    string name;
    int    entries;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") name = {name, path.substr(i, i)};
    end
    gate_cells++;
    for (int gate = 0; gate < GATES; gate++) begin
      entries = (gate == ACK_ENTRY_GATE || gate == LKP_ENTRY_GATE) ? QUEUE_DEPTH : 1;
      for (int entry = 0; entry < entries; entry++) begin
        if (name == {"pct_bank_tb.dut.", gate_name(gate, entries > 1 ? entry : -1), ".u_icg.u_edges"}) return gate;
      end
    end
    fail($sformatf("bench: clock gate %s is not counted", name));
    return -1;
  endfunction

  // Edges that the enables of the plan's clock gating table give for whole
  // operations in a drained bank out of clearing. A gate passes one edge for
  // each cycle in which its enable is true, and every operation here issues
  // in the first read cycle in which it is present.
  function automatic void expected_edges(input int scrubs, input int lookups, input int acks,
                                         input int row_writes [WAYS], output longint expected [GATES]);
    int tag_operations;
    int lane_operations;
    tag_operations = lookups + acks;
    lane_operations = lookups + scrubs;

    // Memories: a read in the issue cycle, then the write cycles that follow.
    // Every acknowledgment and lookup writes the tags of all four ways, and
    // the row of its way only for an acknowledgment or a miss. Lookups and
    // scrubs read the flowlet word and write it back after D.
    for (int w = 0; w < WAYS; w++) begin
      expected[TAG_RAM_GATE + w] = 2 * tag_operations;
      expected[DATA_RAM_GATE + w] = tag_operations + row_writes[w];
    end
    expected[FLOWLET_RAM_GATE] = 2 * lane_operations;

    // Queue entries: the push of each arrival
    expected[ACK_ENTRY_GATE] = acks;
    expected[LKP_ENTRY_GATE] = lookups;

    // M fields in the issue cycle, U row and fields with the operation in M
    expected[M_GATE] = tag_operations + scrubs;
    expected[ROW_GATE] = tag_operations + scrubs;
    expected[U_GATE] = tag_operations + scrubs;

    // Pending row and tags with an acknowledgment or lookup in U
    expected[TAG_PENDING_GATE] = tag_operations;
    expected[ROW_PENDING_GATE] = tag_operations;

    // Scorers load once a lookup a pass, and never for a scrub
    for (int s = 0; s < SCORERS; s++) begin
      expected[PRODUCTS_GATE + s] = (SCORERS == 8 ? 1 : 2) * lookups;
      expected[SUM_GATE + s] = (SCORERS == 8 ? 1 : 2) * lookups;
    end

    // Lanes, tree and pending flowlet word carry lookups and scrubs. Each
    // lane stage loads once an operation. The tree loads in T1 and T2, or
    // in all six lane stages with four scorers. The pending word loads in D.
    for (int k = 0; k < LANE_STAGES; k++) expected[LANE_GATE + k] = lane_operations;
    expected[TREE_GATE] = (SCORERS == 8 ? 2 : LANE_STAGES) * lane_operations;
    expected[FLOWLET_PENDING_GATE] = lane_operations;
  endfunction

  function automatic void check_edges(input string window, input longint start [GATES], input longint expected [GATES]);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_edges[gate] - start[gate] != expected[gate])
        fail($sformatf("%s: %s passed %0d clock edges, expected %0d", window, gate_name(gate, -1),
                       gate_edges[gate] - start[gate], expected[gate]));
    end
  endfunction

  // Scrubs come due every 64 slots from the first slot after clearing,
  // which is the first cycle of ready, and an idle bank issues each in the
  // slot in which it is due. A window starts 16 cycles after such an issue,
  // once the scrub's last edge (its flowlet write) has passed, so that every
  // scrub it counts lies wholly inside it.
  localparam int SCRUB_CYCLES = 128;
  localparam int IDLE_SCRUBS = 8;
  localparam int QUIET_CYCLES = 16;

  function automatic longint scrubs_before(input longint cycle);
    return (cycle - ready_cycle) / SCRUB_CYCLES;
  endfunction

  task automatic wait_after_scrub();
    longint issue;
    issue = ready_cycle + SCRUB_CYCLES * (scrubs_before(cycle_count) + 1);
    while (cycle_count < issue + QUIET_CYCLES) step();
  endtask

  function automatic int model_way(input int set, input tag_t tag);
    for (int w = 0; w < WAYS; w++) begin
      if (way_valid[set][w] && way_tag[set][w] == tag) return w;
    end
    return -1;
  endfunction

  // The short window lies between two scrubs: a lookup that hits, and 48
  // cycles later an acknowledgment that misses on another set, each on its
  // own, all done within 100 cycles.
  localparam int GATE_LOOKUP_SET = 44;
  localparam int GATE_ACK_SET = 45;
  localparam tag_t GATE_LOOKUP_TAG = tag_t'(23'h6C_3A11);
  localparam tag_t GATE_ACK_TAG = tag_t'(23'h1E_77C4);
  localparam int ACK_DELAY = 48;
  localparam int SHORT_WINDOW = 100;

  task automatic gated_clock_edges();
    longint start [GATES];
    longint expected [GATES];
    longint start_cycle;
    int     row_writes [WAYS];
    int     scrubs;

    if (gate_cells != GATE_CELLS) fail($sformatf("bench: %0d clock gate cells counted, not %0d", gate_cells, GATE_CELLS));

    // Idle window: scrubs alone
    wait_idle();
    wait_after_scrub();
    start = gate_edges;
    start_cycle = cycle_count;
    repeat (IDLE_SCRUBS * SCRUB_CYCLES) step();
    scrubs = int'(scrubs_before(cycle_count) - scrubs_before(start_cycle));
    row_writes = '{default: 0};
    expected_edges(scrubs, 0, 0, row_writes, expected);
    check_edges($sformatf("idle window of %0d scrubs", scrubs), start, expected);

    // Short window: one lookup and one acknowledgment, no scrub
    send_ack(GATE_LOOKUP_SET, GATE_LOOKUP_TAG, 2, 1'b1);
    wait_idle();
    if (model_way(GATE_ACK_SET, GATE_ACK_TAG) >= 0) fail("bench: the short window's acknowledgment would hit");
    wait_after_scrub();
    start = gate_edges;
    start_cycle = cycle_count;
    drive_lookup(GATE_LOOKUP_SET, GATE_LOOKUP_TAG, fresh_flow(), "lookup in the short gate window");
    repeat (ACK_DELAY) step();
    drive_ack(GATE_ACK_SET, GATE_ACK_TAG, 6, 1'b0, 1'b0, 16'd500);
    repeat (SHORT_WINDOW - ACK_DELAY) step();
    if (scrubs_before(cycle_count) != scrubs_before(start_cycle)) fail("bench: a scrub in the short gate window");
    if (expected_data.size() != 0) fail("bench: the short gate window ended before its response");
    if (ack_credits != acks_sent || lkp_credits != lookups_sent) fail("bench: the short gate window ended before its credits");
    row_writes = '{default: 0};
    row_writes[model_way(GATE_ACK_SET, GATE_ACK_TAG)] = 1;
    expected_edges(0, 1, 1, row_writes, expected);
    check_edges("window of one lookup and one acknowledgment", start, expected);
    $display("NOTE gated clock edges over %0d idle cycles with %0d scrubs, and around one lookup and one acknowledgment",
             IDLE_SCRUBS * SCRUB_CYCLES, scrubs);
  endtask

  task automatic clock_gate_phases();
    resets_in_traffic();
    set_conflicts();
    flowlet_back_to_back();
    idle_gaps();
    full_queues();
    read_status("status after the full queues");
    reset_bank(2);
    scrub_between_lookups();
    read_status("status after the scrub pass");
    gated_clock_edges();
    read_status("status after the gated clock windows");
    if (ack_credits != acks_sent) fail($sformatf("%0d ack credits for %0d acknowledgments", ack_credits, acks_sent));
    if (lkp_credits != lookups_sent) fail($sformatf("%0d lookup credits for %0d lookups", lkp_credits, lookups_sent));
  endtask

  // Cases of the set count, at both sizes. Sets a quarter of the table
  // apart differ only in the top two set bits: at 256 sets they agree in the
  // low six bits, which are the whole set of the base, and at 64 sets in the
  // low four.
  localparam int QUARTER = SETS / 4;

  function automatic int quarter_set(input int low, input int quarter);
    return low + quarter * QUARTER;
  endfunction

  // Tags with their top bit set, so that every bit of the tag compare counts
  function automatic tag_t wide_tag(input int index);
    return tag_t'(32'h0005_A5A0 + 32'(index * 1031)) | (tag_t'(1) << (TAG_BITS - 1));
  endfunction

  task automatic set_count_cases();
    alias_sets();
    clear_against_early_operations();
    rows_ahead_of_reads();
  endtask

  // Four sets that differ only in their top two bits take the same four
  // tags, one acknowledgment after another across the sets. Each destination
  // has its own unmarked path, which its lookups take, so each response
  // shows whose row was read. A fifth tag then misses in two of the sets,
  // and every destination is looked up again.
  localparam int ALIAS_LOW = 13;

  task automatic alias_sets();
    tag_t tags [WAYS + 1];
    int   set;

    reset_bank(1);
    foreach (tags[j]) tags[j] = wide_tag(j);
    for (int p = 0; p < PATHS; p++) begin
      for (int j = 0; j < WAYS; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (p == (2 * k + j) % PATHS) continue;
          wait_ack_room();
          drive_ack(quarter_set(ALIAS_LOW, k), tags[j], p, 1'b1, 1'b0, 16'(400 + 8 * k));
          step();
        end
      end
    end
    wait_idle();
    read_status("status after four sets took the same four tags");

    for (int j = 0; j < WAYS; j++) begin
      for (int k = 0; k < 4; k++) begin
        set = quarter_set(ALIAS_LOW, k);
        probe(set, tags[j], $sformatf("tag %0d in set %0d, one of four sets with equal low bits", j, set));
      end
    end
    wait_responses();
    read_status("status after lookups of the four sets");

    probe(quarter_set(ALIAS_LOW, 1), tags[WAYS], "fifth tag, a lookup miss in one of four sets with equal low bits");
    wait_ack_room();
    drive_ack(quarter_set(ALIAS_LOW, 3), tags[WAYS], 5, 1'b1, 1'b0, 16'd400);
    step();
    for (int j = 0; j <= WAYS; j++) begin
      for (int k = 0; k < 4; k++) begin
        set = quarter_set(ALIAS_LOW, k);
        probe(set, tags[j], $sformatf("tag %0d in set %0d after evictions in sets %0d and %0d", j, set,
                                      quarter_set(ALIAS_LOW, 1), quarter_set(ALIAS_LOW, 3)));
      end
    end
    wait_responses();
    read_status("status after evictions in two of four sets with equal low bits");
    $display("NOTE four sets with equal low bits (%0d apart) kept apart in hits, misses, records and replacement",
             QUARTER);
  endtask

  // The clear writes every set and flowlet word once after a reset, and takes
  // as many cycles at 256 sets as at 64. Before each reset a destination is
  // set up at the first and last set of every quarter, each with a live flow
  // in the word of the same number at 256 sets, which the clear writes in the
  // same cycle. A second reset cuts the clear at points from its first cycle
  // to its last, and operations come in each of the first four cycles of
  // ready. All must find the table and the flowlet words empty.
  localparam int CLEAR_CYCLES = 257;
  localparam int CLEAR_CUTS [7] = '{0, 1, 2, 3, 128, CLEAR_CYCLES - 2, CLEAR_CYCLES - 1};
  localparam logic [7:0] CLEAR_WORDS [8] = '{8'd0, 8'd63, 8'd64, 8'd127, 8'd128, 8'd191, 8'd192, 8'd255};

  function automatic int clear_set(input int index);
    return (index / 2) * QUARTER + (index % 2) * (QUARTER - 1);
  endfunction

  function automatic logic [19:0] clear_flow(input int index);
    return {12'hC50 + 12'(index), CLEAR_WORDS[index]};
  endfunction

  task automatic clear_against_early_operations();
    tag_t tag;
    int   cut;
    int   order [4];

    tag = wide_tag(60);
    foreach (CLEAR_CUTS[round]) begin
      cut = CLEAR_CUTS[round];
      for (int i = 0; i < 8; i++) begin
        wait_ack_room();
        drive_ack(clear_set(i), tag, i, 1'b1, 1'b0, 16'd800);
        step();
        wait_lookup_room();
        drive_lookup(clear_set(i), tag, clear_flow(i), "flow set before a reset");
        step();
      end
      wait_idle();

      // The first reset is released for cut cycles, none in round 0
      if (cut > 0) begin
        hold_reset(1);
        repeat (cut) begin
          step();
          if (ready && cycle_count > reset_asserted + 4)
            fail($sformatf("ready %0d cycles after the release of a reset, cut at %0d", cycle_count - reset_released, cut));
        end
      end
      reset_bank(1 + round % 2);
      if (ready_cycle - reset_released != CLEAR_CYCLES)
        fail($sformatf("ready %0d cycles after the release, not %0d (clear cut at %0d)", ready_cycle - reset_released,
                       CLEAR_CYCLES, cut));

      // The set and word that the clear writes last, and the first ones, in
      // the first four cycles of ready
      if (round % 2 == 0) order = '{7, 0, 6, 1};
      else order = '{0, 7, 1, 6};
      foreach (order[k]) begin
        if ((k + round) % 2 == 0)
          drive_lookup(clear_set(order[k]), tag, clear_flow(order[k]), $sformatf("lookup %0d cycles into ready", k));
        else
          drive_ack(clear_set(order[k]), tag, k, 1'b0, 1'b0, 16'd96);
        step();
      end
      wait_idle();
      for (int i = 0; i < 8; i++) begin
        wait_lookup_room();
        drive_lookup(clear_set(i), tag, clear_flow(i), $sformatf("flow of set %0d after a reset, clear cut at %0d",
                                                                 clear_set(i), cut));
        step();
      end
      wait_idle();
      read_status($sformatf("status after a reset, clear cut at %0d", cut));
    end
    $display("NOTE clear of %0d sets in %0d cycles, cut by a second reset at %0d points", SETS, CLEAR_CYCLES,
             $size(CLEAR_CUTS) - 1);
  endtask

  // Operations one slot apart on one row, with a set that differs only in
  // its top two bits in between. Each reads its row while the one ahead of
  // it has yet to write, so only a set compare over every bit keeps the
  // other set's pending tags and row out of the merge.
  typedef struct {
    int      set;
    set_op_t op;
  } row_op_t;

  function automatic row_op_t on_set(input int set, input set_op_t op);
    return '{set: set, op: op};
  endfunction

  task automatic back_to_back(input row_op_t ops [$], input string label);
    longint issues [$];
    wait_idle();
    ack_credit_cycles.delete();
    lkp_credit_cycles.delete();
    foreach (ops[i]) begin
      drive_set_op(ops[i].set, ops[i].op, label);
      repeat (2) step();
    end
    wait_idle();

    issues = ack_credit_cycles;
    foreach (lkp_credit_cycles[i]) issues.push_back(lkp_credit_cycles[i]);
    issues.sort();
    if (issues.size() != ops.size()) begin
      fail($sformatf("bench: %s: %0d credits for %0d operations", label, issues.size(), ops.size()));
    end else begin
      for (int i = 1; i < issues.size(); i++) begin
        if (issues[i] - issues[i - 1] != 2)
          fail($sformatf("%s: operation %0d issued %0d cycles after the one ahead, not 2", label, i,
                         issues[i] - issues[i - 1]));
      end
    end

    foreach (ops[i]) probe(ops[i].set, ops[i].op.tag, $sformatf("%s, destination of operation %0d", label, i));
    wait_responses();
  endtask

  localparam int ROW_LOW = 21;

  task automatic rows_ahead_of_reads();
    row_op_t ops [$];
    int      row_set;
    int      other_set;
    tag_t    tag;
    tag_t    fresh;

    row_set = quarter_set(ROW_LOW, 3);
    tag = wide_tag(40);
    for (int quarter = 1; quarter < 4; quarter++) begin
      other_set = row_set ^ (quarter * QUARTER);
      fresh = wide_tag(50 + quarter);
      keep_heated(row_set, tag);

      ops = {on_set(row_set, ack_op(tag, 2, 1'b0)), on_set(other_set, lookup_op(tag)), on_set(row_set, lookup_op(tag))};
      back_to_back(ops, $sformatf("row written, the same tag in set %0d, row read", other_set));

      ops = {on_set(row_set, ack_op(tag, 3, 1'b0)), on_set(other_set, ack_op(tag, 4, 1'b1)),
             on_set(row_set, ack_op(tag, 3, 1'b0)), on_set(row_set, lookup_op(tag))};
      back_to_back(ops, $sformatf("row written around a write of set %0d, then read", other_set));

      ops = {on_set(row_set, lookup_op(fresh)), on_set(other_set, lookup_op(fresh)), on_set(row_set, ack_op(fresh, 6, 1'b1)),
             on_set(other_set, ack_op(fresh, 1, 1'b1))};
      back_to_back(ops, $sformatf("one tag allocated in sets %0d and %0d in turn", row_set, other_set));

      ops = {on_set(row_set, ack_op(tag, 5, 1'b0)), on_set(row_set, ack_op(tag, 5, 1'b0)), on_set(row_set, lookup_op(tag))};
      back_to_back(ops, $sformatf("one row of set %0d written twice and read", row_set));
    end
    read_status("status after rows written ahead of their reads");
    $display("NOTE rows read two cycles after a write, with sets of equal low bits in between, in 12 sequences");
  endtask

  localparam longint START_TICK = 100;
  localparam longint GAP_TICK = 1100;
  localparam longint IDLE_TICK = 300;

  initial begin : main
    tag_t        tag_a;
    tag_t        tag_b;
    logic [19:0] flow_wrap;
    logic [19:0] flow_old;
    logic [19:0] flow_at_gap;
    logic [19:0] flow_past_gap;
    logic [19:0] idle_flows [8];
    longint      idle_seen [8];
    logic [7:0]  idle_words [8];
    int          set_a;
    int          set_b;
    longint      seen;
    longint      seen_wrap;
    longint      seen_old;
    longint      seen_at_gap;
    longint      seen_past_gap;
    int unsigned seed;

    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9E37_79B9;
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
    tag_a = tag_t'(23'h12_3456);
    tag_b = tag_t'(23'h65_4321);
    flow_wrap = {12'hA5A, 8'd10};
    flow_old = {12'h3C3, 8'd40};
    flow_at_gap = {12'h111, 8'd20};
    flow_past_gap = {12'h222, 8'd30};

    // Slots and issue order, with the tick at 0
    saturate_from_ready();
    ack_behind_lookup(set_b + 1, tag_b);
    acks_without_credits(set_b + 2, tag_a);
    ecn_saturation(set_b + 3, tag_b);
    lookup_rate(set_b + 4, tag_a);

    true_tick = START_TICK;
    tick_running = 1'b1;

    // Path 0 is made worse first, so new flowlets here take path 1
    send_ack(set_a, tag_a, 0, 1'b1);
    lookup(set_a, tag_a, flow_wrap, "flow seen before the wrap", seen_wrap);
    lookup(set_a, tag_a, flow_old, "flow to be left idle", seen_old);
    send_ack(set_a, tag_a, 1, 1'b1);
    send_ack(set_a, tag_a, 1, 1'b1);

    // Flows left idle past the wrap in words that have every index bit at 0
    // and at 1, so that a scrub that misses any word is seen
    idle_words = '{8'h00, 8'hFF, 8'h55, 8'hAA, 8'h33, 8'hCC, 8'h0F, 8'hF0};
    foreach (idle_words[i]) begin
      run_to_tick(IDLE_TICK + 10 * i);
      idle_flows[i] = {12'(random32()), idle_words[i]};
      lookup(set_a, tag_a, idle_flows[i], $sformatf("flow to be left idle in word %0d", idle_words[i]), idle_seen[i]);
    end

    // The largest gap: one flow returns exactly at it and one a tick later
    cfg_gap = GAP_LIMIT;
    advance_to_tick(GAP_TICK);
    lookup(set_b, tag_b, flow_at_gap, "flow to return at the gap", seen_at_gap);
    lookup(set_b, tag_b, flow_past_gap, "flow to return one tick past the gap", seen_past_gap);
    send_ack(set_b, tag_b, 0, 1'b1);
    advance_to_tick(seen_at_gap + 32768);
    lookup(set_b, tag_b, flow_at_gap, "age 32768 at gap 32768", seen);
    if (seen != seen_at_gap + 32768) fail("bench: lookup missed its tick");
    run_to_tick(seen_past_gap + 32769);
    lookup(set_b, tag_b, flow_past_gap, "age 32769 at gap 32768", seen);
    if (seen != seen_past_gap + 32769) fail("bench: lookup missed its tick");

    score_ties();

    // Ages between the scrub's clamp and the wrap, and past the wrap, where
    // the 16-bit difference alone would show a live flow
    advance_to_tick(seen_old + 60000);
    lookup(set_a, tag_a, flow_old, "age 60000 at gap 32768", seen);
    cfg_gap = 16'd16;
    run_to_tick(seen_wrap + 65536 + 5);
    lookup(set_a, tag_a, flow_wrap, "age 65541 at gap 16", seen);

    // After the wrap the table works on the new tick values
    run_to_tick(seen + 16);
    lookup(set_a, tag_a, flow_wrap, "age 16 at gap 16 after the wrap", seen);
    run_to_tick(seen + 17);
    lookup(set_a, tag_a, flow_wrap, "age 17 at gap 16 after the wrap", seen);

    foreach (idle_words[i]) begin
      run_to_tick(idle_seen[i] + 65536 + 5);
      lookup(set_a, tag_a, idle_flows[i], $sformatf("age 65541 at gap 16 in word %0d", idle_words[i]), seen);
      if (seen != idle_seen[i] + 65536 + 5) fail("bench: lookup missed its tick");
    end

    repeat (40) step();
    if (ack_credits != acks_sent) fail($sformatf("%0d ack credits for %0d acknowledgments", ack_credits, acks_sent));
    if (lkp_credits != lookups_sent) fail($sformatf("%0d lookup credits for %0d lookups", lkp_credits, lookups_sent));
    if (expected_data.size() != 0) fail($sformatf("%0d lookups never answered", expected_data.size()));

    // Resets, set conflicts, idle gaps, full queues and a scrub pass
    clock_gate_phases();

    // Sets with equal low bits, the clear after reset and rows written ahead of their reads
    set_count_cases();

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

// Rising edges of one clock gate of the bank under test
module pct_bank_gate_edges (
  input logic gated_clk
);

  int    gate;
  string gate_path;

  initial begin
    gate_path = $sformatf("%m");
    gate_path = gate_path.substr(0, gate_path.len() - 9);
    gate = pct_bank_tb.gate_index($sformatf("%m"));
  end

  // The bench's own clk is the reference, because a clock inverted ahead of
  // the cell reaches its CLK pin as well. In a zero-delay run every gated
  // edge lands in the time step of a rising edge of clk.
  always @(posedge gated_clk) begin
    if (gate >= 0) pct_bank_tb.gate_edges[gate]++;
    if ($realtime != pct_bank_tb.clk_rise_time || pct_bank_tb.clk !== 1'b1)
      pct_bank_tb.fail($sformatf("clock gate %s rose at %.3f ns, off the rising edge of clk at %.3f ns",
                                 gate_path, $realtime, pct_bank_tb.clk_rise_time));
  end

endmodule

bind ICGx1_ASAP7_75t_R pct_bank_gate_edges u_edges (.gated_clk(GCLK));
