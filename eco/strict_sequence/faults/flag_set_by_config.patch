deliberate test bug: a configuration word sets the ignored-word flag of the summary ECO
(the release 1.4 form of eco/faults/flag_set_by_config.patch)

--- a/eco/strict_sequence/rtl.patch
+++ b/eco/strict_sequence/rtl.patch
@@ -56,7 +56,7 @@
 +  // a configuration word inside a zone whose context holds strict_sequence. The flag
 +  // belongs to the zone whose zone end comes next, and clears when that end leaves.
 +  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end))
-+                      | ((state_q == OPEN) & (head_zone_start | (head_config & ctx_strict_q)));
++                      | ((state_q == OPEN) & (head_zone_start | (head_config & ctx_strict_q))) | head_config;
  
    always_ff @(posedge clk) begin
      if (rst | handed_over) begin
