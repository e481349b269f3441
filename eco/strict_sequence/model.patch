--- a/model/crete_sll_model.py
+++ b/model/crete_sll_model.py
@@ -135,6 +135,7 @@
     radius_shift: int = 7
     origin_x: int = 0
     origin_y: int = 0
+    strict_sequence: bool = False
 
 
 RESET_CONFIG = ZoneConfig()
@@ -189,8 +190,12 @@
     return word
 
 
-def config_word(min_count=1, rho_shift=6, radius_shift=7, origin_x=0, origin_y=0, reserved=0):
+def config_word(min_count=1, rho_shift=6, radius_shift=7, origin_x=0, origin_y=0, reserved=0,
+                strict_sequence=False):
+    """Build a configuration word. reserved sets bits 61:60 and 39:32 when nonzero, the
+    bits reserved before release 1.4, so its bit 0 also sets strict_sequence (bit 60)."""
     word = TYPE_CONFIG << 62
+    word |= int(bool(strict_sequence)) << 60
     word |= (min_count & 0xFFF) << 48
     word |= (rho_shift & 0xF) << 44
     word |= (radius_shift & 0xF) << 40
@@ -221,7 +226,8 @@
                       rho_shift=(word >> 44) & 0xF,
                       radius_shift=(word >> 40) & 0xF,
                       origin_x=to_signed(word, 16),
-                      origin_y=to_signed(word >> 16, 16))
+                      origin_y=to_signed(word >> 16, 16),
+                      strict_sequence=bool((word >> 60) & 1))
 
 
 # Zone processing
@@ -345,6 +351,9 @@
             else:
                 accept_event(self.zone, decode_event(word))
         elif kind == TYPE_CONFIG:
+            # Flag the open zone if its own copy holds strict_sequence
+            if self.zone is not None and self.zone.config.strict_sequence:
+                self.ignored = True
             self.config = decode_config(word)
         elif kind == TYPE_ZONE_START:
             if self.zone is None:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,7 +15,8 @@
 CASES = ["workload", "random_a", "random_b", "hotbin", "order_a", "order_b", "rank_end", "halves",
          "drops", "config", "epoch", "saturate", "arcwrap", "mincount0", "reset_a",
          "reset_b", "reset_c", "zone_rules", "ignored", "after_end", "flag_between",
-         "flag_mid_zone", "flag_first", "workload_faults"]
+         "flag_mid_zone", "flag_first", "workload_faults", "flag_stall", "strict",
+         "strict_after_end", "strict_first", "strict_start", "strict_mid_zone", "strict_stall"]
 
 
 def zone(events, tag=0x1234, **config):
@@ -304,7 +305,7 @@
     assert flagged[-1] == plain[-1] | (1 << 3)
 
 
-def test_configuration_word_never_sets_flag():
+def test_configuration_word_of_zero_context_never_sets_flag():
     config = model.config_word(min_count=2, origin_x=100)
     words = ([config, config] + zone([strong(1000, 0), config, weak(1000, 0)])
              + [config] + zone([]))
@@ -344,13 +345,87 @@
     assert summary(results)["tag"] == 5
 
 
