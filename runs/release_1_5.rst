Release 1.5
===========

Release 1.5 of Crete-SLL is a second speed grade of release 1.4's function, at 7.7 ns
(129.9 MHz) in mode ``func``, for the same place in the chip. It is a new layout from a new
synthesis of the release 1.4 sources that ``make strict-source`` writes, on the frozen
outline and with release 1.4's pins, pin order and power grid. Its configuration is
``signoff/crete_sll_7p7.toml``, which includes the grade's locked limits
(``signoff/crete_sll_7p7.limits.toml``) and its own power sources. Its layout is H2. F8,
E3, S3 and M5 still build from their own sources, and ``make signoff`` signs off all five.

The grade's budgets are derived in the specification, section Speed grades, which was
reviewed beside the first layout and before the release layout (Crete-SLL design review,
findings SG-1 to SG-7: 3 moderate, 4 minor, none serious). No RTL changed: every path
closed by synthesis, placement, sizing and the ECO at the grade's period, so the grade has
no patch of its own. The locked bench passes on the grade's netlists with 24.64 cycles
per event, and the 11 faults of releases 1.1, 1.2 and 1.4 fail it on the grade's sources.

One flow, two grades
--------------------

The grade runs the project's own stage scripts with its own settings, not a copy of the
flow. ``constraints/crete_sll.sdc`` holds a table of grades (period, event, result and
reset budgets), and ``constraints/crete_sll_7p7.sdc`` names the grade before it reads that
file. ``make grade-TARGET`` makes any target of the flow with the grade's constraints,
release 1.4's RTL and the build folder ``build/grade_7p7``, so the grade takes the same
synthesis script, floorplan, pins and TopMetal1 straps, placement and scan stitching, clock
tree, routing, fill, the ECO with the fill, and the spare stage of release 1.3 on its routed
database. Settings that only the grade has are passed by the Makefile: the late bound on
the macro clocks of the tree step (0.05 ns), and for the spare stage the clock drivers that
get no flop group (``sg13g2_buf_1``) and the bounds on the function flops' clock spread and
slew (0.20 and 0.25 ns). Every stage saves a database.

No macro moved. The floorplan check passes the grade's layout with the same settings as
the 8.5 ns grade, and sign-off's frozen check holds release 1.4's ports, pin shapes, pin
order, outline and the layers TopVia1 to TopMetal2 against M5's DEF (8 of 8 items).

Closure runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Failing or limiting paths
     - Result
   * - H1
     - first layout at 7.7 ns
     - setup: bank read data (+0.140 ns); hold: a late clock branch that two spare flop
       groups loaded (+0.079 ns fast, +0.051 ns with the fill)
     - sign-off PASS on a power run at 7.7 ns; clock spread 0.332 ns
   * - H2
     - spare stage without flop groups on ``sg13g2_buf_1`` branches (SG-2)
     - setup unchanged; hold into the SRAMs (+0.086 ns fast)
     - sign-off PASS, 31 checks; clock spread 0.160 ns; the release layout
   * - H3
     - tree step with the late bound on macro clocks (SG-1), spare stage with the clock
       spread and slew bounds
     - none
     - the same DEF as H2, byte for byte

H1 ran every stage at the grade's period in one pass. Placement met setup with ideal
clocks (+0.202 ns at the slow corner) with the banks' read data as the worst paths. After
the tree and its repair the slow corner kept +0.087 ns on placement parasitics, global
route left 15 gcell edges over the adjusted capacity (all with free real tracks, against 4
for F8), and detailed routing ended with no violation, no antenna fault and no wiring
fault. On extracted wires the slack was +0.127 ns.

The ECO stage then timed the routed layout with its GDS fill extracted and found 15
endpoints under its 0.05 ns margin, the worst at ``bist_bus.dout_q[2]`` with -0.222 ns on
the read-back from the read-data registers, whose long select nets the fill loads. It
resized 26 cells and routed 72 nets again, with no violation, and the read-back keeps
+0.763 ns, +0.299 ns with the fill. At 8.5 ns the same path had kept +0.944 ns without the
fill and lost 0.776 ns to it (run FT1), so at 7.7 ns it would have missed by placement
alone.

::

    ECO timing on extraction with the fill
    ECO before: setup -0.272 ns, hold 0.000 ns under margin, 0 limit violations
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.222 |  ...  bist_bus.dout_q\[2\]$_DFF_P_/D
       final |       0 |      26 |        0 |      0 |     0 |    +0.0% |    0.064 |  ...  vote_unit.g_lane\[1\].u_lane.rho\[29\]$_DFF_P_/D
    ECO: 26 new or resized cells
    ECO: 72 nets routed again

The spare stage stopped twice on H1's tree, and the script was mended each time. Its
branches, the nets that drive leaf buffers, lay at depths 5 and 6 of the tree, where
release 1.3's were all at one depth, so a flop group now sits as deep as the flops of its
own branch. A tie net of cluster 37 then came back from the router with a ring on Metal1
three times, so a faulted tie net now gives its cell's inputs to the cluster's other tie
of that value and both are routed again. Release 1.3's layout S3 rebuilds byte for byte
with the mended script.

