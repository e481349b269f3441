--- a/model/crete_sll_model.py
+++ b/model/crete_sll_model.py
@@ -303,14 +303,14 @@
     return word_a, word_b
 
 
-def summary_result(tag, strong, stored, dropped, short_list, saturated):
+def summary_result(tag, strong, stored, dropped, short_list, saturated, ignored=False):
     return ((RESULT_SUMMARY << 62) | ((tag & 0xFFFF) << 46)
             | (min(strong, COUNTER_MAX) << 30) | (stored << 20)
-            | (min(dropped, COUNTER_MAX) << 4) | (int(short_list) << 2)
+            | (min(dropped, COUNTER_MAX) << 4) | (int(ignored) << 3) | (int(short_list) << 2)
             | (int(dropped > 0) << 1) | int(saturated))
 
 
-def zone_results(zone):
+def zone_results(zone, ignored=False):
     candidates = rank_candidates(zone.votes, zone.config.min_count)
     words = [candidate_result(rank, target, count, zone.tag)
              for rank, (target, count) in enumerate(candidates)]
@@ -318,29 +318,56 @@
         words.extend(chain_results(rank, target, link_candidate(target, zone.stored, zone.config)))
     saturated = any(total >= COUNT_MAX for total in zone.votes.values())
     words.append(summary_result(zone.tag, zone.strong, len(zone.stored), zone.dropped,
-                                len(candidates) < CANDIDATES, saturated))
+                                len(candidates) < CANDIDATES, saturated, ignored))
     return words
 
 
-def run(words, config=RESET_CONFIG):
-    """Process a transaction of event-stream words and return its result words."""
-    results = []
-    zone = None
-    for word in words:
+class Block:
+    """Event-stream state between resets"""
+
+    def __init__(self, config=RESET_CONFIG):
+        self.reset(config)
+
+    def reset(self, config=RESET_CONFIG):
+        """Lose the open zone and clear the ignored-word flag."""
+        self.config = config
+        self.zone = None
+        self.ignored = False
+
+    def take(self, word):
+        """Take one event-stream word and return the result words of the zone it ends."""
         if not 0 <= word <= WORD_MASK:
             raise ValueError(f"word {word:#x} is not 64 bits")
         kind = word >> 62
         if kind == TYPE_EVENT:
-            if zone is not None:
-                accept_event(zone, decode_event(word))
+            if self.zone is None:
+                self.ignored = True
+            else:
+                accept_event(self.zone, decode_event(word))
         elif kind == TYPE_CONFIG:
-            config = decode_config(word)
+            self.config = decode_config(word)
         elif kind == TYPE_ZONE_START:
-            if zone is None:
-                zone = Zone(tag=word & 0xFFFF, config=config)
-        elif zone is not None:
-            results.extend(zone_results(zone))
-            zone = None
+            if self.zone is None:
+                self.zone = Zone(tag=word & 0xFFFF, config=self.config)
+            else:
+                self.ignored = True
+        elif self.zone is None:
+            self.ignored = True
+        else:
+            # Words after this zone end count toward the next zone
+            results = zone_results(self.zone, self.ignored)
+            self.zone = None
+            self.ignored = False
+            return results
+        return []
+
+
+def run(words, config=RESET_CONFIG):
+    """Process a transaction of event-stream words and return its result words."""
+    block = Block(config)
+    results = []
+    for word in words:
+        results.extend(block.take(word))
     return results
 
 
@@ -352,8 +379,8 @@
     if kind == RESULT_SUMMARY:
         fields.update(tag=(word >> 46) & 0xFFFF, strong=(word >> 30) & 0xFFFF,
                       stored=(word >> 20) & 0x3FF, dropped=(word >> 4) & 0xFFFF,
-                      short_list=(word >> 2) & 1, any_dropped=(word >> 1) & 1,
-                      saturated=word & 1)
+                      ignored=(word >> 3) & 1, short_list=(word >> 2) & 1,
+                      any_dropped=(word >> 1) & 1, saturated=word & 1)
         return fields
     fields.update(rank=(word >> 57) & 0x1F, kind=(word >> 56) & 1)
     if kind == RESULT_CANDIDATE:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -14,7 +14,8 @@
 
 CASES = ["workload", "random_a", "random_b", "hotbin", "order_a", "order_b", "rank_end", "halves",
          "drops", "config", "epoch", "saturate", "arcwrap", "mincount0", "reset_a",
-         "reset_b", "reset_c", "zone_rules"]
+         "reset_b", "reset_c", "zone_rules", "ignored", "after_end", "flag_between",
+         "flag_mid_zone", "flag_first", "workload_faults"]
 
 
 def zone(events, tag=0x1234, **config):
