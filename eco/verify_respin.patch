--- a/tb/pct_tb_pkg.sv
+++ b/tb/pct_tb_pkg.sv
@@ -15,7 +15,8 @@
   localparam int WAYS = 4;
   localparam int PATHS = 8;
   localparam int FLOWLET_WORDS = 256;
-  localparam int STATUS_BITS = 7;
+  // The respin's saturation bit, bit 15 of the word, is counted here as bit 7
+  localparam int STATUS_BITS = 8;
   localparam logic [15:0] GAP_LIMIT = 16'd32768;
 
   // Status bits
@@ -26,6 +27,8 @@
   localparam int ST_ECN = 4;
   localparam int ST_RTT_DROP = 5;
   localparam int ST_NEW_FLOWLET = 6;
+  localparam int ST_ECN_SATURATED = 7;
+  localparam logic [31:0] STATUS_WORD_MASK = 32'h0000_807F;
 
   // Register map
   localparam logic [7:0] ADDR_WEIGHT_ECN = 8'h00;
@@ -43,10 +46,15 @@
       ST_ECN:         return "ECN";
       ST_RTT_DROP:    return "RTT_DROP";
       ST_NEW_FLOWLET: return "NEW_FLOWLET";
+      ST_ECN_SATURATED: return "ECN_SATURATED";
       default:        return "reserved";
     endcase
   endfunction
 