H1's sign-off failed power, IR drop and goals, because the workload ran at the testbench's
default of 8.5 ns while mode ``func`` is signed off at 7.7 ns. The power configuration now
names the workload's period (``test=workload +period_ns=7.7``), and the power and IR checks
passed again at 27.97 mW and 0.077%.

The review then found that the spare stage had hung two flop groups on
``clknet_4_8__f_clk``, driven by an ``sg13g2_buf_1`` (SG-2). Its 17 registers arrived up to
0.26 ns after the mean, with 0.42 ns of slew at the slow corner, and the branch set the
worst hold of the block. H2 ran the spare stage again on the same routed database with
``sg13g2_buf_1`` drivers left out. Its 28 flop groups hang on branches driven by
``sg13g2_buf_2`` to ``_16``, the skew at the slow corner fell from 0.332 to 0.160 ns, and
the worst hold at the fast corner rose from +0.079 to +0.086 ns (+0.093 ns with the fill).

H3 rebuilt the grade from the clock tree with the two bounds that the review asked for.
Every bank macro is clocked 13 to 16 ps before its earliest read-data register, the event
buffer 46 ps before and the chain table 5 ps after, within the 0.05 ns bound. With the
spares' load the function flops' clock spreads over 0.192 ns with at most 0.139 ns of
slew, within 0.20 and 0.25 ns. H3's final DEF equals H2's. ``make grade-clock-faults``
shows both bounds stopping their step, the tree step with the macro clocks bounded to
-0.05 ns and the spare timing step with the spread bounded to 0.15 ns.

Worst paths against M5
----------------------

From sign-off's timing tables of M5 and H2, mode ``func``, grouped by
``scripts/worst_paths.py``. Slack in ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow, M5
     - Setup slow, H2
     - Setup fast, M5
     - Setup fast, H2
   * - SRAM read data
     - +0.917
     - +0.140
     - +5.571
     - +4.775
   * - accumulate loop
     - +1.610
     - +0.666
     - +5.692
     - +4.879
   * - peak extractor
     - +0.813
     - +0.431
     - +5.377
     - +4.789
   * - linker
     - +0.706
     - +0.461
     - +5.400
     - +4.646
   * - port budgets
     - +1.628
     - +1.022
     - +3.307
     - +2.869
   * - BIST
     - +0.909
     - +0.763
     - +5.720
     - +5.112
   * - clock-gate enables
     - +1.373
     - +0.713
     - +3.818
     - +3.330
   * - other logic (CORDIC, vote lanes)
     - +1.075
     - +0.440
     - +5.360
     - +4.657

.. list-table::
   :header-rows: 1

   * - Group
     - Hold slow, M5
     - Hold slow, H2
     - Hold fast, M5
     - Hold fast, H2
   * - into the SRAMs
     - +0.236
     - +0.218
     - +0.058
     - +0.086
   * - at the ports
     - +0.366
     - +0.394
     - +0.113
     - +0.128
   * - clock-gate enables
     - +0.857
     - +0.957
     - +0.296
     - +0.340
   * - between registers
     - +0.351
     - +0.307
     - +0.104
     - +0.114

The worst setup path of H2 is the bank read ``g_bank[2].bank.u_sram.u_macro/A_DOUT[30]``
to ``read_data_q[30]``: the macro's 6.96 ns of derated clock-to-data, 1 ps of wire and the
flop's 0.317 ns of setup. The worst hold path is ``g_bank[1].bank.update_bin[5]`` into the
bank's ``B_ADDR[2]``.

Timing with the fill
--------------------

``make signoff-grade`` runs the fill timing of H2, which fails on any check that misses
with the fill. Every mode and corner meets setup and hold with it, with no slew or
capacitance violation.

::

      mode  corner           check        WNS      with   change
      func  slow_1p08V_125C  setup     0.1396    0.1269  -0.0126
      func  slow_1p08V_125C  hold      0.2178    0.2080  -0.0098
      func  fast_1p32V_m40C  setup     2.8689    2.7976  -0.0713
      func  fast_1p32V_m40C  hold      0.0859    0.0933  +0.0074
      shift slow_1p08V_125C  setup    26.0877   25.8242  -0.2635
      shift fast_1p32V_m40C  hold      0.0859    0.0933  +0.0074

The largest loss at one endpoint is 0.490 ns, at ``A_BIST_DIN[60]`` of the chain table,
which keeps +2.655 ns. The worst setup path loses only 13 ps, since the bank reads have
almost no wire, against 303 ps in M5, where the read-back was the worst path with the fill.

