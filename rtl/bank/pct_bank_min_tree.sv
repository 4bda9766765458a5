// Minimum tree over the scores of one row.
// With eight scorers the tree takes T1 (8 to 2) and T2 (2 to 1). With four,
// the row comes in two passes one cycle apart: each pass goes through T1
// (4 to 2) and T2 (2 to 1), the first winner waits a cycle, and T3 compares
// the two. Every node compares {score, priority}, and the left input, which
// holds the lower path numbers, wins a tie unless the tie rule is on and the
// right input holds the flow's current path. The current path rides along
// with the first pass. With four scorers the tie rule is not built.
//
// The base revision does not read the low bits of best_ecn, so those
// registers carry keep attributes, as do the current path's. Without them
// synthesis removes them, and a metal-only change could not reach them.
module pct_bank_min_tree #(
  parameter int SCORERS = 8
) (
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic                      load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      second_pass,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SCORERS-1:0][24:0]  leaf_score,
  input  logic [SCORERS-1:0][9:0]   leaf_ecn,
  input  logic [2:0]                current_path_in,
  input  logic                      current_valid_in,
  output logic [2:0]                best_path,
  (* keep *) output logic [9:0]     best_ecn,
  (* keep *) output logic [2:0]     current_path,
  (* keep *) output logic           current_valid
);

  logic [SCORERS-1:0][2:0] leaf_path;

  // Tie rule switch
  // The base revision keeps the tie rule off with a register that loads a tie
  // cell's 0. The rule's gates are then built and timed like the rest of the
  // tree, which a constant would hide from timing, and the respin turns the
  // rule on by driving that one net high from a spare cell.
  logic tie_rule_set;
  (* keep *) logic tie_rule;

  pct_tie_low u_tie_rule (
    .low (tie_rule_set)
  );

  always_ff @(posedge clk) begin
    tie_rule <= tie_rule_set;
  end

  // Tree registers
  // The switch above stays on the free clock, so that it holds the respin's
  // rule from the first cycle after reset, before any lookup reaches the tree.
  logic tree_clk;

  pct_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  if (SCORERS == 8) begin : g_eight
    logic [3:0][24:0] level1_score;
    logic [3:0][2:0]  level1_path;
    logic [3:0][9:0]  level1_ecn;
    logic [1:0][24:0] level2_score;
    logic [1:0][2:0]  level2_path;
    logic [1:0][9:0]  level2_ecn;
    logic [1:0][24:0] t1_score;
    logic [1:0][2:0]  t1_path;
    logic [1:0][9:0]  t1_ecn;
    (* keep *) logic [2:0] t1_current_path;
    (* keep *) logic       t1_current_valid;
    // The root's score is not needed past the tree.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0]      root_score;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]       root_path;
    logic [9:0]       root_ecn;

    for (genvar leaf = 0; leaf < 8; leaf++) begin : g_leaf
      assign leaf_path[leaf] = 3'(leaf);
    end

    // T1
    for (genvar node = 0; node < 4; node++) begin : g_level1
      pct_bank_min_node u_node (
        .left_score     (leaf_score[2*node]),
        .left_path      (leaf_path[2*node]),
        .left_ecn       (leaf_ecn[2*node]),
        .right_score    (leaf_score[2*node+1]),
        .right_path     (leaf_path[2*node+1]),
        .right_ecn      (leaf_ecn[2*node+1]),
        .tie_rule       (tie_rule),
        .current_path   (current_path_in),
        .current_valid  (current_valid_in),
        .score          (level1_score[node]),
        .path           (level1_path[node]),
        .ecn            (level1_ecn[node])
      );
    end

    for (genvar node = 0; node < 2; node++) begin : g_level2
      pct_bank_min_node u_node (
        .left_score     (level1_score[2*node]),
        .left_path      (level1_path[2*node]),
        .left_ecn       (level1_ecn[2*node]),
        .right_score    (level1_score[2*node+1]),
        .right_path     (level1_path[2*node+1]),
        .right_ecn      (level1_ecn[2*node+1]),
        .tie_rule       (tie_rule),
        .current_path   (current_path_in),
        .current_valid  (current_valid_in),
        .score          (level2_score[node]),
        .path           (level2_path[node]),
        .ecn            (level2_ecn[node])
      );
    end

    always_ff @(posedge tree_clk) begin
      t1_score <= level2_score;
      t1_path <= level2_path;
      t1_ecn <= level2_ecn;
      t1_current_path <= current_path_in;
      t1_current_valid <= current_valid_in;
    end

    // T2
    pct_bank_min_node u_root (
      .left_score     (t1_score[0]),
      .left_path      (t1_path[0]),
      .left_ecn       (t1_ecn[0]),
      .right_score    (t1_score[1]),
      .right_path     (t1_path[1]),
      .right_ecn      (t1_ecn[1]),
      .tie_rule       (tie_rule),
      .current_path   (t1_current_path),
      .current_valid  (t1_current_valid),
      .score          (root_score),
      .path           (root_path),
      .ecn            (root_ecn)
    );

    always_ff @(posedge tree_clk) begin
      best_path <= root_path;
      best_ecn <= root_ecn;
      current_path <= t1_current_path;
      current_valid <= t1_current_valid;
    end
  end else if (SCORERS == 4) begin : g_four
    logic [1:0][24:0] level1_score;
    logic [1:0][2:0]  level1_path;
    logic [1:0][9:0]  level1_ecn;
    logic [1:0][24:0] t1_score;
    logic [1:0][2:0]  t1_path;
    logic [1:0][9:0]  t1_ecn;
    (* keep *) logic [2:0] t1_current_path;
    (* keep *) logic       t1_current_valid;
    logic [24:0]      level2_score;
    logic [2:0]       level2_path;
    logic [9:0]       level2_ecn;
    logic [24:0]      t2_score;
    logic [2:0]       t2_path;
    logic [9:0]       t2_ecn;
    (* keep *) logic [2:0] t2_current_path;
    (* keep *) logic       t2_current_valid;
    logic [24:0]      first_score;
    logic [2:0]       first_path;
    logic [9:0]       first_ecn;
    (* keep *) logic [2:0] first_current_path;
    (* keep *) logic       first_current_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0]      final_score;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]       final_path;
    logic [9:0]       final_ecn;

    for (genvar leaf = 0; leaf < 4; leaf++) begin : g_leaf
      assign leaf_path[leaf] = {second_pass, 2'(leaf)};
    end

    // T1
    for (genvar node = 0; node < 2; node++) begin : g_level1
      pct_bank_min_node u_node (
        .left_score     (leaf_score[2*node]),
        .left_path      (leaf_path[2*node]),
        .left_ecn       (leaf_ecn[2*node]),
        .right_score    (leaf_score[2*node+1]),
        .right_path     (leaf_path[2*node+1]),
        .right_ecn      (leaf_ecn[2*node+1]),
        .tie_rule       (1'b0),
        .current_path   (3'd0),
        .current_valid  (1'b0),
        .score          (level1_score[node]),
        .path           (level1_path[node]),
        .ecn            (level1_ecn[node])
      );
    end

    always_ff @(posedge tree_clk) begin
      t1_score <= level1_score;
      t1_path <= level1_path;
      t1_ecn <= level1_ecn;
      t1_current_path <= current_path_in;
      t1_current_valid <= current_valid_in;
    end

    // T2
    pct_bank_min_node u_level2 (
      .left_score     (t1_score[0]),
      .left_path      (t1_path[0]),
      .left_ecn       (t1_ecn[0]),
      .right_score    (t1_score[1]),
      .right_path     (t1_path[1]),
      .right_ecn      (t1_ecn[1]),
      .tie_rule       (1'b0),
      .current_path   (3'd0),
      .current_valid  (1'b0),
      .score          (level2_score),
      .path           (level2_path),
      .ecn            (level2_ecn)
    );

    always_ff @(posedge tree_clk) begin
      t2_score <= level2_score;
      t2_path <= level2_path;
      t2_ecn <= level2_ecn;
      t2_current_path <= t1_current_path;
      t2_current_valid <= t1_current_valid;
    end

    // first pass waits for the second
    always_ff @(posedge tree_clk) begin
      first_score <= t2_score;
      first_path <= t2_path;
      first_ecn <= t2_ecn;
      first_current_path <= t2_current_path;
      first_current_valid <= t2_current_valid;
    end

    // T3
    pct_bank_min_node u_final (
      .left_score     (first_score),
      .left_path      (first_path),
      .left_ecn       (first_ecn),
      .right_score    (t2_score),
      .right_path     (t2_path),
      .right_ecn      (t2_ecn),
      .tie_rule       (1'b0),
      .current_path   (3'd0),
      .current_valid  (1'b0),
      .score          (final_score),
      .path           (final_path),
      .ecn            (final_ecn)
    );

    always_ff @(posedge tree_clk) begin
      best_path <= final_path;
      best_ecn <= final_ecn;
      current_path <= first_current_path;
      current_valid <= first_current_valid;
    end
  end else begin : g_unsupported
    $fatal(1, "pct_bank_min_tree: SCORERS must be 4 or 8");
  end

endmodule
