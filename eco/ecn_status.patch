--- a/rtl/bank/pct_bank_status.sv
+++ b/rtl/bank/pct_bank_status.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic [6:0]  events,
+  input  logic        ecn_saturated,
   input  logic        read,
   output logic        valid,
   output logic [15:0] word
@@ -10,7 +11,7 @@
 
   logic [6:0]  status;
   logic [14:0] word_low;
-  logic        reserved;
+  logic        saturated_n;
 
   // A read clears the bits it returns, and an event in the same cycle
   // stays for the next read.
@@ -28,12 +29,19 @@
     word_low <= read ? {8'd0, status} : 15'd0;
   end
 
-  // Bit 15 is reserved and reads 0. It is driven by its own tie cell, which
-  // the respin replaces by a gate after a spare flop.
-  pct_tie_low u_reserved (
-    .low (reserved)
-  );
+  // Bit 15 is one sticky flop, which is also its read-out. It is cleared at
+  // the end of the cycle after the read, in which the word is valid, so it
+  // is captured one cycle after the other bits, and an event in that cycle
+  // stays for the next read. The flop holds the bit inverted, because the
+  // spare scan flop that carries it has only an inverted output.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated_n <= 1'b1;
+    end else begin
+      saturated_n <= !((valid ? 1'b0 : !saturated_n) | ecn_saturated);
+    end
+  end
 
-  assign word = {reserved, word_low};
+  assign word = {!saturated_n, word_low};
 
 endmodule
--- a/rtl/bank/pct_bank_body.svh
+++ b/rtl/bank/pct_bank_body.svh
@@ -830,6 +830,7 @@
     .clk           (clk),
     .rst_n         (rst_n_q),
     .events        (status_events),
+    .ecn_saturated (d_lkp && &chosen_ecn),
     .read          (stat_read_q),
     .valid         (stat_valid),
     .word          (stat_word)
