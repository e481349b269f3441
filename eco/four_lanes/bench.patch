Four-lane derivative (release 1.8): the bench of release 1.4 with three changes. It reads
its cases from its own patched copy, build/four_lanes/src/tests/cases, which make
four-source writes (the cases are release 1.4's). The random strong-event run's bound
follows the lane count: four lanes measure 30.58 cycles per event, and the run fails
above 33.5, about 10% over it, as release 1.4's bound of 44 lies about 10% over its two
lanes' 40.08; lanes that stop being served then fail the run. The comment on the input
stall gives one engine's 32 cycles per weak event. No expected output changes.

--- a/tb/crete_sll_tb.sv
+++ b/tb/crete_sll_tb.sv
@@ -12,10 +12,12 @@
   localparam longint MaxCycles = 500000;
   localparam int ErrorLimit = 10;
   localparam longint WalkGap = 300;
-  // An input stall longer than linking a full event buffer (512 events at 16 cycles)
+  // An input stall of at least 9,000 cycles behind held results, which linking a full
+  // event buffer (512 events at 32 cycles with one engine) can make
   localparam longint BackupCycles = 9000;
-  // Random strong events at two lanes, 25% above the queue model's 35.3 cycles
-  localparam real StrongBound = 44.0;
+  // Random strong events at four lanes measure 30.58 cycles; the bound leaves release 1.4's
+  // headroom of about 10%
+  localparam real StrongBound = 33.5;
   // Idle cycles before a zone end in the after_end cases, long enough for the input buffer
   // to empty, so that the word after the zone end can be taken in the next cycle
   localparam int EndPause = 1000;
@@ -480,7 +482,7 @@
 
   task automatic load_case(string name);
     string stem;
-    stem = {"build/strict/src/tests/cases/", name};
+    stem = {"build/four_lanes/src/tests/cases/", name};
     for (int i = 0; i < CaseDepth; i++) begin
       stimulus[i] = '1;
       expected[i] = '1;
