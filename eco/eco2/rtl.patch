diff -ruN a/rtl/combiner/mce_combiner.sv b/rtl/combiner/mce_combiner.sv
--- a/rtl/combiner/mce_combiner.sv
+++ b/rtl/combiner/mce_combiner.sv
@@ -489,13 +489,26 @@
     assign invalid_set[slice] = result_invalid & (s2_slice == 2'(slice));
   end
 
+  // Overflow flags: set by the edge that loads the sum register, for every add of an
+  // entry, so that an overflow in a partial stays flagged when a later add turns the
+  // lane into a NaN. The lane OR follows the far-path carry, one OR tree behind the loop.
+  logic       sum_overflow;
+  logic [3:0] overflow_set;
+
+  assign sum_overflow = s1_valid & (lane_overflow != '0);
+
+  for (genvar slice = 0; slice < 4; slice++) begin : g_overflow
+    assign overflow_set[slice] = sum_overflow & (s1_slice == 2'(slice));
+  end
+
   mce_combiner_status u_status (
-      .clk        (clk),
-      .reset_n    (reset_n),
-      .invalid_set(invalid_set),
-      .overrun_set(overrun),
-      .clear      (stat_clear),
-      .status_word(stat_word)
+      .clk         (clk),
+      .reset_n     (reset_n),
+      .invalid_set (invalid_set),
+      .overflow_set(overflow_set),
+      .overrun_set (overrun),
+      .clear       (stat_clear),
+      .status_word (stat_word)
   );
 
 endmodule
diff -ruN a/rtl/combiner/mce_combiner_status.sv b/rtl/combiner/mce_combiner_status.sv
--- a/rtl/combiner/mce_combiner_status.sv
+++ b/rtl/combiner/mce_combiner_status.sv
@@ -3,26 +3,29 @@
     input  logic        clk,
     input  logic        reset_n,
     input  logic [3:0]  invalid_set,
+    input  logic [3:0]  overflow_set,
     input  logic [3:0]  overrun_set,
     input  logic [3:0]  clear,
     output logic [31:0] status_word
 );
 
   logic [3:0] invalid_flag;
+  logic [3:0] overflow_flag;
   logic [3:0] overrun_flag;
 
   // A set in the same cycle as a clear wins
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       invalid_flag <= '0;
+      overflow_flag <= '0;
       overrun_flag <= '0;
     end else begin
       invalid_flag <= invalid_set | (invalid_flag & ~clear);
+      overflow_flag <= overflow_set | (overflow_flag & ~clear);
       overrun_flag <= overrun_set | (overrun_flag & ~clear);
     end
   end
 
-  // Bits 7:4 are reserved for the overflow flags of the next stepping
-  assign status_word = {20'd0, overrun_flag, 4'd0, invalid_flag};
+  assign status_word = {20'd0, overrun_flag, overflow_flag, invalid_flag};
 
 endmodule
