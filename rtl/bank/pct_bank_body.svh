// Body of the bank, shared by pct_bank and pct_bank_s256

  if (SCORERS != 8 && SCORERS != 4) begin : g_unsupported
    $fatal(1, "pct_bank: SCORERS must be 4 or 8");
  end

  if (SETS != 64 && SETS != 256) begin : g_unsupported_sets
    $fatal(1, "pct_bank: SETS must be 64 or 256");
  end

  // With four scorers the tree takes two more cycles, so D and the flowlet
  // write move by one slot and the hold covers one more slot.
  localparam int LANE_STAGES = (SCORERS == 8) ? 4 : 6;
  localparam int HOLD_SLOTS = (SCORERS == 8) ? 3 : 4;
  localparam int ACK_WIDTH = SET_BITS + TAG_BITS + 3 + 1 + 1 + 1 + 16;
  localparam int LKP_WIDTH = SET_BITS + TAG_BITS + 20 + 12 + 16 + 8 + 1;
  localparam int LKP_FLOW_LSB = 12 + 16 + 8 + 1;
  localparam int LANE_WIDTH = 12 + 8 + 1 + 1 + 1 + 1 + 10 + 1 + 1 + 12 + 16 + 32 + 8;

  // A way's tag word is its valid bit, re-reference value and tag. The tag
  // macro's word is wider and the spare bits are written 0.
  localparam int TAG_WORD_BITS = 1 + 2 + TAG_BITS;
  localparam int TAG_MACRO_BITS = (SETS == 64) ? 28 : 32;

  assign scan_out = 2'b00;

  // port registers
  logic                rst_n_q;
  logic                ack_valid_q;
  logic [SET_BITS-1:0] ack_set_q;
  logic [TAG_BITS-1:0] ack_tag_q;
  logic [2:0]          ack_path_q;
  logic                ack_ecn_q;
  logic                ack_loss_q;
  logic                ack_rtt_valid_q;
  logic [15:0]         ack_rtt_q;
  logic                lkp_valid_q;
  logic                lkp_first_q;
  logic [SET_BITS-1:0] lkp_set_q;
  logic [TAG_BITS-1:0] lkp_tag_q;
  logic [19:0]         lkp_flow_q;
  logic [11:0]         lkp_id_q;
  logic [15:0]         lkp_tick_q;
  logic [7:0]          lkp_seq_q;
  logic                rsp_credit_q;
  logic [7:0]          weight_ecn_q;
  logic [7:0]          weight_rtt_q;
  logic [7:0]          weight_loss_q;
  logic [15:0]         gap_q;
  logic [15:0]         tick_q;
  logic                stat_read_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ack_valid_q <= 1'b0;
      lkp_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      stat_read_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      lkp_valid_q <= lkp_valid;
      rsp_credit_q <= rsp_credit;
      stat_read_q <= stat_read;
    end
  end

  always_ff @(posedge clk) begin
    ack_set_q <= ack_set;
    ack_tag_q <= ack_tag;
    ack_path_q <= ack_path;
    ack_ecn_q <= ack_ecn;
    ack_loss_q <= ack_loss;
    ack_rtt_valid_q <= ack_rtt_valid;
    ack_rtt_q <= ack_rtt;
    lkp_first_q <= lkp_first;
    lkp_set_q <= lkp_set;
    lkp_tag_q <= lkp_tag;
    lkp_flow_q <= lkp_flow;
    lkp_id_q <= lkp_id;
    lkp_tick_q <= lkp_tick;
    lkp_seq_q <= lkp_seq;
    weight_ecn_q <= cfg_weight_ecn;
    weight_rtt_q <= cfg_weight_rtt;
    weight_loss_q <= cfg_weight_loss;
    gap_q <= cfg_gap;
    tick_q <= tick;
  end

  // slot and issue control
  logic                 odd_cycle;
  logic                 clearing;
  logic [7:0]           clear_address;
  logic                 read_slot;
  logic                 queues_empty;
  logic                 request_present;
  logic                 candidate_lkp;
  logic                 scrub_pending;
  logic                 credits_home;
  logic                 issue_ack;
  logic                 issue_lkp;
  logic                 issue_scrub;
  logic                 issue_from_queue;
  logic [7:0]           issue_word;
  logic                 push_ack;
  logic                 push_lkp;
  logic                 pop_ack;
  logic                 pop_lkp;
  logic [ACK_WIDTH-1:0] ack_port_entry;
  logic [ACK_WIDTH-1:0] ack_head;
  logic [ACK_WIDTH-1:0] ack_issue_entry;
  logic [LKP_WIDTH-1:0] lkp_port_entry;
  logic [LKP_WIDTH-1:0] lkp_head;
  logic [LKP_WIDTH-1:0] lkp_issue_entry;
  logic                 ack_queue_empty;
  logic                 lkp_queue_empty;
  logic                 lkp_port_free;
  logic                 ack_ahead;

  pct_bank_issue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .RSP_CREDITS (RSP_CREDITS),
    .HOLD_SLOTS  (HOLD_SLOTS)
  ) u_issue (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .ack_arrival       (ack_valid_q),
    .lkp_arrival       (lkp_valid_q),
    .lkp_first         (lkp_first_q),
    .lkp_arrival_word  (lkp_flow_q[7:0]),
    .lkp_head_word     (lkp_head[LKP_FLOW_LSB +: 8]),
    .rsp_credit_return (rsp_credit_q),
    .odd_cycle         (odd_cycle),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .ready             (ready),
    .read_slot         (read_slot),
    .queues_empty      (queues_empty),
    .request_present   (request_present),
    .candidate_lkp     (candidate_lkp),
    .scrub_pending     (scrub_pending),
    .credits_home      (credits_home),
    .issue_ack         (issue_ack),
    .issue_lkp         (issue_lkp),
    .issue_scrub       (issue_scrub),
    .issue_from_queue  (issue_from_queue),
    .issue_word        (issue_word),
    .push_ack          (push_ack),
    .push_lkp          (push_lkp),
    .pop_ack           (pop_ack),
    .pop_lkp           (pop_lkp)
  );

  // input queues
  assign ack_port_entry = {ack_set_q, ack_tag_q, ack_path_q, ack_ecn_q, ack_loss_q, ack_rtt_valid_q, ack_rtt_q};
  assign lkp_port_entry = {lkp_set_q, lkp_tag_q, lkp_flow_q, lkp_id_q, lkp_tick_q, lkp_seq_q, lkp_port_free};

  pct_bank_queue #(
    .WIDTH (ACK_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_ack_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .push        (push_ack),
    .push_data   (ack_port_entry),
    .pop         (pop_ack),
    .head        (ack_head),
    .empty       (ack_queue_empty)
  );

  pct_bank_queue #(
    .WIDTH (LKP_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_lkp_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .push        (push_lkp),
    .push_data   (lkp_port_entry),
    .pop         (pop_lkp),
    .head        (lkp_head),
    .empty       (lkp_queue_empty)
  );

  // issued request
  logic [SET_BITS-1:0] ack_issue_set;
  logic [TAG_BITS-1:0] ack_issue_tag;
  logic [2:0]          ack_issue_path;
  logic                ack_issue_ecn;
  logic                ack_issue_loss;
  logic                ack_issue_rtt_valid;
  logic [15:0]         ack_issue_rtt;
  logic [SET_BITS-1:0] lkp_issue_set;
  logic [TAG_BITS-1:0] lkp_issue_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]         lkp_issue_flow;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]         lkp_issue_id;
  logic [15:0]         lkp_issue_tick;
  logic [7:0]          lkp_issue_seq;
  logic                lkp_issue_free;
  logic [SET_BITS-1:0] issue_set;

  assign ack_issue_entry = issue_from_queue ? ack_head : ack_port_entry;
  assign lkp_issue_entry = issue_from_queue ? lkp_head : lkp_port_entry;
  assign {ack_issue_set, ack_issue_tag, ack_issue_path, ack_issue_ecn, ack_issue_loss, ack_issue_rtt_valid, ack_issue_rtt} = ack_issue_entry;
  assign {lkp_issue_set, lkp_issue_tag, lkp_issue_flow, lkp_issue_id, lkp_issue_tick, lkp_issue_seq, lkp_issue_free} = lkp_issue_entry;
  // The candidate's stream selects the fields, which keeps the late issue
  // decision off these paths. Nothing reads them in a slot that issues
  // nothing.
  assign issue_set = candidate_lkp ? lkp_issue_set : ack_issue_set;

  // write cycle
  // U and D fall in even cycles, so these registers hold the write of the
  // odd cycle that follows.
  logic                w_ack;
  logic                w_tag_write;
  logic [3:0]          w_data_write;
  logic                w_flowlet_write;
  logic [SET_BITS-1:0] w_set;
  logic [7:0]          w_word;
  logic [SET_BITS-1:0] u_set;
  logic                u_ack;
  logic                u_tag_operation;
  logic [3:0]          u_data_write;
  logic [7:0]          d_word;
  logic                d_flowlet_write;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      w_ack <= 1'b0;
      w_tag_write <= 1'b0;
      w_data_write <= '0;
      w_flowlet_write <= 1'b0;
    end else begin
      w_ack <= u_ack;
      w_tag_write <= u_tag_operation;
      w_data_write <= u_data_write;
      w_flowlet_write <= d_flowlet_write;
    end
  end

  always_ff @(posedge clk) begin
    w_set <= u_set;
    w_word <= d_word;
  end

  // macro controls
  // The even cycle reads at the address of the issue choice, before the
  // decision itself is known, because a read that issues nothing is harmless.
  // The odd cycle writes from the registers above, and clearing writes in
  // every cycle.
  logic                tag_data_fetch;
  logic                flowlet_fetch;
  logic [SET_BITS-1:0] set_address;
  logic                tag_enable;
  logic                tag_write;
  logic [3:0]          data_enable;
  logic [3:0]          data_write;
  logic [7:0]          flowlet_address;
  logic                flowlet_enable;
  logic                flowlet_write;

  assign tag_data_fetch = read_slot && request_present;
  assign flowlet_fetch = read_slot && ((request_present && candidate_lkp) || scrub_pending);

  assign set_address = clearing ? clear_address[SET_BITS-1:0] : (odd_cycle ? w_set : issue_set);
  assign tag_enable = clearing || w_tag_write || tag_data_fetch;
  assign tag_write = clearing || w_tag_write;
  assign data_enable = w_data_write | {4{tag_data_fetch}};
  assign data_write = w_data_write;
  assign flowlet_address = clearing ? clear_address : (odd_cycle ? w_word : issue_word);
  assign flowlet_enable = clearing || w_flowlet_write || flowlet_fetch;
  assign flowlet_write = clearing || w_flowlet_write;

  // macros
  logic [3:0][TAG_MACRO_BITS-1:0] tag_read;
  logic [3:0][TAG_WORD_BITS-1:0]  tag_pending;
  logic [3:0][255:0]              data_read;
  logic [255:0]                   row_pending;
  logic [63:0]                    flowlet_read;
  logic [63:0]                    flowlet_pending;

  for (genvar w = 0; w < 4; w++) begin : g_way
    pct_bank_tag_ram u_tag_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (set_address),
      .write_data (TAG_MACRO_BITS'(tag_pending[w])),
      .read_data  (tag_read[w])
    );

    pct_bank_data_ram u_data_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable     (data_enable[w]),
      .write      (data_write[w]),
      .address    (set_address),
      .write_data (row_pending),
      .read_data  (data_read[w])
    );
  end

  pct_bank_flowlet_ram u_flowlet_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable     (flowlet_enable),
    .write      (flowlet_write),
    .address    (flowlet_address),
    .write_data (flowlet_pending),
    .read_data  (flowlet_read)
  );

  // M stage registers: the issue decision and the issued operation
  logic                m_ack;
  logic                m_lkp;
  logic                m_scrub;
  logic [TAG_BITS-1:0] m_tag;
  logic [SET_BITS-1:0] m_set;
  logic [7:0]          m_word;
  logic [15:0]         m_time;
  logic [11:0]         m_flow_tag;
  logic [11:0]         m_id;
  logic [7:0]          m_seq;
  logic                m_free;
  logic [2:0]          m_path;
  logic                m_ecn_mark;
  logic                m_loss;
  logic                m_rtt_valid;
  logic                m_merge;
  logic [3:0]          m_way_merge;
  logic                same_set;
  logic [3:0]          u_way;

  // The operation one slot ahead is in U while this one is in R, so the
  // set compare is registered and the merge selects are ready in M. It is
  // made whether or not anything issues, since M ignores it when empty.
  assign same_set = u_tag_operation && issue_set == u_set;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      m_ack <= 1'b0;
      m_lkp <= 1'b0;
      m_scrub <= 1'b0;
    end else begin
      m_ack <= issue_ack;
      m_lkp <= issue_lkp;
      m_scrub <= issue_scrub;
    end
  end

  // The fields load in every read cycle that can issue, which covers the
  // scrub too.
  logic m_load;
  logic m_clk;

  assign m_load = read_slot && (request_present || scrub_pending);

  pct_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (m_load),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_tag <= candidate_lkp ? lkp_issue_tag : ack_issue_tag;
    m_set <= issue_set;
    m_word <= issue_word;
    m_time <= candidate_lkp ? lkp_issue_tick : ack_issue_rtt;
    m_flow_tag <= lkp_issue_flow[19:8];
    m_id <= lkp_issue_id;
    m_seq <= lkp_issue_seq;
    m_free <= lkp_issue_free && credits_home;
    m_path <= ack_issue_path;
    m_ecn_mark <= ack_issue_ecn;
    m_loss <= ack_issue_loss;
    m_rtt_valid <= ack_issue_rtt_valid;
    m_merge <= same_set;
    m_way_merge <= {4{same_set}} & u_way;
  end

  // M stage: tag compare and way select, west (ways 0, 1) and east (2, 3)
  logic                          m_tag_operation;
  logic [3:0]                    m_hit;
  logic [3:0][TAG_WORD_BITS-1:0] m_tag_words;
  logic                          west_pick_pending;
  logic                          east_pick_pending;
  logic [255:0]                  west_data;
  logic [255:0]                  east_data;
  logic [255:0]                  row_next;

  assign m_tag_operation = m_ack || m_lkp;

  pct_bank_way_pair #(
    .SETS (SETS)
  ) u_west (
    .tag_operation (m_tag_operation),
    .tag           (m_tag),
    .merge         (m_merge),
    .way_merge     (m_way_merge[1:0]),
    .tag_read_0    (tag_read[0]),
    .tag_read_1    (tag_read[1]),
    .tag_pending_0 (tag_pending[0]),
    .tag_pending_1 (tag_pending[1]),
    .data_read_0   (data_read[0]),
    .data_read_1   (data_read[1]),
    .hit           (m_hit[1:0]),
    .tag_word_0    (m_tag_words[0]),
    .tag_word_1    (m_tag_words[1]),
    .pick_pending  (west_pick_pending),
    .data          (west_data)
  );

  pct_bank_way_pair #(
    .SETS (SETS)
  ) u_east (
    .tag_operation (m_tag_operation),
    .tag           (m_tag),
    .merge         (m_merge),
    .way_merge     (m_way_merge[3:2]),
    .tag_read_0    (tag_read[2]),
    .tag_read_1    (tag_read[3]),
    .tag_pending_0 (tag_pending[2]),
    .tag_pending_1 (tag_pending[3]),
    .data_read_0   (data_read[2]),
    .data_read_1   (data_read[3]),
    .hit           (m_hit[3:2]),
    .tag_word_0    (m_tag_words[2]),
    .tag_word_1    (m_tag_words[3]),
    .pick_pending  (east_pick_pending),
    .data          (east_data)
  );

  // A miss selects nothing, which gives the neutral records.
  assign row_next = west_data | east_data | ({256{west_pick_pending || east_pick_pending}} & row_pending);

  // U stage registers
  logic                          u_lkp;
  logic                          u_scrub;
  logic [255:0]                  row;
  logic [3:0][TAG_WORD_BITS-1:0] u_tag_words;
  logic [3:0]                    u_hit;
  logic [63:0]                   u_flowlet_word;
  logic [TAG_BITS-1:0]           u_tag;
  logic [7:0]                    u_word;
  logic [15:0]                   u_time;
  logic [11:0]                   u_flow_tag;
  logic [11:0]                   u_id;
  logic [7:0]                    u_seq;
  logic                          u_free;
  logic [2:0]                    u_path;
  logic                          u_ecn_mark;
  logic                          u_loss;
  logic                          u_rtt_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      u_ack <= 1'b0;
      u_lkp <= 1'b0;
      u_scrub <= 1'b0;
    end else begin
      u_ack <= m_ack;
      u_lkp <= m_lkp;
      u_scrub <= m_scrub;
    end
  end

  // Acknowledgments, lookups and scrubs all load the U registers, a scrub
  // for its flowlet word.
  logic u_load;
  logic u_row_clk;
  logic u_clk;

  assign u_load = m_ack || m_lkp || m_scrub;

  pct_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (u_load),
    .test_enable (scan_en),
    .gated_clk   (u_row_clk)
  );

  pct_clock_gate u_u_gate (
    .clk         (clk),
    .enable      (u_load),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_row_clk) begin
    row <= row_next;
  end

  always_ff @(posedge u_clk) begin
    u_tag_words <= m_tag_words;
    u_hit <= m_hit;
    u_flowlet_word <= flowlet_read;
    u_tag <= m_tag;
    u_set <= m_set;
    u_word <= m_word;
    u_time <= m_time;
    u_flow_tag <= m_flow_tag;
    u_id <= m_id;
    u_seq <= m_seq;
    u_free <= m_free;
    u_path <= m_path;
    u_ecn_mark <= m_ecn_mark;
    u_loss <= m_loss;
    u_rtt_valid <= m_rtt_valid;
  end

  // U stage: replacement and record update into the write register
  logic [3:0][TAG_WORD_BITS-1:0] new_tag_words;
  logic                          u_miss;
  logic                          u_evict;
  logic [255:0]                  updated_row;

  assign u_tag_operation = u_ack || u_lkp;

  pct_bank_replace #(
    .SETS (SETS)
  ) u_replace (
    .tag_words     (u_tag_words),
    .hit           (u_hit),
    .tag           (u_tag),
    .new_tag_words (new_tag_words),
    .way           (u_way),
    .miss          (u_miss),
    .evict         (u_evict)
  );

  pct_bank_record_update u_record_update (
    .enable      (u_ack),
    .path        (u_path),
    .ecn_mark    (u_ecn_mark),
    .loss        (u_loss),
    .rtt_valid   (u_rtt_valid),
    .rtt         (u_time),
    .row         (row),
    .updated_row (updated_row)
  );

  // A lookup that hits changes no record, so only an ack or a miss writes
  // the row. The pending row is still right for the merge either way.
  assign u_data_write = {4{u_tag_operation && (u_ack || u_miss)}} & u_way;

  // The pending tags are zero while clearing, which writes them to every set.
  // Clearing writes from its first cycle, so the reset zeroes them as well.
  logic tag_pending_clk;
  logic row_pending_clk;

  pct_clock_gate u_tag_pending_gate (
    .clk         (clk),
    .enable      (!rst_n_q || clearing || u_tag_operation),
    .test_enable (scan_en),
    .gated_clk   (tag_pending_clk)
  );

  always_ff @(posedge tag_pending_clk) begin
    if (!rst_n_q || clearing) begin
      tag_pending <= '0;
    end else begin
      tag_pending <= new_tag_words;
    end
  end

  pct_clock_gate u_row_pending_gate (
    .clk         (clk),
    .enable      (u_tag_operation),
    .test_enable (scan_en),
    .gated_clk   (row_pending_clk)
  );

  always_ff @(posedge row_pending_clk) begin
    row_pending <= updated_row;
  end

  // U stage: flowlet decision
  logic        u_live;
  logic        u_current_valid;
  logic [2:0]  u_current_path;
  logic        u_target;
  logic        u_entry_valid;
  logic [11:0] u_entry_tag;
  logic [15:0] u_entry_time;
  logic [31:0] u_other_entry;
  logic [9:0]  u_live_ecn;

  pct_bank_flowlet u_flowlet (
    .scrub         (u_scrub),
    .word          (u_flowlet_word),
    .flow_tag      (u_flow_tag),
    .lookup_tick   (u_time),
    .current_tick  (tick_q),
    .gap           (gap_q),
    .live          (u_live),
    .current_valid (u_current_valid),
    .current_path  (u_current_path),
    .target        (u_target),
    .entry_valid   (u_entry_valid),
    .entry_tag     (u_entry_tag),
    .entry_time    (u_entry_time),
    .other_entry   (u_other_entry)
  );

  assign u_live_ecn = row[32*u_current_path +: 10];

  // S1, S2: scorers
  // With four scorers each stage loads twice, once a pass.
  logic [LANE_STAGES-1:0]   lane_lkp;
  logic [LANE_STAGES-1:0]   lane_scrub;
  logic                     products_load;
  logic                     sum_load;
  logic [SCORERS-1:0][31:0] score_record;
  logic [SCORERS-1:0][24:0] score;
  logic [SCORERS-1:0][9:0]  score_ecn;

  if (SCORERS == 8) begin : g_one_pass
    assign score_record = row;
  end else begin : g_two_pass
    // The second half of the row is scored one cycle later.
    logic [127:0] row_upper;

    always_ff @(posedge clk) begin
      row_upper <= row[255:128];
    end

    assign score_record = odd_cycle ? row_upper : row[127:0];
  end

  assign products_load = (SCORERS == 8) ? u_lkp : (u_lkp || lane_lkp[0]);
  assign sum_load = (SCORERS == 8) ? lane_lkp[0] : (lane_lkp[0] || lane_lkp[1]);

  for (genvar s = 0; s < SCORERS; s++) begin : g_scorer
    pct_bank_scorer u_scorer (
      .clk           (clk),
      .test_enable   (scan_en),
      .products_load (products_load),
      .sum_load      (sum_load),
      .weight_ecn  (weight_ecn_q),
      .weight_rtt  (weight_rtt_q),
      .weight_loss (weight_loss_q),
      .record      (score_record[s]),
      .score       (score[s]),
      .ecn         (score_ecn[s])
    );
  end

  // lookup lanes from U to D
  logic [LANE_STAGES-1:0] lane_busy;
  logic [LANE_STAGES-1:0] lane_load;
  logic [LANE_WIDTH-1:0]  lane_in;
  logic [LANE_WIDTH-1:0]  lane_out;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lane_lkp <= '0;
      lane_scrub <= '0;
    end else begin
      lane_lkp <= {lane_lkp[LANE_STAGES-2:0], u_lkp};
      lane_scrub <= {lane_scrub[LANE_STAGES-2:0], u_scrub};
    end
  end

  // A stage loads when the one before it holds a lookup or a scrub.
  assign lane_busy = lane_lkp | lane_scrub;
  assign lane_load = {lane_busy[LANE_STAGES-2:0], u_lkp || u_scrub};

  assign lane_in = {u_id, u_seq, u_free, u_miss, u_evict, u_live, u_live_ecn, u_target, u_entry_valid, u_entry_tag, u_entry_time, u_other_entry, u_word};

  pct_bank_pipe #(
    .WIDTH  (LANE_WIDTH),
    .STAGES (LANE_STAGES)
  ) u_lanes (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (lane_load),
    .in          (lane_in),
    .out         (lane_out)
  );

  // T stages: the current path reaches the tree with the first pass
  // Kept for the tie rule of a metal-only change.
  (* keep *) logic [2:0] s2_current_path;
  (* keep *) logic       s2_current_valid;
  (* keep *) logic [2:0] tree_current_path_in;
  (* keep *) logic       tree_current_valid_in;
  logic [2:0] best_path;
  logic [9:0] best_ecn;
  logic [2:0] d_current_path;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       d_current_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    s2_current_path <= u_current_path;
    s2_current_valid <= u_current_valid;
    tree_current_path_in <= s2_current_path;
    tree_current_valid_in <= s2_current_valid;
  end

  // The tree loads in T1 and T2, with four scorers in any lane stage. Scrubs
  // count, since their kept path rides through the tree's current-path
  // registers.
  logic tree_load;

  assign tree_load = (SCORERS == 8) ? (lane_busy[1] || lane_busy[2]) : |lane_busy;

  pct_bank_min_tree #(
    .SCORERS (SCORERS)
  ) u_min_tree (
    .clk              (clk),
    .test_enable      (scan_en),
    .load             (tree_load),
    .second_pass      (odd_cycle),
    .leaf_score       (score),
    .leaf_ecn         (score_ecn),
    .current_path_in  (tree_current_path_in),
    .current_valid_in (tree_current_valid_in),
    .best_path        (best_path),
    .best_ecn         (best_ecn),
    .current_path     (d_current_path),
    .current_valid    (d_current_valid)
  );

  // D stage
  logic        d_lkp;
  logic        d_scrub;
  logic [11:0] d_id;
  logic [7:0]  d_seq;
  logic        d_free;
  logic        d_miss;
  logic        d_evict;
  logic        d_live;
  logic [9:0]  d_live_ecn;
  logic        d_target;
  logic        d_entry_valid;
  logic [11:0] d_entry_tag;
  logic [15:0] d_entry_time;
  logic [31:0] d_other_entry;
  logic [2:0]  chosen_path;
  // The response takes bits 9:3 of the ECN fraction. The respin's status
  // bit reads all ten, so the whole fraction is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [9:0] chosen_ecn;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] new_entry;

  assign d_lkp = lane_lkp[LANE_STAGES-1];
  assign d_scrub = lane_scrub[LANE_STAGES-1];
  assign {d_id, d_seq, d_free, d_miss, d_evict, d_live, d_live_ecn, d_target, d_entry_valid, d_entry_tag, d_entry_time, d_other_entry, d_word} = lane_out;

  assign chosen_path = d_live ? d_current_path : best_path;
  assign chosen_ecn = d_live ? d_live_ecn : best_ecn;
  assign new_entry = {d_entry_valid, d_entry_tag, d_entry_time, chosen_path};
  assign d_flowlet_write = d_lkp || d_scrub;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= d_lkp;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= {chosen_ecn[9:3], !d_live, d_miss, chosen_path, d_id};
    rsp_seq <= d_seq;
    rsp_free <= d_free;
  end

  // FW: the flowlet word is zero in reset and while clearing
  logic flowlet_pending_clk;

  pct_clock_gate u_flowlet_pending_gate (
    .clk         (clk),
    .enable      (!rst_n_q || clearing || d_lkp || d_scrub),
    .test_enable (scan_en),
    .gated_clk   (flowlet_pending_clk)
  );

  always_ff @(posedge flowlet_pending_clk) begin
    if (!rst_n_q || clearing) begin
      flowlet_pending <= '0;
    end else if (d_target) begin
      flowlet_pending <= {new_entry, d_other_entry};
    end else begin
      flowlet_pending <= {d_other_entry, new_entry};
    end
  end

  // free bank
  // A lookup finds its bank free when no earlier acknowledgment waits, arrives
  // ahead of it or is under way (M, U or W) as it arrives, and every response
  // credit is home as it issues, which means every earlier lookup has left
  // the egress.
  assign ack_ahead = !ack_queue_empty || (ack_valid_q && !lkp_first_q) || m_ack || u_ack || w_ack;
  assign lkp_port_free = !ack_ahead;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ack_credit <= 1'b0;
      lkp_credit <= 1'b0;
    end else begin
      ack_credit <= issue_ack;
      lkp_credit <= issue_lkp;
    end
  end

  // status
  logic [6:0] status_events;

  assign status_events[0] = u_ack && u_miss;
  assign status_events[1] = d_lkp && d_miss;
  assign status_events[2] = (u_ack && u_evict) || (d_lkp && d_evict);
  assign status_events[3] = u_ack && u_loss;
  assign status_events[4] = u_ack && u_ecn_mark;
  assign status_events[5] = u_ack && !u_rtt_valid;
  assign status_events[6] = d_lkp && !d_live;

  pct_bank_status u_status (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .events        (status_events),
    .read          (stat_read_q),
    .valid         (stat_valid),
    .word          (stat_word)
  );

  // The order bits and the queues agree on whether anything waits, and a
  // macro never reads and writes in one cycle. An unknown reset disables the
  // checks as well as a low one.
  queue_check: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    queues_empty == (ack_queue_empty && lkp_queue_empty));
  port_check: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    !((tag_data_fetch || flowlet_fetch) && (clearing || w_tag_write || w_data_write != '0 || w_flowlet_write)));
