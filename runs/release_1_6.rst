Release 1.6
===========

Release 1.6 of Crete-SLL places and routes release 1.4's function at 8.5 ns on a compact
3:2 outline: a die of 1,814.40 x 1,209.60 um, 2,194,698 um\ :sup:`2`, 76.9% of the die of
releases 1.0 to 1.5 and 96.1% of the locked ceiling of four fifths
(signoff/crete_sll_compact.limits.toml). It keeps release 1.4's ports, pin names, order,
edges, layer and shapes, the grid's layers and every target of release 1.4. The layout is
K4, built under build/compact by ``make compact-spare-final`` and signed off by
``signoff/crete_sll_compact.toml``. F8, E3, S3, M5 and H2 still build from their own
sources, and ``make signoff`` signs off all six configurations.

The outline and the arrangement are derived in the specification, section Compact
outline, which was written with the placements of K1 to K3 in hand and reviewed after K3
and before the release layout K4 (Crete-SLL design review, items CO-1 to CO-8).

One flow, two outlines
----------------------

The outline runs the project's own stage scripts with the settings of
``flow/compact.tcl``, which ``flow/settings.tcl`` reads last, not a copy of the flow:

* the floorplan script takes the row of the single-port SRAMs (``one_port_row``: above
  the banks as before, or flush with the north edge), the span of the north pins
  (``north_pin_span``: the core's width, or the gap between the single-port SRAMs at a
  pitch of whole tracks) and a routing blockage of the side margins
  (``side_margin_blockage``) from the settings, and finds the SRAMs by master as before;
* ``make compact-TARGET`` runs any flow target with the outline's settings, release 1.4's
  patched sources and the build folder build/compact, with a database after each stage:
  synthesis at 8.5 ns, floorplan, grid, placement and scan, clock tree, global and
  detailed routing, fill, the ECO on the routed database with the fill's extraction, and
  the spare stage of release 1.3 with the bounds of release 1.5 (no flop group on an
  ``sg13g2_buf_1`` branch, function flops' clock spread at most 0.20 ns and slew at most
  0.25 ns, every macro clock at most 0.05 ns after its earliest read-data register);
* the floorplan check holds the die to 3:2 within 0.5% and, with the outline's settings,
  to the ceiling of area. With the outline's settings it fails release 1.4's layout
  (``make compact-outline-fault``: die 2,855,648 um\ :sup:`2` against 2,284,517).

No RTL changed. The locked bench passes on the outline's netlists (24.64 cycles per event)
and the eleven faults of releases 1.1, 1.2 and 1.4 fail it on release 1.4's sources, in
the outline's sign-off run.

Closure runs
------------

Every run starts from the same synthesis of release 1.4's RTL at 8.5 ns (32,516 cells).
Slack is in ns, setup at the slow corner and hold at the fast one, from the flow's
reports; overflow counts the gcell edges over the adjusted capacity, all with free real
tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline and settings
     - Placement: slack, overflow
     - Routed: global route overflow, router violations, slack after fill cells
     - Spare stage
     - Outcome
   * - K1
     - largest 3:2 within four fifths (die 1,848.48 x 1,232.28 um), controller band half
       of the free height, placer density 0.52
     - +0.952, 449 edges
     - not routed
     - not run
     - vote lanes and peak extractor split across bank2 and bank3; their nets ran round
       the banks through the 10 um margins (vertical overflow at x < 100 and x > 1,800 um)
   * - K2
     - as K1, controller band 35%
     - +0.998, 1 edge
     - 1 edge, 0, +0.720 / +0.058
     - stopped: clock spread 0.208 ns over 0.20 ns
     - routes; the fill takes 1.00 ns from the BIST read-back (CO-2)
   * - K3
     - derived outline (die 1,814.40 x 1,209.60 um), band 35%, density 0.60
     - +0.966, 16 edges
     - 10 edges, 0, +0.748 / +0.037; the ECO resized 2 cells for hold (+0.080)
     - passed: spread 0.158 ns, slew 0.111 ns
     - 29 nets (6.8 mm) in the side margins (CO-3)
   * - K4
     - as K3, band 36%, outer 8.58 um of the side margins blocked
     - +0.998, 6 edges
     - 7 edges, 0, +0.736 / +0.093; the ECO found nothing to repair
     - passed: spread 0.148 ns, slew 0.113 ns
     - release layout; SIGNOFF PASS; 5 nets (766 um) in the 1.5 um next to the core
   * - K5
     - as K4, whole side margins blocked
     - +0.998, 3 edges
     - 8 edges, 0, +0.674 / +0.075; the ECO upsized 1 cell of the BIST read-back
       (-0.034 to +0.058 with the fill)
     - the route step stopped on a ring; mended, then the timing step stopped: spread
       0.238 ns
     - no wire in the margins; one register 76 ps later than all others
   * - K6
     - as K5, tree builder's skew bound 0.10 ns
     - as K5
     - tree spread 0.289 ns before the spares
     - not run
     - the bound did not narrow the spread; stopped

