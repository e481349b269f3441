deliberate test bug: each bank's extractor queue entry gates take the inverted scan_en as
their test enable, so the gates pass every clock in functional mode and only clock power
is lost

--- a/eco/four_lanes/rtl.patch
+++ b/eco/four_lanes/rtl.patch
@@ -37,7 +37,7 @@
 +    crete_sll_clock_gate u_entry_gate (
 +      .clk        (clk),
 +      .enable     (ext_entry_enable[e]),
-+      .test_enable(scan_en),
++      .test_enable(~scan_en),
 +      .gated_clk  (ext_entry_clk[e])
 +    );
 +
