// One node of the minimum tree: the lower key {score, priority} wins
module pct_bank_min_node (
  input  logic [24:0] left_score,
  input  logic [2:0]  left_priority,
  input  logic [2:0]  left_path,
  input  logic [9:0]  left_ecn,
  input  logic [24:0] right_score,
  input  logic [2:0]  right_priority,
  input  logic [2:0]  right_path,
  input  logic [9:0]  right_ecn,
  output logic [24:0] score,
  output logic [2:0]  priority_out,
  output logic [2:0]  path,
  output logic [9:0]  ecn
);

  logic take_right;

  assign take_right = {right_score, right_priority} < {left_score, left_priority};

  assign score = take_right ? right_score : left_score;
  assign priority_out = take_right ? right_priority : left_priority;
  assign path = take_right ? right_path : left_path;
  assign ecn = take_right ? right_ecn : left_ecn;

endmodule
