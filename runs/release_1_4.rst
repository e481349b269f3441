Release 1.4
===========

Release 1.4 of Crete-SLL adds the configuration bit strict_sequence and makes it as a
change in metal on the spare cells of release 1.3 (layout S3, commit 29505c5). Its
layout is M5. The cells, the fill cells and every base layer are S3's, and so are the
masks of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The RTL, model,
testbench and case changes are patches in ``eco/strict_sequence`` that ``make
strict-source`` applies after release 1.2's to a copy under ``build/strict/src``, and
F8, E3 and S3 still build from their own sources. The change has its own configuration,
``signoff/crete_sll_strict_sequence.toml``.

The change of function
----------------------

Bit 60 of the configuration word becomes the register strict_sequence (reset 0), which a
zone copies into its context at zone start. A configuration word inside a zone whose
context holds 1 sets bit 3 of that zone's summary word (Crete-SLL interface
specification, sections Configuration registers, Zones and Where requests meet). The
written change was reviewed before the stage was built (Crete-SLL design review,
findings ST-1 to ST-4: 4 moderate or minor, none serious).

The release 1.4 RTL holds four more registers than S3: ``strict_q`` and ``ctx_strict_q``
behind the configuration registers' clock gate, and ``head_q[60]`` and ``tail_q[60]``,
which carry bit 60 through the input buffer behind its clock gate and which synthesis
removed while nothing read the bit. The flag of release 1.2 gains one term.

Deriving the change
-------------------

``scripts/eco_changes.py`` compares the release 1.4 netlist with S3's on 4,096 random
patterns, as for release 1.2, with the spares left out. It finds the four registers, one
changed sink pin (the D input of ``ingress.ignored_q``) and 17 gates to copy.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Why
   * - copy of the patched netlist's gates
     - 17 gates, mapped onto spare kinds in 24 cells
     - 3 AOI22 and a NAND3 take 3 spares each; the flag's whole cone is copied
   * - the flag's pin rectified one gate deeper
     - 11 gates to copy
     - the input ``B_N`` of the release 1.2 gate ``ingress.eco_0`` takes ``ctx_strict_q &
       A | B`` of two existing nets in place of ``B``, 2 gates against 7 for the cone
   * - complements among the read nets declared
     - 11 cells: 5 MUX2, 3 inverters, 2 NOR2, 1 AOI21
     - four pairs of read nets are complements (the reset and its inverse, and three
       selects), so the mapping sees an AOI22 of a select and its inverse as a
       multiplexer

The mapping by synthesis bars every cell but the spare kinds. Each register's data
selects its own value back on its own load term, through a multiplexer, and strict_q and
ctx_strict_q take their reset through a NOR2, as review finding ST-3 asks. Sign-off's equivalence proves the
spare flops on the free-running clock against the gated registers of the RTL.

The spares
----------

``scripts/spare_patch.py assign`` places each mapped cell and register on a free spare
of its kind. Every net of the change must reach the nearest other pin within the bound:
200 um for a gate, 450 um where a flop is on the net. An existing net is measured to its
own pins and may be tapped at any copy of equal value with room under the fanout limit
(finding ST-4). ``evt_data[60]``, which nothing read before, gets ``spare_28_buf`` as its
input buffer, 112 um from its pin (finding ST-1), and the net that the buffer drives is
judged by its timing.

.. list-table:: Spares used (run M5)
   :header-rows: 1

   * - Spare
     - Kind, place (um)
     - Serves
     - Farthest net, um (bound)
   * - ``spare_1_mux``
     - MUX2, (392.2, 1211.5)
     - head_q[60] hold multiplexer
     - 139.6 (200)
   * - ``spare_28_buf``
     - buffer, (16.8, 1343.8)
     - input buffer of evt_data[60]
     - 112.3 (200)
   * - ``spare_34_inv_0``
     - inverter, (679.0, 1124.6)
     - ctx_strict_q reset (inverter)
     - 15.0 (200)
   * - ``spare_34_mux``
     - MUX2, (689.8, 1124.6)
     - ctx_strict_q hold multiplexer
     - 97.4 (450)
   * - ``spare_34_nor_0``
     - NOR2, (686.4, 1132.1)
     - ctx_strict_q reset (NOR2)
     - 69.3 (450)
   * - ``spare_35_mux``
     - MUX2, (524.2, 1203.9)
     - head_q[60] load from tail or input
     - 260.7 (450)
   * - ``spare_36_mux``
     - MUX2, (349.9, 1343.8)
     - tail_q[60] hold multiplexer
     - 143.2 (450)
   * - ``spare_6_aoi``
     - AOI21, (655.4, 1230.4)
     - flag term (AOI21)
     - 129.1 (450)
   * - ``spare_6_inv_0``
     - inverter, (652.1, 1241.7)
     - strict_q reset (inverter)
     - 290.2 (450)
   * - ``spare_6_inv_1``
     - inverter, (653.5, 1241.7)
     - flag term (inverter)
     - 50.1 (200)
   * - ``spare_6_mux``
     - MUX2, (647.5, 1238.0)
     - strict_q hold multiplexer
     - 138.4 (450)
   * - ``spare_6_nor_0``
     - NOR2, (652.8, 1238.0)
     - strict_q reset (NOR2)
     - 16.3 (200)
   * - ``spare_g22_flop_0``
     - flip-flop, (325.7, 1238.0)
     - head_q[60]
     - 92.9 (450)
   * - ``spare_g22_flop_1``
     - flip-flop, (305.0, 1245.5)
     - tail_q[60]
     - 143.2 (450)
   * - ``spare_g5_flop_0``
     - flip-flop, (607.4, 1139.7)
     - strict_q
     - 138.4 (450)
   * - ``spare_g5_flop_1``
     - flip-flop, (620.9, 1135.9)
     - ctx_strict_q
     - 80.2 (450)

