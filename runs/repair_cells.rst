Repair cells of the layout
==========================

The release layout F7 has 6,624 setup and slew repair cells, 4,743 of them named as
setup rebuffers, while its setup slack at the slow corner is +0.561 ns. Run C0 rebuilt F7
from commit 769a87a and gave the same layout (sign-off setup +0.561 ns, hold +0.068 ns).
This record finds the stage that adds those cells, the nets they sit on, and the one
change that was kept.

Where the cells come from
-------------------------

Every rebuffer is already in the placed database. None comes from the setup repair
steps. Timing-driven global placement takes out 2,100 of synthesis's buffers and
inverters and buffers the netlist again while the cells are still clumped (overflow 0.34).
Its log gives the area of that buffering as +32,764 um2 (+5.34%) in the first timing-driven
pass and -639 um2 in the second.

The setup repair steps that follow add almost no buffers:

.. list-table:: Run C0, cells added at each step
   :header-rows: 1

   * - Step
     - Slack before the step (slow corner)
     - Cells
   * - global placement
     - not reported
     - +4,970 rebuffers, 1,771 synthesized buffers and 329 inverters out
   * - SRAM ties
     -
     - 252 rebuffers on SRAM tie nets out, 150 tie cells in
   * - placement, repair_design
     - +0.86 ns on layer values, -0.35 ns on the extraction rules (two BIST read-back ends)
     - +759 fanout, +22 slew buffers
   * - placement, setup repair
     - no end under 0 on layer values
     - 374 buffers out, 244 in, 255 cells rebuilt, 982 resized
   * - clock tree, repair_design
     -
     - +656 buffers (slew margin 60%, cap margin 15%)
   * - clock tree, setup repair
     - +0.134 ns, 8 ends under the 0.2 ns margin
     - 1,399 cells resized, no buffer
   * - global route, repair_design
     -
     - +360 buffers
   * - global route, setup repair
     - +0.568 ns, no end under the margin
     - none
   * - ECO
     - +0.555 ns extracted
     - none

The 4,743 rebuffers of C0 sit on these trees:

.. list-table:: Rebuffers of C0 by the net at the root of their tree
   :header-rows: 1

   * - Root
     - Rebuffers
     - Worst slack through them (ns)
   * - tie cell of the flops' RESET_B pins (5,604 pins)
     - 1,003
     - not timed, a constant
   * - scan_en port (5,617 pins)
     - 953
     - not timed in func; shift +25.8
   * - peak extractor nets
     - 715
     - +0.712
   * - linker nets
     - 504
     - +0.707
   * - bank controller nets
     - 467
     - +1.711
   * - vote unit nets
     - 420
     - +0.555
   * - other units
     - 681
     - +0.565

The logic trees are what the fanout limit of 8 and the slew margin ask for. A trial
placement in which the placer kept the netlist ended 28 cells from C0's total, with
repair_design's own trees in place of the rebuffers, as trial S1 had found. With
repair_design alone after it, the worst slack was +0.157 ns on the extraction rules, so
no logic path needed setup repair at placement.

The RESET_B tree holds a constant. The placer buffered the single tie cell that drives
all 5,604 RESET_B pins as if it were a signal, with 1,003 rebuffers and later 41 fanout
buffers. repair_design gives such a net one tie cell for each eight pins when it gets
there first.

Fix and trials
--------------

C1 keeps the tie nets out of timing-driven placement (flow/place.tcl) and releases them
before repair, which then places 701 tie cells on the RESET_B pins. No margin changed.

C2 and C3 also cut setup repair behind the tree to the failing ends. In C1, 3 ends fell
under the margin at global route, and sizing alone met them at +0.765 ns, but the repair
went on to add 319 buffers and take out 196 on paths that met. C2 did this at the clock
tree and at global route, and C3 at global route only. Both gave cells back but lost
most of the slack of C1. Neither was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - Setup and slew repair
     - Rebuffers
     - Ties
     - Hold cells
     - Cell area (um2)
     - Setup after global route
     - Setup, sign-off (slow)
     - Hold, sign-off (fast)
     - Overflow
   * - C0
     - 41,270
     - 6,624
     - 4,743
     - 152
     - 766
     - 683,489
     - +0.572
     - +0.561
     - +0.068
     - 27
   * - C1 (kept)
     - 40,937
     - 5,811
     - 3,971
     - 853
     - 693
     - 680,036
     - +0.850
     - +0.754
     - +0.091
     - 5
   * - C2
     - 40,819
     - 5,503
     - 3,764
     - 853
     - 694
     - 678,742
     - +0.246
     - +0.092
     - +0.066
     - 13
   * - C3
     - 40,845
     - 5,579
     - 3,761
     - 853
     - 692
     - 678,608
     - +0.272
     - +0.345
     - +0.091
     - 6

Setup after global route is the flow's own estimate after the stage's repair. Sign-off
figures are from ``signoff run --only slack`` on each final DEF. On C1 the checks
placement, structure, antenna, equiv, parasitics, electrical, corners, slack, clocks,
routing and gatesim passed, as did the floorplan check and the early check.

Not run
-------

``make signoff`` was not run on C1, so DRC, LVS, power, IR drop, the record check and the
bench checks are open. The record check will fail until runs/signoff.csv takes C1's
figures. The scan_en tree (1,085 rebuffers in C1) was left as it is. Holding scan_en out
of the placer in a trial placement gave 1,123 cells under repair_design, so no saving was
found there.
