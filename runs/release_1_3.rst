Release 1.3
===========

Release 1.3 of Crete-SLL places spare cells on the routed and filled database of release
1.2 (layout E3, commit b8d414f), so that a later change of function can be made in the
metal and via masks alone. Its layout is S3, commit 29505c5. The function is release 1.2's: the RTL,
model, testbench and cases, the release 1.2 patches and the flow scripts that build F8 and
E3 are unchanged, so ``make`` still rebuilds both, byte for byte (the F8 and E3 DEFs of
this tree were rebuilt and compared). The spare stage has its own configuration,
``signoff/crete_sll_spare_cells.toml``, which names release 1.2's sources, design
description and ``files.synth``.

The spare set
-------------

The set is derived in the Crete-SLL specification, section Spare cells, from the release
1.2 change and from what a control fix needs, and it was reviewed before the stage was
built (Crete-SLL design review, findings SP-1 to SP-11: 1 serious, 4 moderate, 6 minor).

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Contents
   * - unit clusters
     - 12
     - 2 NAND2, 2 NOR2, 2 inverters, AOI21, OAI21, MUX2, XOR2, ``sg13g2_buf_4``; 1 tie
       high, 2 tie low
   * - lattice clusters
     - 51
     - one of each of the 8 gate kinds; 1 tie high, 2 tie low
   * - cover cluster
     - 1
     - as a lattice cluster, at the farthest cell after the lattice
   * - flop groups on branches
     - 16
     - 2 ``sg13g2_sdfrbpq_1`` on a clock buffer of their own; 1 tie high, 1 tie low
   * - flop groups added to cover
     - 8
     - as above; 7 hang on nets that drive clock gates, on two clock buffers in series,
       and 1 on a branch

That is 596 spares that a change can use (76 NAND2, 76 NOR2, 76 inverters, 64 each of
AOI21, OAI21, MUX2, XOR2 and buffer, 48 flops), 1.54% of the 38,630 function cells,
with 240 ties and 31 clock buffers: 867 cells in all. The gate clusters stand on a
staggered lattice from the core's corner, rows 170 um apart and points 340 um apart in
a row, so their nearest neighbours lie 240 um apart.

The bounds come from the setup slack of the control registers (registers of at most 4
bits) in release 1.2's sign-off, mode func, slow corner. A spare gate must lie within
200 um of every cell, and a spare flop within 450 um. The table gives, for each unit,
the worst slack of its control registers and of all its registers, and the distance to a
spare that each allows with the specification's figures: 0.39 ns for the spare gate and
4.4 ps per micrometre of detour, (slack - 0.39 ns) / 4.4 ps/um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Control registers
     - Worst control slack, ns
     - Allows, um
     - Worst slack of any register, ns
     - Allows, um
   * - peak_extractor
     - 60
     - 1.082
     - 157
     - 0.808
     - 95
   * - linker
     - 32
     - 1.639
     - 284
     - 0.705
     - 72
   * - result_queue
     - 11
     - 2.099
     - 388
     - 1.630
     - 282
   * - ingress
     - 34
     - 2.285
     - 431
     - 1.758
     - 311
   * - vote_unit
     - 20
     - 2.580
     - 498
     - 1.137
     - 170
   * - g_bank[1]
     - 54
     - 2.724
     - 531
     - 0.931
     - 123
   * - cordic
     - 13
     - 3.029
     - 600
     - 1.125
     - 167
   * - reset_pipe
     - 2
     - 3.090
     - 614
     - 3.090
     - 614
   * - g_bank[3]
     - 54
     - 3.115
     - 619
     - 0.977
     - 133
   * - g_bank[0]
     - 54
     - 3.118
     - 620
     - 0.917
     - 120
   * - bist_bus
     - 15
     - 3.454
     - 696
     - 0.909
     - 118
   * - g_bank[2]
     - 54
     - 3.856
     - 788
     - 0.940
     - 125

Only the peak extractor's tightest control paths allow less than the 200 um bound, and
the median distance to each gate kind is about 93 um (below). A fix on a register of
wide data, such as the linker's engine, needs a nearer spare and its own timing run.

