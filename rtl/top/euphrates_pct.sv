// Euphrates-PCT top level: ingress, dispatch, egress, register port and the
// eight bank partitions
module euphrates_pct #(
  parameter int SETS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        ack_valid,
  output logic        ack_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] ack_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        lkp_valid,
  output logic        lkp_ready,
  input  logic [63:0] lkp_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [23:0] rsp_data,

  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out
);

`define PCT_BANK_MODULE pct_bank
`include "euphrates_pct_body.svh"
`undef PCT_BANK_MODULE

endmodule
