--- a/model/crete_sll_model.py
+++ b/model/crete_sll_model.py
@@ -25,8 +25,9 @@
 ARC_BASE = THETA_STEPS * RHO_BINS
 COUNT_MAX = 4095
 CANDIDATES = 32
-EVENT_BUFFER_ENTRIES = 512
+EVENT_BUFFER_ENTRIES = 1024
 COUNTER_MAX = 65535
+STRONG_MAX = 32767
 
 
 def round_half_away(value):
@@ -302,16 +303,20 @@
 
 def chain_results(rank, target, chain):
     kind = int(target >= ARC_BASE)
+
+    # The top bits of members and amp_sum sit below the flag, in bits 15 and 14
     word_a = ((RESULT_CHAIN_A << 62) | (rank << 57) | (kind << 56) | (target << 44)
-              | (chain.members << 34) | (chain.amp_sum << 17) | (chain.flag << 16))
+              | ((chain.members & 0x3FF) << 34) | ((chain.amp_sum & 0x1FFFF) << 17)
+              | (chain.flag << 16) | ((chain.members >> 10) << 15) | ((chain.amp_sum >> 17) << 14))
     word_b = ((RESULT_CHAIN_B << 62) | (rank << 57) | (kind << 56)
               | ((chain.end & 0xFFFF) << 16) | (chain.start & 0xFFFF))
     return word_a, word_b
 
 
 def summary_result(tag, strong, stored, dropped, short_list, saturated, ignored=False):
-    return ((RESULT_SUMMARY << 62) | ((tag & 0xFFFF) << 46)
-            | (min(strong, COUNTER_MAX) << 30) | (stored << 20)
+    # Bit 45 holds bit 10 of the stored count, so the strong count saturates at 32767
+    return ((RESULT_SUMMARY << 62) | ((tag & 0xFFFF) << 46) | ((stored >> 10) << 45)
+            | (min(strong, STRONG_MAX) << 30) | ((stored & 0x3FF) << 20)
             | (min(dropped, COUNTER_MAX) << 4) | (int(ignored) << 3) | (int(short_list) << 2)
             | (int(dropped > 0) << 1) | int(saturated))
 
@@ -386,8 +391,9 @@
     kind = word >> 62
     fields = {"type": kind}
     if kind == RESULT_SUMMARY:
-        fields.update(tag=(word >> 46) & 0xFFFF, strong=(word >> 30) & 0xFFFF,
-                      stored=(word >> 20) & 0x3FF, dropped=(word >> 4) & 0xFFFF,
+        fields.update(tag=(word >> 46) & 0xFFFF, strong=(word >> 30) & 0x7FFF,
+                      stored=(((word >> 45) & 1) << 10) | ((word >> 20) & 0x3FF),
+                      dropped=(word >> 4) & 0xFFFF,
                       ignored=(word >> 3) & 1, short_list=(word >> 2) & 1,
                       any_dropped=(word >> 1) & 1, saturated=word & 1)
         return fields
@@ -396,8 +402,10 @@
         fields.update(bin=(word >> 44) & 0xFFF, count=(word >> 32) & 0xFFF,
                       tag=(word >> 16) & 0xFFFF)
     elif kind == RESULT_CHAIN_A:
-        fields.update(bin=(word >> 44) & 0xFFF, members=(word >> 34) & 0x3FF,
-                      amp_sum=(word >> 17) & 0x1FFFF, flag=(word >> 16) & 1)
+        fields.update(bin=(word >> 44) & 0xFFF,
+                      members=(((word >> 15) & 1) << 10) | ((word >> 34) & 0x3FF),
+                      amp_sum=(((word >> 14) & 1) << 17) | ((word >> 17) & 0x1FFFF),
+                      flag=(word >> 16) & 1)
     else:
         fields.update(end=to_signed(word >> 16, 16), start=to_signed(word, 16),
                       end_raw=(word >> 16) & 0xFFFF, start_raw=word & 0xFFFF)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -16,7 +16,8 @@
          "drops", "config", "epoch", "saturate", "arcwrap", "mincount0", "reset_a",
          "reset_b", "reset_c", "zone_rules", "ignored", "after_end", "flag_between",
          "flag_mid_zone", "flag_first", "workload_faults", "flag_stall", "strict",
-         "strict_after_end", "strict_first", "strict_start", "strict_mid_zone", "strict_stall"]
+         "strict_after_end", "strict_first", "strict_start", "strict_mid_zone", "strict_stall",
+         "deep_full", "deep_over", "deep_half", "deep_wait"]
 
 
 def zone(events, tag=0x1234, **config):
