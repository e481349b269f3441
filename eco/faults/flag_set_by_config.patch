deliberate test bug: a configuration word sets the ignored-word flag of the summary ECO

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -74,7 +74,7 @@
  
 +  // Flag an event outside a zone, a zone start inside one and a zone end outside one. The
 +  // flag belongs to the zone whose zone end comes next, and clears when that end leaves.
-+  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end)) | ((state_q == OPEN) & head_zone_start);
++  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end)) | ((state_q == OPEN) & head_zone_start) | head_config;
 +
 +  always_ff @(posedge clk) begin
 +    if (rst | handed_over) begin
