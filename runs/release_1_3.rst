Release 1.3
===========

Release 1.3 of Crete-SLL places spare cells on the routed and filled database of release
1.2 (layout E3, commit b8d414f), so that a later change of function can be made in the
metal and via masks alone. Its layout is S2. The function is release 1.2's: the RTL,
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
     - as above, on two clock buffers in series

That is 596 spares that a change can use (76 NAND2, 76 NOR2, 76 inverters, 64 each of
AOI21, OAI21, MUX2, XOR2 and buffer, 48 flops), 1.54% of the 38,630 function cells,
with 240 ties and 32 clock buffers: 868 cells in all. The gate clusters stand on a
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
   added, each aimed 420 um from the farthest cell toward the nearest free-running net
   that drives clock gates, with the first of its two buffers beside that net's loads.
   Every cell takes the nearest sites that hold only fill, outside the macro halos, the
   placement blockages and a 30 um strip around every signal pin. 1,179 fill cells were
   taken out and the gaps filled again; no start cell moved.
2. Connect: 240 tie nets, each input on the nearest tie of its value with room; each
   group's clock buffer on its branch (the 16 branches now carry 5 to 8 loads, the three
   gate nets 2 to 5); supplies joined. The chains are traced and hold no spare: 701, 701,
   701, 702, 700, 700, 701 and 700 flops.
3. Route: the 291 nets of the spares and the clock nets that gained a load are routed
   incrementally: 0 router violations, 0 antenna faults, 0 wiring faults. The step
   compares every net's wire with its state before and finds 272 more that the detailed
   router changed, none of them on a port. The stage stops if a port net changes, since
   the abstract carries those wires.
4. Timing: extraction, then every end under a hold margin of 0.05 ns at the fast corner
   would get a delay cell with the start cells locked. None did in S2: setup +0.796 ns at
   the slow corner and hold +0.059 ns at the fast one on the stage's extraction.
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
     - SIGNOFF PASS, 31 checks, record written; LEF and pin order equal release 1.2's;
       the release layout

The frozen figures
------------------

The configuration's ``[frozen]`` table starts from release 1.2's final DEF and keeps the
ports, pins, pin order, outline, placement, logic and clock tree, with ``spare_*`` as the
exception: the spares, their ties and the groups' clock buffers are new, and the flops
and clock buffers are new sinks of the free-running tree. Sign-off's note counts 48
allowed changes in logic (the spare flops) and 80 in the clock tree (48 flops and 32
buffers). The bounds of the goals are the stage's own counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - S2
   * - cells_added
     - 868, the planned spares, ties and clock buffers
     - 868
   * - cells_removed, cells_resized, cells_moved
     - 0
     - 0, 0, 0
   * - nets_rerouted
     - 563, the 291 nets that the stage routes and the 272 that the router changed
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
    flip-flop  sg13g2_sdfrbpq_1       48     450.0      138.8    332.8    437.9  output8532
    spread: PASS

Clock of the spare flops
------------------------

On the stage's extraction the spare flops' clocks arrive 0.20 ns before to 0.13 ns after
the median of the function flops at the slow corner (function flops span 0.18 ns), and
0.07 ns before to 0.10 ns after it at the fast corner (function flops 0.07 ns). The
earliest are the cover group on the east bank controllers' gate net, the latest the group
at the north-west corner, whose second buffer lies about 1 mm from its first. A change
that makes a register of one of these must time its hold with that skew, and can use a
spare buffer as a delay.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (E3)
     - Release 1.3 (S2)
   * - setup at 8.5 ns, mode func, slow / typical / fast
     - +0.705 / +2.706 / +3.308 ns
     - +0.706 / +2.705 / +3.307 ns
   * - hold, mode func, slow / typical / fast
     - +0.236 / +0.154 / +0.050 ns
     - +0.236 / +0.154 / +0.056 ns
   * - scan shift at 20 MHz, setup slow / hold fast
     - +25.95 / +0.050 ns
     - +25.96 / +0.056 ns
   * - fill timing (scripts): setup slow without / with the fill, both modes
     - func +0.705 / +0.402, shift +25.950 / +25.604 ns
     - func +0.706 / +0.403, shift +25.962 / +25.616 ns
   * - fill timing: hold fast without / with the fill, both modes
     - +0.050 / +0.095 ns
     - +0.056 / +0.092 ns
   * - workload power at the typical corner, at most 32.0 mW
     - 24.715 mW
     - 25.196 mW; the 48 spare flops' clock pins and their 32 buffers toggle every
       cycle
   * - static IR drop
     - 0.048%
     - 0.049% (0.585 mV)
   * - port skew at the slow corner, mode func / mode shift
     - 44 / 74 ps
     - 43 / 79 ps
   * - clock slew, highest pin at the typical corner (sign-off bound 150 ps)
     - 96.1 ps
     - 96.7 ps
   * - clock pins of the tree
     - 5,616
     - 5,664
   * - placed cells
     - 38,630
     - 39,498: 38,630 of the function and 868 spares, ties and clock buffers
   * - cells by kind
     - 5,606 flops, 72 clock gates, 1,064 clock buffers, 854 ties
     - 5,606 flops and 48 spare flops, 72 clock gates, 1,064 clock buffers and 32 for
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
     - 868 added, 0 removed, 0 resized, 0 moved, 563 nets
   * - DRC, LVS, antennas
     - main deck 0 markers, LVS clean, 0 antenna faults
     - main deck 0 markers, LVS clean, 0 antenna faults

Not checked here: that a metal-only change on these spares passes; the first such change
will be its test. The SRAMs' insides, dynamic IR drop, glitch power and the fill's
coupling between nets remain unchecked, as in release 1.2.
