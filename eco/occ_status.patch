--- a/rtl/occ_status.sv
+++ b/rtl/occ_status.sv
@@ -52,13 +52,32 @@
     end
   end
 
+  // SATURATION
+  // The error counters stop at all ones, so that firmware that reads them
+  // seldom never sees a wrapped count as a small one. The registered
+  // increment is held at the adder's input, because holding the event ahead
+  // of the increment register would wrap at 0xFFFFFFFE on two events in a row.
+  localparam logic [9:0] SATURATING = (10'(1) << RANGE_DROPS) | (10'(1) << BAND_DROPS)
+                                    | (10'(1) << DEPTH_FRAMING) | (10'(1) << OVERLAY_FRAMING);
+
+  logic [9:0][4:0] addend;
+
+  always_comb begin
+    for (int index = 0; index < 10; index++) begin
+      if (SATURATING[index] && &counters[index])
+        addend[index] = '0;
+      else
+        addend[index] = increment[index];
+    end
+  end
+
   // COUNTERS
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       counters <= '0;
     end else begin
       for (int index = 0; index < 10; index++)
-        counters[index] <= counters[index] + 32'(increment[index]);
+        counters[index] <= counters[index] + 32'(addend[index]);
     end
   end
 