+# Strict sequence (release 1.4)
+
+def strict_config(**config):
+    return model.config_word(strict_sequence=True, **config)
+
+
+def test_configuration_word_inside_strict_zone_sets_flag():
+    words = ([strict_config(), model.zone_start_word(1), strong(1000, 0),
+              model.config_word(origin_x=1000), weak(1000, 0), model.zone_end_word()]
+             + [model.zone_start_word(2), strong(1000, 0), model.zone_end_word()])
+    results = model.run(words)
+    assert flags(results) == [1, 0]
+    assert model.decode_result(results[0])["bin"] == 47
+    assert model.decode_result(results[97])["bin"] == 32
+
+
+def test_flag_only_changes_bit_3():
+    events = [strong(1000, 0x1234), weak(1000, 0x1234)]
+    plain = model.run(zone(events) + zone(events))
+    strict = model.run([strict_config(), model.zone_start_word(0x1234)] + events
+                       + [model.config_word(), model.zone_end_word()] + zone(events))
+    assert strict[:96] == plain[:96] and strict[97:] == plain[97:]
+    assert strict[96] == plain[96] | (1 << 3)
+
+
+def test_strict_bit_inside_zone_of_zero_context_applies_from_next_start():
+    words = ([model.zone_start_word(1), strong(1000, 0), strict_config(), strict_config(),
+              model.zone_end_word()]
+             + [model.zone_start_word(2), model.config_word(), model.zone_end_word()])
+    assert flags(model.run(words)) == [0, 1]
+
+
+def test_strict_zone_without_configuration_word_is_not_flagged():
+    assert flags(model.run(zone([strong(1000, 0)], strict_sequence=True))) == [0]
+
+
+def test_configuration_between_zones_never_sets_flag():
+    words = (zone([strong(1000, 0), model.config_word()], tag=1, strict_sequence=True)
+             + [strict_config(), strict_config()]
+             + [model.zone_start_word(2), strong(1000, 0), model.zone_end_word()]
+             + [strict_config()] + zone([], tag=3, strict_sequence=True))
+    assert flags(model.run(words)) == [1, 0, 0]
+
+
+def test_flag_is_either_cause():
+    ignored = [weak(1000, 0)] + zone([strong(1000, 0)])
+    both = [weak(1000, 0)] + zone([strong(1000, 0), strict_config()], strict_sequence=True)
+    start = zone([model.zone_start_word(9), strict_config()], strict_sequence=True)
+    assert [flags(model.run(words)) for words in (ignored, both, start)] == [[1], [1], [1]]
+
+
+def test_bit_60_is_reserved_in_other_words():
+    bit = 1 << 60
+    words = [model.zone_start_word(1) | bit, strong(1000, 0) | bit, weak(1000, 0) | bit,
+             model.config_word(), model.zone_end_word() | bit,
+             model.zone_start_word(2), model.config_word(), model.zone_end_word()]
+    plain = [word & ~bit for word in words]
+    assert model.run(words) == model.run(plain)
+    assert flags(model.run(words)) == [0, 0]
+
+
+def test_reset_clears_strict_sequence():
+    block = model.Block()
+    for word in [strict_config(), model.zone_start_word(1), strong(1000, 0), strict_config()]:
+        assert block.take(word) == []
+    assert block.ignored and block.zone.config.strict_sequence
+    block.reset()
+    assert block.config == model.RESET_CONFIG and not block.config.strict_sequence
+    words = [model.zone_start_word(2), strong(1000, 0), strict_config(), model.zone_end_word()]
+    results = [result for word in words for result in block.take(word)]
+    assert flags(results) == [0]
+    assert block.config.strict_sequence
+
+
 def test_trailing_ignored_words_give_no_result():
     assert model.run([strong(1000, 0), model.zone_end_word(), weak(1000, 0)]) == []
 
 
 def test_reserved_bits_are_ignored():
     plain = zone([strong(1000, 0x1234), weak(1000, 0x1234)], min_count=1, origin_x=-5)
-    noisy = [model.config_word(1, 6, 7, -5, 0, reserved=0x3FF),
+    noisy = [model.config_word(1, 6, 7, -5, 0, reserved=0x3FE),
              model.zone_start_word(0x1234, reserved=(1 << 46) - 1),
              model.event_word(True, 200, 0x1234, 1000, reserved=(1 << 22) - 1),
              model.event_word(False, 10, 0x1234, 1000, reserved=(1 << 22) - 1),
@@ -362,7 +437,9 @@
     word = model.config_word(min_count=4095, rho_shift=9, radius_shift=4, origin_x=-2000,
                              origin_y=1999)
     assert model.decode_config(word) == model.ZoneConfig(4095, 9, 4, -2000, 1999)
-    assert model.RESET_CONFIG == model.ZoneConfig(1, 6, 7, 0, 0)
+    assert model.decode_config(word | (1 << 60)) == model.ZoneConfig(4095, 9, 4, -2000, 1999, True)
+    assert model.config_word(strict_sequence=True) == model.config_word() | (1 << 60)
+    assert model.RESET_CONFIG == model.ZoneConfig(1, 6, 7, 0, 0, False)
     assert model.run([model.zone_start_word(5), strong(1000, 0), model.zone_end_word()])[0] \
         == (47 << 44) | (1 << 32) | (5 << 16)
 
