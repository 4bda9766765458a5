// Body of the top level, shared by euphrates_pct and euphrates_pct_s256

  if (SETS != 64 && SETS != 256) begin : g_unsupported_sets
    $fatal(1, "euphrates_pct: SETS must be 64 or 256");
  end

  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_BITS = 32 - 3 - SET_BITS;

  // resets
  logic                core_sync_reset_n;
  logic                core_reset;
  logic [7:0]          bank_rst_n;
  logic                reg_sync_reset_n;
  logic                reg_reset;
  logic                reg_core_reset_n;
  logic                reg_core_reset;

  // time base
  logic [31:0]         time_now;
  logic [15:0]         tick;

  // ingress to dispatch
  logic                ack_pin_valid;
  logic [1:0]          ack_stored;
  logic                ack_head_valid;
  logic [2:0]          ack_head_bank;
  logic [1:0]          ack_head_older;
  logic [2:0]          ack_second_bank;
  logic [SET_BITS-1:0] ack_head_set;
  logic [TAG_BITS-1:0] ack_head_tag;
  logic [2:0]          ack_head_path;
  logic                ack_head_ecn;
  logic                ack_head_loss;
  logic                ack_head_rtt_valid;
  logic [15:0]         ack_head_rtt;
  logic                ack_pop;
  logic [1:0]          lkp_stored;
  logic                lkp_head_valid;
  logic [2:0]          lkp_head_bank;
  logic [1:0]          lkp_head_older;
  logic [2:0]          lkp_second_bank;
  logic [SET_BITS-1:0] lkp_head_set;
  logic [TAG_BITS-1:0] lkp_head_tag;
  logic [19:0]         lkp_head_flow;
  logic [11:0]         lkp_head_id;
  logic [15:0]         lkp_head_tick;
  logic [7:0]          lkp_head_seq;
  logic                lkp_second_valid;
  logic [1:0]          lkp_second_older;
  logic [SET_BITS-1:0] lkp_second_set;
  logic [TAG_BITS-1:0] lkp_second_tag;
  logic [19:0]         lkp_second_flow;
  logic [11:0]         lkp_second_id;
  logic [15:0]         lkp_second_tick;
  logic [7:0]          lkp_second_seq;
  logic                lkp_pop;
  logic                lkp_pop_second;
  logic                banks_ready;
  logic                response_late;

  // request buses to the banks
  logic [7:0]          bank_ack_valid;
  logic [SET_BITS-1:0] ack_set;
  logic [TAG_BITS-1:0] ack_tag;
  logic [2:0]          ack_path;
  logic                ack_ecn;
  logic                ack_loss;
  logic                ack_rtt_valid;
  logic [15:0]         ack_rtt;
  logic [7:0]          bank_lkp_valid;
  logic                lkp_first;
  logic [SET_BITS-1:0] lkp_set;
  logic [TAG_BITS-1:0] lkp_tag;
  logic [19:0]         lkp_flow;
  logic [11:0]         lkp_id;
  logic [15:0]         lkp_tick;
  logic [7:0]          lkp_seq;

  // bank outputs
  logic [7:0]          bank_ack_credit;
  logic [7:0]          bank_lkp_credit;
  logic [7:0]          bank_rsp_valid;
  logic [7:0][23:0]    bank_rsp_data;
  logic [7:0][7:0]     bank_rsp_seq;
  logic [7:0]          bank_rsp_free;
  logic [7:0]          bank_rsp_credit;
  logic [7:0]          bank_stat_valid;
  logic [7:0][15:0]    bank_stat_word;
  logic [7:0]          bank_ready;

  // register port
  logic                request;
  logic                request_write;
  logic [5:0]          request_address;
  logic [15:0]         request_data;
  logic                core_busy;
  logic                core_done;
  logic [15:0]         core_read_data;
  logic [15:0]         reg_rdata_low;
  logic                access;
  logic                access_write;
  logic [5:0]          access_address;
  logic [15:0]         access_data;
  logic                result_valid;
  logic [15:0]         result_data;
  logic [7:0]          cfg_weight_ecn;
  logic [7:0]          cfg_weight_rtt;
  logic [7:0]          cfg_weight_loss;
  logic [15:0]         cfg_gap;
  logic [7:0]          stat_read;

  pct_reset_pipeline u_core_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .sync_reset_n (core_sync_reset_n),
    .core_reset   (core_reset),
    .bank_rst_n   (bank_rst_n)
  );

  pct_reset_sync u_reg_reset (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .sync_reset_n  (reg_sync_reset_n)
  );

  assign reg_reset = !reg_sync_reset_n;

  // The core side of the register handshake takes the front end's reset,
  // brought into clk, and not rst_n. It starts from the front end's
  // synchronized reset rather than the pin, so that it leaves reset only
  // after the front end has dropped its request, and a request from before
  // the reset is never carried out again.
  pct_reset_sync u_reg_core_reset (
    .clk           (clk),
    .async_reset_n (reg_sync_reset_n),
    .sync_reset_n  (reg_core_reset_n)
  );

  assign reg_core_reset = !reg_core_reset_n;

  pct_time_base u_time_base (
    .clk          (clk),
    .sync_reset_n (core_sync_reset_n),
    .time_now     (time_now),
    .tick         (tick)
  );

  pct_ack_ingress #(
    .SETS (SETS)
  ) u_ack_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data[68:0]),
    .ack_ready      (ack_ready),
    .time_now       (time_now),
    .banks_ready    (banks_ready),
    .pop            (ack_pop),
    .lkp_pop        (lkp_pop),
    .lkp_pop_second (lkp_pop_second),
    .lkp_stored     (lkp_stored),
    .pin_valid      (ack_pin_valid),
    .stored         (ack_stored),
    .head_valid     (ack_head_valid),
    .head_bank      (ack_head_bank),
    .head_older     (ack_head_older),
    .second_bank    (ack_second_bank),
    .head_set       (ack_head_set),
    .head_tag       (ack_head_tag),
    .head_path      (ack_head_path),
    .head_ecn       (ack_head_ecn),
    .head_loss      (ack_head_loss),
    .head_rtt_valid (ack_head_rtt_valid),
    .head_rtt       (ack_head_rtt)
  );

  pct_lkp_ingress #(
    .SETS (SETS)
  ) u_lkp_ingress (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lkp_valid        (lkp_valid),
    .lkp_data         (lkp_data),
    .lkp_ready        (lkp_ready),
    .tick_now         (time_now[21:6]),
    .banks_ready      (banks_ready),
    .response_late    (response_late),
    .pop              (lkp_pop),
    .pop_second       (lkp_pop_second),
    .ack_pop          (ack_pop),
    .ack_stored       (ack_stored),
    .ack_pin_valid    (ack_pin_valid),
    .stored           (lkp_stored),
    .head_valid       (lkp_head_valid),
    .head_bank        (lkp_head_bank),
    .head_older       (lkp_head_older),
    .head_set         (lkp_head_set),
    .head_tag         (lkp_head_tag),
    .head_flow        (lkp_head_flow),
    .head_id          (lkp_head_id),
    .head_tick        (lkp_head_tick),
    .head_seq         (lkp_head_seq),
    .second_valid     (lkp_second_valid),
    .second_bank      (lkp_second_bank),
    .second_older     (lkp_second_older),
    .second_set       (lkp_second_set),
    .second_tag       (lkp_second_tag),
    .second_flow      (lkp_second_flow),
    .second_id        (lkp_second_id),
    .second_tick      (lkp_second_tick),
    .second_seq       (lkp_second_seq)
  );

  pct_dispatch #(
    .SETS (SETS)
  ) u_dispatch (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .ack_head_valid     (ack_head_valid),
    .ack_head_bank      (ack_head_bank),
    .ack_head_older     (ack_head_older),
    .ack_second_bank    (ack_second_bank),
    .ack_head_set       (ack_head_set),
    .ack_head_tag       (ack_head_tag),
    .ack_head_path      (ack_head_path),
    .ack_head_ecn       (ack_head_ecn),
    .ack_head_loss      (ack_head_loss),
    .ack_head_rtt_valid (ack_head_rtt_valid),
    .ack_head_rtt       (ack_head_rtt),
    .ack_pop            (ack_pop),
    .lkp_head_valid     (lkp_head_valid),
    .lkp_head_bank      (lkp_head_bank),
    .lkp_head_older     (lkp_head_older),
    .lkp_second_bank    (lkp_second_bank),
    .lkp_head_set       (lkp_head_set),
    .lkp_head_tag       (lkp_head_tag),
    .lkp_head_flow      (lkp_head_flow),
    .lkp_head_id        (lkp_head_id),
    .lkp_head_tick      (lkp_head_tick),
    .lkp_head_seq       (lkp_head_seq),
    .lkp_second_valid   (lkp_second_valid),
    .lkp_second_older   (lkp_second_older),
    .lkp_second_set     (lkp_second_set),
    .lkp_second_tag     (lkp_second_tag),
    .lkp_second_flow    (lkp_second_flow),
    .lkp_second_id      (lkp_second_id),
    .lkp_second_tick    (lkp_second_tick),
    .lkp_second_seq     (lkp_second_seq),
    .lkp_pop            (lkp_pop),
    .lkp_pop_second     (lkp_pop_second),
    .bank_ack_credit    (bank_ack_credit),
    .bank_lkp_credit    (bank_lkp_credit),
    .bank_ready         (bank_ready),
    .banks_ready        (banks_ready),
    .ack_valid          (bank_ack_valid),
    .ack_set            (ack_set),
    .ack_tag            (ack_tag),
    .ack_path           (ack_path),
    .ack_ecn            (ack_ecn),
    .ack_loss           (ack_loss),
    .ack_rtt_valid      (ack_rtt_valid),
    .ack_rtt            (ack_rtt),
    .lkp_valid          (bank_lkp_valid),
    .lkp_first          (lkp_first),
    .lkp_set            (lkp_set),
    .lkp_tag            (lkp_tag),
    .lkp_flow           (lkp_flow),
    .lkp_id             (lkp_id),
    .lkp_tick           (lkp_tick),
    .lkp_seq            (lkp_seq)
  );

  pct_egress u_egress (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_data    (bank_rsp_data),
    .bank_rsp_seq     (bank_rsp_seq),
    .bank_rsp_free    (bank_rsp_free),
    .bank_rsp_credit  (bank_rsp_credit),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_ready        (rsp_ready),
    .response_late    (response_late)
  );

  pct_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reset           (reg_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr[7:2]),
    .reg_wdata       (reg_wdata[15:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata_low),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  // No register holds more than 16 bits.
  assign reg_rdata = {16'd0, reg_rdata_low};

  pct_reg_handshake u_reg_handshake (
    .clk             (clk),
    .reset           (reg_core_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .busy            (core_busy),
    .done            (core_done),
    .read_data       (core_read_data),
    .core_reset      (core_reset),
    .banks_ready     (banks_ready),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .result_valid    (result_valid),
    .result_data     (result_data)
  );

  pct_config u_config (
    .clk             (clk),
    .reset           (core_reset),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .stat_read       (stat_read),
    .bank_stat_valid (bank_stat_valid),
    .bank_stat_word  (bank_stat_word)
  );

  // The top's own chains on scan_out[18:16] are stitched after placement.
  assign scan_out[18:16] = 3'd0;

  // banks
  `PCT_BANK_MODULE u_bank_0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .ack_valid       (bank_ack_valid[0]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[0]),
    .lkp_valid       (bank_lkp_valid[0]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_data        (bank_rsp_data[0]),
    .rsp_seq         (bank_rsp_seq[0]),
    .rsp_free        (bank_rsp_free[0]),
    .rsp_credit      (bank_rsp_credit[0]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[0]),
    .stat_valid      (bank_stat_valid[0]),
    .stat_word       (bank_stat_word[0]),
    .ready           (bank_ready[0])
  );

  `PCT_BANK_MODULE u_bank_1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .ack_valid       (bank_ack_valid[1]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[1]),
    .lkp_valid       (bank_lkp_valid[1]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_data        (bank_rsp_data[1]),
    .rsp_seq         (bank_rsp_seq[1]),
    .rsp_free        (bank_rsp_free[1]),
    .rsp_credit      (bank_rsp_credit[1]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[1]),
    .stat_valid      (bank_stat_valid[1]),
    .stat_word       (bank_stat_word[1]),
    .ready           (bank_ready[1])
  );

  `PCT_BANK_MODULE u_bank_2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .ack_valid       (bank_ack_valid[2]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[2]),
    .lkp_valid       (bank_lkp_valid[2]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_data        (bank_rsp_data[2]),
    .rsp_seq         (bank_rsp_seq[2]),
    .rsp_free        (bank_rsp_free[2]),
    .rsp_credit      (bank_rsp_credit[2]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[2]),
    .stat_valid      (bank_stat_valid[2]),
    .stat_word       (bank_stat_word[2]),
    .ready           (bank_ready[2])
  );

  `PCT_BANK_MODULE u_bank_3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .ack_valid       (bank_ack_valid[3]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[3]),
    .lkp_valid       (bank_lkp_valid[3]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_data        (bank_rsp_data[3]),
    .rsp_seq         (bank_rsp_seq[3]),
    .rsp_free        (bank_rsp_free[3]),
    .rsp_credit      (bank_rsp_credit[3]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[3]),
    .stat_valid      (bank_stat_valid[3]),
    .stat_word       (bank_stat_word[3]),
    .ready           (bank_ready[3])
  );

  `PCT_BANK_MODULE u_bank_4 (
    .clk             (clk),
    .rst_n           (bank_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .ack_valid       (bank_ack_valid[4]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[4]),
    .lkp_valid       (bank_lkp_valid[4]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[4]),
    .rsp_valid       (bank_rsp_valid[4]),
    .rsp_data        (bank_rsp_data[4]),
    .rsp_seq         (bank_rsp_seq[4]),
    .rsp_free        (bank_rsp_free[4]),
    .rsp_credit      (bank_rsp_credit[4]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[4]),
    .stat_valid      (bank_stat_valid[4]),
    .stat_word       (bank_stat_word[4]),
    .ready           (bank_ready[4])
  );

  `PCT_BANK_MODULE u_bank_5 (
    .clk             (clk),
    .rst_n           (bank_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .ack_valid       (bank_ack_valid[5]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[5]),
    .lkp_valid       (bank_lkp_valid[5]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[5]),
    .rsp_valid       (bank_rsp_valid[5]),
    .rsp_data        (bank_rsp_data[5]),
    .rsp_seq         (bank_rsp_seq[5]),
    .rsp_free        (bank_rsp_free[5]),
    .rsp_credit      (bank_rsp_credit[5]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[5]),
    .stat_valid      (bank_stat_valid[5]),
    .stat_word       (bank_stat_word[5]),
    .ready           (bank_ready[5])
  );

  `PCT_BANK_MODULE u_bank_6 (
    .clk             (clk),
    .rst_n           (bank_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .ack_valid       (bank_ack_valid[6]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[6]),
    .lkp_valid       (bank_lkp_valid[6]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[6]),
    .rsp_valid       (bank_rsp_valid[6]),
    .rsp_data        (bank_rsp_data[6]),
    .rsp_seq         (bank_rsp_seq[6]),
    .rsp_free        (bank_rsp_free[6]),
    .rsp_credit      (bank_rsp_credit[6]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[6]),
    .stat_valid      (bank_stat_valid[6]),
    .stat_word       (bank_stat_word[6]),
    .ready           (bank_ready[6])
  );

  `PCT_BANK_MODULE u_bank_7 (
    .clk             (clk),
    .rst_n           (bank_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .ack_valid       (bank_ack_valid[7]),
    .ack_set         (ack_set),
    .ack_tag         (ack_tag),
    .ack_path        (ack_path),
    .ack_ecn         (ack_ecn),
    .ack_loss        (ack_loss),
    .ack_rtt_valid   (ack_rtt_valid),
    .ack_rtt         (ack_rtt),
    .ack_credit      (bank_ack_credit[7]),
    .lkp_valid       (bank_lkp_valid[7]),
    .lkp_first       (lkp_first),
    .lkp_set         (lkp_set),
    .lkp_tag         (lkp_tag),
    .lkp_flow        (lkp_flow),
    .lkp_id          (lkp_id),
    .lkp_tick        (lkp_tick),
    .lkp_seq         (lkp_seq),
    .lkp_credit      (bank_lkp_credit[7]),
    .rsp_valid       (bank_rsp_valid[7]),
    .rsp_data        (bank_rsp_data[7]),
    .rsp_seq         (bank_rsp_seq[7]),
    .rsp_free        (bank_rsp_free[7]),
    .rsp_credit      (bank_rsp_credit[7]),
    .cfg_weight_ecn  (cfg_weight_ecn),
    .cfg_weight_rtt  (cfg_weight_rtt),
    .cfg_weight_loss (cfg_weight_loss),
    .cfg_gap         (cfg_gap),
    .tick            (tick),
    .stat_read       (stat_read[7]),
    .stat_valid      (bank_stat_valid[7]),
    .stat_word       (bank_stat_word[7]),
    .ready           (bank_ready[7])
  );