+  function automatic logic [15:0] status_counted(input logic [31:0] word);
+    return {8'd0, word[15], word[6:0]};
+  endfunction
+
   // Destination fold
   function automatic logic [8:0] dest_index(input logic [31:0] dest);
     return dest[8:0] ^ dest[17:9] ^ dest[26:18] ^ {4'b0000, dest[31:27]};
--- a/tb/euphrates_pct_tb.sv
+++ b/tb/euphrates_pct_tb.sv
@@ -685,6 +685,8 @@
       age[e] = tick - entry[e][18:3];
       if (entry[e][31] && entry[e][30:19] == partial) match = e;
     end
+    // The respin keeps the matched entry's path on a tie
+    if (match >= 0 && path_score(records[entry[match][2:0]], settings) == best_score) best = int'(entry[match][2:0]);
 
     if (match >= 0 && age[match] <= settings.gap) begin
       path = int'(entry[match][2:0]);
@@ -722,6 +724,7 @@
     if (!hit) record_event(bank, ST_LKP_MISS, op.accept_ps);
     if (evicts) record_event(bank, ST_EVICT, op.accept_ps);
     if (result.new_flowlet) record_event(bank, ST_NEW_FLOWLET, op.accept_ps);
+    if (way_record[bank][set][way][result.response[14:12]][9:0] == 10'd1023) record_event(bank, ST_ECN_SATURATED, op.accept_ps);
   endfunction
 
   // Operations of a bank are applied in acceptance order, and a lookup only
@@ -1372,9 +1375,9 @@
       end
     end else if (is_status_addr(addr)) begin
       bank = int'(addr[4:2]);
-      if (rdata[31:STATUS_BITS] != '0) fail($sformatf("status word of bank %0d has reserved bits set: 0x%08h", bank, rdata));
+      if ((rdata & ~STATUS_WORD_MASK) != '0) fail($sformatf("status word of bank %0d has reserved bits set: 0x%08h", bank, rdata));
       if (!before_reset) begin
-        status_reads.push_back('{bank: bank, word: rdata[15:0], request_ps: reg_request_ps, ack_ps: ack_ps,
+        status_reads.push_back('{bank: bank, word: status_counted(rdata), request_ps: reg_request_ps, ack_ps: ack_ps,
                                  quiet: reg_current_quiet && reg_current_epoch == epoch, dropped: 1'b0});
       end
       trace(edge_count, $sformatf("STAT %0d %04h", bank, rdata[15:0]));
@@ -3022,9 +3025,11 @@
       "reg_reset":    test_reg_reset();
       "status_regs":  test_status_regs();
       "hol_latency":  test_hol_latency();
-      default:        fail($sformatf("unknown test %s", test_name));
+      default:        respin_test(test_name);
     endcase
     end_of_run();
   end
 
+  `include "pct_respin_runs.svh"
+
 endmodule
--- a/tests/pct_bank_tb.sv
+++ b/tests/pct_bank_tb.sv
@@ -341,6 +341,9 @@
       age[e] = true_tick - entry_last[word][e];
       if (entry_valid[word][e] && entry_partial[word][e] == flow[19:8]) match = e;
     end
+    // The respin keeps the matched entry's path on a tie
+    if (match >= 0 && path_score(path_records[entry_path[word][match]], current) == path_score(path_records[best], current))
+      best = int'(entry_path[word][match]);
     if (match >= 0 && age[match] <= longint'(current.gap)) begin
       path = int'(entry_path[word][match]);
       new_flowlet = 1'b0;
@@ -1340,6 +1343,8 @@
       if (seen != idle_seen[i] + 65536 + 5) fail("bench: lookup missed its tick");
     end
 
+    respin_checks();
+
     repeat (40) step();
     if (ack_credits != acks_sent) fail($sformatf("%0d ack credits for %0d acknowledgments", ack_credits, acks_sent));
     if (lkp_credits != lookups_sent) fail($sformatf("%0d lookup credits for %0d lookups", lkp_credits, lookups_sent));
@@ -1354,6 +1359,8 @@
     $finish;
   end
 
+  `include "pct_bank_respin.svh"
+
   // Watchdog
   initial begin
     #(period_ns * 400000.0);
--- /dev/null
+++ b/tb/pct_respin_runs.svh
@@ -0,0 +1,448 @@
+// Directed runs of the metal-only respin: the tie rule and the sticky ECN status bit
+
+  // Responses seen at the port by tag, for the runs' own checks of what they set up
+  logic [23:0] respin_response [4096];
+  bit          respin_answered [4096];
+
+  always @(posedge clk) begin
+    if (rsp_valid === 1'b1 && rsp_ready) begin
+      respin_response[rsp_data[11:0]] = rsp_data;
+      respin_answered[rsp_data[11:0]] = 1'b1;
+    end
+  end
+
+  function automatic int respin_lookup(input logic [31:0] dest, input logic [19:0] flow, input longint not_before = 0);
+    int tag;
+    push_lookup(dest, flow, not_before);
+    tag = int'(lkp_queue[lkp_queue.size() - 1].data[63:52]);
+    respin_answered[tag] = 1'b0;
+    return tag;
+  endfunction
+
+  function automatic void respin_expect(input int tag, input int path, input bit new_flowlet, input string text);
+    if (!respin_answered[tag]) begin
+      fail($sformatf("%s: lookup tag 0x%03h not answered", text, tag));
+    end else if (int'(respin_response[tag][14:12]) != path || respin_response[tag][16] != new_flowlet) begin
+      fail($sformatf("%s: got %s, expected path %0d new_flowlet %0d", text, response_text(respin_response[tag]), path,
+                     new_flowlet));
+    end
+  endfunction
+
+  // An acknowledgment with a dropped RTT sample, so that only the ECN fraction moves
+  function automatic void respin_ack(input logic [31:0] dest, input int path, input bit mark, input bit loss = 1'b0,
+                                     input longint not_before = 0);
+    push_ack(dest, path, mark, loss, send_time_for(-1000), not_before);
+  endfunction
+
+  function automatic int lowest_path(input logic [7:0] paths);
+    for (int p = 0; p < PATHS; p++) if (paths[p]) return p;
+    return -1;
+  endfunction
+
+  function automatic longint tick_of(input int tag);
+    return (tag_accept_edge[tag] - release_edge) >> 6;
+  endfunction
+
+  task automatic wait_tick(input longint tick);
+    while (tick_now() < tick) @(cycle_done);
+  endtask
+
+  task automatic respin_read(input int bank, output logic [31:0] value);
+    reg_read32(ADDR_BANK_STATUS + 8'(4 * bank), value);
+  endtask
+
+  // Ties at every level of the minimum tree. In each bank a flow is first
+  // given path current, with every lower path marked once. Current and the
+  // other paths of the tie then hold one ECN mark and every other path two,
+  // so that they share the lowest score. With a gap of one tick the flow is
+  // new again two ticks later.
+  localparam int TIE_PAIRS [8][2] = '{'{1, 0}, '{3, 2}, '{3, 0}, '{6, 4}, '{7, 0}, '{5, 2}, '{7, 5}, '{4, 1}};
+
+  task automatic test_respin_tie();
+    logic [31:0] dests [BANKS];
+    logic [19:0] flows [BANKS];
+    logic [19:0] flow;
+    logic [7:0]  ties [BANKS];
+    int          current [BANKS];
+    int          first [BANKS];
+    int          tied [BANKS];
+    int          live [BANKS];
+    int          same_word [BANKS];
+    int          other_word [BANKS];
+    int          after [BANKS];
+    int          marks;
+    int          extra;
+    longint      tick;
+
+    wait_quiet();
+    reg_write32(ADDR_FLOWLET_GAP, 32'd1);
+    for (int round = 0; round < 3; round++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        dests[b] = random_dest(b);
+        flows[b] = random_flow();
+        current[b] = TIE_PAIRS[(b + 3 * round) % 8][0];
+        ties[b] = 8'(1 << current[b]) | 8'(1 << TIE_PAIRS[(b + 3 * round) % 8][1]);
+        if (round == 2) begin
+          extra = random_below(PATHS);
+          if (extra != current[b]) ties[b][extra] = 1'b1;
+        end
+        for (int p = 0; p < current[b]; p++) respin_ack(dests[b], p, 1'b1);
+      end
+      wait_drained();
+      for (int b = 0; b < BANKS; b++) first[b] = respin_lookup(dests[b], flows[b]);
+      wait_drained();
+
+      tick = 0;
+      for (int b = 0; b < BANKS; b++) begin
+        respin_expect(first[b], current[b], 1'b1, "first lookup of the flow");
+        if (tick_of(first[b]) > tick) tick = tick_of(first[b]);
+        for (int p = 0; p < PATHS; p++) begin
+          marks = (ties[b][p] ? 1 : 2) - (p < current[b] ? 1 : 0);
+          for (int i = 0; i < marks; i++) respin_ack(dests[b], p, 1'b1);
+        end
+      end
+      wait_drained();
+      wait_tick(tick + 2);
+
+      // The flow is new and keeps its path. A new flow in the same word and
+      // one in another word match no entry and take the lowest tied path.
+      for (int b = 0; b < BANKS; b++) begin
+        tied[b] = respin_lookup(dests[b], flows[b]);
+        live[b] = respin_lookup(dests[b], flows[b]);
+        flow = flows[b];
+        flow[19:8] = ~flow[19:8];
+        same_word[b] = respin_lookup(dests[b], flow);
+        flow[7:0] = flow[7:0] + 8'(1 + random_below(254));
+        other_word[b] = respin_lookup(dests[b], flow);
+      end
+      wait_drained();
+
+      // One more mark takes the flow's path out of the tie
+      tick = 0;
+      for (int b = 0; b < BANKS; b++) begin
+        respin_expect(tied[b], current[b], 1'b1, $sformatf("tie of paths %08b with the flow on path %0d", ties[b], current[b]));
+        respin_expect(live[b], current[b], 1'b0, "live flow after the tie");
+        respin_expect(same_word[b], lowest_path(ties[b]), 1'b1, "tie, new flow in the same word");
+        respin_expect(other_word[b], lowest_path(ties[b]), 1'b1, "tie, new flow in another word");
+        if (tick_of(live[b]) > tick) tick = tick_of(live[b]);
+        respin_ack(dests[b], current[b], 1'b1);
+      end
+      wait_drained();
+      wait_tick(tick + 2);
+      for (int b = 0; b < BANKS; b++) after[b] = respin_lookup(dests[b], flows[b]);
+      wait_drained();
+      for (int b = 0; b < BANKS; b++) begin
+        ties[b][current[b]] = 1'b0;
+        respin_expect(after[b], lowest_path(ties[b]), 1'b1, "flow's path no longer at the lowest score");
+      end
+    end
+
+    // A new destination's neutral records all tie, so the flow keeps its path
+    tick = 0;
+    for (int b = 0; b < BANKS; b++) if (tick_of(after[b]) > tick) tick = tick_of(after[b]);
+    wait_tick(tick + 2);
+    for (int b = 0; b < BANKS; b++) first[b] = respin_lookup(random_dest(b), flows[b]);
+    wait_drained();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_expect(first[b], lowest_path(ties[b]), 1'b1, "flow on a new destination");
+      if (!respin_response[first[b]][15]) fail("bench: the destination was not new");
+    end
+
+    respin_tie_behind();
+
+    wait_quiet();
+    reg_write32(ADDR_FLOWLET_GAP, 32'd16);
+  endtask
+
+  // A flow's lookup right behind its previous one. At a gap of 0 the later
+  // lookup, one edge after the earlier one but in the next tick, starts a new
+  // flowlet. The earlier one moves the flow from path 7 to path low, then
+  // the only one at the lowest score, and an acknowledgment at the later
+  // one's edge brings path below down to the same score. The bank holds the
+  // later lookup until the earlier one has written the flowlet word, so its
+  // current path is low, which it keeps. A path read before that write would
+  // be 7, and the tie would go to below.
+  task automatic respin_tie_behind();
+    logic [31:0] dest;
+    logic [19:0] flow;
+    int          low;
+    int          below;
+    int          setup;
+    int          earlier;
+    int          later;
+    longint      edge_number;
+
+    wait_quiet();
+    reg_write32(ADDR_FLOWLET_GAP, 32'd0);
+    for (int b = 0; b < BANKS; b++) begin
+      dest = random_dest(b);
+      flow = random_flow();
+      low = 1 + random_below(6);
+      below = random_below(low);
+      for (int p = 0; p < 7; p++) respin_ack(dest, p, 1'b1);
+      wait_drained();
+      setup = respin_lookup(dest, flow);
+      wait_drained();
+      respin_expect(setup, 7, 1'b1, "flow set on path 7");
+
+      // low 60, below 64, the others 124
+      respin_ack(dest, low, 1'b0);
+      for (int p = 0; p < 7; p++) if (p != low && p != below) respin_ack(dest, p, 1'b1);
+      respin_ack(dest, 7, 1'b1);
+      respin_ack(dest, 7, 1'b1);
+      wait_drained();
+
+      edge_number = tick_edge(tick_now() + 2);
+      earlier = respin_lookup(dest, flow, edge_number - 1);
+      respin_ack(dest, below, 1'b0, 1'b0, edge_number);
+      later = respin_lookup(dest, flow, edge_number);
+      wait_drained();
+      if (tag_accept_edge[earlier] != edge_number - 1 || tag_accept_edge[later] != edge_number
+          || bank_last_ack[b] != edge_number)
+        fail($sformatf("bench: lookups at edges %0d and %0d and the acknowledgment at %0d, planned %0d, %0d and %0d",
+                       tag_accept_edge[earlier], tag_accept_edge[later], bank_last_ack[b], edge_number - 1,
+                       edge_number, edge_number));
+      respin_expect(earlier, low, 1'b1, "flow moved to the lowest path");
+      respin_expect(later, low, 1'b1, $sformatf("flow one edge later, tied with path %0d", below));
+    end
+  endtask
+
+  // Path 0 of a destination in every bank taken to 1023 by 90 marks
+  // (saturated from the 73rd), with a live flow on it. A second destination
+  // stops at 72 marks, 1022, which reads as ECN level 127 but is not
+  // saturated. The other paths of the first carry one loss each, so that a
+  // new flow takes path 1 at the reset weights and path 0 with no ECN weight.
+  localparam int RESPIN_MARKS = 90;
+  localparam int RESPIN_NEAR_MARKS = 72;
+
+  logic [31:0] respin_dests [BANKS];
+  logic [19:0] respin_flows [BANKS];
+
+  task automatic respin_saturate(input bit near, output logic [31:0] near_dests [BANKS],
+                                 output logic [19:0] near_flows [BANKS]);
+    int set;
+    int way;
+    for (int b = 0; b < BANKS; b++) begin
+      respin_dests[b] = random_dest(b);
+      respin_flows[b] = random_flow();
+      near_dests[b] = random_dest(b);
+      near_flows[b] = random_flow();
+      void'(respin_lookup(respin_dests[b], respin_flows[b]));
+      if (near) void'(respin_lookup(near_dests[b], near_flows[b]));
+    end
+    wait_drained();
+    for (int i = 0; i < RESPIN_MARKS; i++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        respin_ack(respin_dests[b], 0, 1'b1);
+        if (near && i < RESPIN_NEAR_MARKS) respin_ack(near_dests[b], 0, 1'b1);
+      end
+      while (ack_queue.size() > 32) @(cycle_done);
+    end
+    for (int b = 0; b < BANKS; b++) for (int p = 1; p < PATHS; p++) respin_ack(respin_dests[b], p, 1'b0, 1'b1);
+    wait_drained();
+
+    for (int b = 0; b < BANKS; b++) begin
+      set = dest_set(respin_dests[b]);
+      way = find_way(b, set, respin_dests[b][31:9]);
+      if (way < 0 || way_record[b][set][way][0][9:0] != 10'd1023) fail($sformatf("bench: bank %0d not saturated", b));
+      if (near) begin
+        set = dest_set(near_dests[b]);
+        way = find_way(b, set, near_dests[b][31:9]);
+        if (way < 0 || way_record[b][set][way][0][9:0] != 10'd1022) fail($sformatf("bench: bank %0d not at 1022", b));
+      end
+    end
+  endtask
+
+  function automatic logic [19:0] respin_new_flow(input int bank);
+    logic [19:0] flow;
+    flow = random_flow();
+    while (flow[7:0] == respin_flows[bank][7:0]) flow[7:0] = 8'(random32());
+    return flow;
+  endfunction
+
+  // A saturated choice offset cycles from a read of its bank, and a quiet read after
+  task automatic respin_status_near_read(input int bank, input int offset, input bit new_flowlet,
+                                         output logic [31:0] first, output logic [31:0] second);
+    int tag;
+    int ticket;
+    wait_quiet();
+    wait_cycles(random_below(9));
+    if (offset < 0) begin
+      tag = respin_lookup(respin_dests[bank], new_flowlet ? respin_new_flow(bank) : respin_flows[bank]);
+      wait_cycles(-offset);
+      respin_read(bank, first);
+    end else begin
+      ticket = reg_start(1'b0, ADDR_BANK_STATUS + 8'(4 * bank));
+      while (!reg_req) @(cycle_done);
+      wait_cycles(offset);
+      tag = respin_lookup(respin_dests[bank], new_flowlet ? respin_new_flow(bank) : respin_flows[bank]);
+      reg_wait(ticket, first);
+    end
+    wait_quiet();
+    respin_read(bank, second);
+    respin_expect(tag, 0, new_flowlet, "saturated choice near a read");
+    if (first[15] == second[15])
+      fail($sformatf("bank %0d, offset %0d: bit 15 in the read and the one after: %0b %0b", bank, offset, first[15], second[15]));
+    if (new_flowlet && (first[6] == second[6] || (first[6] && second[15])))
+      fail($sformatf("bank %0d, offset %0d: status 0x%04h then 0x%04h", bank, offset, first[15:0], second[15:0]));
+  endtask
+
+  task automatic test_respin_status();
+    logic [31:0] near_dests [BANKS];
+    logic [19:0] near_flows [BANKS];
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] second;
+    int          tags [BANKS];
+    int          near_tags [BANKS];
+    int          new_tags [BANKS];
+    int          returned;
+    int          kept;
+    int          split;
+    int          first_kept;
+
+    watchdog_edges = 60000;
+    wait_quiet();
+    reg_write32(ADDR_FLOWLET_GAP, 32'd32768);
+    respin_saturate(1'b1, near_dests, near_flows);
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_read(b, value);
+      if (value[15]) fail($sformatf("bank %0d: bit 15 set with no saturated choice", b));
+    end
+
+    // A live flow on the saturated path sets bit 15, and the read clears it
+    for (int b = 0; b < BANKS; b++) tags[b] = respin_lookup(respin_dests[b], respin_flows[b]);
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_expect(tags[b], 0, 1'b0, "live flow on the saturated path");
+      if (respin_response[tags[b]][23:17] != 7'd127) fail($sformatf("bank %0d: ECN level %0d on the saturated path", b,
+                                                                    respin_response[tags[b]][23:17]));
+      respin_read(b, value);
+      if (value[15:0] != 16'h8000) fail($sformatf("bank %0d: status 0x%04h after a saturated choice, expected 0x8000", b, value));
+      respin_read(b, value);
+      if (value[15:0] != 16'h0000) fail($sformatf("bank %0d: status 0x%04h on the read after, expected 0", b, value));
+    end
+
+    // ECN level 127 at 1022, and a new flow that takes path 1, set no bit 15
+    for (int b = 0; b < BANKS; b++) begin
+      near_tags[b] = respin_lookup(near_dests[b], near_flows[b]);
+      new_tags[b] = respin_lookup(respin_dests[b], respin_new_flow(b));
+    end
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_expect(near_tags[b], 0, 1'b0, "live flow at 1022");
+      if (respin_response[near_tags[b]][23:17] != 7'd127) fail($sformatf("bank %0d: ECN level %0d at 1022", b,
+                                                                         respin_response[near_tags[b]][23:17]));
+      respin_expect(new_tags[b], 1, 1'b1, "new flow beside the saturated path");
+      respin_read(b, value);
+      if (value[15:0] != 16'h0040) fail($sformatf("bank %0d: status 0x%04h, expected 0x0040", b, value));
+    end
+
+    // Two saturated choices and an acknowledgment give one bit 15
+    for (int b = 0; b < BANKS; b++) begin
+      void'(respin_lookup(respin_dests[b], respin_flows[b]));
+      void'(respin_lookup(respin_dests[b], respin_flows[b]));
+      push_ack(respin_dests[b], 2, 1'b0, 1'b0, send_time_for(300));
+    end
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_read(b, value);
+      if (value[15:0] != 16'h8000) fail($sformatf("bank %0d: status 0x%04h after two saturated choices, expected 0x8000", b, value));
+      respin_read(b, value);
+      if (value[15:0] != 16'h0000) fail($sformatf("bank %0d: status 0x%04h on the read after, expected 0", b, value));
+    end
+
+    // One saturated choice at every offset from the read's request, followed
+    // by a quiet read. Bit 15 must come back in exactly one of the two. The
+    // second pass repeats the offsets around the first kept one with new
+    // flowlets on path 0, at varied phases of the register clock. Bit 15 may
+    // then come one read ahead of bit 6, but never after it.
+    wait_quiet();
+    reg_write32(ADDR_WEIGHT_ECN, 32'd0);
+    returned = 0;
+    kept = 0;
+    split = 0;
+    first_kept = 40;
+    for (int offset = -8; offset <= 32; offset++) begin
+      respin_status_near_read((offset + 8) % BANKS, offset, 1'b0, first, second);
+      if (first[15]) returned++;
+      else kept++;
+      if (!first[15] && offset < first_kept) first_kept = offset;
+    end
+    for (int offset = first_kept - 3; offset <= first_kept + 2; offset++) begin
+      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
+        respin_status_near_read((offset + 16 + repeat_index) % BANKS, offset, 1'b1, first, second);
+        if (first[15]) returned++;
+        else kept++;
+        if (first[15] && second[6]) split++;
+      end
+    end
+    $display("NOTE saturated choices around a read: %0d returned by it, %0d kept for the next, %0d new flowlets split over the two",
+             returned, kept, split);
+    if (returned == 0 || kept == 0) fail("bench: the offsets did not reach both sides of the read");
+
+    wait_quiet();
+    reg_write32(ADDR_WEIGHT_ECN, 32'(CONFIG_RESET.weight_ecn));
+  endtask
+
+  // Core resets with bit 15 set: once idle with reads waiting through it,
+  // and once with saturated choices in flight
+  task automatic test_respin_reset();
+    logic [31:0] near_dests [BANKS];
+    logic [19:0] near_flows [BANKS];
+    logic [31:0] value;
+    int          tickets [BANKS];
+
+    watchdog_edges = 40000;
+    for (int round = 0; round < 2; round++) begin
+      wait_quiet();
+      reg_write32(ADDR_FLOWLET_GAP, 32'd32768);
+      respin_saturate(1'b0, near_dests, near_flows);
+      for (int b = 0; b < BANKS; b++) void'(respin_lookup(respin_dests[b], respin_flows[b]));
+      if (round == 0) begin
+        wait_drained();
+        wait_cycles(40);
+      end else begin
+        while (lkp_queue.size() != 0) @(cycle_done);
+        wait_cycles(2);
+      end
+
+      core_reset_assert();
+      wait_reset_effect();
+      clear_stimulus();
+      for (int b = 0; b < BANKS; b++) tickets[b] = reg_start(1'b0, ADDR_BANK_STATUS + 8'(4 * b));
+      wait_cycles(10);
+      core_reset_release();
+      wait_core_ready();
+      for (int b = 0; b < BANKS; b++) begin
+        reg_wait(tickets[b], value);
+        if (value[15:0] != 16'h0000) fail($sformatf("bank %0d: status 0x%04h after a core reset", b, value));
+      end
+    end
+
+    // After the reset the bit is set again only by a new saturation
+    wait_quiet();
+    reg_write32(ADDR_FLOWLET_GAP, 32'd32768);
+    respin_saturate(1'b0, near_dests, near_flows);
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_read(b, value);
+      if (value[15]) fail($sformatf("bank %0d: bit 15 set before a saturated choice", b));
+    end
+    for (int b = 0; b < BANKS; b++) void'(respin_lookup(respin_dests[b], respin_flows[b]));
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      respin_read(b, value);
+      if (value[15:0] != 16'h8000) fail($sformatf("bank %0d: status 0x%04h after a core reset and a saturated choice", b, value));
+    end
+  endtask
+
+  task automatic respin_test(input string name);
+    case (name)
+      "respin_tie":    test_respin_tie();
+      "respin_status": test_respin_status();
+      "respin_reset":  test_respin_reset();
+      default:         fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
--- /dev/null
+++ b/tests/pct_bank_respin.svh
@@ -0,0 +1,236 @@
+// Respin checks of one bank: the tie rule, and the sticky ECN status bit cycle by cycle
+
+  // The case's own path is checked against the reference before the response
+  // is checked against the reference
+  task automatic respin_lookup(input int set, input logic [22:0] tag, input logic [19:0] flow, input int path,
+                               input string label);
+    drive_lookup(set, tag, flow, label);
+    if (int'(expected_data[expected_data.size() - 1][14:12]) != path)
+      fail($sformatf("bench: %s predicted on path %0d, not %0d", label, expected_data[expected_data.size() - 1][14:12],
+                     path));
+    wait_responses();
+  endtask
+
+  // An RTT sample below 8 leaves the smoothed RTT at 0
+  task automatic respin_ack(input int set, input logic [22:0] tag, input int path, input bit mark);
+    wait_ack_room();
+    drive_ack(set, tag, path, mark, 1'b0, 16'd0);
+    step();
+  endtask
+
+  localparam int RESPIN_TIE_PAIRS [8][2] = '{'{1, 0}, '{3, 2}, '{3, 0}, '{6, 4}, '{7, 0}, '{5, 2}, '{7, 5}, '{4, 1}};
+
+  // At a gap of 0 every flow is new again one tick later
+  task automatic respin_ties();
+    logic [22:0] tag;
+    logic [19:0] flow;
+    logic [19:0] other;
+    int          set;
+    int          current;
+    int          partner;
+    int          marks;
+    int          low;
+    int          below;
+
+    wait_idle();
+    cfg_gap = 16'd0;
+    repeat (4) step();
+    for (int i = 0; i < 8; i++) begin
+      set = 40 + i;
+      tag = 23'(random32());
+      flow = random_flow();
+      current = RESPIN_TIE_PAIRS[i][0];
+      partner = RESPIN_TIE_PAIRS[i][1];
+      for (int p = 0; p < current; p++) respin_ack(set, tag, p, 1'b1);
+      wait_idle();
+      respin_lookup(set, tag, flow, current, "flow set on its path");
+      for (int p = 0; p < PATHS; p++) begin
+        marks = (p == current || p == partner ? 1 : 2) - (p < current ? 1 : 0);
+        for (int k = 0; k < marks; k++) respin_ack(set, tag, p, 1'b1);
+      end
+      wait_idle();
+      respin_lookup(set, tag, flow, current, $sformatf("flow on path %0d tied with path %0d", current, partner));
+      other = flow;
+      other[19:8] = ~other[19:8];
+      respin_lookup(set, tag, other, partner, $sformatf("new flow, paths %0d and %0d tied", current, partner));
+    end
+
+    // The flow's later lookup arrives one tick after the earlier one, while
+    // the bank holds it for the earlier one's flowlet write. The earlier one
+    // moves the flow from path 7 to low, and the acknowledgment between them
+    // ties below with low.
+    for (int i = 0; i < 4; i++) begin
+      set = 48 + i;
+      tag = 23'(random32());
+      flow = random_flow();
+      low = 1 + random_below(6);
+      below = random_below(low);
+      for (int p = 0; p < 7; p++) respin_ack(set, tag, p, 1'b1);
+      wait_idle();
+      respin_lookup(set, tag, flow, 7, "flow set on path 7");
+      respin_ack(set, tag, low, 1'b0);
+      for (int p = 0; p < 7; p++) if (p != low && p != below) respin_ack(set, tag, p, 1'b1);
+      respin_ack(set, tag, 7, 1'b1);
+      respin_ack(set, tag, 7, 1'b1);
+      wait_idle();
+      while (tick_phase != TICK_CYCLES - 1) step();
+      drive_lookup(set, tag, flow, "flow moved to the lowest path");
+      step();
+      drive_ack(set, tag, below, 1'b0, 1'b0, 16'd0);
+      step();
+      drive_lookup(set, tag, flow, $sformatf("flow one tick later, path %0d tied with %0d", low, below));
+      if (int'(expected_data[0][14:12]) != low || int'(expected_data[1][14:12]) != low || expected_data[1][16] != 1'b1)
+        fail("bench: the lookups behind each other are not predicted on the lowest path");
+      wait_idle();
+    end
+
+    cfg_gap = 16'd16;
+    repeat (4) step();
+  endtask
+
+  // Status reads, one cycle at a time. A read strobe seen by the bank in
+  // cycle r captures bits 6:0 as set by the end of cycle r - 1 and bit 15
+  // as set by the end of cycle r. Lookups are decided in D, the cycle before
+  // their response. Bit 15 of stat_word is the sticky flop itself, so only
+  // bits 14:0 are 0 outside stat_valid.
+  logic [15:0] respin_word;
+  longint      respin_valid_cycle;
+  longint      respin_response_cycle;
+
+  task automatic respin_step(input bit read);
+    step();
+    stat_read = read;
+    if (stat_valid) begin
+      respin_word = stat_word;
+      respin_valid_cycle = cycle_count;
+    end else if (stat_word[14:0] != 15'd0) begin
+      fail($sformatf("status word 0x%04h without stat_valid", stat_word));
+    end
+    if (rsp_valid) respin_response_cycle = cycle_count;
+  endtask
+
+  // The strobe is driven in the cycle after the step that sets it, and the
+  // bank registers it once more
+  task automatic respin_read(output logic [15:0] word);
+    longint strobe_cycle;
+    respin_valid_cycle = -1;
+    respin_step(1'b1);
+    strobe_cycle = cycle_count;
+    repeat (4) respin_step(1'b0);
+    if (respin_valid_cycle != strobe_cycle + 2)
+      fail($sformatf("stat_valid %0d cycles after the strobe was driven, not 2", respin_valid_cycle - strobe_cycle));
+    word = respin_word;
+  endtask
+
+  task automatic respin_status_timing();
+    logic [22:0] tag;
+    logic [19:0] flow;
+    logic [15:0] first;
+    logic [15:0] second;
+    logic [15:0] now_bits;
+    int          set;
+    int          latency;
+    int          delay;
+    int          offset;
+    int          seen [3];
+    longint      lookup_cycle;
+    longint      strobe_cycle;
+    longint      decision;
+
+    // A live flow at 1022, then at 1023
+    wait_idle();
+    cfg_gap = GAP_LIMIT;
+    set = 52;
+    tag = 23'(random32());
+    flow = random_flow();
+    respin_lookup(set, tag, flow, 0, "flow set on path 0");
+    for (int i = 0; i < 72; i++) respin_ack(set, tag, 0, 1'b1);
+    wait_idle();
+    respin_read(first);
+    respin_lookup(set, tag, flow, 0, "live flow at 1022");
+    wait_idle();
+    respin_read(first);
+    if (first != 16'h0000) fail($sformatf("status 0x%04h after a live flow at 1022, expected 0", first));
+    for (int i = 72; i < 90; i++) respin_ack(set, tag, 0, 1'b1);
+    wait_idle();
+    if (records[dest_key(set, tag) * PATHS][9:0] != 10'd1023) fail("bench: ECN fraction not saturated");
+    respin_read(first);
+    respin_lookup(set, tag, flow, 0, "live flow at 1023");
+    wait_idle();
+    respin_read(first);
+    if (first != 16'h8000) fail($sformatf("status 0x%04h after a live flow at 1023, expected 0x8000", first));
+
+    // No weights: every path scores 0, and a new flow takes path 0
+    cfg_weight_ecn = 8'd0;
+    cfg_weight_rtt = 8'd0;
+    cfg_weight_loss = 8'd0;
+    repeat (4) step();
+    respin_read(first);
+
+    // Latency from the lookup's input to its response
+    lookup_cycle = cycle_count;
+    drive_lookup(set, tag, random_flow(), "saturated new flowlet");
+    respin_response_cycle = -1;
+    while (respin_response_cycle < 0) respin_step(1'b0);
+    latency = int'(respin_response_cycle - lookup_cycle);
+    wait_idle();
+    respin_read(first);
+    if (first != 16'h8040) fail($sformatf("status 0x%04h after a saturated new flowlet, expected 0x8040", first));
+    respin_read(first);
+    if (first != 16'h0000) fail($sformatf("status 0x%04h on the read after, expected 0", first));
+
+    seen = '{0, 0, 0};
+    for (int round = 0; round < 2; round++) begin
+      for (offset = -3; offset <= 3; offset++) begin
+        wait_idle();
+        repeat (round) step();
+        lookup_cycle = cycle_count;
+        drive_lookup(set, tag, random_flow(), $sformatf("saturated new flowlet, read offset %0d", offset));
+        respin_response_cycle = -1;
+        respin_valid_cycle = -1;
+        delay = latency - 3 + offset;
+        for (int k = 0; k < delay; k++) respin_step(1'b0);
+        respin_step(1'b1);
+        strobe_cycle = cycle_count;
+        while (respin_response_cycle < 0 || respin_valid_cycle < 0) respin_step(1'b0);
+        first = respin_word;
+        wait_idle();
+        respin_read(second);
+
+        // cycles from the strobe's cycle in the bank to the decision
+        decision = respin_response_cycle - 1 - (strobe_cycle + 1);
+        now_bits = {decision <= 0, 8'd0, decision <= -1, 6'd0};
+        if (first != now_bits || second != (now_bits ^ 16'h8040))
+          fail($sformatf("lookup decided %0d cycles after the strobe: status 0x%04h then 0x%04h, expected 0x%04h then 0x%04h",
+                         decision, first, second, now_bits, now_bits ^ 16'h8040));
+        if (decision >= -1 && decision <= 1) seen[decision + 1]++;
+      end
+    end
+    $display("NOTE status reads with the saturated choice one cycle before, in and after the strobe's cycle: %0d %0d %0d",
+             seen[0], seen[1], seen[2]);
+    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) fail("bench: the reads missed a cycle around the decision");
+
+    // A reset clears the bit
+    drive_lookup(set, tag, random_flow(), "saturated new flowlet before a reset");
+    wait_idle();
+    rst_n = 1'b0;
+    repeat (4) step();
+    rst_n = 1'b1;
+    while (!ready) step();
+    foreach (entry_valid[w, e]) entry_valid[w][e] = 1'b0;
+    known.delete();
+    records.delete();
+    respin_read(first);
+    if (first != 16'h0000) fail($sformatf("status 0x%04h after a reset, expected 0", first));
+
+    cfg_weight_ecn = CONFIG_RESET.weight_ecn;
+    cfg_weight_rtt = CONFIG_RESET.weight_rtt;
+    cfg_weight_loss = CONFIG_RESET.weight_loss;
+    cfg_gap = 16'd16;
+    repeat (4) step();
+  endtask
+
+  task automatic respin_checks();
+    respin_ties();
+    respin_status_timing();
+  endtask