K1 ran the arrangement at the largest outline with the equal split of the free height
that the first plan had. The placer filled the wide controller band's wings with vote
lanes in the west and the peak extractor in the east, each split across an upper bank, and
global routing took their nets round the banks through the die's east and west margins,
outside the core: 449 edges over at placement, nearly all vertical at the die's edges. K2
narrowed the controller band to 35% of the free height, the room that the four bank
controllers need at 60%, and the overflow fell to 1 edge. K2 routed clean, but its spare
stage stopped on the bound of release 1.5 on the function flops' clock spread (0.208 ns).

K3 is the derived outline. It placed and routed with 16 and 10 edges over, met timing
(+0.748 ns) and passed the spare stage (0.158 ns). The review (CO-3) found 29 nets, one a
clock net, running round the banks in the side margins. K4 blocked Metal2 to Metal5 in the
outer 8.58 um of both margins and gave the controller band 36% (CO-4). Five nets still run
in the 1.5 um next to the core, at least 8.58 um inside the die's edge. K4 met every bound
and is the release layout. Rebuilt from the committed files, its final DEF and the DEF of
its spare stage are byte for byte equal to K4's.

K5 blocked the whole margin. The blockage changed the placement through the placer's
routing estimate, and on the new placement the tree came out with
``vote_unit.u_crossbar.entry[84]``, alone on a leaf buffer at the west core edge of the
controller band, 76 ps after every other register: 0.252 ns of spread before the spares.
K5's spare route also stopped after three rounds on a ring on Metal1 in the tie nets of
flop group spare_10, which has no second tie of a value to give inputs to. The stage now
routes nets that fault as in the round before from Metal2 up; K5's route then passed in
round 2. K4, S3 and H2 never reach that round, and K4's rebuild is unchanged. K6 gave the
tree builder a skew bound of 0.10 ns on K5's placement, and the spread grew to 0.289 ns,
so the bound does not steer the spread; it was left out.

Plan against layout
-------------------

