Release 1.7
===========

Release 1.7 of Crete-SLL is a derivative of release 1.4 for scanners with denser zones:
the weak-event buffer holds the first 1,024 weak events of a zone instead of 512, on the
kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, in release 1.4's outline, pins and TopMetal1
straps, so that the chip takes it in release 1.4's place without a change to its
routing. Its limits are signoff/crete_sll_deep_buffer.limits.toml. The layout is D4,
built under build/deep_buffer by ``make deep-spare-final`` and signed off by
``signoff/crete_sll_deep_buffer.toml``. F8, E3, S3, M5, H2 and K4 still build from their
own sources, and ``make signoff`` signs off all seven configurations.

The change and its plan are in the specification, section Deep event buffer, worked out
beside the first placement and reviewed after the first routed layouts D1 and D2 and
before the release layout D4 (Crete-SLL design review, items DB-1 to DB-11).

Function
--------

The RTL, model, testbench, cases and SRAM model change by the patches in
``eco/deep_buffer``, applied after release 1.4's. The counts of the event buffer and the
linker gain a bit, the BIST bus reaches words 512 to 1,023 through ``bist_sel`` 6, and the
extra bits of the stored count, the members and amp_sum go into bits that are 0 for a zone
of up to 512 weak events (interface specification, section Deep event buffer
derivative).

Of release 1.4's cases, only ``drops`` changes its expected output: its zone 0502 holds 600
weak events, of which release 1.4 stored 512 and dropped 88, and the derivative stores all
600. Every other case regenerates byte for byte. The new cases run inside the testbench's
existing runs, since the design check allows 12:

==================  =========  ==========================================================
Case                Run        What it holds
==================  =========  ==========================================================
deep_full           drops      a zone of exactly 1,024 weak events: none dropped, bit 1 low
deep_over           drops      1,025: one dropped, bit 1 set
deep_half           drops      513: none dropped, where release 1.4 dropped one
deep_wait           drops      a weak event of the next zone waits while 1,024 are linked
deep_1023           drops      1,023 at amplitude 255: count bit 10 low, amp_sum bit 17 high
deep_wrap           drops      300, then 1,024 stored from address 300 across the wrap
deep_empty_link     drops      a zone with candidates and no weak events after a full one,
                               with ``res_ready`` low (the mutant below)
reset during link   reset      a reset 48 words into the 97 result words of a 1,024-event
                               zone, and a full zone straight after
BIST                bist       all 1,024 event-buffer words through selects 4 and 6, and
                               select 7 written and read as 0
==================  =========  ==========================================================

The workload keeps 24.64 cycles per event, since its zones hold fewer than 512 weak
events. On the zone of 1,024 weak events the linker takes 33,061 cycles from the zone's
first result word to its summary word, 32.29 cycles per weak event (bench figure
``link_cycles_per_event`` of the sign-off run of D4), because the block's one link engine
replays the zone once for each of its 32 candidates. That is not a target. The drops run
now takes 1,328,372 cycles, so the bench's limits grew with it (tb/README.rst, section
Release 1.7 bench).

The three new faults of the configuration fail the bench: the drop threshold left at 512
(drops and reset), select 6 reaching words 0 to 511 (bist), and the replay ending at word
511 (drops and reset). Release 1.2's fault of the summary word no longer applies under the
derivative's patch, which changes the same line, and has a form of its own; the other ten
faults of releases 1.1, 1.2 and 1.4 apply as they are.