The change taps ``ingress._0086_``, ``ingress._0234_``, ``net6164``, ``net2210``,
``net2560``, ``ingress._0019_`` and ``ingress._0020_`` for the selects and the flag, and
``net529`` and ``net553`` for the reset, each a copy with room. The connect step stops
on any net over 8 loads.

Scan
----

Every spare flop within reach has its nearest chain link on chain 0 or 1 (run M3: 703,
703, 701, 702, 700, 700, 701, 700). Balanced to one flop (run M4), three flops took
detours of 0.9 to 2.6 mm on their one-drive outputs. The stage therefore assigns the
flops to chains so that none exceeds the longest chain of release 1.3 (702 flops) with
the least added scan wire, 1,639 um in all.

.. list-table::
   :header-rows: 1

   * - Flop
     - Register
     - Chain
     - Between
     - Added wire, um
   * - ``spare_g22_flop_1``
     - tail_q[60]
     - 0
     - ``cordic.x_q[3]`` and ``cordic.x_q[2]``
     - 66.2
   * - ``spare_g22_flop_0``
     - head_q[60]
     - 1
     - ``cordic.rounded_q[6]`` and ``ingress.ctx_radius_shift_q[2]``
     - 414.7
   * - ``spare_g5_flop_0``
     - strict_q
     - 2
     - ``vote_unit.g_lane[1].u_lane.event_dy[4]`` and ``vote_unit.g_lane[0].u_lane.slot_dy[3]``
     - 258.2
   * - ``spare_g5_flop_1``
     - ctx_strict_q
     - 4
     - ``vote_unit.g_lane[1].u_lane.rho[23]`` and ``vote_unit.g_lane[1].u_lane.rho[26]``
     - 900.0

The chains hold 702, 702, 702, 702, 701, 700, 701 and 700 flops (5,610), and a load
still takes 702 cycles. The scan shift simulation of the M5 netlist passed on all eight
chains, and the scan check fails a chain over 702 flops and is seen to fail with 701
allowed (``make strict-chain-fault``).

Routing and masks
-----------------

The change touches 42 nets: its 16 spares' nets, the tie nets that lose loads, the
tapped nets, the chain links and the scan enable branches. The step takes their wires
off and routes them again incrementally.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Result
   * - T1
     - detailed router top layer Metal4 on S3's database
     - every one of 4,300 nets with Metal5 wires routed again; stopped
   * - T2
     - guides of the touched nets on Metal1 to Metal4, detailed router up to Metal5
     - the router still took Metal5 for 11 of the touched nets
   * - M1, M2
     - detailed router up to Metal5
     - 43 nets changed in M2, on Metal1 to Metal5 and Via1 to Via4; 3 of the tapped nets
       (a chain link, a select copy and a reset copy) had Metal5 wires of their own
   * - M3 to M5
     - the 2,296 nets with wires on Metal5 or above special while the router runs, top
       layer Metal4, and no tap, chain link or scan enable branch among them
     - only the touched nets and 4 neighbours changed in M5, on Metal1 to Metal4

Run M1, before the input buffer, failed sign-off's port-buffer rule on ``evt_data[60]``
(electrical: 1 port meets logic with no buffer). ``scripts/changed_layers.py`` compares
the DEFs of S3 and M5 shape by shape:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes that differ
   * - Metal1, Via1
     - 245, 159
   * - Metal2, Via2
     - 809, 283
   * - Metal3, Via3
     - 786, 111
   * - Metal4
     - 186
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0

