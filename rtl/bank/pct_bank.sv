// One bank of the path-congestion table.
// Requests wait in one queue per stream and issue one per two-cycle slot in
// arrival order. The issue choice drives the macro addresses in R, and the
// operation merges the pending write of the one a slot ahead and selects its
// way in M, then updates the set (U) for a write in W. A lookup works out its
// flowlet entry in U from the word read in M, which the hold keeps exact, is
// scored in S1 and S2 and reduced by the minimum tree. D picks the path and
// loads the response, and the flowlet word is written in the next write
// cycle. Every port is registered at the bank boundary.
module pct_bank #(
  parameter int SETS = 64,
  parameter int SCORERS = 8,
  parameter int QUEUE_DEPTH = 4,
  parameter int RSP_CREDITS = 6,
  localparam int SET_BITS = $clog2(SETS),
  localparam int TAG_BITS = 32 - 3 - SET_BITS
) (
  input  logic                clk,
  input  logic                rst_n,

  // scan chains, stitched by the flow
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out,

  // acknowledgments
  input  logic                ack_valid,
  input  logic [SET_BITS-1:0] ack_set,
  input  logic [TAG_BITS-1:0] ack_tag,
  input  logic [2:0]          ack_path,
  input  logic                ack_ecn,
  input  logic                ack_loss,
  input  logic                ack_rtt_valid,
  input  logic [15:0]         ack_rtt,
  output logic                ack_credit,

  // lookups
  input  logic                lkp_valid,
  input  logic                lkp_first,
  input  logic [SET_BITS-1:0] lkp_set,
  input  logic [TAG_BITS-1:0] lkp_tag,
  input  logic [19:0]         lkp_flow,
  input  logic [11:0]         lkp_id,
  input  logic [15:0]         lkp_tick,
  input  logic [7:0]          lkp_seq,
  output logic                lkp_credit,

  // responses
  output logic                rsp_valid,
  output logic [23:0]         rsp_data,
  output logic [7:0]          rsp_seq,
  output logic                rsp_free,
  input  logic                rsp_credit,

  // configuration and time
  input  logic [7:0]          cfg_weight_ecn,
  input  logic [7:0]          cfg_weight_rtt,
  input  logic [7:0]          cfg_weight_loss,
  input  logic [15:0]         cfg_gap,
  input  logic [15:0]         tick,

  // status
  input  logic                stat_read,
  output logic                stat_valid,
  output logic [15:0]         stat_word,
  output logic                ready
);

`include "pct_bank_body.svh"

endmodule
