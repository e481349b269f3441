deliberate test bug: the ignored-word flag of the summary ECO is cleared by reset alone,
not when the zone end that closes a zone leaves the input buffer

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -77,7 +77,7 @@
 +  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end)) | ((state_q == OPEN) & head_zone_start);
 +
 +  always_ff @(posedge clk) begin
-+    if (rst | handed_over) begin
++    if (rst) begin
 +      ignored_q <= 1'b0;
 +    end else if (word_ignored) begin
 +      ignored_q <= 1'b1;