So 7 masks change: Metal1 to Metal4 and Via1 to Via3. The GDS takes S3's fill of Activ
(the block has no GatPoly fill), Metal5 and TopMetal1, and the fill of Metal1 to Metal4 is
made again.
Sign-off's frozen check holds ports, pins, pin order, outline, placement, base layers,
clock tree and the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.

Checks of the stage
-------------------

Each check that the stage adds was seen to fail. ``scripts/changed_layers.py`` failed
M2's layout with ``FAIL  held layers changed: Metal5 Via4``. ``scripts/spare_patch.py
assign`` stopped while the input buffer's output was still held to the gate bound, since
no buffer lies within 200 um of both the pin and the multiplexers (227 and 269 um). The
hand-off comparison without ``--first-read`` fails on the abstract and on the two new
arcs, and the chain-length check fails with 701 flops allowed
(``make strict-chain-fault``).

Timing of the new paths
-----------------------

The timing step of run M5 (extracted, 5% OCV) gives each new path's worst slack through
the used spares' inputs. The tightest are the head and tail registers' loads.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow corner, ns
     - Hold, fast corner, ns
   * - ``evt_data[60]`` (3.4 ns input delay) through ``spare_28_buf`` to tail_q[60]
     - +3.700
     - +0.167
   * - ``evt_data[60]`` through ``spare_28_buf`` to head_q[60]
     - +3.339
     - +0.301
   * - head_q[60] select (``ingress._0086_``) to head_q[60]
     - +2.234
     - +0.582
   * - tail_q[60] select (``net6164``) to tail_q[60]
     - +2.329
     - +0.444
   * - configuration take (``net2560``) to strict_q
     - +3.256
     - +0.702
   * - zone start (``net2210``) to ctx_strict_q
     - +5.062
     - +0.654
   * - the flag's new term to ``ingress.ignored_q``
     - +4.686
     - +0.688
   * - each new register's own hold loop
     - +3.277 or more
     - +0.301 or more (head_q), +0.403 (strict_q), +0.420 (ctx_strict_q), +0.167 (tail_q,
       through the input)

Before and after
----------------

Sign-off figures of S3 (release 1.3) and M5 (release 1.4), extracted parasitics and 5%
OCV. The fill columns come from ``make -j 4 fill-timing`` on each layout's GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - M5
   * - Setup, func, slow / typical / fast, ns
     - +0.706 / +2.705 / +3.307
     - +0.706 / +2.705 / +3.307
   * - Hold, func, slow / typical / fast, ns
     - +0.236 / +0.154 / +0.058
     - +0.236 / +0.154 / +0.058
   * - Setup, shift, slow, ns
     - +25.961
     - +25.961
   * - Setup at the slow corner with the GDS fill, ns
     - +0.403
     - +0.403
   * - Hold at the fast corner with the GDS fill, ns
     - +0.095
     - +0.095
   * - Power on the workload, typical corner, mW
     - 25.164
     - 25.167
   * - Static IR drop
     - 0.049% (0.585 mV)
     - 0.049% (0.585 mV)
   * - Clock slew, skew, latency
     - 96.7 ps, 164 ps, 1.414 ns
     - 96.7 ps, 164 ps, 1.414 ns
   * - Port skew (worst mode)
     - 77 ps
     - 77 ps
   * - Registers in the netlist
     - 5,606
     - 5,610
   * - Placed cells
     - 39,497
     - 39,497
   * - Signal wire length, um
     - 2,410,138
     - 2,414,626
   * - Chains
     - 701, 701, 701, 702, 700, 700, 701, 700
     - 702, 702, 702, 702, 701, 700, 701, 700
   * - Spares that a change can use
     - 596
     - 580

The worst paths are S3's: setup at the slow corner ends at an event buffer SRAM's BIST
data input, and hold at the fast corner at a peak extractor scan input. The hold slack at
the fast corner rose by 0.1 ps.

The frozen figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - M5
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0 each
     - 0 each
   * - nets_rerouted
     - at most 46, the 42 touched nets and the 4 that the router changed beside them
     - 46
   * - power_mw
     - at most 32.0
     - 25.167

Every item of ``[frozen]`` passed: ports, pins, pin order, outline, placement, base
layers, clock tree, and the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The configuration has no ``except`` and no ``unread_input`` allowance, since
``evt_data[60]`` is read now.

Spread of the unused spares
---------------------------

