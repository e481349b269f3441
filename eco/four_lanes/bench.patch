Four-lane derivative (release 1.8): the bench of release 1.4 with two changes. It reads
its cases from its own patched copy, build/four_lanes/src/tests/cases, which make
four-source writes (the cases are release 1.4's). The random strong-event run's bound
follows the lane count: release 1.4's bench allows 44 cycles per strong event, 25% above
the queue model's 35.3 at two lanes; at four lanes the queue model gives 24.6, and the
run fails above 31, 25% over it, so that lanes that stop serving show in the rate. No
expected output changes.

--- a/tb/crete_sll_tb.sv
+++ b/tb/crete_sll_tb.sv
@@ -14,8 +14,8 @@
   localparam longint WalkGap = 300;
   // An input stall longer than linking a full event buffer (512 events at 16 cycles)
   localparam longint BackupCycles = 9000;
-  // Random strong events at two lanes, 25% above the queue model's 35.3 cycles
-  localparam real StrongBound = 44.0;
+  // Random strong events at four lanes, 25% above the queue model's 24.6 cycles
+  localparam real StrongBound = 31.0;
   // Idle cycles before a zone end in the after_end cases, long enough for the input buffer
   // to empty, so that the word after the zone end can be taken in the next cycle
   localparam int EndPause = 1000;
@@ -480,7 +480,7 @@
 
   task automatic load_case(string name);
     string stem;
-    stem = {"build/strict/src/tests/cases/", name};
+    stem = {"build/four_lanes/src/tests/cases/", name};
     for (int i = 0; i < CaseDepth; i++) begin
       stimulus[i] = '1;
       expected[i] = '1;