Release 1.2's change remade from spares: within 200 um of the centre of its ingress gates
lie 6 NOR2, 5 NAND2, 5 inverters, 5 each of AOI21, OAI21, MUX2, XOR2 and buffer, and 2
flops. The ingress part needs 7 NOR2, 6 inverters, 3 NAND2, 1 AOI21 and a flop, which
these give with an AOI21 as the seventh NOR2 and an XOR2 as the sixth inverter. Within
200 um of its linker gates lie every kind that the linker part needs (2 AOI21, 2 NAND2,
2 inverters, 1 NOR2, 1 OAI21 and a flop), with 4 flops.

The spare stage
---------------

``flow/spare_cells.tcl`` runs one step a session and saves a database after each
(``build/spare/flow/spare_1_place.odb`` to ``spare_4_timing.odb``), driven by
``make spare-final``, in about 5 minutes with the GDS.

1. Place: the unit clusters stand at the control register of each unit nearest to the
   median place of its control registers; then the kept lattice points; then a cover
   cluster where a cell was still 214.6 um from a kind. Each flop group stands at the
   centre of the leaf buffers of one branch of the free-running tree; then 8 groups are
   added, each aimed 420 um from the farthest cell toward the nearest branch with room
   or free-running net that drives clock gates, the latter through two buffers with the
   first beside that net's loads.
   Every cell takes the nearest sites that hold only fill, outside the macro halos, the
   placement blockages and a 30 um strip around every signal pin. 1,179 fill cells were
   taken out and the gaps filled again; no start cell moved.
2. Connect: 240 tie nets, each input on the nearest tie of its value with room; each
   group's clock buffer on its branch (the 16 branches now carry 5 to 8 loads, the three
   gate nets 2 to 5); supplies joined. The chains are traced and hold no spare: 701, 701,
   701, 702, 700, 700, 701 and 700 flops.
3. Route: the 290 nets of the spares and the clock nets that gained a load are routed
   incrementally: 0 router violations, 0 antenna faults, 0 wiring faults. The step
   compares every net's wire with the start layout's and finds 272 more that the
   detailed router changed, none of them on a port. The stage stops if a port net
   changes, since the abstract carries those wires.
4. Timing: extraction, then the balance of the flop groups' clocks (below): 9 groups
   whose clock fell outside the function flops' range (5.579 to 5.735 ns at the slow
   corner) took other sizes of their clock buffers, which were legalized with every
   other cell locked and routed again (21 nets, 1 more net changed beside them). Then
   every end under a hold margin of 0.05 ns at the fast corner would get a delay cell;
   none did in S3: setup +0.768 ns at the slow corner and hold +0.064 ns at the fast one
   on the stage's extraction.
5. Final views, GDS with fill, the routing check (0 markers).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T1
     - one spare flop in each cluster, clocked from the nearest free-running leaf with
       room and margin
     - stopped in the connect step: 9 of the 801 leaves qualify (91 of the 100
       free-running leaves drive 8 pins, 701 leaves are behind clock gates), as the review
       found (SP-1); led to the flop groups on clock buffers of their own
   * - T2
     - flop groups, the first cover groups hung on the nearest branch
     - cover groups at the die's corners hung 500 to 1,000 um from their branch; led to
       the cover groups on the gate nets one level up, with the first buffer beside the
       net and the group aimed toward it
   * - T3
     - spare flops stitched into the chain links that they lengthen least, balanced
       within 100 um of detour
     - chains 702 to 712 flops, and sign-off's frozen logic failed with 40 changes, the
       registers after each spare whose scan input now came from it; led to spare flops
       off the chains
   * - T4
     - spare inputs tied in list order
     - one tie net (``spare_63_tie_lo_0_net``) kept the same ring of Metal1 through three
       rounds of rerouting; with each input on the nearest tie the ring did not form
   * - S1
     - spare flops off the chains
     - SIGNOFF PASS, 31 checks; but ``make handoff`` found the LEF changed at pin
       ``scan_en`` (Metal4 antenna area 1.953 to 1.365 um\ :sup:`2`), since the router had
       moved the port net's wire beside a lattice cluster at the south edge
   * - S2
     - spares kept out of a 30 um strip around every signal pin, and the stage stops on
       a changed port net
     - SIGNOFF PASS, 31 checks; LEF and pin order equal release 1.2's, and a clean
       checkout of its commit (5389cce) passed ``.ci/run``, ``make signoff``, ``make
       handoff`` and the ``--release`` run; but the timing views' clock tree paths moved
       by -0.114 and +0.148 ns at the slow corner, since the spare flops' clocks arrived
       0.20 ns before to 0.13 ns after the function flops' median
   * - S3
     - S2 with the balance of the flop groups' clock buffers, and cover groups also on
       branches with room
     - SIGNOFF PASS, 31 checks, record written; spare flops' clocks within 10 ps of the
       function flops' range; the release layout

