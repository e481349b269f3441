deliberate test bug: the summary word of the summary ECO reads the ingress's live flag
instead of the linker's copy taken with the zone
(the release 1.7 form of eco/faults/summary_reads_live_flag.patch)

--- a/eco/deep_buffer/rtl.patch
+++ b/eco/deep_buffer/rtl.patch
@@ -385,7 +385,7 @@
        end
        default: begin
 -        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, zone_ignored, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
-+        word = {2'b11, zone_tag, linked_count[10], summary_strong, linked_count[9:0], linked_dropped, zone_ignored, ~zone_n[5],
++        word = {2'b11, zone_tag, linked_count[10], summary_strong, linked_count[9:0], linked_dropped, zone_info_ignored, ~zone_n[5],
 +                linked_dropped != 16'd0, zone_saturated};
        end
      endcase