Cells, area and power
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 (8.5 ns)
     - H2 (7.7 ns)
   * - Synthesized cells
     - 32,516
     - 32,770
   * - Placed cells
     - 39,497
     - 40,145
   * - Clock tree buffers and inverters
     - 1,064
     - 1,107
   * - Hold delay cells
     - 898
     - 988
   * - Setup and slew repair cells
     - 5,656
     - 5,362
   * - Port buffers
     - 185
     - 186
   * - Ties
     - 1,094
     - 1,101
   * - Spare cells, ties and clock buffers (hand-off list)
     - 867
     - 884
   * - Standard-cell area
     - 673,538 um2
     - 681,420 um2
   * - Utilization of the core, SRAMs included
     - 54.6%
     - 54.9%
   * - Wire length
     - 2.415 m
     - 2.379 m
   * - Workload power, typical corner
     - 25.167 mW
     - 27.963 mW
   * - Clock network power
     - 5.122 mW
     - 5.860 mW
   * - SRAM power
     - 4.693 mW
     - 5.180 mW
   * - Static IR drop, worst rail
     - 0.049%
     - 0.077%

The kinds come from ``scripts/cell_count.py`` on each layout's synthesized netlist and
final DEF, and the rest from sign-off. That script knows no spare gate or flop and stops
on them (636 cells in H2, 978 in M5), so the spare row comes from the hand-off list. Power rises by 11.1%, about the 10.4% of the clock
rate, and leakage stays at 0.010 mW. The grade has its own spares: 64 clusters of the
eight gate kinds and 28 flop groups, with every cell within 192 um of each gate kind and
426 um of a spare flop (``make spare-spread``). The spread check fails without cover
cluster ``spare_63``.

Hand-off
--------

``make handoff`` writes the grade's views into ``build/handoff_7p7`` and compares them with
release 1.4's. The LEF pins and the pin order are equal. The obstructions are equal on
Metal1 to Metal5, and the antenna figures of 48 of the 187 signal pins differ, because the
grade has a placement and routing of its own. The timing views keep every pin and arc, and
213 of the 293 arcs of the slow view move, by at most 0.58 ns (the clock-to-output of
``evt_ready``). The ``clk`` pin's capacitance rises from 86 to 181 fF at the slow corner,
since the tree's root is larger. These figures are from the clean checkout's hand-off,
whose views of both grades take sign-off's parasitics. The integration notes, section Speed grade of 7.7 ns, give what the chip
sees change.

.. image:: H2_routed.png
   :alt: Routed layout H2 of the 7.7 ns grade

.. image:: H2_units.png
   :alt: Cells of layout H2 by unit, with the spare cells

Release from a clean checkout
-----------------------------

Release 1.5 is commit c5ca5dd, layout H2. Two clean clones of that commit, with an empty
home folder and no build folder, ran side by side on 8 threads each:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``.ci/run``
     - 10 of 10 steps passed, the new step ``grade`` (lock, design and bench of the
       grade's configuration, its flow through placement with the placement check,
       equivalence, the early check and the floorplan check) in 98 s
     - 9 min 11 s
   * - ``make signoff``
     - SIGNOFF PASS at crete_sll (31 checks), crete_sll_summary_eco,
       crete_sll_spare_cells, crete_sll_strict_sequence and crete_sll_7p7 (32 each),
       every record check passed; the project's own checks passed on all five layouts,
       with the grade's clock-bound faults, and make printed no overriding-recipe warning
     - 100 min 36 s
   * - ``make handoff``
     - every view check passed for release 1.4 and the grade; the grade's LEF equal to
       release 1.4's but for the antenna figures of 48 pins, obstructions equal, pin order
       equal, every timing-view pin and arc in both views
     - 47 s
   * - ``signoff run signoff/crete_sll_7p7.toml --release``
     - SIGNOFF PASS, 32 checks passed, nothing open
     - 11 min 37 s

The final DEFs of F8, S3, M5 and H2 from the clean checkout equal the development tree's
byte for byte, and M5's frozen check held all six layers from Via4 up (13 of 13 items).
The ``--release`` run's check lines:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crete_sll_7p7: 32 passed; not applicable: rebuilt, levels

As in the earlier releases, the rtl check notes that 65 of its 18,723 compare points (the
CORDIC's rounding) rest on 20,000 random cycles.

Not checked
-----------

* A minimum cycle time of the macros: the kit's Liberty gives clock-to-data, setup, hold
  and a pulse width, and no cycle time, so 7.7 ns rests on those tables alone.
* As before: the SRAMs' insides, dynamic IR drop, glitch power, the fill's coupling as
  anything but grounded capacitance, and TopMetal2, which the chip owns. Sign-off's rtl
  check leaves 65 CORDIC compare points to 20,000 random cycles, and mutants 27, 92 and 97
  survive the bench.

From the README
---------------

No timing exception was added for the grade. H2's scan chains hold 701 and 702 flops.
The grade has its own 604 spares in 64 gate clusters and 28 flop groups, and the farthest
cell is 191.9 um from a spare gate of a kind and 426.3 um from a spare flop. The static
IR drop is 0.077% (0.922 mV) with the same feed as release 1.4's. Sign-off bounds the
register clock slew, which is 89 ps at the typical corner in H2.

In H2_routed.png the six SRAMs stand along the west and east edges, and the logic fills
the centre column and the north band.
