--- a/rtl/bank/pct_bank_min_tree.sv
+++ b/rtl/bank/pct_bank_min_tree.sv
@@ -32,16 +32,12 @@
   logic [SCORERS-1:0][2:0] leaf_path;
 
   // Tie rule switch
-  // The base revision keeps the tie rule off with a register that loads a tie
-  // cell's 0. The rule's gates are then built and timed like the rest of the
-  // tree, which a constant would hide from timing, and the respin turns the
-  // rule on by driving that one net high from a spare cell.
+  // The register loads 1 in this revision, so the tie rule is on from the
+  // first clock edge.
   logic tie_rule_set;
   (* keep *) logic tie_rule;
 
-  pct_tie_low u_tie_rule (
-    .low (tie_rule_set)
-  );
+  assign tie_rule_set = 1'b1;
 
   always_ff @(posedge clk) begin
     tie_rule <= tie_rule_set;
