// One node of the minimum tree: the lower key {score, priority} wins
// The right input's priority is 0 and the left input's is the tie input,
// so the left (lower-numbered) side wins a tie unless the tie input is set.
// The tie input is set where the tie rule is on and the right side holds the
// flow's current path.
module pct_bank_min_node (
  input  logic [24:0] left_score,
  input  logic [2:0]  left_path,
  input  logic [9:0]  left_ecn,
  input  logic [24:0] right_score,
  input  logic [2:0]  right_path,
  input  logic [9:0]  right_ecn,
  input  logic        tie_rule,
  input  logic [2:0]  current_path,
  input  logic        current_valid,
  output logic [24:0] score,
  output logic [2:0]  path,
  output logic [9:0]  ecn
);

  logic prefer_right;
  logic take_right;

  assign prefer_right = tie_rule && current_valid && right_path == current_path;
  assign take_right = {right_score, 1'b0} < {left_score, prefer_right};

  assign score = take_right ? right_score : left_score;
  assign path = take_right ? right_path : left_path;
  assign ecn = take_right ? right_ecn : left_ecn;

endmodule
