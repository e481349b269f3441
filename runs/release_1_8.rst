Release 1.8
===========

Release 1.8 of Crete-SLL is a derivative of release 1.4 for faster scanners: four vote
lanes instead of two, so that the block takes events at about twice the rate, in release
1.4's outline, pins, SRAM places and TopMetal1 straps, so that the chip takes it in
release 1.4's place without a change to its routing. Its limits are
signoff/crete_sll_four_lanes.limits.toml: release 1.4's timing and 32.0 mW, at most 18
cycles per event on the workload and at most 94,000 cells. The layout is L2, built under
build/four_lanes by ``make four-spare-final`` and signed off by
``signoff/crete_sll_four_lanes.toml``. F8, E3, S3, M5, H2, K4 and D4 still build from
their own sources, and ``make signoff`` signs off all eight configurations.

The plan is in the specification, section Four-lane derivative, worked from a trial
synthesis and placement and from M5's reports, and reviewed after the first layout L1
and while L2 was built (Crete-SLL design review, items FL-1 to FL-11).

Function and rate
-----------------

``eco/four_lanes/rtl.patch``, applied after release 1.4's patches, sets ``LANES`` to 4,
adds the crossbar's four cover points for the simulator, and gives each bank's six
extractor queue entries and each lane's slot and event registers clock gates of their
own. ``ENGINES`` stays 1. ``eco/four_lanes/bench.patch`` reads the cases from the
derivative's copy, bounds the random strong-event run at 33.5 cycles per event and
corrects a comment. No expected output changes, and all 12 bench runs pass on the
patched RTL and on the derivative's netlists in sign-off.

=========================================  ===========  ===========  ====================
Figure (sign-off bench of L2)              Release 1.4  Four lanes   Limit or bound
=========================================  ===========  ===========  ====================
workload, cycles per event                 24.64        15.25        at most 18
random strong events, cycles per event     40.08        30.58        at most 33.5 (bench)
=========================================  ===========  ===========  ====================

The four cover points are each hit in the bench's runs (``make four-covers``): a
four-way merge in 10 of the 12 runs, all four heads waiting on one bank at four bins,
and lanes 2 and 3 each winning a bank in all 12. The configuration plants 15 faults:
release 1.4's 11 and four of the derivative's own, each of which fails the bench in
sign-off.

====================================  =====================================================
Fault                                 How the bench fails
====================================  =====================================================
lane3_head_kept_on_merge              results differ in every run (votes counted twice)
merge_weight_in_two_bits              results differ (a four-way merge adds 0)
upper_lanes_wait_for_lower            strong run at 39.93 cycles per event, over its bound;
                                      the hotbin run's queue never fills
entry_gate_test_enable                the queue entries' clock assertion fails
====================================  =====================================================

The mutants check kept three survivors, the same three kinds as release 1.4's: the match
``slot_bin[k] == push_bin`` stuck at 0 in two of the extractor's queues, and the scrub
request's reset in a bank controller.

Closure runs
------------

L1 was the first layout from release 1.4's floorplan with the root buffer. Its spare
stage stopped on the register clocks' spread: 0.240 ns against the bound of 0.20 ns.

::

    Spares: function flops' clock spread 0.240 ns, largest clock slew 0.134 ns, slow corner
    Error: spare_cells.tcl, 1158 Spares: 0.240 ns is over the limit SPARE_CLOCK_SPREAD_LIMIT of 0.20 ns

The latest registers were the peak extractor's entry subtrees in the north band's east,
0.24 ns after the earliest free branch. At the tree step the spread was 0.164 ns, and
the gated subtrees' routed wire added up to 0.09 ns more than the free branches'. The
routed ECO gained clock rounds for this outline (``clock_spread_target`` 0.17 ns), which
size up the buffers and inverters that only late registers hang on. The first version
kept every step and ran away (0.239, 0.186, 0.245 up to 0.330 ns in six rounds), because a
sized-up subtree could come earlier than the earliest register. The committed version
keeps a step only if none of the cell's registers then comes earlier than the earliest
and its latest register comes earlier, and undoes a round that widens the spread. It took
L1 from 0.239 to 0.192 ns on the fill's extraction with 94 cells, and the spare stage read
0.165 ns.

