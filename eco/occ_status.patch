--- a/rtl/occ_status.sv
+++ b/rtl/occ_status.sv
@@ -35,6 +35,22 @@
   // before the 32-bit adders.
   logic [9:0][4:0] increment;
 
+  // SATURATION
+  // The error counters stop at all ones, so that firmware that reads them
+  // seldom never sees a wrapped count as a small one. An event is dropped
+  // ahead of the increment register when the count after this cycle's
+  // increment is all ones. The test stays off the adders' carry chains,
+  // which have too little slack for it in a metal-only change.
+  localparam logic [9:0] SATURATING = (10'(1) << RANGE_DROPS) | (10'(1) << BAND_DROPS)
+                                    | (10'(1) << DEPTH_FRAMING) | (10'(1) << OVERLAY_FRAMING);
+
+  logic [9:0] full;                  // all ones after this cycle's increment
+
+  always_comb begin
+    for (int index = 0; index < 10; index++)
+      full[index] = SATURATING[index] && &counters[index][31:1] && (counters[index][0] || increment[index][0]);
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       increment <= '0;
@@ -43,11 +59,11 @@
       increment[FRAMES_OUT]      <= 5'(count_frame_out);
       increment[PIXELS_IN]       <= 5'(count_pixel);
       increment[INVALID_PIXELS]  <= 5'(count_invalid);
-      increment[RANGE_DROPS]     <= 5'(count_range_drop);
-      increment[BAND_DROPS]      <= 5'(count_band_drop);
+      increment[RANGE_DROPS]     <= 5'(count_range_drop && !full[RANGE_DROPS]);
+      increment[BAND_DROPS]      <= 5'(count_band_drop && !full[BAND_DROPS]);
       increment[CLIPPED]         <= count_clipped;
-      increment[DEPTH_FRAMING]   <= 5'(count_depth_framing);
-      increment[OVERLAY_FRAMING] <= 5'(count_overlay_framing);
+      increment[DEPTH_FRAMING]   <= 5'(count_depth_framing && !full[DEPTH_FRAMING]);
+      increment[OVERLAY_FRAMING] <= 5'(count_overlay_framing && !full[OVERLAY_FRAMING]);
       increment[STALL_CYCLES]    <= 5'(count_stall);
     end
   end