The frozen figures
------------------

The configuration's ``[frozen]`` table starts from release 1.2's final DEF and keeps the
ports, pins, pin order, outline, placement, logic and clock tree, with ``spare_*`` as the
exception: the spares, their ties and the groups' clock buffers are new, and the flops
and clock buffers are new sinks of the free-running tree. Sign-off's note counts 48
allowed changes in logic (the spare flops) and 79 in the clock tree (48 flops and 31
buffers). The bounds of the goals are the stage's own counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - S3
   * - cells_added
     - 867, the planned spares, ties and clock buffers
     - 867
   * - cells_removed, cells_resized, cells_moved
     - 0
     - 0, 0, 0
   * - nets_rerouted
     - 563, the 290 nets that the stage routes, the 272 that the router changed beside
       them and 1 that it changed when the balance routed the resized buffers again
     - 563
   * - ports, pins, pin order, outline, placement, logic, clock tree
     - unchanged but for ``spare_*``
     - unchanged (frozen, 8 of 8 items)

Sign-off's equivalence and testbench took the spares without a setting: equiv passed
(6 of 6), with the open outputs and tied inputs outside every compared cone, and the
netlist simulations (gatesim, 24 of 24) passed.

The spread
----------

``scripts/spare_cells.py spread`` measures, on the final DEF, the distance from every
function cell to the nearest spare of each kind, along x plus y between cell centres,
and fails where one is over the bound. It runs in ``make signoff`` on this configuration.
``make spare-spread-fault`` runs it on a copy of the DEF without the cover cluster
(``spare_63``), which it must fail, and it does: 4 to 11 cells over the bound for each gate
kind, the farthest at 214.6 um.

::

    kind       cell               spares  bound um  median um   95% um   max um  farthest cell
    NAND2      sg13g2_nand2_1         76     200.0       92.8    156.5    189.6  result_queue.port_data\[10\]$_DFF_P_
    NOR2       sg13g2_nor2_1          76     200.0       91.1    155.6    188.2  vote_unit.u_crossbar.entry\[38\]$_DFFE_PP_
    inverter   sg13g2_inv_1           76     200.0       92.2    156.4    192.1  result_queue.port_data\[10\]$_DFF_P_
    AOI21      sg13g2_a21oi_1         64     200.0       93.3    155.6    186.0  peak_extractor.fill\[1\]$_SDFFE_PP0P_
    OAI21      sg13g2_o21ai_1         64     200.0       92.8    155.1    192.7  peak_extractor._14490_
    MUX2       sg13g2_mux2_1          64     200.0       93.4    155.7    187.2  sram_tie_133
    XOR2       sg13g2_xor2_1          64     200.0       93.4    156.1    187.4  peak_extractor._14491_
    buffer     sg13g2_buf_4           64     200.0       92.9    155.5    189.1  vote_unit.u_crossbar._1569_
    flip-flop  sg13g2_sdfrbpq_1       48     450.0      132.7    331.6    437.9  output8532
    spread: PASS

Clock of the spare flops
------------------------

Before the balance (layout S2) the spare flops' clocks arrived 0.20 ns before to 0.13 ns
after the function flops' median at the slow corner, against a spread of 0.18 ns among
the function flops themselves. The earliest were cover groups hung through two
``sg13g2_buf_4`` on nets that drive clock gates, since those two buffers with a light
load are faster than a clock gate and a full leaf, and the latest a group whose second
buffer lay about 1 mm from its first. The timing views of S2 showed it as clock tree
paths of 1.131 to 1.558 ns at the slow corner, against 1.244 to 1.410 ns for release 1.2.

The stage now sizes the clock buffers of each group whose clock falls outside the
function flops' range, from ``sg13g2_buf_1`` to ``_8`` and with
``sg13g2_dlygate4sd1_1`` as the last buffer, to the combination nearest the median. Nine
groups changed: 6 took a delay cell as their last buffer and 3 another buffer size. A
cover group of the north-west corner now hangs on a branch with room, about 600 um
nearer.

.. list-table::
   :header-rows: 1

   * - Clock arrival, ns (stage extraction)
     - function flops
     - spare flops, S2
     - spare flops, S3
   * - slow corner, latest
     - 5.579 to 5.735
     - 5.452 to 5.782
     - 5.576 to 5.719
   * - fast corner, earliest
     - 0.531 to 0.604
     - 0.490 to 0.659
     - 0.522 to 0.585