L1's sign-off read 33.53 mW on the workload against the limit of 32.0 mW, with the other
checks passing up to the IR drop. The held registers of busy units drew most of the
excess: each bank's extractor queue entries (576 flops, 1.81 mW, switching under 1% of
it) and the lanes' slot and event registers (336 flops, 0.94 mW). L2 is L1's flow with
those registers on clock gates of their own. Its synthesis is 2,111 cells smaller, the
placer put the lanes where M5 has them, and the spread before the rounds was 0.175 ns.

====================================  ================  ================
Figure                                L1                L2
====================================  ================  ================
synthesized cells                     38,319            36,208
placed cells                          45,840            43,600
clock gates                           74                106
setup at placement, slow, ideal       +0.998 (bank)     +0.174 (BIST)
global route, edges over              17                17
ECO clock rounds, cells, spread       94, 0.192 ns      9, 0.163 ns
spare stage spread                    0.165 ns          0.157 ns
workload power                        33.53 mW          30.481 mW
====================================  ================  ================

L2's placement put the BIST bus's read-back farther from the banks than L1's: +0.174 ns
into ``bist_bus.dout_q[4]`` at placement, +0.798 ns at sign-off. The ECO on L2 repaired
it with the fill, where it read -0.136 ns against its 0.05 ns margin, by sizing up two
cells (+0.313 ns with the fill at sign-off).

Plan against layout
-------------------

========================================  ======================  ======================
Figure                                    Plan (specification)    L2
========================================  ======================  ======================
die, um                                   2,069.76 x 1,379.70     2,069.76 x 1,379.70
placed cells                              about 44,000            43,600
SRAMs and cells over the core             about 56%               56.9% (floorplan check)
workload, cycles per event                15.25 (trial)           15.25
crossbar, slow corner setup               one cycle, no stage     +1.432 (queue entries)
workload power, typical corner            31.6 mW, then gates     30.481 mW
register clock spread, spare stage        at most 0.20 ns         0.157 ns
clk pin load, slow corner                 as D4, about 20 fF      19.7 fF
static IR drop, worst rail                6 mV (0.5%)             0.722 mV (0.060%)
========================================  ======================  ======================

Slack by group against M5
-------------------------

Setup is in ns at sign-off, mode ``func``, without and with the grounded fill of the GDS
(``make four-spare-fill-timing``), then at the fast corner. Hold is at the fast corner
without and with the fill, then at the slow corner.

=====================  =================  =================  ==========  ==========
Setup                  slow, M5           slow, L2           fast, M5    fast, L2
=====================  =================  =================  ==========  ==========
SRAM read data         +0.917 / +0.903    +0.949 / +0.938    +5.571      +5.584
accumulate loop        +1.610 / +1.549    +1.607 / +1.518    +5.692      +5.706
peak extractor         +0.813 / +0.577    +0.833 / +0.643    +5.377      +5.453
linker                 +0.706 / +0.563    +0.646 / +0.214    +5.400      +5.377
port budgets           +1.628 / +1.558    +1.734 / +1.641    +3.307      +3.364
BIST                   +0.909 / +0.403    +0.798 / +0.313    +5.720      +5.639
clock-gate enables     +1.373 / +1.198    +1.440 / +1.301    +3.818      +3.790
other logic            +1.075 / +0.936    +1.028 / +0.910    +5.360      +5.361
=====================  =================  =================  ==========  ==========

=====================  =================  =================  ==========  ==========
Hold                   fast, M5           fast, L2           slow, M5    slow, L2
=====================  =================  =================  ==========  ==========
into the SRAMs         +0.058 / +0.104    +0.054 / +0.075    +0.236      +0.241
at the ports           +0.113 / +0.115    +0.105 / +0.124    +0.366      +0.360
clock-gate enables     +0.296 / +0.305    +0.324 / +0.348    +0.857      +0.918
between registers      +0.104 / +0.095    +0.102 / +0.103    +0.351      +0.309
=====================  =================  =================  ==========  ==========

