// Scan shift test of a layout netlist: the bank, or the top with SCAN_TOP defined, at 256 sets with BANK_SETS=256
`timescale 1ns/1ps
module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTS and LONGEST_CHAIN, traced in the layout
  `include "chains.svh"

`ifdef BANK_SETS
  if (`BANK_SETS != 256) begin : g_wrong_sets
    $fatal(1, "scan_shift_tb: BANK_SETS is 256 for the derivative, not %0d", `BANK_SETS);
  end
`endif

  localparam real PERIOD_NS = 10.0;
  localparam int CYCLES = 4 * LONGEST_CHAIN + 8;
  localparam int REPORTED = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  // Functional inputs rest at 0
`ifdef SCAN_TOP
  logic ack_valid = 1'b0, lkp_valid = 1'b0, rsp_ready = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [95:0] ack_data = '0;
  logic [63:0] lkp_data = '0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic ack_ready, lkp_ready, rsp_valid, reg_ack;
  logic [23:0] rsp_data;
  logic [31:0] reg_rdata;

`ifdef BANK_SETS
  euphrates_pct_s256 dut (.*);
`else
  euphrates_pct dut (.*);
`endif
`else
  logic ack_valid = 1'b0, ack_ecn = 1'b0, ack_loss = 1'b0, ack_rtt_valid = 1'b0, lkp_first = 1'b0;
  logic lkp_valid = 1'b0, rsp_credit = 1'b0, stat_read = 1'b0;
  logic [2:0] ack_path = '0;
  logic [15:0] ack_rtt = '0, cfg_gap = '0, lkp_tick = '0, tick = '0;
`ifdef BANK_SETS
  localparam int SET_BITS = $clog2(`BANK_SETS);
`else
  localparam int SET_BITS = 6;
`endif
  logic [SET_BITS-1:0] ack_set = '0, lkp_set = '0;
  logic [28-SET_BITS:0] ack_tag = '0, lkp_tag = '0;
  logic [7:0] cfg_weight_ecn = '0, cfg_weight_loss = '0, cfg_weight_rtt = '0, lkp_seq = '0;
  logic [19:0] lkp_flow = '0;
  logic [11:0] lkp_id = '0;
  logic ack_credit, lkp_credit, ready, rsp_free, rsp_valid, stat_valid;
  logic [23:0] rsp_data;
  logic [7:0] rsp_seq;
  logic [15:0] stat_word;

`ifdef BANK_SETS
  pct_bank_s256 dut (.*);
`else
  pct_bank dut (.*);
`endif
`endif

  // Patterns
  // Each chain first carries a lone one through all of its flops, then pseudo-random bits
  // from a generator of its own, so that a bit that turns up on the wrong chain is caught.
  bit pattern [CHAINS][CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1F2E_3D4C ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < CHAIN_LENGTH[chain]) begin
          pattern[chain][cycle] = (cycle == 0);
        end else begin
          state = {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'h0);
          pattern[chain][cycle] = state[0];
        end
      end
    end
  endfunction

  // Shift
  // scan_in changes at the falling edge. A bit driven before rising edge t is in the last
  // flop after edge t + length - 1, so scan_out shows it at the falling edge t + length.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    automatic int failed = 0;
    make_patterns();
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, LONGEST_CHAIN,
             CYCLES, PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - CHAIN_LENGTH[chain];
        automatic logic expected;
        if (sent < 0) continue;
        expected = pattern[chain][sent] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < REPORTED) begin
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, sent);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "not inverted", checked[chain], errors[chain]);
      if (errors[chain] || checked[chain] < 3 * CHAIN_LENGTH[chain]) failed++;
    end
    if (failed) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
