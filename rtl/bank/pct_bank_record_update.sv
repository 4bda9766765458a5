// Acknowledgment update of one path record in the row
module pct_bank_record_update (
  input  logic         enable,
  input  logic [2:0]   path,
  input  logic         ecn_mark,
  input  logic         loss,
  input  logic         rtt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  rtt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] row,
  output logic [255:0] updated_row
);

  logic [31:0] record;
  logic [9:0]  ecn;
  logic [15:0] srtt;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  history;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] ecn_sum;
  logic [9:0]  ecn_next;
  logic [15:0] srtt_next;
  logic [31:0] record_next;

  assign record = row[32*path +: 32];
  assign ecn = record[9:0];
  assign srtt = record[25:10];
  assign history = record[31:26];

  // ECN fraction, saturating at 1023
  assign ecn_sum = {1'b0, ecn} - {5'd0, ecn[9:4]} + (ecn_mark ? 11'd64 : 11'd0);
  assign ecn_next = ecn_sum[10] ? 10'd1023 : ecn_sum[9:0];

  // smoothed RTT, which can not overflow
  assign srtt_next = rtt_valid ? srtt - {3'd0, srtt[15:3]} + {3'd0, rtt[15:3]} : srtt;

  assign record_next = {history[4:0], loss, srtt_next, ecn_next};

  for (genvar p = 0; p < 8; p++) begin : g_records
    assign updated_row[32*p +: 32] = (enable && path == 3'(p)) ? record_next : row[32*p +: 32];
  end

endmodule