The timing views' clock tree paths of S3 are 1.223 to 1.415 ns at the slow corner on
sign-off's parasitics, against 1.244 to 1.410 ns for release 1.2.

Before and after
----------------

Slack in ns from sign-off (extracted parasitics, 5% OCV), release 1.2 (E3) against
release 1.3 (S3), and from the fill timing of ``make signoff`` (the same layouts with
their GDS fill as grounded shapes, slow and fast corners only):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - slow E3 / S3
     - typical E3 / S3
     - fast E3 / S3
     - with fill: slow E3 / S3
     - with fill: fast E3 / S3
   * - func, setup
     - +0.705 / +0.706
     - +2.706 / +2.705
     - +3.308 / +3.307
     - +0.402 / +0.403
     - +3.284 / +3.284
   * - func, hold
     - +0.236 / +0.236
     - +0.154 / +0.154
     - +0.050 / +0.058
     - +0.286 / +0.286
     - +0.095 / +0.095
   * - shift, setup
     - +25.950 / +25.961
     - +27.492 / +27.500
     - +28.330 / +28.336
     - +25.604 / +25.616
     - +28.215 / +28.220
   * - shift, hold
     - +0.236 / +0.236
     - +0.154 / +0.154
     - +0.050 / +0.058
     - +0.286 / +0.286
     - +0.095 / +0.095