@@ -224,16 +225,48 @@
 
 
 def test_event_buffer_drop_boundary():
-    events = [weak(1000, 0, amp=1) for _ in range(512)]
+    events = [weak(1000, 0, amp=1) for _ in range(1024)]
     full = model.run(zone(events))
-    assert (summary(full)["stored"], summary(full)["dropped"], summary(full)["any_dropped"]) == (512, 0, 0)
+    assert (summary(full)["stored"], summary(full)["dropped"], summary(full)["any_dropped"]) == (1024, 0, 0)
 
-    # Drop the 513th weak event: it is counted but never linked
+    # Drop the 1025th weak event: it is counted but never linked
     over = model.run(zone([strong(1000, 0)] + events + [weak(1000, 0, amp=255)] * 2))
     fields = summary(over)
-    assert (fields["stored"], fields["dropped"], fields["any_dropped"]) == (512, 2, 1)
+    assert (fields["stored"], fields["dropped"], fields["any_dropped"]) == (1024, 2, 1)
     chain_a = model.decode_result(over[32])
-    assert (chain_a["bin"], chain_a["members"], chain_a["amp_sum"]) == (47, 512, 512)
+    assert (chain_a["bin"], chain_a["members"], chain_a["amp_sum"]) == (47, 1024, 1024)
+
+
+def test_event_buffer_keeps_513th_event():
+    events = [weak(1000, 0, amp=3) for _ in range(513)]
+    results = model.run(zone([strong(1000, 0)] + events))
+    fields = summary(results)
+    assert (fields["stored"], fields["dropped"], fields["any_dropped"]) == (513, 0, 0)
+    chain_a = model.decode_result(results[32])
+    assert (chain_a["members"], chain_a["amp_sum"]) == (513, 1539)
+
+
+def test_top_bits_of_counts():
+    # Place bit 10 of the stored count in summary bit 45, below a strong count of 32767
+    words = model.run(zone([strong(1000, 0)] + [weak(1000, 0, amp=255)] * 1024))
+    assert words[-1] >> 45 & 1 == 1
+    assert (words[-1] >> 20) & 0x3FF == 0
+    assert (words[-1] >> 30) & 0x7FFF == 1
+
+    # Place bit 10 of members in bit 15 and bit 17 of amp_sum in bit 14 of chain word A
+    chain_a = words[32]
+    assert (chain_a >> 34) & 0x3FF == 0 and (chain_a >> 15) & 1 == 1
+    assert (chain_a >> 17) & 0x1FFFF == (1024 * 255) & 0x1FFFF and (chain_a >> 14) & 1 == 1
+    assert chain_a & 0x3FFF == 0
+    assert model.decode_result(chain_a)["amp_sum"] == 1024 * 255
+
+
+def test_words_of_a_512_event_zone_keep_their_layout():
+    words = model.run(zone([strong(1000, 0)] + [weak(1000, 0, amp=255)] * 512))
+    chain_a = words[32]
+    assert (chain_a >> 34) & 0x3FF == 512 and (chain_a >> 17) & 0x1FFFF == 512 * 255
+    assert chain_a & 0xFFFF == 0
+    assert (words[-1] >> 20) & 0x3FF == 512 and (words[-1] >> 45) & 1 == 0
 
 
 def test_saturation_flag_at_4095_votes():
@@ -247,7 +280,9 @@
 
 
 def test_counters_saturate():
-    assert model.decode_result(model.summary_result(1, 70000, 512, 70000, 0, 0))["strong"] == 65535
+    assert model.decode_result(model.summary_result(1, 70000, 512, 70000, 0, 0))["strong"] == 32767
+    assert model.decode_result(model.summary_result(1, 32768, 1024, 0, 0, 0))["strong"] == 32767
+    assert model.decode_result(model.summary_result(1, 32766, 1024, 0, 0, 0))["strong"] == 32766
     assert model.decode_result(model.summary_result(1, 0, 0, 70000, 0, 0))["dropped"] == 65535
 
 
