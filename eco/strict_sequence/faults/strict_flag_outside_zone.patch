deliberate test bug: a configuration word taken with no zone open sets the flag when
the copy of the last zone holds strict_sequence

--- a/eco/strict_sequence/rtl.patch
+++ b/eco/strict_sequence/rtl.patch
@@ -55,7 +55,7 @@
 +  // Flag an event outside a zone, a zone start inside one and a zone end outside one, and
 +  // a configuration word inside a zone whose context holds strict_sequence. The flag
 +  // belongs to the zone whose zone end comes next, and clears when that end leaves.
-+  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end))
++  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end | (head_config & ctx_strict_q)))
 +                      | ((state_q == OPEN) & (head_zone_start | (head_config & ctx_strict_q)));
  
    always_ff @(posedge clk) begin