The worst paths are release 1.2's. The worst hold end at the fast corner is still the
event buffer's ``A_ADDR[6]``, 8 ps better. In S2, with the same loads on the branches,
its launching register's clock arrived 6.3 ps later than in E3 (0.562 to 0.568 ns on the
stages' extraction), since its branch took a spare group's load, while the macro's clock
did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (E3)
     - Release 1.3 (S3)
   * - workload power at the typical corner, at most 32.0 mW
     - 24.715 mW
     - 25.164 mW; the 48 spare flops' clock pins and their 31 buffers toggle every
       cycle
   * - static IR drop
     - 0.048%
     - 0.049% (0.585 mV)
   * - port skew at the slow corner, mode func / mode shift
     - 44 / 74 ps
     - 43 / 77 ps
   * - clock slew, highest pin at the typical corner (sign-off bound 150 ps)
     - 96.1 ps
     - 96.7 ps
   * - clock pins of the tree
     - 5,616
     - 5,664
   * - placed cells
     - 38,630
     - 39,497: 38,630 of the function and 867 spares, ties and clock buffers
   * - cells by kind
     - 5,606 flops, 72 clock gates, 1,064 clock buffers, 854 ties
     - 5,606 flops and 48 spare flops, 72 clock gates, 1,064 clock buffers and 31 for
       the spare flops, 854 ties and 240 for the spares, 548 spare gates
   * - utilization (cells and macros over the core)
     - 54.2%
     - 54.6%
   * - scan chains
     - 701, 701, 701, 702, 700, 700, 701, 700
     - the same; no spare on a chain
   * - spread: largest distance to a gate kind / to a flop
     - no spares
     - 192.7 um (bound 200) / 437.9 um (bound 450)
   * - frozen figures
     - 17 added, 2 removed, 0 moved, 62 nets (of release 1.2's ECO on F8)
     - 867 added, 0 removed, 0 resized, 0 moved, 563 nets
   * - DRC, LVS, antennas
     - main deck 0 markers, LVS clean, 0 antenna faults
     - main deck 0 markers, LVS clean, 0 antenna faults

Hand-off
--------

``make handoff`` of the clean checkout (below) wrote release 1.3's views from the S3
database on its sign-off parasitics and release 1.2's from E3 beside them, with every
view check passing on both, and the list of spares:

::

    PASS  crete_sll.lef: equal (build/handoff_1_2 and build/handoff)
    PASS  crete_sll_pin_order.txt: equal (build/handoff_1_2 and build/handoff)
    netlist: 38636 -> 39503 cells, 867 added, 0 removed, 0 of another master
    PASS  crete_sll_slow_1p08V_125C.lib: pins equal, 0 arcs in one view only, 290 of 291 arcs changed by at most 0.0810 ns, ...
        scan_out[4] from clk (rising_edge): 0.0810 ns
        evt_valid from clk (hold_rising): 0.0411 ns
        bist_sel[1] from clk (hold_rising): 0.0220 ns
        clk from - (min_clock_tree_path): 0.0216 ns
    PASS  crete_sll_typ_1p20V_25C.lib: pins equal, 0 arcs in one view only, 290 of 291 arcs changed by at most 0.0261 ns, ...
    PASS  crete_sll_fast_1p32V_m40C.lib: pins equal, 0 arcs in one view only, 291 of 291 arcs changed by at most 0.0162 ns, ...
    PASS  abstract, pin order, timing-view pins and arcs equal to the earlier release
    867 spare cells in build/handoff/crete_sll_spares.tsv: AOI21 64, MUX2 64, NAND2 76, NOR2 76, OAI21 64, XOR2 64,
        buffer 64, clock buffer 31, flip-flop 48, inverter 76, tie 240

The netlist gains only the spares. Most arcs move by a few picoseconds. ``scan_out[4]``
moves by 81 ps at the slow corner, since the last flop of chain 4 is clocked from branch
``clknet_5_4__f_clk``, which took a group's clock buffer, and ``evt_valid``'s hold by
41 ps.

Release from a clean checkout
-----------------------------

Release 1.3 is commit 29505c5, layout S3. A clean clone of that commit, with an empty
home folder and an empty build folder, ran these steps in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``.ci/run``
     - passed, 8 of 8 steps (the new step checks the release 1.3 configuration's lock
       and design), 7 min 11 s
   * - ``make signoff``
     - SIGNOFF PASS at all three configurations, records compared: crete_sll 31 checks
       (F8), crete_sll_summary_eco 32 checks (E3), crete_sll_spare_cells 32 checks (S3,
       whose DEF equals the development tree's byte for byte); floorplan, scan shift,
       four-state at 4 reset edges and fill timing passed on all three, and the spread
       check and its fault on S3; 51 min 51 s
   * - ``make handoff``
     - all views of both releases built, every view check PASS, comparison PASS, the list
       of spares written, 31 s
   * - ``signoff run signoff/crete_sll_spare_cells.toml --release`` (own output folder)
     - SIGNOFF PASS, 32 checks, nothing open; 10 min 8 s

The ``--release`` run's check lines:

::

    PASS  lock         2 of 2    PASS  design       14 of 14   PASS  size         2 of 2
    PASS  structure    7 of 7    PASS  bench        15 of 15   PASS  placement    3 of 3
    PASS  antenna      1 of 1    PASS  grid         7 of 7     PASS  crossings    4 of 4
    PASS  equiv        6 of 6    PASS  parasitics   3 of 3     PASS  electrical   19 of 19
    PASS  corners      12 of 12  PASS  slack        30 of 30   PASS  frozen       8 of 8
    PASS  exceptions   3 of 3    PASS  constrained  19 of 19   PASS  clocks       10 of 10
    PASS  macros       15 of 15  PASS  sdc          20 of 20   PASS  coverage     3 of 3
    PASS  gatesim      24 of 24  PASS  power        3 of 3     PASS  routing      6 of 6
    PASS  rtl          7 of 7    PASS  ir           2 of 2     PASS  mutants      2 of 2
    PASS  lvs          12 of 12  PASS  drc          3 of 3     PASS  goals        9 of 9
    PASS  faults       7 of 7    PASS  record       19 of 19
    N/A   rebuilt, levels
    SIGNOFF PASS crete_sll_spare_cells: 32 passed; not applicable: rebuilt, levels

As in release 1.2, the rtl check notes that 65 of its 18,711 compare points (the CORDIC's
rounding register) rest on 20,000 random cycles rather than a full proof, while equiv
proves the netlist equal to release 1.2's synthesized netlist. The kit's extra rules were
left out, as at every release over 10,000 cells, and density was not checked.

Not checked here: that a metal-only change on these spares passes; the first such change
will be its test. The SRAMs' insides, dynamic IR drop, glitch power and the fill's
coupling between nets remain unchecked, as in release 1.2.

From the README
---------------

The integration notes say how a change in metal uses the spares. The workload's
25.164 mW is 0.45 mW more than release 1.2's, for the spare flops' clocks. ``make
spare-final`` ends with a picture of the layout in build/spare.

.. image:: S3_spares.png
   :alt: The S3 layout's cells in grey with the SRAMs outlined, the 52 lattice and cover
         gate clusters in red, the 12 unit clusters in orange and the 24 flop groups in
         blue