The worst setup path is the linker's ``pass_base`` into the chain table's word
(+0.646 ns; +0.214 ns with the fill, where the fill's coupling costs it 0.43 ns). Scan
shift at 50 ns: setup +26.43 ns, hold +0.054 ns. The crossbar, at the slow and fast
corners and in hold at the fast corner: +1.432, +5.774 and +0.126 ns into the queue
entries (M5 +1.898, +5.858, +0.147), +4.242, +6.809 and +0.143 ns from its request
registers to the banks' (M5 +5.224, +7.103, +0.157).

Clock root and clock power
--------------------------

The root buffer stands 4 um inside the core under the ``clk`` pin at (1,034.88,
1,364.58) um and drives one first-level ``sg13g2_buf_16`` at (1,220.64, 782.46) um, 269 um
from the centre of the function registers, over a 768 um trunk. The table splits the
clock power at the typical corner by level, each cell's internal power and the switching
of the net that it drives (M5's pin drove its first buffer, which the table counts as its
root).

=========================  ===========  ===========  ===========  =======================
Clock power, mW            M5           D4           L2           L2 cells (M5)
=========================  ===========  ===========  ===========  =======================
root buffer                0.047        0.049        0.033        1
main tree levels           0.552        0.807        0.937        59 (29)
main tree leaves           1.800        1.768        2.031        167 (131)
clock gates                0.165        0.166        0.245        106 (72)
gated subtree levels       0.976        1.005        0.801        218 (198)
gated subtree leaves       1.400        1.398        1.121        735 (705)
spare flop clock buffers   0.155        0.152        0.130        22 (25)
total                      5.094        5.345        5.299        1,308 (1,161)
=========================  ===========  ===========  ===========  =======================

The main tree carries 59 level buffers and 36 more leaves than M5's, because the 32 new
gates and the lanes' registers are new sinks across the north band and the column, and
the ECO's clock rounds sized up 9 cells. The gated subtrees draw 0.45 mW less than M5's,
since the queue entries and the lanes' held registers are now clocked only when they
load. The root buffer's trunk is half of D4's.

Cells and power
---------------

=====================================  ==========  ==========
Cells by kind                          M5          L2
=====================================  ==========  ==========
synthesized                            32,516      36,208
from synthesis, placed                 29,614      33,674
setup and slew repair                  5,656       5,831
hold delay cells                       898         949
clock tree                             1,064       1,180
ties                                   854         899
port and scan-out buffers              193         194
spare cells, ties and clock buffers    867         873
other                                  351         0
placed cells                           39,497      43,600
=====================================  ==========  ==========

Synthesized and placed cells by unit, L2: vote lanes 7,861 and 7,440, crossbar 1,946 and
1,768, theta table 403 and 386, vote sequencer 1,061 and 878, each bank controller about
1,020 and 946, peak extractor 8,821 and 8,310, link engine 3,177 and 3,022, event buffer
831 and 782, linker 2,287 and 2,191, CORDIC 2,773 and 2,551, ingress 1,173 and 1,057,
egress 1,185 and 1,053 (``scripts/cell_count.py``).

Power by unit at the typical corner on the workload, in mW, without the clock tree and
the repair cells (``scripts/power_breakdown.py``):

=====================  ========  ========  ========
Unit                   M5        L1        L2
=====================  ========  ========  ========
vote lanes             1.947     3.240     2.293
theta table            0.557     0.755     0.736
crossbar               0.947     1.447     1.444
vote sequencer         0.176     0.287     0.321
bank controllers (4)   9.169     11.683    10.321
peak extractor         1.575     1.793     1.790
event buffer           1.974     3.484     3.437
link engine, linker    1.076     1.582     1.598
CORDIC, ingress        0.783     1.123     1.105
egress, BIST, other    1.241     1.299     1.267
clock tree             4.774     5.764     4.923
repair cells           0.948     1.073     1.245
total                  25.167    33.530    30.481
=====================  ========  ========  ========

The SRAMs take 8.356 mW of L2's 30.481 mW: the banks' 5.838 mW, 1.61 times M5's with
the votes coming 1.6 times as often, and the event buffer's 2.49 mW (FL-2).

Spares and hand-off
-------------------

The spare stage placed the derivative's own 600 spares that a change can use, with 273
ties and clock buffers; the farthest cell lies 191.4 um from a spare gate of a kind and
436.1 um from a spare flop, within the bounds of 200 and 450 um, and the check fails as it
must without cluster spare_63. The scan chains hold 747 and 748 flops and shift without a
mismatch in the scan shift simulation of the final netlist.

``make handoff`` writes the derivative's views into build/handoff_four_lanes and compares
them with release 1.4's. The abstract's size, pins, pin layer, supply straps and
obstructions equal release 1.4's, the antenna figures of 34 of the 187 pins differ, and
the pin order file is equal. All 293 arcs of the slow view move, by at most 0.68 ns
(``bist_dout[4]`` clock-to-output 2.17 to 2.85 ns), and the ``clk`` pin's capacitance is
19.7, 20.6 and 21.9 fF at the slow, typical and fast corners against release 1.4's 86.3,
78.6 and 71.1 fF. The integration notes, section Four-lane derivative, give what changes
for the chip.

.. image:: L2_routed.png
   :alt: Routed layout L2 of the four-lane derivative: the four banks at the west and east
         edges, the event buffer and the chain table above the upper banks, and the logic
         in the north band, the column between the 1P SRAMs and the controller band

.. image:: L2_units.png
   :alt: Cells of L2 by unit: the four lanes and the theta table in the north band's centre
         and down the column, the crossbar at the column's foot beside bank 2, the peak
         extractor in the centre and the controller band's east, and the spare clusters

Verdicts from a clean checkout
------------------------------

A clean clone of commit 570d083, with an empty home and build folder, gave:

* ``make signoff``: SIGNOFF PASS at all eight configurations in 117 min 55 s (crete_sll
  31 checks; crete_sll_summary_eco, crete_sll_spare_cells, crete_sll_strict_sequence,
  crete_sll_7p7, crete_sll_compact, crete_sll_deep_buffer and crete_sll_four_lanes 32
  each, with every record check passing), with the project's own checks passing on every
  layout, the derivative's cover check and clock-bound faults included, and no
  overriding-recipe warning from make.
* ``make handoff``: every view check and all five comparisons passed, in 132 s.
* ``signoff run signoff/crete_sll_four_lanes.toml --release``: SIGNOFF PASS, 32 checks,
  nothing open, in 14 min 22 s.
* ``.ci/run``: 13 of 13 steps passed in 921 s, beside the four-lane sign-off run; step
  ``four`` took 96 s.
* The final DEFs of F8, E3, S3, M5, H2, K4, D4 and L2 equal the development tree's byte
  for byte, and the generated supply-feed files equal the committed ones.

The first clean clone, of commit 2623ae8, ran the four later sign-off runs side by side.
Seven configurations passed, and the four-lane derivative's run was killed for want of
memory in its DRC and LVS, after every check before them had passed. ``make signoff`` now
runs those four three at a time (commit 570d083).

Not checked
-----------

* The rate on zones with more weak events than the workload's: one engine measured 17.70
  cycles per event at 45% weak events and 20.81 at 55% in the design review's runs, which
  are not in the repository (FL-3).
* No fence holds the vote unit, so its place follows the placer (FL-6); L2 is rebuilt from
  the committed files.
* The cover check's negative half runs on release 1.4, which has no cover code (FL-10).
* The ECO's clock rounds bound the slow corner only and leave cells whose registers drive
  SRAM pins unguarded (FL-8).
* As for the earlier releases: TM2.c, the SRAM insides, dynamic IR drop, glitch power and
  the fill's coupling between signal nets.