``make strict-spread`` measures every cell, the 16 used spares among them, against the
580 spares that remain. It records the figures without judging them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Left
     - Farthest cell, um (bound)
     - Cells over the bound
   * - NAND2, NOR2, AOI21, OAI21, XOR2
     - 76, 74, 63, 64, 64
     - at most 192.7 (200)
     - 0
   * - buffer
     - 63
     - 286.7 (200)
     - 9
   * - inverter
     - 73
     - 239.0 (200)
     - 110
   * - MUX2
     - 59
     - 304.4 (200)
     - 1,526
   * - flip-flop
     - 44
     - 590.5 (450)
     - 400

The change took the MUX2 of 5 clusters, the buffer at the north-west corner and the
flops of 2 groups around the ingress and the west of the north band. A later change
there that needs a MUX2, an inverter, a buffer or a flop must take one from farther than
the bounds, and needs its own timing run. The integration notes say so, and no spare is
added.

Hand-off
--------

``make handoff`` writes release 1.4's views from M5 and release 1.3's from S3 and
compares them (lines from the development tree's run):

.. code-block:: text

   NOTE  crete_sll.lef: antenna figures of evt_data[60] differ, because this release reads the input for the first time
   PASS  crete_sll.lef: equal (build/handoff_1_3 and build/handoff), antenna figures of evt_data[60] aside
   PASS  crete_sll_pin_order.txt: equal (build/handoff_1_3 and build/handoff)
   netlist: 39503 -> 39503 cells, 0 added, 0 removed, 0 of another master
   NOTE  crete_sll_slow_1p08V_125C.lib: arc evt_data[60] from clk (setup_rising) is new, because this release reads the input for the first time
   PASS  crete_sll_slow_1p08V_125C.lib: pins equal, 0 arcs in one view only, 291 of 293 arcs changed by at most 0.0928 ns, 0 with tables of another size, largest pin capacitance change 0.01470 pF
   PASS  abstract, pin order, timing-view pins and arcs equal to the earlier release

The largest move is ``evt_valid`` setup at the slow corner (93 ps), then ``evt_data[57]``
and ``evt_data[39]`` (42 and 39 ps), since the change loads select nets of the input
buffer that those inputs drive. The list of spares, ``build/handoff/crete_sll_spares.tsv``,
marks the 16 used ones with what they serve.

Release from a clean checkout
-----------------------------

Release 1.4 is commit b664c39, layout M5. Two clean clones of that commit, with an empty
home folder and no build folder, ran side by side on 8 threads each:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``.ci/run``
     - 9 of 9 steps passed, the new step ``strict`` (model tests, lock, design and bench
       of the release 1.4 configuration) in 18 s
     - 7 min 7 s
   * - ``make signoff``
     - SIGNOFF PASS at crete_sll (31 checks), crete_sll_summary_eco, crete_sll_spare_cells
       and crete_sll_strict_sequence (32 each), every record check passed; the project's
       own checks passed on all four layouts, and make printed no overriding-recipe
       warning
     - 69 min 41 s
   * - ``make handoff``
     - every view check passed; LEF equal to release 1.3's but for the antenna figures of
       ``evt_data[60]``, pin order equal, netlist 39,503 cells on both sides
     - 30 s
   * - ``signoff run signoff/crete_sll_strict_sequence.toml --release``
     - SIGNOFF PASS, 32 checks passed, nothing open
     - 11 min 48 s

M5's DEF from the clean checkout equals the development tree's byte for byte. The
``--release`` run's check lines:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crete_sll_strict_sequence: 32 passed; not applicable: rebuilt, levels

As in releases 1.2 and 1.3, the rtl check notes that 65 of its 18,723 compare points
(the CORDIC's rounding) rest on 20,000 random cycles.

Not checked
-----------

The change was not simulated at gate level beyond sign-off's gatesim and the project's
scan shift and four-state runs of the M5 netlist. As before: TopMetal2 density (TM2.c)
is the chip's, the three mutant survivors 27, 92 and 97 stand, the rtl check rests 65
CORDIC compare points on random cycles, and the SRAMs' insides, dynamic IR drop, glitch
power and the fill's coupling are not checked.

From the README
---------------

The change brings five planted faults of its own. On the workload, random strong events
alone take 40.08 cycles per event, which is not a target. ``make strict-final`` ends with
a picture of the layout in build/strict.

The release run of M5 held Via4 and Metal5 by ``scripts/changed_layers.py`` alone, since
the configuration's frozen layers then began at TopVia1. The configuration now holds all
six layers, and M5 passes them (Crete-SLL design review, finding ST-5).

.. image:: M5_change.png
   :alt: The 16 spares that release 1.4 uses, in red, with lines to the cells on their
         nets: the input buffer at the north-west corner, the head and tail registers'
         multiplexers and flops west of the ingress, and the configuration registers,
         their copies and the flag term around the ingress's unit cluster
