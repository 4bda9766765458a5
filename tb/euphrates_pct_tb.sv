// Self-checking top-level testbench of euphrates_pct
module euphrates_pct_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pct_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int ERROR_LIMIT = 12;
  localparam int LATENCY_LIMIT = 16;
  localparam int CLEAR_LIMIT = 600;
  localparam real THROUGHPUT_LIMIT = 99.0;

  // An acknowledgment accepted at edge e reaches its bank at e+2, issues at
  // e+2 or e+3 and writes three cycles later, so a lookup accepted this many
  // edges after it finds no acknowledgment in its bank.
  localparam int FREE_AFTER_ACK = 5;

  // Lookups meant to find their bank free go to each bank this often, which
  // leaves time for the bank's previous response to leave the port
  localparam int FREE_SPACING = 20;

  // Ports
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
  logic        rsp_ready = 1'b0;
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

  euphrates_pct dut (.*);

  // Run control
  string       test_name = "workload";
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h2545_F491;
  int          error_count = 0;
  bit          run_finished = 1'b0;
  longint      watchdog_edges = 40000;
  longint      edge_count = 0;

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

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  function automatic void end_simulation();
    if (run_finished) return;
    run_finished = 1'b1;
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endfunction

  // Clocks
  real    period_ns = 1.111;
  real    clk_high_ns = 0.556;
  real    clk_low_ns = 0.555;
  real    reg_phase_ns = 1.3;
  longint reg_edge_count = 0;
  event   cycle_done;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The design's own assertions judge its state only once the first reset has acted, because
  // a netlist run starts from random values and the reset reaches the logic through registers.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk);
    $asserton(0, dut);
  end

  // The register clock starts at a seed-dependent phase so that runs see different alignments
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    reg_phase_ns = 0.4 + real'(phase_seed % 37) * 0.113;
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // Stimulus queues
  typedef struct packed {
    logic [95:0] data;
    longint      not_before;
  } ack_item_t;

  typedef struct packed {
    logic [63:0] data;
    longint      not_before;
  } lkp_item_t;

  ack_item_t ack_queue[$];
  lkp_item_t lkp_queue[$];
  int        ack_valid_pct = 100;
  int        lkp_valid_pct = 100;
  int        rsp_ready_pct = 100;
  bit        hold_acks = 1'b0;
  bit        hold_lookups = 1'b0;

  // Transfers decided at the falling edge for the next rising edge
  bit          pending_ack = 1'b0;
  bit          pending_lkp = 1'b0;
  bit          pending_rsp = 1'b0;
  logic [95:0] pending_ack_data = '0;
  logic [63:0] pending_lkp_data = '0;
  logic [23:0] pending_rsp_data = '0;
  bit          previous_rsp_valid = 1'b0;
  bit          previous_rsp_taken = 1'b0;
  logic [23:0] previous_rsp_data = '0;

  // Core reset
  bit     core_reset_request = 1'b0;
  bit     core_reset_level = 1'b0;
  bit     core_up = 1'b0;
  bit     core_ready = 1'b0;
  bit     first_reset = 1'b1;
  bit     ack_ready_seen = 1'b0;
  bit     lkp_ready_seen = 1'b0;
  bit     clear_late_reported = 1'b0;
  longint release_edge = 0;
  longint reset_low_edges = 0;
  longint ready_ps = 0;
  int     epoch = 0;
  longint last_accept_edge = 0;
  longint reset_first_low = 1;
  bit     reset_in_effect = 1'b0;
  bit     release_pending = 1'b0;
  longint pending_release_edge = 0;
  bit     quiet_reset = 1'b0;
  config_t config_before_reset = CONFIG_RESET;

  // Reference model tables
  bit          way_valid [BANKS][SETS][WAYS];
  logic [22:0] way_tag [BANKS][SETS][WAYS];
  logic [1:0]  way_rrpv [BANKS][SETS][WAYS];
  logic [31:0] way_record [BANKS][SETS][WAYS][PATHS];
  logic [31:0] flowlet [BANKS][FLOWLET_WORDS][2];
  config_t     committed = CONFIG_RESET;

  typedef struct packed {
    bit          is_lookup;
    logic [95:0] data;
    longint      edge_number;
    longint      accept_ps;
    logic [31:0] time_base;
    bit          sample_valid;
    logic [15:0] sample;
    config_t     settings_old;
    config_t     settings_new;
    bit          ambiguous;
  } op_t;

  typedef struct packed {
    logic [23:0] response;
    logic [7:0]  word;
    logic [31:0] entry0;
    logic [31:0] entry1;
    bit          new_flowlet;
  } lookup_result_t;

  // Queues are kept in small classes and changed only through their methods,
  // because the simulator loses a change made inside a subroutine to a queue
  // that is reached through an indexed array.
  class item_list #(type T = int);
    T items[$];

    function void push(input T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function void remove(input int index);
      items.delete(index);
    endfunction

    function void set(input int index, input T item);
      items[index] = item;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  typedef item_list #(op_t) op_list;
  typedef item_list #(int) int_list;
  typedef item_list #(longint) time_list;
  typedef item_list #(logic [31:0]) dest_list;

  op_list bank_ops [BANKS];

  // Lookup tags
  bit          tag_busy [4096];
  bit          tag_outstanding [4096];
  int          tag_bank [4096];
  longint      tag_accept_edge [4096];
  longint      tag_first_valid [4096];
  bit          tag_free [4096];
  bit          tag_hol [4096];
  bit          tag_expected_valid [4096];
  logic [23:0] tag_expected [4096];
  bit          tag_has_alternative [4096];
  logic [23:0] tag_alternative [4096];
  int_list     bank_order [BANKS];
  int          outstanding_count = 0;
  int          next_tag = 0;

  // Statistics
  longint accepted_acks = 0;
  longint accepted_lookups = 0;
  longint responses_checked = 0;
  longint measure_start = NEVER;
  longint measure_end = NEVER;
  longint measured_ops = 0;
  longint measured_acks = 0;
  longint measured_lookups = 0;
  int     measured_max_latency = 0;
  int     max_latency = 0;
  bit     idle_check = 1'b0;
  int     free_lookups = 0;
  longint last_ready_low_edge = 0;
  int     free_max_latency = 0;
  bit     hol_check = 1'b0;
  int     hol_busy = -1;
  int     hol_lookups = 0;
  int     hol_max_latency = 0;
  bit     starve_watch [4096];
  int     starve_answers [4096];
  int     starve_open = 0;
  int     starve_held = 0;
  bit     starve_check = 1'b0;
  longint note_start = NEVER;
  longint note_end = NEVER;
  int     note_max_latency = 0;
  int     window_lookups = 0;
  int     window_new_choices = 0;
  int     window_decided = 0;
  int     tie_scores = 0;
  int     tie_scores_placed = 0;

  // Egress order. A watched lookup is classed at acceptance, and while
  // order_check is set every response must be the oldest free head, as long
  // as any bank's oldest unanswered lookup is a free one.
  localparam int CLASS_UNKNOWN = 0;
  localparam int CLASS_FREE = 1;
  localparam int CLASS_BUSY = 2;

  int     order_intent [4096];
  int     order_class [4096];
  bit     order_check = 1'b0;
  int     order_contested = 0;
  int     order_unclassed = 0;

  // Saturated banks
  longint saturation_start = NEVER;
  longint saturation_end = NEVER;
  int     saturation_acks [BANKS];
  int     saturation_lookups [BANKS];

  // Free-bank estimate
  time_list bank_issue_estimate [BANKS];
  longint bank_next_issue [BANKS];
  longint bank_answered [BANKS];
  longint bank_last_ack [BANKS];

  // Configuration write window. A lookup not yet answered when a write
  // starts, or accepted before its reg_ack pulse ends, may use either value.
  typedef struct packed {
    longint edge_number;
    bit     used_new;
  } choice_t;

  bit          window_open = 1'b0;
  bit          window_pending = 1'b0;
  bit          window_closed = 1'b0;
  bit          window_uncertain = 1'b0;
  bit          window_committed = 1'b0;
  bit          window_cancelled = 1'b0;
  bit          window_any_new = 1'b0;
  longint      window_close_ps = 0;
  logic [7:0]  window_addr = '0;
  logic [31:0] window_value = '0;
  logic [31:0] window_old_word = '0;
  logic [31:0] window_new_word = '0;
  longint      window_first_edge = 0;
  longint      window_commit_edge = 0;
  int          window_unresolved = 0;
  choice_t     window_choices[$];
  longint      answered_edges[$];

  // Trace lines wait until no CFG line can still have to go before them
  longint      trace_edges[$];
  string       trace_texts[$];

  // Status events and reads
  typedef struct packed {
    int          bank;
    logic [15:0] word;
    longint      request_ps;
    longint      ack_ps;
    bit          quiet;
    bit          dropped;
  } status_read_t;

  time_list     event_ps [BANKS * STATUS_BITS];
  status_read_t status_reads[$];
  int           dropped_read = -1;

  // Register port requester

  typedef enum int {REG_RESET, REG_RELEASE, REG_IDLE, REG_WAIT, REG_HOLD, REG_GAP} reg_state_t;

  typedef struct packed {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          extra_hold;
    int          ticket;
  } reg_request_t;

  reg_request_t reg_requests[$];
  reg_request_t reg_current;
  reg_state_t   reg_state = REG_RESET;
  longint       reg_request_ps = 0;
  bit           reg_current_quiet = 1'b0;
  int           reg_current_epoch = 0;
  bit           reg_current_core_reset = 1'b0;
  bit           reg_current_started_in_reset = 1'b0;
  int           reg_hold_left = 0;
  int           reg_tickets = 0;
  logic [31:0]  reg_result [int];
  longint       reg_started_at [int];
  bit           reg_dropped [int];
  bit           reg_reset_request = 1'b0;
  bit           reg_reset_level = 1'b0;
  bit           reg_first_reset = 1'b1;
  longint       reg_release_edge = 0;
  longint       reg_low_edges = 0;

  // Trace output

  function automatic void trace(input longint edge_number, input string text);
    trace_edges.push_back(edge_number);
    trace_texts.push_back(text);
  endfunction

  // A CFG line at edge e holds for the lookups accepted after e
  function automatic void trace_insert(input longint edge_number, input string text);
    int position;
    position = trace_edges.size();
    while (position > 0 && trace_edges[position - 1] > edge_number) position--;
    trace_edges.insert(position, edge_number);
    trace_texts.insert(position, text);
  endfunction

  function automatic longint oldest_outstanding_edge();
    longint oldest;
    int     tag;
    oldest = NEVER;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_order[b].items.size() > 0) begin
        tag = bank_order[b].items[0];
        if (tag_accept_edge[tag] < oldest) oldest = tag_accept_edge[tag];
      end
    end
    return oldest;
  endfunction

  function automatic void trace_flush(input bit everything);
    longint horizon;
    horizon = everything ? NEVER : oldest_outstanding_edge();
    if (!window_pending) begin
      while (answered_edges.size() > 0 && answered_edges[0] < horizon) void'(answered_edges.pop_front());
    end
    if (window_pending && !everything && window_first_edge < horizon) horizon = window_first_edge;
    while (trace_edges.size() > 0 && (everything || trace_edges[0] < horizon)) begin
      $display("TRACE %s", trace_texts.pop_front());
      void'(trace_edges.pop_front());
    end
  endfunction

  function automatic void window_start(input logic [7:0] addr, input logic [31:0] value);
    op_t op;
    window_open = 1'b1;
    window_pending = 1'b1;
    window_closed = 1'b0;
    window_uncertain = 1'b0;
    window_committed = 1'b0;
    window_cancelled = 1'b0;
    window_any_new = 1'b0;
    window_addr = addr;
    window_value = value;
    window_unresolved = 0;
    window_choices.delete();
    window_first_edge = edge_count + 1;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < bank_ops[b].items.size(); i++) begin
        op = bank_ops[b].items[i];
        if (op.is_lookup && !op.ambiguous) begin
          op.ambiguous = 1'b1;
          op.settings_new = config_write(op.settings_old, addr, value);
          bank_ops[b].set(i, op);
          window_unresolved++;
          window_lookups++;
          if (op.edge_number < window_first_edge) window_first_edge = op.edge_number;
        end
      end
    end
    foreach (answered_edges[i]) begin
      if (answered_edges[i] >= window_first_edge) window_choices.push_back('{edge_number: answered_edges[i], used_new: 1'b0});
    end
  endfunction

  function automatic void window_resolved(input longint edge_number, input bit used_new);
    window_decided++;
    window_choices.push_back('{edge_number: edge_number, used_new: used_new});
    if (used_new) begin
      window_new_choices++;
      window_any_new = 1'b1;
      if (window_cancelled) fail($sformatf("lookup at edge %0d used a configuration write that did not take effect", edge_number));
    end
  endfunction

  function automatic void window_lookup_done();
    if (window_unresolved > 0) window_unresolved--;
    window_try_finish();
  endfunction

  function automatic void window_commit(input longint time_ps);
    if (window_open && window_closed && time_ps > window_close_ps) begin
      window_old_word = config_read(committed, window_addr);
      committed = config_write(committed, window_addr, window_value);
      window_new_word = config_read(committed, window_addr);
      window_open = 1'b0;
      window_committed = 1'b1;
      window_commit_edge = edge_count - 1;
      window_try_finish();
    end
  endfunction

  function automatic void window_cancel();
    window_open = 1'b0;
    window_cancelled = 1'b1;
    if (window_any_new) fail($sformatf("a lookup used the write to 0x%02h, which did not take effect", window_addr));
    window_try_finish();
  endfunction

  // The CFG lines follow the value that each lookup of the window was seen to
  // use, so the replay sees the same values even when banks took the write
  // at different times.
  function automatic void window_try_finish();
    choice_t sorted[$];
    choice_t item;
    bit      state;
    longint  last_edge;
    int      j;
    if (!window_pending || window_open || window_unresolved > 0) return;
    if (window_committed) begin
      sorted = window_choices;
      for (int i = 1; i < sorted.size(); i++) begin
        item = sorted[i];
        j = i - 1;
        while (j >= 0 && sorted[j].edge_number > item.edge_number) begin
          sorted[j + 1] = sorted[j];
          j--;
        end
        sorted[j + 1] = item;
      end
      state = 1'b0;
      last_edge = window_commit_edge;
      foreach (sorted[i]) begin
        if (sorted[i].used_new != state) begin
          state = sorted[i].used_new;
          trace_insert(sorted[i].edge_number - 1, $sformatf("CFG %0d %02h %08h", sorted[i].edge_number - 1,
                       {window_addr[7:2], 2'b00}, state ? window_new_word : window_old_word));
        end
        if (sorted[i].edge_number > last_edge) last_edge = sorted[i].edge_number;
      end
      if (!state) trace_insert(last_edge, $sformatf("CFG %0d %02h %08h", last_edge, {window_addr[7:2], 2'b00}, window_new_word));
    end
    window_pending = 1'b0;
    window_choices.delete();
  endfunction

  // Model tables

  function automatic void model_reset();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_valid[b][s][w] = 1'b0;
          way_tag[b][s][w] = '0;
          way_rrpv[b][s][w] = '0;
          for (int p = 0; p < PATHS; p++) way_record[b][s][w][p] = '0;
        end
      end
      for (int i = 0; i < FLOWLET_WORDS; i++) begin
        flowlet[b][i][0] = '0;
        flowlet[b][i][1] = '0;
      end
      bank_ops[b].clear();
      bank_order[b].clear();
      bank_issue_estimate[b].clear();
      bank_next_issue[b] = 0;
      bank_answered[b] = -NEVER;
      bank_last_ack[b] = -NEVER;
      for (int i = 0; i < STATUS_BITS; i++) event_ps[b * STATUS_BITS + i].clear();
    end
    committed = CONFIG_RESET;
  endfunction

  function automatic int find_way(input int bank, input int set, input logic [22:0] tag);
    for (int w = 0; w < WAYS; w++) begin
      if (way_valid[bank][set][w] && way_tag[bank][set][w] == tag) return w;
    end
    return -1;
  endfunction

  // SRRIP victim; the aging step is written back only when apply is set
  function automatic int victim_way(input int bank, input int set, input bit apply);
    int largest;
    int raise;
    int victim;
    for (int w = 0; w < WAYS; w++) begin
      if (!way_valid[bank][set][w]) return w;
    end
    largest = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (int'(way_rrpv[bank][set][w]) > largest) largest = int'(way_rrpv[bank][set][w]);
    end
    raise = 3 - largest;
    victim = 0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (int'(way_rrpv[bank][set][w]) + raise == 3) victim = w;
    end
    if (apply) begin
      for (int w = 0; w < WAYS; w++) way_rrpv[bank][set][w] = 2'(int'(way_rrpv[bank][set][w]) + raise);
    end
    return victim;
  endfunction

  function automatic int table_access(input int bank, input int set, input logic [22:0] tag, input bit apply,
                                      output bit hit, output bit evicts);
    int way;
    way = find_way(bank, set, tag);
    hit = way >= 0;
    evicts = 1'b0;
    if (hit) begin
      if (apply) way_rrpv[bank][set][way] = 2'd0;
    end else begin
      way = victim_way(bank, set, apply);
      evicts = way_valid[bank][set][way];
      if (apply) begin
        way_valid[bank][set][way] = 1'b1;
        way_tag[bank][set][way] = tag;
        way_rrpv[bank][set][way] = 2'd2;
        for (int p = 0; p < PATHS; p++) way_record[bank][set][way][p] = '0;
      end
    end
    return way;
  endfunction

  function automatic void record_event(input int bank, input int bit_index, input longint accept_ps);
    event_ps[bank * STATUS_BITS + bit_index].push(accept_ps);
  endfunction

  function automatic void apply_ack(input int bank, input op_t op);
    logic [31:0] dest;
    int          set;
    int          way;
    int          path;
    bit          hit;
    bit          evicts;
    dest = op.data[31:0];
    set = dest_set(dest);
    way = table_access(bank, set, dest[31:9], 1'b1, hit, evicts);
    path = int'(op.data[34:32]);
    way_record[bank][set][way][path] = record_update(way_record[bank][set][way][path], op.data[35], op.data[36],
                                                     op.sample_valid, op.sample);
    if (!hit) record_event(bank, ST_ACK_MISS, op.accept_ps);
    if (evicts) record_event(bank, ST_EVICT, op.accept_ps);
    if (op.data[36]) record_event(bank, ST_LOSS, op.accept_ps);
    if (op.data[35]) record_event(bank, ST_ECN, op.accept_ps);
    if (!op.sample_valid) record_event(bank, ST_RTT_DROP, op.accept_ps);
  endfunction

  function automatic lookup_result_t evaluate_lookup(input int bank, input op_t op, input config_t settings);
    lookup_result_t result;
    logic [31:0]    dest;
    logic [19:0]    flow;
    logic [11:0]    partial;
    logic [15:0]    tick;
    logic [15:0]    age [2];
    logic [31:0]    entry [2];
    logic [31:0]    records [PATHS];
    int             set;
    int             way;
    int             best;
    int             best_score;
    int             score;
    int             match;
    int             victim;
    int             path;
    bit             hit;
    bit             evicts;

    dest = op.data[31:0];
    flow = op.data[51:32];
    set = dest_set(dest);
    way = table_access(bank, set, dest[31:9], 1'b0, hit, evicts);
    for (int p = 0; p < PATHS; p++) records[p] = hit ? way_record[bank][set][way][p] : 32'd0;

    best = 0;
    best_score = path_score(records[0], settings);
    for (int p = 1; p < PATHS; p++) begin
      score = path_score(records[p], settings);
      if (score < best_score) begin
        best = p;
        best_score = score;
      end
    end

    result.word = flow[7:0];
    partial = flow[19:8];
    tick = op.time_base[21:6];
    match = -1;
    for (int e = 1; e >= 0; e--) begin
      entry[e] = flowlet[bank][flow[7:0]][e];
      age[e] = tick - entry[e][18:3];
      if (entry[e][31] && entry[e][30:19] == partial) match = e;
    end

    if (match >= 0 && age[match] <= settings.gap) begin
      path = int'(entry[match][2:0]);
      result.new_flowlet = 1'b0;
      entry[match][18:3] = tick;
    end else begin
      path = best;
      result.new_flowlet = 1'b1;
      if (match >= 0) victim = match;
      else if (!entry[0][31]) victim = 0;
      else if (!entry[1][31]) victim = 1;
      else if (age[0] > settings.gap) victim = 0;
      else if (age[1] > settings.gap) victim = 1;
      else victim = (age[0] >= age[1]) ? 0 : 1;
      entry[victim] = {1'b1, partial, tick, 3'(best)};
    end

    result.entry0 = entry[0];
    result.entry1 = entry[1];
    result.response = pack_response(op.data[63:52], 3'(path), !hit, result.new_flowlet, records[path][9:3]);
    return result;
  endfunction

  function automatic void apply_lookup(input int bank, input op_t op, input lookup_result_t result);
    logic [31:0] dest;
    int          set;
    int          way;
    bit          hit;
    bit          evicts;
    dest = op.data[31:0];
    set = dest_set(dest);
    way = table_access(bank, set, dest[31:9], 1'b1, hit, evicts);
    flowlet[bank][result.word][0] = result.entry0;
    flowlet[bank][result.word][1] = result.entry1;
    if (!hit) record_event(bank, ST_LKP_MISS, op.accept_ps);
    if (evicts) record_event(bank, ST_EVICT, op.accept_ps);
    if (result.new_flowlet) record_event(bank, ST_NEW_FLOWLET, op.accept_ps);
  endfunction

  // Operations of a bank are applied in acceptance order, and a lookup only
  // when its response arrives: a configuration write that starts before then
  // may still reach it. When the old and new values would answer a lookup
  // differently, its response shows which one it used.
  function automatic void process_bank(input int bank, input bit has_response, input logic [23:0] response,
                                       input bit settle);
    op_t            op;
    lookup_result_t first;
    lookup_result_t second;
    lookup_result_t chosen;
    logic [11:0]    tag;
    while (bank_ops[bank].items.size() > 0) begin
      op = bank_ops[bank].items[0];
      if (!op.is_lookup) begin
        apply_ack(bank, op);
        void'(bank_ops[bank].pop());
        continue;
      end
      tag = op.data[63:52];
      if (!settle && !(has_response && response[11:0] == tag)) break;
      first = evaluate_lookup(bank, op, op.settings_old);
      chosen = first;
      tag_has_alternative[tag] = 1'b0;
      if (op.ambiguous) begin
        second = evaluate_lookup(bank, op, op.settings_new);
        if (!settle && second != first) begin
          if (second.response == first.response) begin
            fail($sformatf("bench: lookup tag 0x%03h in a configuration window can not be resolved from its response", tag));
          end else if (response == second.response) begin
            chosen = second;
            window_resolved(op.edge_number, 1'b1);
          end else begin
            window_resolved(op.edge_number, 1'b0);
            tag_has_alternative[tag] = 1'b1;
            tag_alternative[tag] = second.response;
          end
        end
        window_lookup_done();
      end
      apply_lookup(bank, op, chosen);
      tag_expected[tag] = chosen.response;
      tag_expected_valid[tag] = 1'b1;
      void'(bank_ops[bank].pop());
    end
  endfunction

  // Accepted transfers

  // Operations not yet issued, from estimated issue times of one slot per two cycles
  function automatic int bank_waiting(input int bank, input longint edge_number);
    while (bank_issue_estimate[bank].items.size() > 0 && bank_issue_estimate[bank].items[0] <= edge_number)
      void'(bank_issue_estimate[bank].pop());
    return bank_issue_estimate[bank].items.size();
  endfunction

  // A lookup counts as finding its bank free when every earlier lookup of its
  // bank was answered before the edge that accepts it, no acknowledgment of
  // its bank can still be waiting or under way, and no bank is so full that an
  // earlier lookup could hold it up at the top. This errs towards not free.
  function automatic bit free_estimate(input int bank, input longint edge_number, input bit is_lookup);
    longint arrival;
    longint issue;
    bit     free;
    arrival = edge_number + 2;
    issue = (bank_next_issue[bank] > arrival) ? bank_next_issue[bank] : arrival;
    free = is_lookup && issue == arrival && bank_order[bank].items.size() == 0
           && bank_answered[bank] < edge_number && edge_number - bank_last_ack[bank] >= FREE_AFTER_ACK;
    if (is_lookup) begin
      for (int b = 0; b < BANKS; b++) if (bank_waiting(b, edge_number + 1) >= 3) free = 1'b0;
    end
    bank_next_issue[bank] = issue + 2;
    bank_issue_estimate[bank].push(issue);
    if (!is_lookup) bank_last_ack[bank] = edge_number;
    return free;
  endfunction

  function automatic void accept_ack(input logic [95:0] data, input longint edge_number, input longint time_ps);
    op_t op;
    int  bank;
    op = '0;
    op.is_lookup = 1'b0;
    op.data = data;
    op.edge_number = edge_number;
    op.accept_ps = time_ps;
    op.time_base = 32'(edge_number - release_edge);
    rtt_sample(op.time_base, data[68:37], op.sample_valid, op.sample);
    bank = dest_bank(data[31:0]);
    void'(free_estimate(bank, edge_number, 1'b0));
    trace(edge_number, $sformatf("ACK %0d %024h", edge_number, data));
    bank_ops[bank].push(op);
    process_bank(bank, 1'b0, '0, 1'b0);
    accepted_acks++;
    last_accept_edge = edge_number;
    if (edge_number >= measure_start && edge_number < measure_end) begin
      measured_ops++;
      measured_acks++;
    end
    if (edge_number >= saturation_start && edge_number < saturation_end) saturation_acks[bank]++;
    void'(ack_queue.pop_front());
  endfunction

  function automatic void accept_lookup(input logic [63:0] data, input longint edge_number, input longint time_ps);
    op_t         op;
    int          bank;
    logic [11:0] tag;
    op = '0;
    op.is_lookup = 1'b1;
    op.data = {32'd0, data};
    op.edge_number = edge_number;
    op.accept_ps = time_ps;
    op.time_base = 32'(edge_number - release_edge);
    op.settings_old = committed;
    op.settings_new = committed;
    op.ambiguous = window_open;
    if (window_open) begin
      op.settings_new = config_write(committed, window_addr, window_value);
      window_unresolved++;
      window_lookups++;
    end
    tag = data[63:52];
    bank = dest_bank(data[31:0]);
    if (tag_outstanding[tag]) fail($sformatf("bench: tag 0x%03h reused while outstanding", tag));
    tag_outstanding[tag] = 1'b1;
    tag_bank[tag] = bank;
    tag_accept_edge[tag] = edge_number;
    tag_first_valid[tag] = 0;
    tag_expected_valid[tag] = 1'b0;
    tag_free[tag] = free_estimate(bank, edge_number, 1'b1);
    if (order_intent[tag] != CLASS_UNKNOWN) order_class[tag] = order_classify(tag, bank, edge_number);
    tag_hol[tag] = hol_check && bank != hol_busy && bank_order[bank].items.size() == 0
                   && edge_number - bank_last_ack[bank] >= FREE_AFTER_ACK && last_ready_low_edge <= edge_number;
    bank_order[bank].push(int'(tag));
    outstanding_count++;
    trace(edge_number, $sformatf("LKP %0d %016h", edge_number, data));
    bank_ops[bank].push(op);
    accepted_lookups++;
    last_accept_edge = edge_number;
    if (edge_number >= measure_start && edge_number < measure_end) begin
      measured_ops++;
      measured_lookups++;
    end
    if (edge_number >= saturation_start && edge_number < saturation_end) saturation_lookups[bank]++;
    void'(lkp_queue.pop_front());
  endfunction

  // A lookup meant to find its bank free keeps that class only if the free
  // estimate agrees. One meant to find it busy needs an earlier lookup of
  // its bank unanswered, which the phase keeps so until well after the
  // lookup reached the bank, or an acknowledgment of its bank accepted at
  // the same edge or the one before.
  function automatic int order_classify(input logic [11:0] tag, input int bank, input longint edge_number);
    int result;
    result = CLASS_UNKNOWN;
    if (order_intent[tag] == CLASS_FREE && tag_free[tag]) result = CLASS_FREE;
    if (order_intent[tag] == CLASS_BUSY && (bank_order[bank].items.size() != 0 || edge_number - bank_last_ack[bank] <= 1))
      result = CLASS_BUSY;
    if (result == CLASS_UNKNOWN) order_unclassed++;
    order_intent[tag] = CLASS_UNKNOWN;
    return result;
  endfunction

  // Free responses leave before the others, oldest first
  function automatic void check_egress_order(input logic [11:0] tag);
    int    head;
    int    oldest_free;
    bit    busy_waits;
    string kind;
    oldest_free = -1;
    busy_waits = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_order[b].items.size() == 0) continue;
      head = bank_order[b].items[0];
      if (order_class[head] == CLASS_BUSY) busy_waits = 1'b1;
      if (order_class[head] == CLASS_FREE && (oldest_free < 0 || tag_accept_edge[head] < tag_accept_edge[oldest_free]))
        oldest_free = head;
    end
    if (oldest_free < 0) return;
    if (busy_waits) order_contested++;
    if (oldest_free == int'(tag)) return;
    kind = order_class[tag] == CLASS_BUSY ? "busy" : (order_class[tag] == CLASS_FREE ? "free" : "unclassed");
    if (order_class[tag] == CLASS_BUSY || tag_accept_edge[tag] > tag_accept_edge[oldest_free])
      fail($sformatf("response tag 0x%03h (bank %0d %s, accepted at edge %0d) left before tag 0x%03h (bank %0d free, accepted at edge %0d)",
                     tag, tag_bank[tag], kind, tag_accept_edge[tag], oldest_free, tag_bank[oldest_free],
                     tag_accept_edge[oldest_free]));
  endfunction

  function automatic void take_response(input logic [23:0] response, input longint edge_number);
    logic [11:0] tag;
    int          bank;
    int          latency;
    int          position;
    tag = response[11:0];
    trace(edge_number, $sformatf("RSP %0d %06h", edge_number, response));
    if (starve_watch[tag]) begin
      starve_answers[tag]++;
      if (starve_answers[tag] == 1) starve_open--;
    end
    if (!tag_outstanding[tag]) begin
      fail($sformatf("response with no waiting lookup: %s", response_text(response)));
      return;
    end
    bank = tag_bank[tag];
    if (order_check) check_egress_order(tag);
    if (bank_order[bank].items[0] != int'(tag)) begin
      fail($sformatf("bank %0d answered tag 0x%03h before tag 0x%03h, an older lookup", bank, tag,
                     bank_order[bank].items[0]));
      position = 0;
      for (int i = 0; i < bank_order[bank].items.size(); i++) if (bank_order[bank].items[i] == int'(tag)) position = i;
      bank_order[bank].remove(position);
    end else begin
      void'(bank_order[bank].pop());
    end

    process_bank(bank, 1'b1, response, 1'b0);
    if (!tag_expected_valid[tag]) begin
      fail($sformatf("bench: no prediction for tag 0x%03h", tag));
    end else if (response != tag_expected[tag]) begin
      if (tag_has_alternative[tag])
        fail($sformatf("lookup at edge %0d (bank %0d): got %s, expected %s (old configuration) or %s (new)",
                       tag_accept_edge[tag], bank, response_text(response), response_text(tag_expected[tag]),
                       response_text(tag_alternative[tag])));
      else
        fail($sformatf("lookup at edge %0d (bank %0d): got %s, expected %s", tag_accept_edge[tag], bank,
                       response_text(response), response_text(tag_expected[tag])));
    end
    responses_checked++;
    answered_edges.push_back(tag_accept_edge[tag]);

    latency = int'((tag_first_valid[tag] != 0 ? tag_first_valid[tag] : edge_number) - tag_accept_edge[tag]);
    if (latency > max_latency) max_latency = latency;
    if (tag_accept_edge[tag] >= measure_start && tag_accept_edge[tag] < measure_end && latency > measured_max_latency)
      measured_max_latency = latency;
    if (tag_accept_edge[tag] >= note_start && tag_accept_edge[tag] < note_end && latency > note_max_latency)
      note_max_latency = latency;
    // The bound holds for a free lookup that saw rsp_ready high all its life
    if (idle_check && tag_free[tag] && last_ready_low_edge <= tag_accept_edge[tag]) begin
      free_lookups++;
      if (latency > free_max_latency) free_max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("lookup tag 0x%03h accepted at edge %0d to free bank %0d took %0d cycles", tag,
                       tag_accept_edge[tag], bank, latency));
    end
    if (tag_hol[tag]) begin
      hol_lookups++;
      if (latency > hol_max_latency) hol_max_latency = latency;
      tag_hol[tag] = 1'b0;
    end

    tag_outstanding[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    tag_expected_valid[tag] = 1'b0;
    outstanding_count--;
    bank_answered[bank] = edge_number;
  endfunction

  // Status checking

  function automatic int events_until(input int bank, input int bit_index, input longint limit_ps, input bit inclusive);
    int       count;
    time_list events;
    count = 0;
    events = event_ps[bank * STATUS_BITS + bit_index];
    foreach (events.items[i]) begin
      if (events.items[i] < limit_ps || (inclusive && events.items[i] == limit_ps)) count++;
    end
    return count;
  endfunction

  // Every status bit is checked as a count of the events of its kind. A read
  // returns a contiguous run of the unreported events in order; low and high
  // bound how many had been reported before it. A read may return events of
  // operations accepted up to its reg_ack, and a quiet read must return every
  // event accepted before its request.
  function automatic void status_check();
    int     low;
    int     high;
    int     upper;
    int     floor;
    int     number;
    longint limit;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < STATUS_BITS; s++) begin
        low = 0;
        high = 0;
        number = 0;
        foreach (status_reads[i]) begin
          if (status_reads[i].bank != b) continue;
          number++;
          limit = status_reads[i].ack_ps != 0 ? status_reads[i].ack_ps : now_ps();
          upper = events_until(b, s, limit, 1'b1);
          if (status_reads[i].dropped) begin
            if (upper > high) high = upper;
            continue;
          end
          floor = status_reads[i].quiet ? events_until(b, s, status_reads[i].request_ps, 1'b0) : 0;
          if (status_reads[i].word[s]) begin
            if (low + 1 > floor) floor = low + 1;
            if (floor > upper)
              fail($sformatf("bank %0d status read %0d returned %s with no unreported event (%0d events, %0d reported before)",
                             b, number, status_name(s), upper, low));
            low = floor;
            high = (upper > floor) ? upper : floor;
          end else begin
            if (high < floor)
              fail($sformatf("bank %0d status read %0d (quiet) missed %s: %0d events, at most %0d reported before",
                             b, number, status_name(s), floor, high));
            if (floor > low) low = floor;
            if (high < low) high = low;
          end
        end
      end
    end
    status_reads.delete();
    dropped_read = -1;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < STATUS_BITS; s++) event_ps[b * STATUS_BITS + s].clear();
    end
  endfunction

  // Reset control. The block's reset takes effect within four edges after
  // rst_n is first sampled low, and transfers at those edges still count.
  // The model keeps running until then, and then drops what is in flight.

  function automatic void core_reset_begin();
    for (int b = 0; b < BANKS; b++) process_bank(b, 1'b0, '0, 1'b1);
    status_check();
    for (int t = 0; t < 4096; t++) begin
      if (tag_outstanding[t]) begin
        tag_outstanding[t] = 1'b0;
        tag_busy[t] = 1'b0;
        tag_expected_valid[t] = 1'b0;
      end
    end
    for (int b = 0; b < BANKS; b++) bank_order[b].clear();
    outstanding_count = 0;
    answered_edges.delete();
    config_before_reset = committed;
    core_up = 1'b0;
    core_ready = 1'b0;
    ack_ready_seen = 1'b0;
    lkp_ready_seen = 1'b0;
    clear_late_reported = 1'b0;
    previous_rsp_valid = 1'b0;
    reset_in_effect = 1'b1;
    epoch++;
    if (reg_state == REG_WAIT) reg_current_core_reset = 1'b1;
    trace_flush(1'b0);
  endfunction

  function automatic void core_release(input longint edge_number);
    model_reset();
    release_edge = edge_number;
    last_accept_edge = edge_number;
    core_up = 1'b1;
    trace(edge_number, $sformatf("RESET %0d", edge_number));
  endfunction

  function automatic void check_reset_outputs(input longint next_edge);
    if (reset_in_effect && !rst_n && reset_low_edges >= (first_reset ? 8 : 1)) begin
      if (ack_ready || lkp_ready || rsp_valid)
        fail($sformatf("ack_ready %0b lkp_ready %0b rsp_valid %0b four edges after rst_n fell", ack_ready, lkp_ready,
                       rsp_valid));
    end
    if (rst_n && core_up && !core_ready) begin
      if (rsp_valid) fail("rsp_valid before any lookup after reset");
      if (ack_ready) ack_ready_seen = 1'b1;
      if (lkp_ready) lkp_ready_seen = 1'b1;
      if (ack_ready_seen && lkp_ready_seen) begin
        core_ready = 1'b1;
        ready_ps = now_ps();
        first_reset = 1'b0;
      end else if (next_edge > release_edge + CLEAR_LIMIT && !clear_late_reported) begin
        clear_late_reported = 1'b1;
        fail($sformatf("ports not ready %0d cycles after the release edge %0d", CLEAR_LIMIT, release_edge));
      end
    end
  endfunction

  // Port driver: inputs change at the falling edge, and outputs read there are
  // the values that the next rising edge samples.
  always @(negedge clk) drive_cycle();

  function automatic void drive_cycle();
    longint next_edge;
    bit     blocked;
    next_edge = edge_count + 1;

    if (core_reset_request) begin
      core_reset_request = 1'b0;
      if (!core_reset_level && rst_n) begin
        rst_n = 1'b0;
        reset_first_low = next_edge;
        reset_low_edges = 0;
        reset_in_effect = 1'b0;
      end else if (core_reset_level && !rst_n) begin
        rst_n = 1'b1;
        release_pending = 1'b1;
        pending_release_edge = edge_count + 2;
      end
    end
    if (!reset_in_effect && edge_count >= reset_first_low + 4) core_reset_begin();
    if (release_pending && reset_in_effect) begin
      release_pending = 1'b0;
      core_release(pending_release_edge);
    end
    check_reset_outputs(next_edge);

    // A test may keep the ports idle while a short reset takes effect
    blocked = quiet_reset && !rst_n && !reset_in_effect;
    blocked |= quiet_reset && release_pending;

    if (!blocked && ack_queue.size() > 0 && ack_queue[0].not_before <= next_edge && !hold_acks && chance(ack_valid_pct)) begin
      ack_valid = 1'b1;
      ack_data = ack_queue[0].data;
    end else begin
      ack_valid = 1'b0;
      ack_data = {random32(), random32(), random32()};
    end
    pending_ack = ack_valid && ack_ready;
    pending_ack_data = ack_data;

    if (!blocked && lkp_queue.size() > 0 && lkp_queue[0].not_before <= next_edge && !hold_lookups && chance(lkp_valid_pct)) begin
      lkp_valid = 1'b1;
      lkp_data = lkp_queue[0].data;
    end else begin
      lkp_valid = 1'b0;
      lkp_data = {random32(), random32()};
    end
    pending_lkp = lkp_valid && lkp_ready;
    pending_lkp_data = lkp_data;

    rsp_ready = !blocked && (rsp_ready_pct >= 100 || chance(rsp_ready_pct));
    if (!rsp_ready) last_ready_low_edge = next_edge;
    if (starve_check && rsp_ready && lkp_valid && !lkp_ready && starve_open > 0) starve_held++;
    // rsp_valid may fall without a transfer from the moment rst_n falls
    if (core_up && rst_n && reset_in_effect && !release_pending) begin
      if (previous_rsp_valid && !previous_rsp_taken) begin
        if (!rsp_valid) fail($sformatf("rsp_valid fell before its transfer: %s", response_text(previous_rsp_data)));
        else if (rsp_data != previous_rsp_data)
          fail($sformatf("rsp_data changed before its transfer: %s became %s", response_text(previous_rsp_data),
                         response_text(rsp_data)));
      end
      if (rsp_valid && tag_outstanding[rsp_data[11:0]] && tag_first_valid[rsp_data[11:0]] == 0)
        tag_first_valid[rsp_data[11:0]] = next_edge;
      previous_rsp_valid = rsp_valid;
      previous_rsp_taken = rsp_valid && rsp_ready;
      previous_rsp_data = rsp_data;
    end else begin
      if (core_up && rsp_valid && tag_outstanding[rsp_data[11:0]] && tag_first_valid[rsp_data[11:0]] == 0)
        tag_first_valid[rsp_data[11:0]] = next_edge;
      previous_rsp_valid = 1'b0;
    end
    pending_rsp = rsp_valid && rsp_ready;
    pending_rsp_data = rsp_data;
  endfunction

  always @(posedge clk) begin
    commit_cycle();
    -> cycle_done;
  end

  function automatic void commit_cycle();
    longint time_ps;
    edge_count++;
    time_ps = now_ps();
    if (!rst_n) reset_low_edges++;
    window_commit(time_ps);
    if (core_up) begin
      if (pending_rsp) take_response(pending_rsp_data, edge_count);
      if (pending_ack) accept_ack(pending_ack_data, edge_count, time_ps);
      if (pending_lkp) accept_lookup(pending_lkp_data, edge_count, time_ps);
    end else if ((pending_ack || pending_lkp || pending_rsp) && !first_reset) begin
      fail("transfer at the ports while the block is in reset or clearing");
    end
    pending_ack = 1'b0;
    pending_lkp = 1'b0;
    pending_rsp = 1'b0;
    trace_flush(1'b0);
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_edges));
      end_simulation();
    end
    if (error_count >= ERROR_LIMIT) end_simulation();
  endfunction

  always @(posedge reg_clk) begin
    reg_edge_count++;
    if (!reg_rst_n) reg_low_edges++;
  end

  always @(negedge reg_clk) reg_cycle();

  function automatic void reg_cycle();
    if (reg_reset_request) begin
      reg_reset_request = 1'b0;
      if (!reg_reset_level && reg_rst_n) begin
        reg_rst_n = 1'b0;
        if (reg_state == REG_WAIT) reg_drop_current();
        reg_req = 1'b0;
        reg_state = REG_RESET;
        reg_low_edges = 0;
      end else if (reg_reset_level && !reg_rst_n) begin
        reg_rst_n = 1'b1;
        reg_release_edge = reg_edge_count + 2;
        reg_state = REG_RELEASE;
        reg_first_reset = 1'b0;
      end
    end

    if (reg_state != REG_RESET || reg_low_edges >= (reg_first_reset ? 4 : 1)) begin
      if (!reg_ack && reg_rdata != 32'd0) fail($sformatf("reg_rdata 0x%08h without reg_ack", reg_rdata));
    end

    case (reg_state)
      REG_RESET: begin
        if (reg_ack && reg_low_edges >= (reg_first_reset ? 4 : 1)) fail("reg_ack while reg_rst_n is low");
      end
      REG_RELEASE: begin
        if (reg_ack) fail("reg_ack after a register port reset with no access");
        if (reg_edge_count >= reg_release_edge) begin
          reg_state = REG_IDLE;
          reg_try_start();
        end
      end
      REG_IDLE: begin
        if (reg_ack) fail("reg_ack with no access");
        reg_try_start();
      end
      REG_WAIT: begin
        if (reg_ack) begin
          reg_complete(reg_rdata, now_ps() + 2500);
          reg_hold_left = reg_current.extra_hold;
          reg_state = REG_HOLD;
        end
      end
      REG_HOLD: begin
        if (reg_ack) fail("reg_ack longer than one cycle, or the access was repeated");
        if (reg_hold_left > 0) begin
          reg_hold_left--;
        end else begin
          reg_req = 1'b0;
          reg_state = REG_GAP;
        end
      end
      REG_GAP: begin
        if (reg_ack) fail("reg_ack after reg_req fell");
        reg_state = REG_IDLE;
        reg_try_start();
      end
      default: ;
    endcase

    if (!reg_req) begin
      reg_write = random32() % 2 == 1;
      reg_addr = 8'(random32());
      reg_wdata = random32();
    end
  endfunction

  // A status read is quiet when nothing could still be on its way into a bank
  function automatic bit core_quiet();
    bit idle;
    idle = core_ready && rst_n && outstanding_count == 0 && edge_count - last_accept_edge >= 32;
    for (int b = 0; b < BANKS; b++) if (bank_ops[b].items.size() != 0) idle = 1'b0;
    return idle;
  endfunction

  function automatic void reg_try_start();
    if (reg_requests.size() == 0) return;
    if (reg_requests[0].write && is_config_addr(reg_requests[0].addr) && (window_open || window_pending)) return;
    reg_current = reg_requests.pop_front();
    reg_started_at[reg_current.ticket] = reg_edge_count;
    reg_req = 1'b1;
    reg_write = reg_current.write;
    reg_addr = reg_current.addr;
    reg_wdata = reg_current.wdata;
    reg_request_ps = now_ps();
    reg_current_epoch = epoch;
    reg_current_quiet = core_quiet();
    reg_current_core_reset = !rst_n;
    reg_current_started_in_reset = reset_in_effect && !core_ready;
    if (reg_current.write && is_config_addr(reg_current.addr)) window_start(reg_current.addr, reg_current.wdata);
    reg_state = REG_WAIT;
  endfunction

  function automatic void reg_finish_dropped_read(input longint ack_ps);
    if (dropped_read >= 0 && dropped_read < status_reads.size()) status_reads[dropped_read].ack_ps = ack_ps;
    dropped_read = -1;
  endfunction

  function automatic void reg_drop_current();
    reg_result[reg_current.ticket] = '0;
    reg_dropped[reg_current.ticket] = 1'b1;
    if (reg_current.write && is_config_addr(reg_current.addr)) window_uncertain = 1'b1;
    if (!reg_current.write && is_status_addr(reg_current.addr) && reg_current_epoch == epoch) begin
      status_reads.push_back('{bank: int'(reg_current.addr[4:2]), word: '0, request_ps: reg_request_ps, ack_ps: 0,
                               quiet: 1'b0, dropped: 1'b1});
      dropped_read = status_reads.size() - 1;
    end
  endfunction

  // An access that meets a core reset completes either with its result from
  // before the reset, soon, or after the clearing, on the reset values. The
  // time of its reg_ack against the end of clearing tells which.
  function automatic void reg_complete(input logic [31:0] rdata, input longint ack_ps);
    logic [7:0]  addr;
    logic [31:0] expected;
    logic [31:0] stored_old;
    logic [31:0] stored_new;
    int          bank;
    bit          before_reset;
    addr = reg_current.addr;
    reg_result[reg_current.ticket] = rdata;
    reg_dropped[reg_current.ticket] = 1'b0;
    before_reset = reg_current_core_reset && (!core_ready || ready_ps >= ack_ps);
    if (before_reset && reg_current_started_in_reset)
      fail($sformatf("register access to 0x%02h started in reset completed before the clearing", addr));
    reg_finish_dropped_read(ack_ps);

    if (reg_current.write) begin
      if (is_config_addr(addr)) begin
        if (before_reset) begin
          window_cancel();
        end else begin
          window_closed = 1'b1;
          window_close_ps = ack_ps;
        end
      end
      if (rdata != 32'd0) fail($sformatf("write to 0x%02h returned reg_rdata 0x%08h", addr, rdata));
    end else if (is_config_addr(addr)) begin
      if (window_open && window_uncertain && addr[3:2] == window_addr[3:2]) begin
        stored_old = config_read(committed, addr);
        stored_new = config_read(config_write(committed, window_addr, window_value), addr);
        if (rdata == stored_new) begin
          window_closed = 1'b1;
          window_close_ps = ack_ps;
        end else if (rdata == stored_old) begin
          window_cancel();
        end else begin
          fail($sformatf("read of 0x%02h after an interrupted write gave 0x%08h, neither 0x%08h nor 0x%08h",
                         addr, rdata, stored_old, stored_new));
        end
      end else begin
        expected = config_read(before_reset ? config_before_reset : committed, addr);
        if (rdata != expected) fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
      end
    end else if (is_status_addr(addr)) begin
      bank = int'(addr[4:2]);
      if (rdata[31:STATUS_BITS] != '0) fail($sformatf("status word of bank %0d has reserved bits set: 0x%08h", bank, rdata));
      if (!before_reset) begin
        status_reads.push_back('{bank: bank, word: rdata[15:0], request_ps: reg_request_ps, ack_ps: ack_ps,
                                 quiet: reg_current_quiet && reg_current_epoch == epoch, dropped: 1'b0});
      end
      trace(edge_count, $sformatf("STAT %0d %04h", bank, rdata[15:0]));
    end else if (rdata != 32'd0) begin
      fail($sformatf("read of unmapped address 0x%02h gave 0x%08h", addr, rdata));
    end
  endfunction

  function automatic int reg_start(input bit write, input logic [7:0] addr, input logic [31:0] wdata = 32'd0,
                                   input int extra_hold = 0);
    reg_tickets++;
    reg_requests.push_back('{write: write, addr: addr, wdata: wdata, extra_hold: extra_hold, ticket: reg_tickets});
    return reg_tickets;
  endfunction

  task automatic reg_wait(input int ticket, output logic [31:0] rdata);
    while (!reg_dropped.exists(ticket)) @(posedge reg_clk);
    rdata = reg_result[ticket];
  endtask

  task automatic reg_write32(input logic [7:0] addr, input logic [31:0] wdata, input int extra_hold = 0);
    logic [31:0] unused;
    reg_wait(reg_start(1'b1, addr, wdata, extra_hold), unused);
  endtask

  task automatic reg_read32(input logic [7:0] addr, output logic [31:0] rdata, input int extra_hold = 0);
    reg_wait(reg_start(1'b0, addr, 32'd0, extra_hold), rdata);
  endtask

  // Waits and resets

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_edge(input longint edge_number);
    while (edge_count < edge_number) @(cycle_done);
  endtask

  task automatic wait_core_ready();
    while (!core_ready) @(cycle_done);
  endtask

  task automatic wait_drained();
    while (ack_queue.size() != 0 || lkp_queue.size() != 0 || outstanding_count != 0) @(cycle_done);
  endtask

  task automatic wait_quiet();
    wait_drained();
    wait_cycles(36);
  endtask

  task automatic hold_and_drain_lookups();
    hold_lookups = 1'b1;
    while (outstanding_count != 0) @(cycle_done);
  endtask

  task automatic wait_reset_effect();
    while (!reset_in_effect) @(cycle_done);
  endtask

  task automatic core_reset_assert();
    core_reset_level = 1'b0;
    core_reset_request = 1'b1;
    while (rst_n) @(cycle_done);
  endtask

  task automatic core_reset_release();
    core_reset_level = 1'b1;
    core_reset_request = 1'b1;
    while (!rst_n) @(cycle_done);
  endtask

  task automatic reg_reset_assert();
    reg_reset_level = 1'b0;
    reg_reset_request = 1'b1;
    while (reg_rst_n) @(posedge reg_clk);
  endtask

  task automatic reg_reset_release();
    reg_reset_level = 1'b1;
    reg_reset_request = 1'b1;
    while (!reg_rst_n) @(posedge reg_clk);
  endtask

  // Stimulus

  function automatic int allocate_tag();
    for (int i = 0; i < 4096; i++) begin
      next_tag = (next_tag + 1) % 4096;
      if (!tag_busy[next_tag]) begin
        tag_busy[next_tag] = 1'b1;
        return next_tag;
      end
    end
    fail("bench: no free lookup tag");
    return 0;
  endfunction

  function automatic void clear_stimulus();
    foreach (lkp_queue[i]) tag_busy[lkp_queue[i].data[63:52]] = 1'b0;
    lkp_queue.delete();
    ack_queue.delete();
  endfunction

  function automatic void push_lookup(input logic [31:0] dest, input logic [19:0] flow, input longint not_before = 0);
    int tag;
    tag = allocate_tag();
    lkp_queue.push_back('{data: make_lookup(dest, flow, 12'(tag)), not_before: not_before});
  endfunction

  function automatic void push_ack(input logic [31:0] dest, input int path, input bit ecn, input bit loss,
                                   input logic [31:0] send_time, input longint not_before = 0);
    ack_queue.push_back('{data: make_ack(dest, path, ecn, loss, send_time), not_before: not_before});
  endfunction

  // Echoed send time for a round trip of rtt cycles, counted from when the ack is likely accepted
  function automatic logic [31:0] send_time_for(input int rtt);
    return 32'(edge_count + ack_queue.size() + 2 - release_edge - rtt);
  endfunction

  function automatic logic [31:0] random_dest(input int bank);
    logic [31:0] bits;
    bits = random32();
    return make_dest(bank, random_below(SETS), bits[22:0]);
  endfunction

  function automatic logic [31:0] dest_in_set(input int bank, input int set);
    logic [31:0] bits;
    bits = random32();
    return make_dest(bank, set, bits[22:0]);
  endfunction

  function automatic logic [19:0] flow_of(input logic [31:0] dest, input int index);
    logic [31:0] mixed;
    mixed = dest * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B;
    mixed ^= mixed >> 15;
    return mixed[19:0];
  endfunction

  function automatic logic [19:0] random_flow();
    logic [31:0] bits;
    bits = random32();
    return bits[19:0];
  endfunction

  function automatic void push_random_ack(input logic [31:0] dest, input int ecn_pct = 25, input int loss_pct = 8);
    int roll;
    roll = random_below(100);
    if (roll < 3) begin
      push_ack(dest, random_below(8), chance(ecn_pct), chance(loss_pct), send_time_for(-1 - random_below(5000)));
    end else if (roll < 5) begin
      push_ack(dest, random_below(8), chance(ecn_pct), chance(loss_pct), send_time_for(65536 + random_below(200000)));
    end else begin
      push_ack(dest, random_below(8), chance(ecn_pct), chance(loss_pct), send_time_for(20 + random_below(4000)));
    end
  endfunction

  // Destination pools
  dest_list    bank_pool [BANKS];
  logic [31:0] set_pool [$];
  int          traffic_mode = 0;
  bit          traffic_on = 1'b0;
  int          traffic_ack_pct = 50;
  int          traffic_lkp_pct = 50;
  int          traffic_new_dest_pct = 4;
  int          traffic_new_flow_pct = 20;
  int          traffic_depth = 2;
  logic [7:0]  traffic_banks = 8'hFF;

  function automatic void build_pools(input int per_bank);
    for (int b = 0; b < BANKS; b++) begin
      bank_pool[b].clear();
      for (int i = 0; i < per_bank; i++) bank_pool[b].push(random_dest(b));
    end
  endfunction

  function automatic int traffic_bank();
    int bank;
    for (int i = 0; i < 32; i++) begin
      bank = random_below(BANKS);
      if (traffic_banks[bank]) return bank;
    end
    for (int b = 0; b < BANKS; b++) if (traffic_banks[b]) return b;
    return 0;
  endfunction

  function automatic logic [31:0] traffic_dest();
    int bank;
    int index;
    if (traffic_mode == 1) return set_pool[random_below(set_pool.size())];
    if (traffic_mode == 3) return bank_pool[traffic_bank()].items[random_below(3)];
    bank = traffic_bank();
    index = random_below(bank_pool[bank].items.size());
    if (traffic_mode == 0 && chance(traffic_new_dest_pct)) bank_pool[bank].set(index, random_dest(bank));
    return bank_pool[bank].items[index];
  endfunction

  // Mode 2 keeps to hits, live flows and plain acknowledgments, so it raises
  // no status event; mode 3 keeps the path profiles of the configuration run
  task automatic traffic_loop();
    logic [31:0] dest;
    while (traffic_on) begin
      if (ack_queue.size() < traffic_depth && chance(traffic_ack_pct)) begin
        dest = traffic_dest();
        if (traffic_mode == 2) push_ack(dest, random_below(8), 1'b0, 1'b0, send_time_for(50 + random_below(2000)));
        else if (traffic_mode == 3) push_profile_ack(dest, random_below(8));
        else push_random_ack(dest);
      end
      if (lkp_queue.size() < traffic_depth && chance(traffic_lkp_pct)) begin
        dest = traffic_dest();
        if (traffic_mode != 2 && chance(traffic_new_flow_pct)) push_lookup(dest, random_flow());
        else push_lookup(dest, flow_of(dest, traffic_mode == 2 ? 0 : random_below(3)));
      end
      @(cycle_done);
    end
  endtask

  task automatic traffic_for(input int cycles);
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
    wait_cycles(cycles);
    traffic_on = 1'b0;
    @(cycle_done);
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    @(cycle_done);
  endtask

  function automatic void shuffle(ref int order [BANKS]);
    int j;
    int keep;
    for (int i = 0; i < BANKS; i++) order[i] = i;
    for (int i = BANKS - 1; i > 0; i--) begin
      j = random_below(i + 1);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endfunction

  function automatic longint tick_edge(input longint tick);
    return release_edge + 64 * tick;
  endfunction

  function automatic longint tick_now();
    return (edge_count - release_edge) >> 6;
  endfunction

  // Runs

  // Both inputs valid every cycle. Each group of eight acknowledgments and
  // eight lookups visits every bank once in random order.
  task automatic test_workload();
    real         throughput;
    real         ack_rate;
    real         lookup_rate;
    int          ack_order [BANKS];
    int          lkp_order [BANKS];
    logic [31:0] dest;
    int          index;
    build_pools(24);
    measure_start = edge_count + 300;
    measure_end = measure_start + 3200;
    while (edge_count < measure_end) begin
      if (ack_queue.size() < 8) begin
        shuffle(ack_order);
        foreach (ack_order[i]) begin
          index = random_below(bank_pool[ack_order[i]].items.size());
          if (chance(8)) bank_pool[ack_order[i]].set(index, random_dest(ack_order[i]));
          push_random_ack(bank_pool[ack_order[i]].items[index]);
        end
      end
      if (lkp_queue.size() < 8) begin
        shuffle(lkp_order);
        foreach (lkp_order[i]) begin
          index = random_below(bank_pool[lkp_order[i]].items.size());
          if (chance(5)) bank_pool[lkp_order[i]].set(index, random_dest(lkp_order[i]));
          dest = bank_pool[lkp_order[i]].items[index];
          push_lookup(dest, chance(15) ? random_flow() : flow_of(dest, random_below(3)));
        end
      end
      @(cycle_done);
    end
    clear_stimulus();
    wait_drained();
    throughput = 100.0 * real'(measured_ops) / (2.0 * real'(measure_end - measure_start));
    ack_rate = 100.0 * real'(measured_acks) / real'(measure_end - measure_start);
    lookup_rate = 100.0 * real'(measured_lookups) / real'(measure_end - measure_start);
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE max_lookup_latency %0d", measured_max_latency);
    $display("NOTE acknowledgments accepted in %0.2f%% of the cycles, lookups in %0.2f%%", ack_rate, lookup_rate);
    if (throughput < THROUGHPUT_LIMIT) fail($sformatf("throughput %0.2f%% with destinations spread over the banks", throughput));

    // Each stream on its own has to keep its rate of one per cycle
    if (ack_rate < THROUGHPUT_LIMIT) fail($sformatf("acknowledgments accepted in only %0.2f%% of the cycles", ack_rate));
    if (lookup_rate < THROUGHPUT_LIMIT) fail($sformatf("lookups accepted in only %0.2f%% of the cycles", lookup_rate));
  endtask

  // Lookups to free banks, alone and against a backlog of responses
  task automatic test_idle_latency();
    logic [31:0] dest;
    longint      start;
    int          busy;
    int          others [$];
    int          busy_banks [$];
    idle_check = 1'b1;

    for (int b = 0; b < BANKS; b++) begin
      dest = random_dest(b);
      push_lookup(dest, random_flow());
      wait_cycles(24);
      push_lookup(dest, random_flow());
      push_random_ack(random_dest((b + 3) % BANKS));
      wait_cycles(24);
      push_ack(dest, random_below(8), 1'b1, 1'b0, send_time_for(300));
      wait_cycles(12);
      push_lookup(dest, flow_of(dest, 0));
      wait_cycles(24);
    end
    wait_drained();

    // A burst of twelve lookups to busy banks (twelve to one, four to each of
    // three, or six to each of two), then lookups to the other banks whose
    // responses meet the burst's at the egress
    for (int variant = 0; variant < 4; variant++) begin
      busy_banks.delete();
      others.delete();
      while (busy_banks.size() < (variant == 0 ? 1 : (variant == 2 ? 2 : 3))) begin
        busy = random_below(BANKS);
        if (!(busy inside {busy_banks})) busy_banks.push_back(busy);
      end
      for (int b = 0; b < BANKS; b++) if (!(b inside {busy_banks})) others.push_back(b);
      start = edge_count + 3;
      for (int i = 0; i < 12; i++) push_lookup(random_dest(busy_banks[i % busy_banks.size()]), random_flow(), start + i);
      start = start + 12;
      for (int round = 0; round < 6; round++) begin
        foreach (others[j]) push_lookup(random_dest(others[j]), random_flow(), start + FREE_SPACING * round + j);
        if (variant >= 2) push_random_ack(random_dest(busy_banks[0]), 0, 0);
      end
      wait_drained();
      wait_cycles(10);
    end

    // A backlog built while rsp_ready is low: eight lookups to each of three
    // banks, within their response credits and queues so that none waits at
    // the top, then free lookups to the other banks once rsp_ready is high
    for (int variant = 0; variant < 3; variant++) begin
      busy_banks.delete();
      others.delete();
      for (int i = 0; i < 3; i++) busy_banks.push_back((3 * variant + i) % BANKS);
      for (int b = 0; b < BANKS; b++) if (!(b inside {busy_banks})) others.push_back(b);
      rsp_ready_pct = 0;
      for (int i = 0; i < 24; i++) push_lookup(random_dest(busy_banks[i % 3]), random_flow());
      while (lkp_queue.size() != 0) @(cycle_done);
      wait_cycles(16);
      rsp_ready_pct = 100;
      start = edge_count + 2;
      for (int round = 0; round < 5; round++) begin
        foreach (others[j]) push_lookup(random_dest(others[j]), random_flow(), start + FREE_SPACING * round + j);
      end
      wait_drained();
      wait_cycles(10);
    end

    // Twelve lookups to one bank, then the other seven banks every cycle. These
    // lookups meet the previous lookup of their bank still unanswered, or wait
    // behind the busy bank's lookups at the top, so their latency is printed
    // but not held to the limit.
    busy = random_below(BANKS);
    start = edge_count + 3;
    for (int i = 0; i < 12; i++) push_lookup(random_dest(busy), random_flow(), start + i);
    note_start = start + 12;
    for (int i = 0; i < 42; i++) push_lookup(random_dest((busy + 1 + i % 7) % BANKS), random_flow(), start + 12 + i);
    wait_drained();
    note_end = edge_count;
    idle_check = 1'b0;
    $display("NOTE lookups rotating over seven banks every cycle behind a busy bank: max latency %0d", note_max_latency);

    if (free_lookups < 80) fail($sformatf("only %0d lookups found their bank free", free_lookups));
    $display("FIGURE idle_lookup_latency %0d", free_max_latency);

    egress_order();
  endtask

  // Egress order of free and stored responses. With rsp_ready low, free
  // lookups to banks A and A' fill the output stage, five lookups go to a
  // busy bank one every second edge, two banks get an acknowledgment and one
  // edge later a lookup, and the last three banks get a free lookup each.
  // When rsp_ready rises every response waits in the egress: the busy bank's
  // first one and the last three must leave before all the others. The busy
  // bank keeps its role for six rounds, and its five stored responses a round
  // move its queue's write slot by five, so its second response, the first
  // that is not free, sits once in each slot. Rounds start on alternate edge
  // parities, so every bank also gets its acknowledgment once in the odd
  // cycle of its slot, where it is still queued when the lookup arrives.
  // The output stage is taken to hold at most two responses, so only the
  // lookups of A and A' are picked before rsp_ready rises.
  localparam int ORDER_ROUNDS = 48;
  localparam int ORDER_SETTLE = 18;

  // A round may take this long from its first acceptance to the rise, so
  // that no response nears 64 cycles of waiting before it leaves.
  localparam int ORDER_LONGEST = 40;

  function automatic void order_lookup(input logic [31:0] dest, input int intent, input longint not_before);
    push_lookup(dest, random_flow(), not_before);
    order_intent[lkp_queue[lkp_queue.size() - 1].data[63:52]] = intent;
  endfunction

  task automatic egress_order();
    int          role [7];
    int          busy;
    int          turn;
    int          tags [$];
    logic [31:0] dest;
    logic [31:0] busy_dest;
    longint      start;
    longint      rise;

    wait_quiet();
    order_contested = 0;
    order_unclassed = 0;
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      busy = round / 6;
      turn = (round % 6 + busy) % 7;
      for (int i = 0; i < 7; i++) role[i] = (busy + 1 + (turn + i) % 7) % BANKS;
      rsp_ready_pct = 0;
      start = edge_count + 3;
      if (start % 2 != round % 2) start++;

      // A and A', the busy bank with the two pairs in between, the last three
      order_lookup(random_dest(role[0]), CLASS_FREE, start);
      order_lookup(random_dest(role[1]), CLASS_FREE, start + 1);
      busy_dest = random_dest(busy);
      for (int i = 0; i < 5; i++) begin
        order_lookup(busy_dest, i == 0 ? CLASS_FREE : CLASS_BUSY, start + 4 + 2 * i);
        if (i == 1 || i == 3) begin
          dest = random_dest(role[2 + i / 2]);
          push_ack(dest, random_below(PATHS), 1'b0, 1'b0, send_time_for(200), start + 4 + 2 * i);
          order_lookup(dest, CLASS_BUSY, start + 5 + 2 * i);
        end
      end
      for (int i = 0; i < 3; i++) order_lookup(random_dest(role[4 + i]), CLASS_FREE, start + 13 + i);
      tags.delete();
      foreach (lkp_queue[i]) tags.push_back(int'(lkp_queue[i].data[63:52]));

      while (lkp_queue.size() != 0 || ack_queue.size() != 0) @(cycle_done);
      rise = edge_count + ORDER_SETTLE;
      if (rise - tag_accept_edge[tags[0]] > ORDER_LONGEST)
        fail($sformatf("bench: egress order round %0d took %0d cycles to accept its lookups", round,
                       edge_count - tag_accept_edge[tags[0]]));
      wait_edge(rise);
      order_check = 1'b1;
      rsp_ready_pct = 100;
      wait_drained();
      order_check = 1'b0;
      foreach (tags[i]) order_class[tags[i]] = CLASS_UNKNOWN;
      wait_cycles(8);
    end
    $display("NOTE egress order: %0d responses left while free and busy heads waited together, %0d lookups not classed",
             order_contested, order_unclassed);
    if (order_contested < 4 * ORDER_ROUNDS)
      fail($sformatf("only %0d responses left while free and busy heads waited together", order_contested));
  endtask

  // One bank kept saturated with lookups, and every third lookup to one of
  // the other banks. Such a lookup is measured when its bank has no earlier
  // lookup unanswered and no acknowledgment, so only the busy bank's lookups
  // ahead of it in the ingress can hold it up.
  localparam int HOL_CYCLES = 2000;
  localparam int HOL_MIN_LOOKUPS = 100;

  function automatic int next_free_bank(input int rotation);
    int bank;
    bit waiting;
    for (int i = 0; i < BANKS - 1; i++) begin
      bank = (hol_busy + 1 + (rotation + i) % (BANKS - 1)) % BANKS;
      waiting = bank_order[bank].items.size() != 0;
      foreach (lkp_queue[j]) if (dest_bank(lkp_queue[j].data[31:0]) == bank) waiting = 1'b1;
      if (!waiting) return bank;
    end
    return hol_busy;
  endfunction

  task automatic test_hol_latency();
    longint stop;
    int     count;
    int     bank;
    hol_busy = random_below(BANKS);
    hol_check = 1'b1;
    count = 0;
    stop = edge_count + HOL_CYCLES;
    while (edge_count < stop) begin
      while (lkp_queue.size() < 2) begin
        bank = (count % 3 == 2) ? next_free_bank(count / 3) : hol_busy;
        push_lookup(random_dest(bank), random_flow());
        count++;
      end
      @(cycle_done);
    end
    clear_stimulus();
    wait_drained();
    hol_check = 1'b0;

    $display("NOTE %0d lookups to free banks behind saturated bank %0d", hol_lookups, hol_busy);
    $display("FIGURE hol_lookup_latency %0d", hol_max_latency);
    if (hol_lookups < HOL_MIN_LOOKUPS) fail($sformatf("only %0d lookups to free banks were measured", hol_lookups));
    if (hol_max_latency > LATENCY_LIMIT)
      fail($sformatf("a lookup to a free bank behind saturated bank %0d took %0d cycles", hol_busy, hol_max_latency));

    starvation();
  endtask

  // Responses starved at the egress. Three banks get six lookups of one flow
  // each while rsp_ready is low, and rsp_ready stays low until the oldest of
  // them have waited about 48 cycles in the egress. Rounds of free lookups to
  // the other five banks then start with rsp_ready high and win the output,
  // so lkp_ready has to fall while the backlog waits, and every free lookup
  // must still leave within 16 cycles. The backlog is aged with rsp_ready low
  // because a bank's free flag needs all its response credits home, which
  // allows one free response per bank in about 11 cycles, too few to hold the
  // output from the backlog with rsp_ready high alone.
  localparam int STARVE_BANKS = 3;
  localparam int STARVE_LOOKUPS = 6;
  localparam int STARVE_HOLD = 52;
  localparam int STARVE_ROUNDS = 8;
  localparam int STARVE_SPACING = 14;
  localparam int STARVE_MIN_HELD = 8;

  task automatic starvation();
    int          busy [STARVE_BANKS];
    int          others [$];
    logic [31:0] dest;
    logic [19:0] flow;
    longint      start;
    int          starved_max_latency;

    wait_quiet();
    busy[0] = random_below(BANKS);
    for (int k = 1; k < STARVE_BANKS; k++) busy[k] = (busy[0] + k) % BANKS;
    for (int b = 0; b < BANKS; b++) if (!(b inside {busy})) others.push_back(b);

    // backlog
    rsp_ready_pct = 0;
    start = edge_count + 3;
    foreach (busy[k]) begin
      dest = random_dest(busy[k]);
      flow = random_flow();
      for (int i = 0; i < STARVE_LOOKUPS; i++) push_lookup(dest, flow, start + STARVE_LOOKUPS * k + i);
    end
    foreach (lkp_queue[i]) begin
      starve_watch[lkp_queue[i].data[63:52]] = 1'b1;
      starve_answers[lkp_queue[i].data[63:52]] = 0;
    end
    starve_open = lkp_queue.size();
    while (lkp_queue.size() != 0) @(cycle_done);
    wait_cycles(STARVE_HOLD);

    // free rounds
    free_lookups = 0;
    free_max_latency = 0;
    starve_held = 0;
    idle_check = 1'b1;
    starve_check = 1'b1;
    rsp_ready_pct = 100;
    start = edge_count + 2;
    for (int round = 0; round < STARVE_ROUNDS; round++) begin
      foreach (others[j]) push_lookup(random_dest(others[j]), random_flow(), start + STARVE_SPACING * round + j);
    end
    wait_drained();
    idle_check = 1'b0;
    starve_check = 1'b0;

    starved_max_latency = 0;
    for (int t = 0; t < 4096; t++) begin
      if (!starve_watch[t]) continue;
      if (starve_answers[t] != 1) fail($sformatf("starved lookup tag 0x%03h answered %0d times", t, starve_answers[t]));
      if (int'(tag_first_valid[t] - tag_accept_edge[t]) > starved_max_latency)
        starved_max_latency = int'(tag_first_valid[t] - tag_accept_edge[t]);
      starve_watch[t] = 1'b0;
    end
    $display("NOTE starved responses of banks %0d to %0d: max latency %0d, lkp_ready low in %0d cycles with a lookup offered",
             busy[0], busy[STARVE_BANKS - 1], starved_max_latency, starve_held);
    $display("FIGURE starve_free_latency %0d", free_max_latency);
    if (starve_held < STARVE_MIN_HELD)
      fail($sformatf("lkp_ready was low in only %0d cycles with a lookup offered while responses starved", starve_held));
    if (free_lookups < STARVE_ROUNDS * 3) fail($sformatf("only %0d lookups found their bank free", free_lookups));
  endtask

  // Two operations on one set at every spacing
  typedef struct packed {
    logic [31:0] dest;
    logic [19:0] flow;
    logic [31:0] other;
  } row_case_t;

  task automatic test_same_row();
    logic [7:0]  marks;
    logic [7:0]  losses;
    row_case_t   cases [$];
    row_case_t   item;
    logic [31:0] extra [$];
    int          kind;
    int          spacing;
    int          bank;
    int          set;
    longint      start;

    reg_write32(ADDR_FLOWLET_GAP, 32'd4000);

    // Destinations with a live flowlet, and full sets for the conflict kinds
    for (int i = 0; i < 13 * 8; i++) begin
      kind = i % 8;
      bank = i % BANKS;
      set = 1 + i / 8;
      item.dest = dest_in_set(bank, set);
      item.flow = random_flow();
      item.other = dest_in_set(bank, set);
      cases.push_back(item);
      if (kind == 0 || kind == 1 || kind == 4) push_lookup(item.dest, item.flow);
      if (kind >= 5) begin
        for (int w = 0; w < WAYS; w++) begin
          extra.push_back(dest_in_set(bank, set));
          push_lookup(extra[extra.size() - 1], random_flow());
        end
        push_lookup(extra[extra.size() - 3], random_flow());
        push_random_ack(extra[extra.size() - 1]);
      end
      if (i % 16 == 15) wait_drained();
    end
    wait_drained();
    wait_cycles(10);

    for (int i = 0; i < cases.size(); i++) begin
      kind = i % 8;
      spacing = i / 8;
      item = cases[i];
      start = edge_count + 3;
      case (kind)
        // ack then lookup
        0: begin
          push_ack(item.dest, 0, 1'b1, 1'b0, send_time_for(500), start);
          push_lookup(item.dest, item.flow, start + spacing);
        end
        // ack then ack on one record
        1: begin
          push_ack(item.dest, 0, 1'b1, 1'b0, send_time_for(900), start);
          push_ack(item.dest, 0, 1'b1, 1'b1, send_time_for(100), start + (spacing == 0 ? 1 : spacing));
          push_lookup(item.dest, item.flow, start + spacing + 1);
        end
        // miss then hit
        2: begin
          push_lookup(item.dest, item.flow, start);
          push_lookup(item.dest, random_flow(), start + (spacing == 0 ? 1 : spacing));
        end
        // ack that allocates, then lookup
        3: begin
          push_ack(item.dest, 0, 1'b1, 1'b0, send_time_for(700), start);
          push_lookup(item.dest, random_flow(), start + spacing);
        end
        // lookup, ack, lookup
        4: begin
          push_lookup(item.dest, item.flow, start);
          push_ack(item.dest, 0, 1'b1, 1'b0, send_time_for(300), start + (spacing == 0 ? 1 : spacing));
          push_lookup(item.dest, item.flow, start + spacing + 1);
        end
        // two misses in a full set
        5: begin
          push_lookup(item.dest, item.flow, start);
          push_lookup(item.other, random_flow(), start + (spacing == 0 ? 1 : spacing));
        end
        // two acks that allocate in a full set
        6: begin
          push_ack(item.dest, random_below(8), 1'b1, 1'b0, send_time_for(400), start);
          push_ack(item.other, random_below(8), 1'b0, 1'b1, send_time_for(600), start + (spacing == 0 ? 1 : spacing));
        end
        // ack that allocates, lookup that allocates, lookup of the first
        default: begin
          push_ack(item.dest, 0, 1'b1, 1'b0, send_time_for(400), start);
          push_lookup(item.other, random_flow(), start + spacing);
          push_lookup(item.dest, item.flow, start + spacing + 1);
        end
      endcase
      wait_edge(start + spacing + 3);
    end
    wait_drained();

    // Both ports on one row every cycle
    for (int round = 0; round < 4; round++) begin
      item = cases[round * 8];
      start = edge_count + 3;
      for (int i = 0; i < 10; i++) begin
        push_ack(item.dest, i % 3, i % 2 == 0, i % 4 == 1, send_time_for(200 + 40 * i), start + i);
        push_lookup(item.dest, i % 2 == 0 ? item.flow : random_flow(), start + i);
      end
      wait_drained();
    end

    // What every row holds now
    foreach (cases[i]) begin
      push_lookup(cases[i].dest, cases[i].flow);
      push_lookup(cases[i].other, random_flow());
      if (i % 16 == 15) wait_drained();
    end
    foreach (extra[i]) push_lookup(extra[i], random_flow());
    wait_drained();

    // Eight acknowledgments to one record back to back in every bank, so that
    // they queue in the bank; the order of the marks shows in the ECN level
    marks = 8'b1100_1011;
    losses = 8'b0110_0100;
    foreach (cases[i]) begin
      if (i % 8 == 0 && i < 8 * BANKS) begin
        push_lookup(cases[i].dest, cases[i].flow);
      end
    end
    wait_drained();
    for (int i = 0; i < 8 * BANKS; i += 8) begin
      start = edge_count + 2;
      for (int j = 0; j < 8; j++) push_ack(cases[i].dest, 0, marks[j], losses[j], send_time_for(100 + 300 * j), start + j);
      push_lookup(cases[i].dest, cases[i].flow, start + 8);
      wait_drained();
    end

    // Scores a few units apart, so that each path in turn wins the minimum
    // tree, alone or tied with another path
    for (int round = 0; round < 2; round++) begin
      for (int winner = 0; winner < PATHS; winner++) begin
        cases.delete();
        for (int b = 0; b < BANKS; b++) begin
          item.dest = random_dest(b);
          item.flow = random_flow();
          cases.push_back(item);
          for (int path = 0; path < PATHS; path++) begin
            if (path == winner || (round == 1 && path == (winner + 3) % PATHS))
              push_ack(item.dest, path, 1'b0, 1'b0, send_time_for(16));
            else
              push_ack(item.dest, path, 1'b0, 1'b0, send_time_for(24 + 8 * ((path + winner + b) % 13)));
          end
        end
        while (ack_queue.size() != 0) @(cycle_done);
        foreach (cases[i]) push_lookup(cases[i].dest, cases[i].flow);
        wait_drained();
      end
    end

    ecn_saturation();
    score_ties();
  endtask

  // A flow is set on path 0 of a new destination in every bank, and then 90
  // marks on that path take its ECN fraction to the 1023 limit from the 74th
  // on. The flow's next lookup is live, so its response shows that record.
  localparam int SATURATION_MARKS = 90;

  task automatic ecn_saturation();
    logic [31:0] dests [BANKS];
    logic [19:0] flows [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      dests[b] = random_dest(b);
      flows[b] = random_flow();
      push_lookup(dests[b], flows[b]);
    end
    wait_drained();
    for (int i = 0; i < SATURATION_MARKS; i++) begin
      for (int b = 0; b < BANKS; b++) push_ack(dests[b], 0, 1'b1, 1'b0, send_time_for(200 + random_below(400)));
      if (i % 30 == 29) foreach (dests[b]) push_lookup(dests[b], flows[b]);
    end
    wait_drained();
    foreach (dests[b]) push_lookup(dests[b], flows[b]);
    wait_drained();
  endtask

  // Near ties under random weights. Five acknowledgments give each path of a
  // destination a random ECN fraction and loss history. Before each lookup
  // one more per path sets every smoothed RTT so that the eight scores land
  // within eight RTT weights above a common target, in a random order, so a
  // wrong bit anywhere in a score moves the choice. The RTT weight is small
  // in the first sets, for tight ties, and large in the last, where the
  // scores reach their top bits.
  localparam int TIE_DESTS_PER_BANK = 2;
  localparam int TIE_ROUNDS = 8;

  task automatic score_ties();
    logic [31:0] dests [$];
    int          mark_pct [$];
    config_t     weights;
    int          set;
    for (int weight_set = 0; weight_set < 3; weight_set++) begin
      wait_quiet();
      weights = CONFIG_RESET;
      weights.weight_ecn = 8'(random32());
      weights.weight_rtt = 8'(1 + random_below(weight_set == 0 ? 7 : (weight_set == 1 ? 31 : 255)));
      weights.weight_loss = 8'(random32());
      reg_write32(ADDR_WEIGHT_ECN, 32'(weights.weight_ecn));
      reg_write32(ADDR_WEIGHT_RTT, 32'(weights.weight_rtt));
      reg_write32(ADDR_WEIGHT_LOSS, 32'(weights.weight_loss));
      wait_cycles(8);

      // Fresh destinations outside the sets of the row cases, the two of a bank in different sets
      dests.delete();
      mark_pct.delete();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < TIE_DESTS_PER_BANK; i++) begin
          set = 14 + i * 25 + random_below(25);
          dests.push_back(dest_in_set(b, set));
        end
      end
      foreach (dests[d]) for (int p = 0; p < PATHS; p++) mark_pct.push_back(random_below(101));

      for (int round = 0; round < 5; round++) begin
        for (int p = 0; p < PATHS; p++) begin
          foreach (dests[d]) begin
            push_ack(dests[d], p, chance(mark_pct[d * PATHS + p]), chance(50),
                     send_time_for(weight_set == 2 ? 65536 + random_below(100000) : random_below(65536)));
          end
        end
      end
      wait_drained();

      for (int round = 0; round < TIE_ROUNDS; round++) begin
        tune_scores(dests, mark_pct, weights);
        while (ack_queue.size() != 0) @(cycle_done);
        foreach (dests[d]) push_lookup(dests[d], random_flow());
        wait_drained();
      end
    end
    $display("NOTE near ties: %0d of %0d path scores placed next to their target", tie_scores_placed, tie_scores);

    wait_quiet();
    reg_write32(ADDR_WEIGHT_ECN, 32'(CONFIG_RESET.weight_ecn));
    reg_write32(ADDR_WEIGHT_RTT, 32'(CONFIG_RESET.weight_rtt));
    reg_write32(ADDR_WEIGHT_LOSS, 32'(CONFIG_RESET.weight_loss));
  endtask

  // One acknowledgment per path, accepted one per edge from a planned edge on.
  // Each sample is 8k + 4 cycles, so an acceptance up to three edges late
  // still gives the planned RTT step of k.
  function automatic void tune_scores(input logic [31:0] dests [$], input int mark_pct [$], input config_t weights);
    logic [31:0] record;
    bit          marks [$];
    bit          losses [$];
    int          samples [$];
    longint      base [PATHS];
    longint      target;
    longint      highest;
    longint      step;
    int          ecn;
    int          srtt;
    int          bank;
    int          way;
    bit          mark;
    bit          loss;
    longint      first_edge;

    foreach (dests[d]) begin
      bank = dest_bank(dests[d]);
      way = find_way(bank, dest_set(dests[d]), dests[d][31:9]);
      highest = 0;
      for (int p = 0; p < PATHS; p++) begin
        record = way >= 0 ? way_record[bank][dest_set(dests[d])][way][p] : 32'd0;
        mark = chance(mark_pct[d * PATHS + p]);
        loss = chance(50);
        marks.push_back(mark);
        losses.push_back(loss);
        ecn = int'(record[9:0]) - (int'(record[9:0]) >> 4) + (mark ? 64 : 0);
        if (ecn > 1023) ecn = 1023;
        srtt = int'(record[25:10]) - (int'(record[25:10]) >> 3);
        base[p] = longint'(weights.weight_ecn) * ecn + longint'(weights.weight_rtt) * srtt
                + longint'(weights.weight_loss) * $countones({record[30:26], loss});
        if (base[p] > highest) highest = base[p];
      end
      target = highest + longint'(weights.weight_rtt) * random_below(1024);
      for (int p = 0; p < PATHS; p++) begin
        step = (target + random_below(8 * int'(weights.weight_rtt)) - base[p] + weights.weight_rtt - 1) / weights.weight_rtt;
        tie_scores++;
        if (step > 8191) step = 8191;
        else tie_scores_placed++;
        samples.push_back(8 * int'(step) + 4);
      end
    end

    first_edge = edge_count + 3;
    for (int p = 0; p < PATHS; p++) begin
      foreach (dests[d]) begin
        push_ack(dests[d], p, marks[d * PATHS + p], losses[d * PATHS + p],
                 32'(first_edge + ack_queue.size() - release_edge) - 32'(samples[d * PATHS + p]),
                 first_edge + ack_queue.size());
      end
    end
  endfunction

  // Flowlet words under back-to-back lookups
  task automatic test_flowlet();
    logic [31:0] dest;
    logic [31:0] dest_other;
    logic [19:0] flow;
    logic [19:0] flow_other;
    logic [19:0] flows [$];
    logic [31:0] dests [$];
    longint      start;
    longint      tick;
    int          bank;

    // One flow twice at spacings of one to nine cycles: alone, with
    // acknowledgments to its destination, with other flows of its bank, and
    // with the second lookup on a new destination of the same bank.
    for (int variant = 0; variant < 4; variant++) begin
      for (int spacing = 1; spacing <= 9; spacing++) begin
        bank = (variant * 9 + spacing) % BANKS;
        dest = random_dest(bank);
        flow = random_flow();
        start = edge_count + 3;
        push_lookup(dest, flow, start);
        for (int j = 1; j < spacing; j++) begin
          if (variant == 1) push_ack(dest, j % 8, 1'b1, j % 3 == 0, send_time_for(100 * j), start + j);
          if (variant == 2) push_lookup(dest, random_flow(), start + j);
          if (variant == 3) push_ack(dest, (j + 1) % 8, 1'b1, 1'b0, send_time_for(150), start + j);
        end
        if (variant == 1 || variant == 3) push_ack(dest, 0, 1'b1, 1'b1, send_time_for(60), start);
        push_lookup(variant == 3 ? random_dest(bank) : dest, flow, start + spacing);
        flows.push_back(flow);
        dests.push_back(dest);
        wait_edge(start + spacing + 2);
      end
    end
    wait_drained();

    // Two flows in one word, the second on a destination whose path 0 is worse
    for (int spacing = 1; spacing <= 8; spacing++) begin
      bank = spacing % BANKS;
      dest = random_dest(bank);
      dest_other = random_dest(bank);
      push_ack(dest_other, 0, 1'b1, 1'b1, send_time_for(400));
      push_ack(dest_other, 2, 1'b1, 1'b0, send_time_for(400));
      flow = random_flow();
      flow_other = random_flow();
      flow_other[7:0] = flow[7:0];
      if (flow_other[19:8] == flow[19:8]) flow_other[19:8] = ~flow[19:8];
      wait_drained();
      start = edge_count + 3;
      push_lookup(dest, flow, start);
      push_lookup(dest_other, flow_other, start + spacing);
      wait_edge(start + spacing + 20);
      push_lookup(dest, flow);
      push_lookup(dest_other, flow_other);
      wait_drained();
    end

    // Two new flows picking victims in one full word: the entries are one
    // tick apart, so the first new flow takes the older and the second the other.
    for (int spacing = 1; spacing <= 7; spacing++) begin
      bank = (spacing + 3) % BANKS;
      dest = random_dest(bank);
      flows.delete();
      flow = random_flow();
      for (int i = 0; i < 4; i++) begin
        flows.push_back(random_flow());
        flows[i][7:0] = flow[7:0];
        flows[i][19:8] = 12'(flow[19:8] + 12'(i * 397 + 1));
      end
      tick = tick_now() + 1;
      wait_edge(tick_edge(tick) + 2);
      push_lookup(dest, flows[0]);
      wait_edge(tick_edge(tick + 1) + 2);
      push_lookup(dest, flows[1]);
      wait_edge(tick_edge(tick + 2) + 2);
      start = edge_count + 2;
      push_lookup(dest, flows[2], start);
      push_lookup(dest, flows[3], start + spacing);
      wait_edge(start + spacing + 20);
      for (int i = 0; i < 4; i++) push_lookup(dest, flows[i]);
      wait_drained();
    end

    // Ages at and one past the gap, and each victim rule. Flows a/b share a
    // word and are written at tick t; flow a of word 2 is seen again at t + 1.
    for (int gap = 0; gap <= 2; gap++) begin
      wait_quiet();
      reg_write32(ADDR_FLOWLET_GAP, 32'(gap));
      dest = random_dest(random_below(BANKS));
      flows.delete();
      for (int word = 0; word < 5; word++) begin
        flow = random_flow();
        flow[7:0] = 8'(word * 37 + gap);
        flows.push_back(flow);
        flow[19:8] = ~flow[19:8];
        flows.push_back(flow);
      end
      tick = tick_now() + 1;
      start = tick_edge(tick);
      for (int i = 0; i < 10; i++) if (i != 1 && i != 3) push_lookup(dest, flows[i], start + i);
      if (gap > 0) push_lookup(dest, flows[4], tick_edge(tick + 1));
      start = tick_edge(tick + gap + 1) - 3;
      push_lookup(dest, flows[0], start);
      flow = flows[8];
      flow[19:8] = flow[19:8] + 12'd1;
      push_lookup(dest, flow, start + 1);
      flow[19:8] = flow[19:8] + 12'd1;
      push_lookup(dest, flow, start + 2);
      if (gap == 0) push_lookup(dest, flows[4], tick_edge(tick + 1));
      start = tick_edge(tick + gap + 1);
      push_lookup(dest, flows[2], start);
      flow = flows[4];
      flow[19:8] = flow[19:8] + 12'd1;
      push_lookup(dest, flow, start + 1);
      flow = flows[6];
      flow[19:8] = flow[19:8] + 12'd1;
      push_lookup(dest, flow, start + 2);
      wait_drained();
      foreach (flows[i]) push_lookup(dest, flows[i]);
      wait_drained();
    end
    wait_quiet();
    reg_write32(ADDR_FLOWLET_GAP, 32'd16);

    // Mixed traffic on a few words in every bank
    flows.delete();
    for (int i = 0; i < 12; i++) flows.push_back(random_flow());
    build_pools(3);
    for (int cycle = 0; cycle < 600; cycle++) begin
      if (lkp_queue.size() < 2) begin
        flow = flows[random_below(flows.size())];
        if (chance(30)) flow[19:8] = 12'(random32());
        dest = bank_pool[random_below(BANKS)].items[random_below(3)];
        push_lookup(dest, flow);
      end
      if (ack_queue.size() < 2 && chance(60)) push_random_ack(bank_pool[random_below(BANKS)].items[random_below(3)]);
      @(cycle_done);
    end
    wait_drained();
  endtask

  // More than four destinations in a set
  task automatic test_replacement();
    int          bank;
    int          set;
    logic [31:0] dest;
    logic [31:0] pair_dests [$];
    logic [19:0] pair_flows [$];
    set_pool.delete();
    for (int i = 0; i < 6; i++) begin
      bank = i < 2 ? 5 : random_below(BANKS);
      set = random_below(SETS);
      for (int j = 0; j < 9; j++) set_pool.push_back(dest_in_set(bank, set));
    end

    // Sets whose index differs in one bit, in every bank: four destinations
    // in one set take all four ways, four in the other set then fill it, and
    // the first four must still hit with their records
    pair_dests.delete();
    pair_flows.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int index_bit = 0; index_bit < 6; index_bit++) begin
        set = (7 * index_bit + 1) % SETS;
        for (int w = 0; w < WAYS; w++) begin
          pair_dests.push_back(dest_in_set(b, set));
          pair_flows.push_back(random_flow());
          pair_dests.push_back(dest_in_set(b, set ^ (1 << index_bit)));
          pair_flows.push_back(random_flow());
        end
      end
    end
    for (int i = 0; i < pair_dests.size(); i += 2) push_lookup(pair_dests[i], pair_flows[i]);
    wait_drained();
    for (int i = 0; i < pair_dests.size(); i += 2) push_ack(pair_dests[i], 0, 1'b1, 1'b0, send_time_for(200));
    wait_drained();
    for (int i = 1; i < pair_dests.size(); i += 2) push_lookup(pair_dests[i], pair_flows[i]);
    wait_drained();
    for (int i = 0; i < pair_dests.size(); i++) push_lookup(pair_dests[i], pair_flows[i]);
    wait_drained();

    // Fill, hit two ways, then miss repeatedly in one set
    for (int i = 0; i < 4; i++) push_lookup(set_pool[i], random_flow());
    wait_drained();
    push_lookup(set_pool[1], random_flow());
    push_random_ack(set_pool[3]);
    wait_drained();
    for (int i = 4; i < 9; i++) begin
      push_lookup(set_pool[i], random_flow());
      wait_drained();
      push_lookup(set_pool[i - 4], random_flow());
      wait_drained();
    end

    // Random mix over the conflict sets
    traffic_mode = 1;
    traffic_ack_pct = 45;
    traffic_lkp_pct = 60;
    ack_valid_pct = 80;
    lkp_valid_pct = 80;
    traffic_for(1500);
    wait_drained();
    ack_valid_pct = 100;
    lkp_valid_pct = 100;
    foreach (set_pool[i]) push_lookup(set_pool[i], random_flow());
    wait_drained();
    traffic_mode = 0;
  endtask

  // Random rsp_ready and gaps in both inputs
  task automatic test_backpressure();
    logic [31:0] dest;
    logic [19:0] flow;
    int          bank;
    longint      start;

    // With rsp_ready low, one bank runs out of response credits and its
    // queues fill, so acknowledgments and lookups of one destination wait at
    // the top together and must still go to the bank in acceptance order
    for (int round = 0; round < 4; round++) begin
      bank = (2 * round + 1) % BANKS;
      dest = random_dest(bank);
      flow = random_flow();
      push_lookup(dest, flow);
      wait_drained();
      rsp_ready_pct = 0;
      for (int i = 0; i < 10; i++) push_lookup(random_dest(bank), random_flow());
      start = edge_count + 12;
      for (int i = 0; i < 8; i++) begin
        push_ack(dest, 0, 1'b1, i % 3 == 0, send_time_for(150), start + 2 * i + round % 2);
        push_lookup(dest, flow, start + 2 * i + 1);
      end
      wait_cycles(40);
      rsp_ready_pct = 100;
      wait_drained();
    end

    build_pools(10);
    traffic_ack_pct = 80;
    traffic_lkp_pct = 85;
    traffic_depth = 3;
    ack_valid_pct = 75;
    lkp_valid_pct = 75;
    traffic_start();
    rsp_ready_pct = 50;
    wait_cycles(700);
    rsp_ready_pct = 10;
    wait_cycles(400);
    rsp_ready_pct = 90;
    wait_cycles(300);
    rsp_ready_pct = 0;
    wait_cycles(150);
    rsp_ready_pct = 100;
    wait_cycles(60);
    rsp_ready_pct = 0;
    wait_cycles(90);
    rsp_ready_pct = 30;
    ack_valid_pct = 100;
    lkp_valid_pct = 100;
    wait_cycles(400);
    traffic_banks = 8'h01 << random_below(BANKS);
    rsp_ready_pct = 60;
    wait_cycles(300);
    traffic_banks = 8'hFF;
    rsp_ready_pct = 75;
    wait_cycles(300);
    traffic_stop();
    wait_drained();
    rsp_ready_pct = 100;

    // Every bank saturated once by each stream over the two seeds
    ack_valid_pct = 100;
    lkp_valid_pct = 100;
    for (int b = 0; b < BANKS / 2; b++) begin
      if (seed % 2 == 1) saturate(b, b + BANKS / 2);
      else saturate(b + BANKS / 2, b);
    end
  endtask

  // Acknowledgments to one bank and lookups to another in every cycle, with
  // rsp_ready high. A bank kept busy gives one slot in 128 to its scrub, so
  // a window of 1024 slots takes 1016 operations. The lookups rotate over
  // four flowlet words so that none is held. The queues in front of the bank
  // fill and drain by one operation as the window starts and ends, and a
  // scrub whose word one of the lookups has just written waits a few slots,
  // so each count may be off by two.
  localparam int SATURATION_SLOTS = 1024;
  localparam int SATURATION_TOLERANCE = 2;

  task automatic saturate(input int ack_bank, input int lookup_bank);
    logic [19:0] flow;
    int          word;
    int          rotation;
    int          expected;
    int          counts [2];
    word = random_below(256);
    rotation = 0;
    for (int b = 0; b < BANKS; b++) begin
      saturation_acks[b] = 0;
      saturation_lookups[b] = 0;
    end
    saturation_start = edge_count + 400;
    saturation_end = saturation_start + 2 * SATURATION_SLOTS;
    while (edge_count < saturation_end) begin
      while (ack_queue.size() < 4) begin
        push_ack(bank_pool[ack_bank].items[random_below(bank_pool[ack_bank].items.size())], random_below(PATHS), 1'b0,
                 1'b0, send_time_for(100 + random_below(2000)));
      end
      while (lkp_queue.size() < 4) begin
        flow = random_flow();
        flow[7:0] = 8'(word + rotation % 4);
        rotation++;
        push_lookup(bank_pool[lookup_bank].items[random_below(bank_pool[lookup_bank].items.size())], flow);
      end
      @(cycle_done);
    end
    clear_stimulus();
    wait_drained();

    expected = SATURATION_SLOTS * 127 / 128;
    counts[0] = saturation_acks[ack_bank];
    counts[1] = saturation_lookups[lookup_bank];
    $display("NOTE %0d slots saturated: bank %0d took %0d acknowledgments, bank %0d %0d lookups", SATURATION_SLOTS,
             ack_bank, counts[0], lookup_bank, counts[1]);
    if (counts[0] < expected - SATURATION_TOLERANCE || counts[0] > expected + SATURATION_TOLERANCE)
      fail($sformatf("saturated bank %0d took %0d acknowledgments in %0d slots, expected %0d", ack_bank, counts[0],
                     SATURATION_SLOTS, expected));
    if (counts[1] < expected - SATURATION_TOLERANCE || counts[1] > expected + SATURATION_TOLERANCE)
      fail($sformatf("saturated bank %0d took %0d lookups in %0d slots, expected %0d", lookup_bank, counts[1],
                     SATURATION_SLOTS, expected));
  endtask

  // Records with a trade-off between paths: one path is low only in ECN, the
  // next only in RTT and the one after only in losses, and the others are
  // high in all three, so that the weights decide which path is best. Where
  // the three start depends on the destination.
  function automatic void push_profile_ack(input logic [31:0] dest, input int path);
    int role;
    role = (path + int'(dest[2:0] ^ dest[11:9])) % PATHS;
    push_ack(dest, path, role != 0, role != 2, send_time_for(role != 1 ? 4000 : 100));
  endfunction

  // Weight writes with lookups flowing through their window, and half of
  // them with responses held back so that older lookups are still waiting.
  // Gap writes are made with no lookup waiting or accepted until the write
  // has applied, because a gap change can move a victim entry without
  // changing any response.
  task automatic test_config();
    logic [31:0] value;
    logic [7:0]  write_addrs [$];
    logic [31:0] write_values [$];
    int          next_write;

    // Most of these writes move the best path between the three of each profile
    write_addrs = '{ADDR_WEIGHT_RTT, ADDR_WEIGHT_RTT, ADDR_WEIGHT_ECN, ADDR_WEIGHT_LOSS, ADDR_WEIGHT_LOSS,
                    ADDR_WEIGHT_RTT, ADDR_WEIGHT_ECN, ADDR_WEIGHT_RTT, ADDR_WEIGHT_ECN, ADDR_WEIGHT_LOSS,
                    ADDR_WEIGHT_ECN, ADDR_WEIGHT_LOSS};
    write_values = '{255, 0, 1, 255, 0, 255, 128, 0, 0, 200, 64, 0};

    // Two passes, each on fresh destinations with its own random gaps
    for (int pass = 0; pass < 2; pass++) begin
      next_write = 0;
      reg_write32(ADDR_WEIGHT_ECN, 32'd255);
      reg_write32(ADDR_WEIGHT_RTT, 32'd0);
      reg_write32(ADDR_WEIGHT_LOSS, 32'd0);
      reg_write32(ADDR_FLOWLET_GAP, 32'd24);
      build_pools(3);
      for (int b = 0; b < BANKS; b++) begin
        foreach (bank_pool[b].items[i]) begin
          for (int round = 0; round < 3; round++) begin
            for (int path = 0; path < PATHS; path++) push_profile_ack(bank_pool[b].items[i], path);
          end
        end
      end
      wait_drained();

      traffic_mode = 3;
      traffic_ack_pct = 15;
      traffic_lkp_pct = 90;
      traffic_new_flow_pct = 85;
      traffic_start();
      wait_cycles(200);
      for (int i = 0; i < 16; i++) begin
        wait_cycles(30 + random_below(50));
        rsp_ready_pct = i >= 8 ? 60 : 100;
        if (i % 4 == 3) begin
          hold_and_drain_lookups();
          value = chance(50) ? 32'(random_below(40)) : random32();
          reg_write32(ADDR_FLOWLET_GAP, value);
          wait_cycles(3);
          hold_lookups = 1'b0;
        end else begin
          reg_write32(write_addrs[next_write], write_values[next_write]);
          next_write++;
        end
        if (chance(40)) reg_read32(8'(4 * random_below(4)), value);
      end
      traffic_stop();
      traffic_mode = 0;
      rsp_ready_pct = 100;
      wait_drained();
    end
    $display("NOTE %0d lookups in configuration windows, %0d answered differently by the two values, %0d of them with the new",
             window_lookups, window_decided, window_new_choices);
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] dest;
    logic [19:0] flow;
    int          ticket;
    int          status_ticket;
    int          write_ticket;

    reg_write32(ADDR_WEIGHT_ECN, 32'd7);
    reg_write32(ADDR_WEIGHT_RTT, 32'd3);
    reg_write32(ADDR_WEIGHT_LOSS, 32'd60);
    reg_write32(ADDR_FLOWLET_GAP, 32'd5);
    build_pools(8);
    traffic_ack_pct = 80;
    traffic_lkp_pct = 80;
    traffic_start();
    wait_cycles(500);

    // Traffic runs into the reset. A weight write starts just before it, with
    // no lookup waiting, so it is either undone by the reset or carried out
    // after the clearing.
    hold_and_drain_lookups();
    ticket = reg_start(1'b1, ADDR_WEIGHT_RTT, 32'd9);
    while (!reg_req) @(cycle_done);
    core_reset_assert();
    hold_lookups = 1'b0;
    wait_reset_effect();
    traffic_stop();
    clear_stimulus();

    // First edge after the ports are ready: an ack and a lookup of one destination
    dest = random_dest(random_below(BANKS));
    flow = random_flow();
    push_ack(dest, 0, 1'b1, 1'b1, send_time_for(40));
    push_lookup(dest, flow);

    // Send times from before the reset: later than the new time base, far earlier, and at the sign boundary
    for (int i = 0; i < 6; i++) begin
      push_ack(bank_pool[i].items[0], i, 1'b0, 1'b0, send_time_for(-200 - 37 * i));
      push_lookup(bank_pool[i].items[0], flow_of(bank_pool[i].items[0], 0));
    end
    push_ack(bank_pool[6].items[0], 1, 1'b0, 1'b0, 32'h8000_0000);
    push_ack(bank_pool[6].items[0], 2, 1'b0, 1'b0, 32'h8000_0300);
    push_ack(bank_pool[7].items[0], 3, 1'b0, 1'b0, 32'hFFF0_0000);
    push_lookup(bank_pool[6].items[0], random_flow());
    push_lookup(bank_pool[7].items[0], random_flow());
    wait_cycles(20);
    core_reset_release();
    wait_core_ready();
    reg_wait(ticket, value);
    traffic_start();
    wait_cycles(300);
    for (int addr = 0; addr < 16; addr += 4) reg_read32(8'(addr), value);

    // Responses held in the egress, and accesses started once the reset has taken effect
    rsp_ready_pct = 30;
    wait_cycles(300);
    core_reset_assert();
    wait_reset_effect();
    traffic_stop();
    clear_stimulus();
    status_ticket = reg_start(1'b0, ADDR_BANK_STATUS + 8'd12);
    ticket = reg_start(1'b0, ADDR_WEIGHT_ECN);
    write_ticket = reg_start(1'b1, ADDR_WEIGHT_LOSS, 32'd77);
    dest = random_dest(2);
    push_ack(dest, 5, 1'b1, 1'b0, send_time_for(30));
    push_lookup(dest, random_flow());
    wait_cycles(30);
    rsp_ready_pct = 100;
    core_reset_release();
    wait_core_ready();
    reg_wait(status_ticket, value);
    reg_wait(ticket, value);
    reg_wait(write_ticket, value);
    traffic_start();
    wait_cycles(200);

    // Status reads cut by a core reset at every offset from the request
    // through the read's time in the core domain. A read that the core had
    // not carried out yet is carried out after the clearing.
    traffic_stop();
    wait_drained();
    for (int offset = 6; offset < 26; offset++) begin
      ticket = reg_start(1'b0, ADDR_BANK_STATUS + 8'(4 * (offset % BANKS)));
      while (!(reg_state == REG_WAIT && reg_current.ticket == ticket)) @(cycle_done);
      wait_cycles(offset);
      core_reset_assert();
      wait_reset_effect();
      core_reset_release();
      wait_core_ready();
      reg_wait(ticket, value);
    end
    traffic_start();
    wait_cycles(100);

    // The shortest reset, one edge, with the ports idle until it has taken effect
    quiet_reset = 1'b1;
    core_reset_assert();
    core_reset_release();
    wait_reset_effect();
    quiet_reset = 1'b0;
    wait_core_ready();
    wait_cycles(200);
    traffic_stop();
    wait_drained();
  endtask

  // Register port reset in mid-traffic, with an access half done
  task automatic test_reg_reset();
    logic [31:0] value;
    int          ticket;
    int          follow;
    build_pools(8);
    traffic_ack_pct = 60;
    traffic_lkp_pct = 70;
    traffic_new_flow_pct = 50;
    traffic_start();
    wait_cycles(200);

    // The reset comes 0, 1, 2 or 4 cycles after the access started. A cut
    // weight write is either carried out or not, and only the read after the
    // reset tells which, so lookups are held back from before it until then.
    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0: ticket = reg_start(1'b0, ADDR_BANK_STATUS + 8'(4 * (i % BANKS)));
        1: begin
          hold_and_drain_lookups();
          ticket = reg_start(1'b1, ADDR_WEIGHT_LOSS, 32'(1 + random_below(250)));
        end
        default: ticket = 0;
      endcase
      if (ticket != 0) begin
        while (!reg_req) @(posedge reg_clk);
        repeat (i / 3 == 3 ? 4 : i / 3) @(posedge reg_clk);
      end
      reg_reset_assert();

      // The access after the reset starts in the first cycle it may
      case (i % 3)
        0: follow = reg_start(1'b1, ADDR_WEIGHT_ECN, 32'(random_below(256)));
        1: follow = reg_start(1'b0, ADDR_WEIGHT_LOSS);
        default: follow = reg_start(1'b0, ADDR_FLOWLET_GAP);
      endcase
      repeat (2 + i % 3) @(posedge reg_clk);
      reg_reset_release();
      reg_wait(follow, value);
      if (reg_started_at[follow] != reg_release_edge)
        fail($sformatf("access after the register port reset started at reg_clk edge %0d, not %0d",
                       reg_started_at[follow], reg_release_edge));
      if (i % 3 == 0) reg_read32(ADDR_WEIGHT_ECN, value);
      wait_cycles(3);
      hold_lookups = 1'b0;
      wait_cycles(30 + random_below(60));
    end
    traffic_stop();
    wait_drained();
  endtask

  // Register map, and status events around clear-on-read reads
  task automatic test_status_regs();
    logic [31:0] value;
    logic [31:0] dest;
    dest_list    full_set [BANKS];
    logic [31:0] gap_values [$];
    logic [7:0]  odd_addrs [$];
    int          kind;
    int          offset;
    int          ticket;
    int          bank;

    foreach (full_set[b]) full_set[b] = new();
    for (int addr = 0; addr < 256; addr += 4) reg_read32(8'(addr), value);
    odd_addrs = '{8'h01, 8'h02, 8'h07, 8'h0B, 8'h0F, 8'h13, 8'h22, 8'h3F, 8'h41, 8'hFF};
    foreach (odd_addrs[i]) reg_read32(odd_addrs[i], value);

    // Writes, masks and the gap clamp
    reg_write32(ADDR_WEIGHT_ECN, 32'hFFFF_FFFF);
    reg_write32(ADDR_WEIGHT_RTT, 32'h1234_5600);
    reg_write32(ADDR_WEIGHT_LOSS, 32'hA5A5_A5A5);
    for (int addr = 0; addr < 16; addr += 4) reg_read32(8'(addr), value);
    gap_values = '{32'h0000_7FFF, 32'h0000_8000, 32'h0000_8001, 32'h0000_FFFF, 32'hABCD_0010, 32'h0001_8000,
                   32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_C350};
    foreach (gap_values[i]) begin
      reg_write32(ADDR_FLOWLET_GAP, gap_values[i]);
      reg_read32(ADDR_FLOWLET_GAP, value);
    end
    reg_write32(8'h05, 32'h0000_0033);
    reg_write32(8'h0E, 32'h0000_0020);
    reg_write32(8'h03, 32'h0000_0011, 1);
    foreach (odd_addrs[i]) reg_write32(odd_addrs[i] | 8'h40, random32());
    reg_write32(8'h10, random32());
    reg_write32(8'h1C, random32());
    reg_write32(8'hFC, random32());
    for (int addr = 0; addr < 64; addr += 4) reg_read32(8'(addr), value);
    reg_write32(ADDR_WEIGHT_ECN, 32'd32);
    reg_write32(ADDR_WEIGHT_RTT, 32'd1);
    reg_write32(ADDR_WEIGHT_LOSS, 32'd128, 2);
    reg_write32(ADDR_FLOWLET_GAP, 32'd3000);

    // Destinations that hit with live flows, and one full set per bank
    build_pools(6);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 6; i++) begin
        while (dest_set(bank_pool[b].items[i]) == 60 + b % 4) bank_pool[b].set(i, random_dest(b));
        push_lookup(bank_pool[b].items[i], flow_of(bank_pool[b].items[i], 0));
      end
      for (int w = 0; w < WAYS; w++) begin
        full_set[b].push(dest_in_set(b, 60 + b % 4));
        push_lookup(full_set[b].items[w], flow_of(full_set[b].items[w], 0));
      end
      wait_drained();
    end

    // A write to a status word clears nothing
    push_ack(bank_pool[0].items[0], 1, 1'b0, 1'b1, send_time_for(90));
    wait_quiet();
    reg_write32(ADDR_BANK_STATUS, 32'hFFFF_FFFF);
    wait_quiet();
    for (int b = 0; b < BANKS; b++) reg_read32(ADDR_BANK_STATUS + 8'(4 * b), value, b % 3);

    // One event near each read, with quiet reads after every round
    traffic_mode = 2;
    traffic_ack_pct = 40;
    traffic_lkp_pct = 40;
    for (int round = 0; round < 5; round++) begin
      traffic_start();
      for (int b = 0; b < BANKS; b++) begin
        kind = (round * BANKS + b) % STATUS_BITS;
        offset = -12 + random_below(52);
        if (offset < 0) begin
          push_status_event(b, kind, full_set[b].items);
          wait_cycles(-offset);
          reg_read32(ADDR_BANK_STATUS + 8'(4 * b), value);
        end else begin
          ticket = reg_start(1'b0, ADDR_BANK_STATUS + 8'(4 * b));
          while (!reg_req) @(cycle_done);
          wait_cycles(offset);
          push_status_event(b, kind, full_set[b].items);
          reg_wait(ticket, value);
        end
      end
      traffic_stop();
      wait_quiet();
      for (int b = 0; b < BANKS; b++) reg_read32(ADDR_BANK_STATUS + 8'(4 * b), value);
    end
    traffic_mode = 0;
  endtask

  function automatic void push_status_event(input int bank, input int kind, input logic [31:0] full_set [$]);
    logic [31:0] dest;
    dest = bank_pool[bank].items[random_below(bank_pool[bank].items.size())];
    case (kind)
      ST_ACK_MISS: push_ack(random_dest(bank), 2, 1'b0, 1'b0, send_time_for(100));
      ST_LKP_MISS: push_lookup(random_dest(bank), flow_of(dest, 0));
      ST_EVICT: push_lookup(dest_in_set(bank, dest_set(full_set[0])), flow_of(dest, 0));
      ST_LOSS: push_ack(dest, 3, 1'b0, 1'b1, send_time_for(100));
      ST_ECN: push_ack(dest, 4, 1'b1, 1'b0, send_time_for(100));
      ST_RTT_DROP: push_ack(dest, 5, 1'b0, 1'b0, send_time_for(-100));
      default: push_lookup(dest, random_flow());
    endcase
  endfunction

  // End of every run: drain, then quiet reads of every status word and the configuration
  task automatic end_of_run();
    logic [31:0] value;
    traffic_on = 1'b0;
    hold_acks = 1'b0;
    hold_lookups = 1'b0;
    rsp_ready_pct = 100;
    ack_valid_pct = 100;
    lkp_valid_pct = 100;
    wait_quiet();
    for (int b = 0; b < BANKS; b++) reg_read32(ADDR_BANK_STATUS + 8'(4 * b), value);
    for (int addr = 0; addr < 16; addr += 4) reg_read32(8'(addr), value);
    wait_cycles(8);
    for (int b = 0; b < BANKS; b++) begin
      process_bank(b, 1'b0, '0, 1'b0);
      if (bank_ops[b].items.size() != 0) fail($sformatf("bench: bank %0d still holds %0d operations", b, bank_ops[b].items.size()));
    end
    if (outstanding_count != 0) fail($sformatf("%0d lookups never answered", outstanding_count));
    if (window_pending) fail("bench: a configuration window was never resolved");
    status_check();
    trace_flush(1'b1);
    $display("NOTE %0d acknowledgments, %0d lookups, %0d responses checked, max latency %0d",
             accepted_acks, accepted_lookups, responses_checked, max_latency);
    end_simulation();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    for (int t = 0; t < 4096; t++) begin
      order_intent[t] = CLASS_UNKNOWN;
      order_class[t] = CLASS_UNKNOWN;
      tag_busy[t] = 1'b0;
      tag_outstanding[t] = 1'b0;
      tag_expected_valid[t] = 1'b0;
      tag_first_valid[t] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_ops[b] = new();
      bank_order[b] = new();
      bank_issue_estimate[b] = new();
      bank_pool[b] = new();
      for (int s = 0; s < STATUS_BITS; s++) event_ps[b * STATUS_BITS + s] = new();
    end
    model_reset();
    $display("TRACE RUN %s", test_name);

    case (test_name)
      "workload":     watchdog_edges = 12000;
      "status_regs":  watchdog_edges = 30000;
      "backpressure": watchdog_edges = 30000;
      "same_row":     watchdog_edges = 30000;
      default:        watchdog_edges = 20000;
    endcase

    wait_cycles(16);
    reg_reset_release();
    core_reset_release();
    wait_core_ready();
    wait_cycles(2);

    case (test_name)
      "workload":     test_workload();
      "idle_latency": test_idle_latency();
      "same_row":     test_same_row();
      "flowlet":      test_flowlet();
      "replacement":  test_replacement();
      "backpressure": test_backpressure();
      "config":       test_config();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "status_regs":  test_status_regs();
      "hol_latency":  test_hol_latency();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_of_run();
  end

endmodule