The sign-off's mutation check on the first sign-off run of D4 left a survivor that
release 1.4's check had not drawn: ``linked_count != 11'd0`` stuck at 1 in the event
buffer's ``replay_active``, which replays up to 2,048 stale words after a zone with no
weak events. With ``res_ready`` high the linker takes the zone's chain words before the
stale events reach the engine, so no case saw it. The case deep_empty_link sends a zone of
185 strong events with a weak copy of each, a filler zone, and the same strong events with
no weak event, while ``res_ready`` is held low, so that the linker waits on a full chain
table inside the last zone's chain words; a check of the bench holds that wait in place.
With the fault ``eco/deep_buffer/faults/replay_of_an_empty_zone.patch``, which plants the
mutant, the waiting engine reports 56 members (amp_sum 10,664) where 0 are expected, and
the drops run fails. The configuration lists it with the other fourteen faults. The
survivors of release 1.4 (``slot_bin[k] == push_bin`` stuck at 0 in
two peak queues, and ``rst`` stuck at 0 in bank2's scrub request) remain.

One flow, three layouts of release 1.4's function
-------------------------------------------------

The derivative runs the project's own stage scripts with the settings of
``flow/deep_buffer.tcl``, which ``flow/settings.tcl`` reads last:

* the event buffer's master, and with it the list of SRAM masters that every step reads
  (``SRAM_MASTERS``: synthesis, equivalence, netlist simulation, the GDS stream, the fill
  timing and the pictures);
* the controller band's share of the free height, 0.689, which puts the upper banks on
  release 1.4's row, so that the north band over the event buffer gives up the 145 um;
* a root buffer, ``sg13g2_buf_16``, which the tree step places 4 um inside the core under
  the ``clk`` pin and which takes the tree's root wire with its non-default rule;
* the event buffer clocked one tree level early: the tree step moves its ``A_CLK`` and
  ``A_BIST_CLK`` from their leaf buffer to the net above and stops unless the macro's
  clock arrives 0.10 to 0.30 ns before its earliest read-data register
  (``early_clock_window``). The other macros keep release 1.5's bound of at most 0.05 ns
  after it.

``make deep-TARGET`` runs any flow target with these settings, the derivative's patched
sources and the build folder build/deep_buffer, with a database after each stage. ``make
deep-clock-faults`` shows the tree step stopping with the window at 0 to 0.05 ns and at
0.25 to 0.30 ns, and the spare timing step stopping with the clock spread bounded to
0.15 ns.

Closure runs
------------

Every run starts from the same synthesis of the derivative's RTL at 8.5 ns (32,853 cells,
337 more than release 1.4's). Slack is in ns, setup at the slow corner and hold at the fast
one, from the flow's reports; overflow counts the gcell edges over the adjusted capacity,
all with free real tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Placement: slack, overflow
     - Tree: event buffer read; routed: global route overflow, router violations,
       slack after fill cells
     - ECO with the fill's extraction
     - Outcome
   * - D1
     - release 1.4's arrangement, controller band 388.81 um, root buffer, no early clock
     - +0.249 (ideal clocks), 3 edges
     - +0.126; 18 edges, 0, +0.105 / +0.084
     - setup 0.588 ns under the margin before, 21 cells
     - routes, but the event buffer read keeps +0.1 ns, and less with the fill
   * - D2
     - as D1, event buffer clocked one level early
     - as D1
     - +0.284, clock 0.156 ns ahead; 12 edges, 0, +0.257 / +0.051
     - setup 0.211 ns and hold 0.011 ns under the margin before, 14 cells
     - the read gains 0.15 ns
   * - D3
     - D2's settings in the committed files
     - as D1
     - routed DEF equal to D2's
     - not run
     - stopped when the window and the band share were settled
   * - D4
     - as D2, early clock held to 0.10 to 0.30 ns, band share 0.689
     - as D1
     - as D2; final DEF equal to D2's
     - as D2
     - release layout; spare stage passed (spread 0.184 ns, slew 0.136 ns)

D1 kept release 1.4's clocking of the event buffer. On its placement the tree clocked the
macro 0.019 ns before its earliest read-data register, and the read kept +0.126 ns on
placement parasitics and +0.105 ns extracted after the fill cells, less than the plan's
margin of 0.15 ns and before the fill of the GDS. D2 moved the macro's two clock pins from
their ``sg13g2_buf_1`` leaf to the net one level up: the tree step measured the clock
0.156 ns ahead, and the read gained 0.15 ns (+0.257 ns after the fill cells). Global
routing fell from 18 to 12 edges over, none of them horizontal. D3 rebuilt D2 from the
committed settings and gave the same routed DEF; it was stopped when the review's DB-1 and
DB-6 changed the settings. D4 is D3 with those settings: the window that the tree step
enforces and a band share in the middle of the range that gives release 1.4's rows. Its
final DEF equals D2's byte for byte, as the settings move nothing.

D4's spare stage ran first with the default SRAM masters' views, since the stage did not
read the derivative's settings, so its timing step did not time the event buffer. The
stage now reads them, and it ran again on the same routed database: its final DEF differs
on a few nets near the event buffer, and the event buffer's clock net is slower by 4 ps
(read slack +0.268 ns before, +0.264 ns after). The second run is the release layout, and
its figures are the ones given here. The spare stage placed 61 gate clusters, none added
to cover, and 25 flop groups, 8 added to cover. With no gate cluster added to cover, the spread check's fault leaves out the last
flop group added to cover (spare_g24) instead, and fails with the farthest cell 454.4 um
from a spare flop.

Event buffer read
-----------------

The read of bit 59, the block's worst setup path at sign-off, slow corner, from sign-off's
netlist and parasitics (OpenSTA gives sign-off's +0.263784 ns):

=========================================================  =========  =========
Stage                                                      D4         M5
=========================================================  =========  =========
macro clock arrival (buffers from the pin)                 1.273 (6)  1.476 (7)
clock-to-output, derated                                   7.740      6.809
wire to the register                                       0.002      0.000
data arrival                                               9.015      8.286
period and the register's clock arrival (early)            9.762      9.881
clock uncertainty                                          -0.250     -0.250
clock reconvergence pessimism                              +0.092     +0.055
register setup                                             -0.325     -0.315
slack                                                      +0.264     +1.084
=========================================================  =========  =========

Over the 64 bits the slack is +0.264 to +0.461 ns, and +0.257 ns with the fill. At the
fast corner the same paths keep +5.30 ns of setup and +2.43 ns of hold. On sign-off's
parasitics the macro clock arrives 0.119 ns before its earliest read-data register at the
slow corner (0.156 ns on the tree step's placement parasitics) and 0.031 ns at the fast
one. The plan's rule, +0.175 + 1.05 x (lead - 0.035), gives +0.263 ns for that lead. Into
the macro, the tightest setup is the BIST write data, +4.21 ns, and the tightest hold the
write data ``A_DIN[27]`` at the fast corner, +0.077 ns; both address bits 9 are timed.

Plan against layout
-------------------

========================================  ======================  ======================
Figure                                    Plan (specification)    D4
========================================  ======================  ======================
die, um                                   2,069.76 x 1,379.70     2,069.76 x 1,379.70
controller band, north band over the EB   388.81, 170.06 um       388.81, 170.06 um
standard cells, um2                       673,538 (M5's)          675,615
share of the placement rows               40.7% of about          40.8%
                                          1,656,000 um2
SRAMs and cells over the core             58.7%                   58.8%
event buffer read, slow corner            +0.24 to +0.45          +0.264, +0.257 with
                                                                  the fill
clock ahead of the read-data registers    0.10 to 0.30 ns         0.156 (tree step),
                                                                  0.119 (sign-off)
clk pin load, slow corner                 about 16 fF             18 fF
clock power, typical corner               near M5's 5.12 mW       5.36 mW
========================================  ======================  ======================

The clock power is 0.23 mW above M5's. The root buffer drives 1,387 um of trunk to three
first-level buffers where M5's pin drove 690 um to one, and the main tree has 35 level
buffers against 29 with 1.83 pF of wire against 1.19 pF. The gated subtrees end in
inverters as in M5, and the tree step's log carries no CTS-0934 line, the cause of K4's
buffer-only subtrees.

=========================  ===========  ===========  ========================================
Clock power, mW, typical   M5           D4           D4 cells
=========================  ===========  ===========  ========================================
root buffer                0.047        0.049        1 ``sg13g2_buf_16``
main tree levels           0.552        0.807        35 (M5 29)
main tree leaves           1.800        1.768        131
clock gates                0.165        0.166        72
gated subtree levels       0.975        1.004        176 (M5 198)
gated subtree leaves       1.399        1.398        706, 690 of them inverters
spare flop clock buffers   0.183        0.162        28
total                      5.121        5.355        1,149 (M5 1,167)
=========================  ===========  ===========  ========================================

The north band over the event buffer carries 380 nets across x = 794.56 um between
y = 1,198.30 and 1,368.36 um in the routed layout: 201 on Metal3, 151 on Metal5 and short
pieces on Metal1 and Metal2, against 205 and 143 across M5's band of 315 um. That is 105%
of Metal3's adjusted tracks there (192 after the grid's via stacks) and 51% of Metal5's
(295); the detailed router used the tracks that the adjustment keeps back, and the routing
and DRC checks of sign-off pass. Global routing has one vertical edge over in that window
and one over the event buffer's columns, each by one track, and no horizontal edge over
anywhere.

Worst paths against M5
----------------------

From sign-off's timing tables of M5 and D4, mode ``func``, grouped by
``scripts/worst_paths.py --both-corners --fill``, and from the fill timing of each
layout. Slack in ns, without / with the fill.

=====================  =================  =================  ===========  ===========
Setup                  slow, M5           slow, D4           fast, M5     fast, D4
=====================  =================  =================  ===========  ===========
SRAM read data         +0.917 / +0.903    +0.264 / +0.257    +5.571       +5.300
accumulate loop        +1.610 / +1.549    +2.131 / +2.043    +5.692       +5.868
peak extractor         +0.813 / +0.577    +0.843 / +0.549    +5.377       +5.444
linker                 +0.706 / +0.563    +0.535 / +0.270    +5.400       +5.177
port budgets           +1.628 / +1.558    +1.346 / +1.221    +3.307       +3.235
BIST                   +0.909 / +0.403    +1.146 / +0.532    +5.720       +5.743
clock-gate enables     +1.373 / +1.198    +1.307 / +1.103    +3.818       +3.767
other logic            +1.075 / +0.936    +0.536 / +0.422    +5.360       +5.155
=====================  =================  =================  ===========  ===========

=====================  =================  =================  ===========  ===========
Hold                   fast, M5           fast, D4           slow, M5     slow, D4
=====================  =================  =================  ===========  ===========
into the SRAMs         +0.058 / +0.104    +0.057 / +0.070    +0.236       +0.275
at the ports           +0.113 / +0.115    +0.127 / +0.128    +0.366       +0.381
clock-gate enables     +0.296 / +0.305    +0.360 / +0.381    +0.857       +1.056
between registers      +0.104 / +0.095    +0.093 / +0.075    +0.351       +0.300
=====================  =================  =================  ===========  ===========

The event buffer read is the worst setup path with and without the fill. The linker's
worst path with the fill ends at ``linker.ct_word[43]`` (+0.270 ns), and the other logic's
is the theta coefficients into a lane's rho (+0.536 ns, +0.422 ns with the fill). The worst
hold without the fill is bank1's ``B_DIN[25]`` (+0.057 ns), and with the fill the crossbar's
scan input ``upd_bin[36]`` (+0.075 ns). In mode ``shift`` setup keeps +25.94 ns and hold
+0.057 ns.

Cells and power
---------------

====================================  ==========  ==========
Cells by kind                         M5          D4
====================================  ==========  ==========
from synthesis                        29,614      30,165
setup and slew repair                 5,656       5,771
hold delay cells                      898         867
clock tree                            1,064       1,049
port and scan-out buffers             193         194
ties                                  854         855
spare cells, ties and clock buffers   867         835
placed cells                          39,497      39,736
standard-cell area, um2               673,538     675,615
====================================  ==========  ==========

M5's count also holds 351 cells of release 1.3's synthesis and of its metal change that
release 1.4's netlist does not name. D4's clock tree includes the root buffer.

The workload draws 25.769 mW at the typical corner (M5 25.167 mW): 19.656 mW internal,
6.102 mW switching, 0.011 mW leakage, of which the SRAMs take 5.043 mW and the clock
5.355 mW. The static drop with the chip feeding both ends of each strap is 0.086%
(1.03 mV), against M5's 0.049% (0.585 mV); the taller macro takes 624 of the rails' 9,507
via stacks. The wire is 2.421 m long (M5 2.415 m).

Verdicts from a clean checkout
------------------------------

A clean clone of the release commit 2a7a99a, with an empty home and build folder:

* ``make signoff``: SIGNOFF PASS at all seven configurations in 88 min 7 s. crete_sll has
  31 checks, crete_sll_summary_eco, crete_sll_spare_cells, crete_sll_strict_sequence,
  crete_sll_7p7, crete_sll_compact and crete_sll_deep_buffer 32 each, and every record
  check passed. The project's own checks passed on every layout, the derivative's clock
  faults and spread fault among them. make printed no overriding-recipe warning.
* ``make handoff``: every view check and all four comparisons passed in 80 s.
* ``signoff run signoff/crete_sll_deep_buffer.toml --release``: SIGNOFF PASS, 32 checks,
  nothing open, 13 min 7 s.
* The final DEFs of F8, E3, S3, M5, H2, K4 and D4 equal the development tree's byte for
  byte, and the generated supply-feed files equal the committed ones.
* ``.ci/run``, beside ``make signoff``: 12 of 12 steps in 14 min 47 s; the new step
  ``deep`` took 92 s.

Not checked
-----------

* The 1.44 um pitch of release 1.6 does not apply; the derivative's pins are release
  1.4's, so the chip's routing to them is unchanged.
* A zone of 32,768 strong events or more, where the summary's strong count saturates at
  32,767, is covered by a model test alone; no bench case reaches it.
* No fault breaks only the buffer's address wrap; deep_wrap runs across it.
* The SRAM insides, dynamic IR drop, glitch power and the fill's coupling are not checked,
  as for the earlier releases.

From the README
---------------

The event buffer is clocked one tree level early for its read, which is 0.87 ns longer
than the 512-word SRAM's. Sign-off's frozen check keeps release 1.4's ports, pins, pin
order, outline, TopVia2 and TopMetal2, and D4 keeps release 1.4's 41 TopMetal1 straps of
each net. ``make handoff`` writes the derivative's views into build/handoff_deep_buffer.
Their LEF pins, size and pin order equal release 1.4's, and the antenna figures of 41
pins differ.

D4's scan chains hold 702 and 703 flops. The derivative has its own 574 spares in 61 gate
clusters and 25 flop groups, and the farthest cell is 191.1 um from a spare gate of a kind
and 417.6 um from a spare flop. At this release ``make signoff`` ran in four lanes side by
side: releases 1.1 to 1.4, the 7.7 ns grade, the compact outline and the derivative. CI's
step ``deep`` runs the derivative's model tests, the lock, design and bench checks of its
configuration, then its flow through placement with the placement check, equivalence of
its placed netlist with its RTL, sign-off's early check and the floorplan check.

.. image:: D4_routed.png
   :alt: Routed layout D4 of the deep event buffer derivative: the four banks at the west
         and east edges, the taller event buffer above the west upper bank, the chain
         table east of it, and the logic in the controller band, the centre column and
         the north band