@@ -256,7 +257,95 @@
              model.zone_start_word(0x0002), model.zone_end_word(), model.zone_end_word(),
              weak(1000, 0)]
     results = model.run(words)
-    assert results == [(3 << 62) | (0x0001 << 46) | (1 << 2)]
+    assert results == [(3 << 62) | (0x0001 << 46) | (1 << 3) | (1 << 2)]
+
+
+def flags(words):
+    """Return bit 3 of every summary word in a result stream."""
+    return [model.decode_result(word)["ignored"] for word in words
+            if word >> 62 == model.RESULT_SUMMARY]
+
+
+@pytest.mark.parametrize("stray", [
+    [strong(1000, 0)],
+    [weak(1000, 0)],
+    [model.zone_end_word()],
+    [weak(1000, 0), model.zone_end_word(), strong(1000, 0)],
+])
+def test_ignored_word_between_zones_sets_next_zone(stray):
+    words = zone([strong(1000, 0)], tag=1) + stray + zone([strong(1000, 0)], tag=2)
+    assert flags(model.run(words)) == [0, 1]
+    assert flags(model.run(stray + zone([], tag=3))) == [1]
+
+
+def test_zone_start_inside_zone_sets_that_zone():
+    words = (zone([strong(1000, 0), model.zone_start_word(7), weak(1000, 0)], tag=1)
+             + zone([strong(1000, 0)], tag=2))
+    results = model.run(words)
+    assert flags(results) == [1, 0]
+    fields = summary(results[:97])
+    assert (fields["tag"], fields["strong"], fields["stored"]) == (1, 1, 1)
+
+
+def test_ignored_word_after_zone_end_counts_toward_next_zone():
+    words = (zone([strong(1000, 0)], tag=1) + [weak(1000, 0)]
+             + zone([strong(1000, 0)], tag=2) + [model.zone_end_word()]
+             + zone([], tag=3) + zone([], tag=4))
+    results = model.run(words)
+    assert flags(results) == [0, 1, 1, 0]
+    assert summary(results[:194])["stored"] == 0
+
+
+def test_flag_does_not_change_other_fields():
+    plain = model.run(zone([strong(1000, 0x1234), weak(1000, 0x1234)]))
+    flagged = model.run([strong(2000, 0), weak(2000, 0)]
+                        + zone([strong(1000, 0x1234), weak(1000, 0x1234)]))
+    assert flagged[:-1] == plain[:-1]
+    assert flagged[-1] == plain[-1] | (1 << 3)
+
+
+def test_configuration_word_never_sets_flag():
+    config = model.config_word(min_count=2, origin_x=100)
+    words = ([config, config] + zone([strong(1000, 0), config, weak(1000, 0)])
+             + [config] + zone([]))
+    assert flags(model.run(words)) == [0, 0]
+
+
+def test_empty_zones_report_flag():
+    words = ([model.zone_end_word()] + zone([])
+             + [model.zone_start_word(5), model.zone_start_word(6), weak(1000, 0),
+                model.zone_end_word()]
+             + zone([strong(1000, 0)] * 3, min_count=4))
+    results = model.run(words)
+    assert [model.decode_result(word)["type"] for word in results] == [model.RESULT_SUMMARY] * 3
+    assert flags(results) == [1, 1, 0]
+    assert [summary([word])["short_list"] for word in results] == [1, 1, 1]
+
+
+def test_reset_clears_flag():
+    block = model.Block()
+
+    # Reset between zones with words ignored since the last zone end
+    for word in zone([strong(1000, 0)]) + [weak(1000, 0), model.zone_end_word()]:
+        block.take(word)
+    assert block.ignored
+    block.reset()
+    results = [result for word in zone([strong(1000, 0)], tag=2) for result in block.take(word)]
+    assert flags(results) == [0]
+
+    # Reset inside a zone that holds an ignored zone start: the zone is lost
+    for word in [model.zone_start_word(3), strong(1000, 0), model.zone_start_word(4)]:
+        assert block.take(word) == []
+    block.reset()
+    assert block.zone is None and not block.ignored
+    assert block.config == model.RESET_CONFIG
+    results = [result for word in [strong(1000, 0)] + zone([], tag=5) for result in block.take(word)]
+    assert flags(results) == [1]
+    assert summary(results)["tag"] == 5
+
+
+def test_trailing_ignored_words_give_no_result():
+    assert model.run([strong(1000, 0), model.zone_end_word(), weak(1000, 0)]) == []
 
 
 def test_reserved_bits_are_ignored():
