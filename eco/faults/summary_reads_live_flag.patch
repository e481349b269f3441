deliberate test bug: the summary word of the summary ECO reads the ingress's live flag
instead of the linker's copy taken with the zone

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -134,7 +134,7 @@
        end
        default: begin
 -        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, 1'b0, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
-+        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, zone_ignored, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
++        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, zone_info_ignored, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
        end
      endcase
    end
