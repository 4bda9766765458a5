// Tag compare and 2:1 row select beside one macro column.
// Two ways sit in each column, so only the selected row of each column
// crosses to the middle of the bank. When the operation one slot ahead
// wrote the same set, its pending tags replace the macro tags, and a hit on
// the way it wrote takes the pending row in the middle instead.
module pct_bank_way_pair #(
  parameter int SETS = 64,
  localparam int TAG_BITS = 32 - 3 - $clog2(SETS),
  localparam int TAG_WORD_BITS = 1 + 2 + TAG_BITS,
  localparam int TAG_MACRO_BITS = (SETS == 64) ? 28 : 32
) (
  input  logic                      tag_operation,
  input  logic [TAG_BITS-1:0]       tag,
  input  logic                      merge,
  input  logic [1:0]                way_merge,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_MACRO_BITS-1:0] tag_read_0,
  input  logic [TAG_MACRO_BITS-1:0] tag_read_1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_WORD_BITS-1:0]  tag_pending_0,
  input  logic [TAG_WORD_BITS-1:0]  tag_pending_1,
  input  logic [255:0]              data_read_0,
  input  logic [255:0]              data_read_1,
  output logic [1:0]                hit,
  output logic [TAG_WORD_BITS-1:0]  tag_word_0,
  output logic [TAG_WORD_BITS-1:0]  tag_word_1,
  output logic                      pick_pending,
  output logic [255:0]              data
);

  logic [1:0] macro_match;
  logic [1:0] pending_match;
  logic [1:0] select;

  // The pending compare is ready early, so the merge is the last mux before
  // the hit and adds nothing after the macro compare.
  assign macro_match[0] = tag_read_0[TAG_BITS+2] && tag_read_0[TAG_BITS-1:0] == tag;
  assign macro_match[1] = tag_read_1[TAG_BITS+2] && tag_read_1[TAG_BITS-1:0] == tag;
  assign pending_match[0] = tag_pending_0[TAG_BITS+2] && tag_pending_0[TAG_BITS-1:0] == tag;
  assign pending_match[1] = tag_pending_1[TAG_BITS+2] && tag_pending_1[TAG_BITS-1:0] == tag;
  assign hit = {2{tag_operation}} & (merge ? pending_match : macro_match);

  // row select
  assign select = hit & ~way_merge;
  assign pick_pending = |(hit & way_merge);
  assign data = ({256{select[0]}} & data_read_0) | ({256{select[1]}} & data_read_1);

  // tags for the replacement update
  assign tag_word_0 = merge ? tag_pending_0 : tag_read_0[TAG_WORD_BITS-1:0];
  assign tag_word_1 = merge ? tag_pending_1 : tag_read_1[TAG_WORD_BITS-1:0];

endmodule