========================================  ======================  ======================
Figure                                    Plan (specification)    K4
========================================  ======================  ======================
die, um                                   1,814.40 x 1,209.60     1,814.40 x 1,209.60
placement rows, um2                       1,125,930               1,125,930
standard cells, um2                       673,538 (M5's)          626,084 placed, 683,515 final
share of the rows                         59.8%                   55.6% placed, 60.7% final
SRAMs and cells over the core             71.3%                   71.8%
controller band, north band, um           203.59, 351.01          203.59, 351.01
repair cells                              5,656 (M5's) or fewer   4,995, 38,445 um2
hold cells                                898 (M5's) or fewer     1,308, 14,510 um2
wire length                               less than M5's 2.415 m  2.287 m
========================================  ======================  ======================

Overflow by channel, K4 (gcell edges over the adjusted capacity, all with free tracks):
at placement 4 in the north band, 1 in the controller band and 1 in the gap between the
single-port SRAMs; at global route 3 in the north band, 2 in the controller band and 2 in
the gap.

Routed wires crossing each channel in K4, from the final DEF, against the adjusted tracks
of the specification (the via stacks of the grid not deducted):

=================================================  =======  ===============  =====
Cut                                                Nets     Adjusted tracks  Share
=================================================  =======  ===============  =====
column between the upper banks, y = 545 um         409      1,058            39%
column between the lower banks, y = 121 um         271      1,058            26%
gap between the 1P SRAMs, y = 1,100 um             202      563              36%
controller band west, x = 700 um                   331      654              51%
controller band east, x = 1,114 um                 286      654              44%
north band, x = 500 um                             466      1,128            41%
north band, x = 907 um                             247      1,128            22%
north band, x = 1,300 um (beside the chain table)  441      1,359            32%
side margins, y = 545 um, west and east            4 and 1  1.5 um open
=================================================  =======  ===============  =====

The rows hold more cells than the plan took from M5, because hold cells and the clock tree
grew (specification, section Compact outline, Figures of the outline).

Worst paths against M5
----------------------

From sign-off's timing tables of M5 and K4, mode ``func``, grouped by
``scripts/worst_paths.py --both-corners --fill``, and from the fill timing of each
layout, each endpoint in the group of its worst path in sign-off. Slack in ns.

=====================  =================  =================  ===========  ===========
Setup                  slow, M5           slow, K4           fast, M5     fast, K4
=====================  =================  =================  ===========  ===========
SRAM read data         +0.917 / +0.903    +0.894 / +0.870    +5.571       +5.565
accumulate loop        +1.610 / +1.549    +0.921 / +0.869    +5.692       +5.501
peak extractor         +0.813 / +0.577    +0.819 / +0.626    +5.377       +5.430
linker                 +0.706 / +0.563    +0.893 / +0.678    +5.400       +5.401
port budgets           +1.628 / +1.558    +1.463 / +1.418    +3.307       +3.265
BIST                   +0.909 / +0.403    +0.987 / +0.634    +5.720       +5.724
clock-gate enables     +1.373 / +1.198    +1.243 / +1.055    +3.818       +3.723
other logic            +1.075 / +0.936    +0.932 / +0.355    +5.360       +5.322
=====================  =================  =================  ===========  ===========

=====================  =================  =================  ===========  ===========
Hold                   fast, M5           fast, K4           slow, M5     slow, K4
=====================  =================  =================  ===========  ===========
into the SRAMs         +0.058 / +0.104    +0.088 / +0.105    +0.236       +0.239
at the ports           +0.113 / +0.115    +0.142 / +0.149    +0.366       +0.443
clock-gate enables     +0.296 / +0.305    +0.384 / +0.399    +0.857       +1.079
between registers      +0.104 / +0.095    +0.107 / +0.112    +0.351       +0.345
=====================  =================  =================  ===========  ===========

The worst setup path of K4 without the fill is an extractor entry
(``peak_extractor.candidate_bin[4]`` into ``g_queue[0].u_queue.used[2]``, +0.819 ns); with
the fill it is the vote sequencer's ``next_step[3]`` (+0.355 ns), whose nets run from the
theta table at the west edge to both lanes. The accumulate loop keeps 0.69 ns less than in
M5, because the placer spreads each controller into the columns beside its bank (CO-4).
The linker gains 0.19 ns and the BIST read-back loses less to the fill. Mode ``shift``:
setup +26.06 ns (+25.84 ns with the fill), hold +0.088 ns.

Timing with the fill
--------------------

``make compact-checks`` (part of ``make signoff``) ran the fill timing of K4: every mode
and corner meets setup and hold with the fill. The fill adds 8.25% of net capacitance at
both corners. Setup at the slow corner goes from +0.819 to +0.355 ns, hold at the fast
corner from +0.088 to +0.105 ns. The largest loss at one endpoint is 0.814 ns, at
``vote_unit.u_theta_table.pair_load``, which keeps more slack than the worst.

Cells, area and power
---------------------

From ``scripts/cell_count.py`` and ``flow/unit_picture.py`` on K4's final DEF and
sign-off's power report, against M5:

===================================  ================  ================
Kind                                 M5                K4
===================================  ================  ================
placed cells                         39,497            39,694
from synthesis                       -                 30,497
setup and slew repair                5,656             4,995
hold delay cells                     898               1,308
clock tree                           1,064             1,135
spare cells, ties and clock buffers  867               711
standard-cell area, um2              673,538           683,515
workload power, typical corner       25.167 mW         26.655 mW
clock power                          5.122 mW          6.472 mW
static IR drop, worst rail           0.585 mV          0.598 mV
===================================  ================  ================

K4 has 486 spares that a change can use, in 50 gate clusters and 25 flop groups, with 225
ties and clock buffers (711 cells), against M5's 596 spares (580 left after release
1.4's change): a smaller die needs fewer clusters to keep every cell within the bounds.
The farthest function cell is 194.6 um from a spare NOR2 (bound 200 um) and 449.5 um from
a spare flop (bound 450 um, ``rebuffer963``), so the flop bound is met with 0.5 um to
spare. The spread check fails without cover cluster spare_49 (4 cells over the OAI21
bound, 1 over the MUX2 bound).

Sign-off
--------

``make signoff-compact`` ran the own checks and ``signoff/crete_sll_compact.toml`` on K4
in the development tree: floorplan check (outline 1.5000, 71.8%), scan shift through the
8 chains (5,610 flops), four-state simulation with ``rst_n`` low for 4 edges, spread
check and its fault, fill timing, the outline fault, then SIGNOFF PASS with 31 checks
(``rebuilt``, ``levels`` and ``record`` not applicable). The ``frozen`` check keeps the
ports and pin order of M5's DEF. ``--record`` wrote the outline's figures to
runs/signoff.csv.

Release from a clean checkout
-----------------------------

Release 1.6 is commit 0b99ca6, layout K4. Clean clones of the release commits, with an
empty home and build folder, ran:

* commit c666777: ``.ci/run`` passed 11 of 11 steps in 12 min 56 s (the new step
  ``compact`` in 123 s), beside ``make signoff``. That ``make signoff`` failed after 76
  min: the grade's sign-off ran in its lane before the lane of releases 1.1 to 1.4 had
  built M5, whose DEF the grade's frozen items read (``error run: frozen.start: there is
  no file build/strict/flow/final/crete_sll.def``), and the outline's run did not start.
  Every other check of that run passed.
* commit 0b99ca6 runs the grade's and the outline's own checks in the lanes, and their
  sign-off runs after them, side by side, with M5's layout as a prerequisite. ``make
  signoff`` gave SIGNOFF PASS at all six configurations in 96 min 44 s (crete_sll 31
  checks; crete_sll_summary_eco, crete_sll_spare_cells, crete_sll_strict_sequence,
  crete_sll_7p7 and crete_sll_compact 32 each), with every record compared and no
  overriding-recipe warning. The project's own scripts passed on every layout; on K4 the
  floorplan check, the scan shift through the 8 chains, the four-state run, the spread
  check and its fault, the fill timing and the outline fault.
* ``make handoff`` then passed in 84 s: every view check of release 1.4, the grade and
  the outline, and the three comparisons, with the figures of the section Hand-off.
* ``signoff run signoff/crete_sll_compact.toml --release``: SIGNOFF PASS, 32 checks,
  nothing open, in 13 min 57 s.

The final DEFs of F8, E3, S3, M5, H2 and K4 from the clean checkout equal the development
tree's byte for byte. As in the earlier releases, the rtl check notes that 65 of its
18,723 compare points (the CORDIC's rounding) rest on 20,000 random cycles.


Hand-off
--------

``make handoff`` writes the outline's views into build/handoff_compact on its sign-off
parasitics and compares them with release 1.4's (``scripts/handoff_compare.py
--new-outline``). In the development tree, with every release's views on its own sign-off
parasitics: the pin names, order, directions, layers, shapes and edges and the pin order
file equal release 1.4's; the abstract's size is 1,814.4 x 1,209.6 um; the north pins
span x = 810.62 to 1,003.58 um (17.66 to 2,051.90 um in release 1.4) and the south pins
718.94 to 1,095.26 um (721.82 to 1,347.74 um); each supply net has 36 straps (41); the
obstructions are new and the antenna figures of 153 of the 187 signal pins differ; every
view check passes. All 293 arcs of the slow view move, by at most 0.75 ns
(``scan_out[7]`` clock-to-output, 2.65 to 3.41 ns), and the ``clk`` pin's capacitance
rises from 86 to 216 fF at the slow corner (integration notes, section Compact outline).
The comparison fails when a pin changes edge or order: with ``evt_valid`` moved to the
south edge in a copy of the abstract it failed on the edge and on both edges' order.

The comparison now reads every table of the timing views at 0.1 ns of transition and
20 fF of load. The view writer samples each output arc's tables at loads that start at
the pin's own capacitance, so two views of different layouts have tables at different
points, and a value-by-value comparison mixes the layouts' change with the tables'
points. On the new reading, release 1.5's grade moves all 293 slow arcs by at most
0.54 ns (``evt_ready``, 3.19 to 2.64 ns), where its record gives 213 arcs and 0.58 ns at
the tables' own points; release 1.4 moves 129 arcs by at most 0.09 ns against release
1.3.

Not checked
-----------

* As for releases 1.1 to 1.5: the SRAMs' insides, dynamic IR drop, glitch power, and the
  coupling of the floating fill (grounded here as a bound).
* The chip's routing to the 1.44 um pitch of the north pins.
* The kit's extra DRC rules and density rules (sign-off's DRC notes both).

From the README
---------------

The compact outline serves a chip with less room. It is the smallest 3:2 die whose
placement rows hold release 1.4's standard cells at 60% at most. The single-port SRAMs
stand flush with the north edge, pins down, with the north pins between them, so that the
nets between the north band and the centre pass between the upper banks instead of
through the gap between the single-port SRAMs.

K4's scan chains hold 701 and 702 flops. ``scripts/cell_count.py`` now counts the spares
as a kind of their own. At this release ``make signoff`` ran in three lanes side by side.
CI's step ``compact`` runs the lock, design and bench checks of the outline's
configuration, then its flow through placement with the placement check, equivalence of
its placed netlist with release 1.4's RTL, sign-off's early check and the floorplan check.

.. image:: K4_routed.png
   :alt: Routed layout K4 of the compact outline: the four banks at the west and east
         edges, the event buffer and chain table flush with the north edge, and the logic
         in the controller band, the centre column and the north band
