Release 1.2
===========

Release 1.2 of Crete-SLL reports ignored stream words in bit 3 of the summary word
(Crete-SLL interface specification, sections Zones and Summary word). It is a functional
ECO on the routed and filled database of release 1.1 (layout F8, commit cc468f5), and its
layout is E3 (commit b8d414f). The frozen RTL, model, testbench, cases, flow scripts and constraints of
release 1.1 are unchanged, so ``make`` still rebuilds F8, and the base configuration
``signoff/crete_sll.toml`` still passes with its record. The ECO has its own configuration,
``signoff/crete_sll_summary_eco.toml``.

The change
----------

The written change was reviewed before the patch was written (Crete-SLL design review,
section Release 1.2 ignored-word flag, findings S-1 to S-10: 1 serious, 3 moderate, 6
minor, every one fixed or answered). The patch in ``eco/rtl.patch`` adds 32 lines of code
and changes 3 in three files: one flag register in the ingress zone controller, set by an
event or zone end that leaves the input buffer with no zone open, or a zone start that
leaves it with a zone open, and cleared by reset and when the closing zone end leaves;
one copy in the linker, loaded when the linker takes the zone; bit 3 of the summary word
from the copy; and an assertion that the copy is always taken while the ingress ranks
the zone. Both new registers have a reset value and run on the free-running clock, so no
gate enable had to grow. ``eco/model.patch`` carries the flag through the model in stream
order, with 11 new model tests, and ``eco/bench.patch`` points the bench at the patched
cases, decodes bit 3 and adds six cases to the corner, reset and random runs
(tb/README.rst, section Release 1.2 bench). ``make eco-source`` applies the three patches
to a copy under ``build/eco/src``.

How the ECO finds its changes
-----------------------------

No tool computes the functional patch, so ``scripts/eco_changes.py`` derives it from the
patched RTL synthesized by the frozen synthesis script (``build/eco/synth/crete_sll.v``,
32,563 cells) and from the netlist of the release database (38,621 cells). Registers,
clock gates and macros keep their names through synthesis and layout, so they bound
every cone. The script simulates both netlists over 4,096 random patterns on those named
boundaries and on the ports, with ``scan_en`` at 0, and compares the value at every input
pin of a named cell and at every output port: 13,221 points, of which one differs (the D
input of ``linker.ct_word[3]``), and 2 registers are new. It then walks back from each
changed or new input through the patched netlist. A net whose values equal those of a
database net, and whose values are neither 0 nor 1 in more than 99.5% of the patterns, is
taken from the database (12 nets, each the driver with room under the fanout limit of 8);
rarer conditions are never matched that way and are copied. The result is 2 registers
(scan versions), 13 copied gates and 2 tie cells for the registers' reset pins:

::

    changed sink pins: 1
      linker.ct_word[3]$_DFF_P_/D
    new registers: 2
      ingress.ignored_q$_DFFE_PP_ (sg13g2_dfrbpq_1)
      linker.zone_ignored$_DFFE_PP_ (sg13g2_dfrbpq_1)
    copied gates: 13
      ingress.eco_0 to ingress.eco_8: nor2b, or2, nand3, nor3, inv, a21oi, nor3, nand2, nor2
      linker.eco_9 to linker.eco_12: a22oi, nor2, a22oi, o21ai
    nets matched to the database by value: 12

The random comparison only proposes the difference. That it is the whole difference is
shown by sign-off: equiv proves the ECO's final netlist equal to the patched synthesized
netlist register by register, and rtl proves it against the patched RTL.

The ECO stages
--------------

``flow/eco_function.tcl`` runs one step a session and saves a database after each
(``build/eco/flow/eco_1_netlist.odb`` to ``eco_5_timing.odb``), with ``make eco-final`` as
the driver. The whole ECO, synthesis and GDS included, takes about 5 minutes.

1. Netlist: the change list is applied to the release database read from
   ``build/flow/final/crete_sll.odb``. Moving the D pin of ``linker.ct_word[3]`` left two
   gates unread (``linker._1952_`` and ``linker._1953_``), which the step removes.
2. Placement: each new cell aims at the centre of the placed pins on its nets and takes
   the nearest sites that hold only fill, within 50 um. 34 fill cells were taken out, and
   33 fill cells close the gaps afterwards; no start cell moved. Each new register takes
   its clock from the leaf of the nearest register of its unit on the free-running clock
   whose leaf drives fewer than 8 pins.
3. Scan: each new register goes into the chain link that it lengthens least, and takes
   ``scan_en`` from the nearest branch with room. The step traces every chain from
   ``scan_in`` to ``scan_out`` and prints its length for the scan shift simulation.
4. Route: the wires of the 44 nets on the new cells and the moved pins are taken off and
   routed again by incremental global and detailed routing: 0 router violations, 0
   antenna faults, 0 wiring faults, in about 30 s.
5. Timing: the routed database is extracted, and every path through a new cell is timed,
   setup at the slow corner and hold at the fast one. The worst were +1.471 ns setup (to
   ``linker.ct_word[3]``) and +0.115 ns hold (a new register's scan input), so the change
   creates no miss and the repair changed nothing. The repair reaches only the new
   paths: a hold end below the 0.05 ns margin gets a delay cell, and a new cell on a setup
   miss the next drive strength, with every unchanged start cell locked while they are
   legalized; a miss that remains stops the flow. It was run once on a copy of the
   routed ECO with a hold margin of 0.12 ns: one delay cell went to the ingress flag
   register's scan input, 2 nets were routed again with 0 router violations, and the
   worst hold through the new cells rose from +0.115 to +0.141 ns.
6. Final views, then the GDS with fill, the routing check (0 markers), and the fill
   timing of ``make signoff``.

Free sites near the change: within 50 um of each new cell's place, the rows held 2,024 to
2,761 sites (0.48 um each) of fill or empty space, about half of the rows' length in that
window, so every gate landed within 4.2 um of its aim, the linker's register at 8.6 um
and the ingress flag register at 23.0 um (between the ingress and the linker).

A metal-only version of this ECO would have needed spare cells placed in release 1.1
beside the ingress zone controller and the linker's summary logic: two scan flip-flops
with reset on the free-running clock tree and on a scan chain, and 13 gates of 10 kinds
(or about 20 in a generic set of NAND2, NOR2, INV and AOI22 cells), with tied inputs.
Release 1.1 has no spare cells, so base layers had to change: 17 cells were added and 34
fill cells taken out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E1
     - first ECO
     - sign-off failed electrical: the linker's new register raised clock leaf
       ``clkbuf_leaf_75_clk`` to 9 pins and its ``scan_en`` branch ``rebuffer9735`` to 9,
       against Liberty's fanout limit of 8; every other check passed (equiv, rtl, frozen,
       faults, goals)
   * - E2
     - the clock leaf and the ``scan_en`` branch chosen among those with room, and
       database nets chosen by room under the fanout limit
     - SIGNOFF PASS, 31 checks; the record of ``crete_sll_summary_eco`` written to
       runs/signoff.csv
   * - E3
     - the copied gates named in their unit (``ingress.eco_0``), so that counts and
       pictures by unit place them; the layout is otherwise E2's
     - SIGNOFF PASS, record compared; the release layout

The frozen figures
------------------

The configuration's ``[frozen]`` table starts from release 1.1's final DEF and keeps the
ports, pins, pin order, outline, placement and clock tree. Its exceptions are the two new
registers (new sinks of the clock tree) and the two removed gates. The bounds of the
ECO's goals follow from the netlist difference: cells added at most 17 (2 registers, 13
gates, 2 ties), cells removed at most 2 (the gates that only the old input of chain-word
bit 3 read), no start cell moved, and nets routed again at most 88, the 44 nets of the new
cells and moved pins and as many neighbours that the detailed router may move with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - E3
   * - cells_added
     - 17
     - 17
   * - cells_removed
     - 2
     - 2
   * - cells_resized
     - none set
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 88
     - 62
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed exceptions
     - unchanged (frozen, 7 of 7 items)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Release 1.1 (F8)
     - Release 1.2 (E3)
   * - setup at 8.5 ns, mode func, slow / typical / fast
     - +0.706 / +2.707 / +3.308 ns
     - +0.705 / +2.706 / +3.308 ns
   * - hold, mode func, slow / typical / fast
     - +0.236 / +0.154 / +0.050 ns
     - +0.236 / +0.154 / +0.050 ns
   * - scan shift at 20 MHz, setup slow / hold fast
     - +25.95 / +0.050 ns
     - +25.95 / +0.050 ns
   * - with the GDS fill in the extraction: setup slow, hold fast
     - +0.402 / +0.095 ns (FT2)
     - +0.402 / +0.095 ns
   * - port skew at the slow corner, mode func / mode shift
     - 45 / 54 ps
     - 44 / 74 ps (the new ingress register, a port register in mode shift)
   * - workload power at the typical corner, at most 32.0 mW
     - 24.697 mW
     - 24.715 mW
   * - static IR drop
     - 0.048%
     - 0.048%
   * - cycles per event on the workload, at most 36
     - 24.64
     - 24.64
   * - synthesized cells
     - 32,510
     - 32,563 (the patched RTL through the frozen script; the layout takes 15 of them)
   * - placed cells
     - 38,615: 5,604 flops, 72 clock gates, 1,064 clock buffers, 852 ties
     - 38,630: 5,606 flops, 72 clock gates, 1,064 clock buffers, 854 ties, and 13 gates
       added and 2 removed
   * - clock pins of the tree
     - 5,614
     - 5,616
   * - scan chains
     - 8 chains: 701, 701, 701, 701, 700, 700, 700, 700
     - 8 chains: 701, 701, 701, 702, 700, 700, 701, 700
   * - DRC, LVS, antennas
     - main deck 0 markers, LVS clean, 0 antenna faults
     - the same
   * - verification
     - 12 runs, coverage 99.6% / 99.2%, mutants 29 of 30 and 18 of 20, 4 faults
     - 12 runs of the patched bench, coverage 99.6% / 99.2%, mutants 29 of 30 and 18
       of 20 (the same survivors 27, 92, 97), 6 faults

The worst paths are those of release 1.1, and their slack moved by under 1 ps. The
hold at the fast corner is the event buffer's ``A_ADDR[6]`` at +0.050 ns, as before. The
clock slew at the new ingress register, 96 ps at the typical corner, is the highest of the
tree's pins (84 ps before) and within the 150 ps of sign-off's check; in mode shift its
clock arrives 74 ps after the mean, within the 1.5 ns allowed.

Hand-off
--------

``make handoff`` of the clean checkout (below) wrote release 1.2's views from the E3
database on its sign-off parasitics and release 1.1's from F8 beside them, and every view
check passed on both. scripts/handoff_compare.py found the LEF and the pin order equal,
and the timing views with the same 187 pins and 291 arcs (the lines below are from the
following commit's version of the script, which counts the tables that the view writer
sampled at other points apart; the release commit's printed those as an infinite change):

::

    PASS  crete_sll.lef: equal (build/handoff_1_1 and build/handoff)
    PASS  crete_sll_pin_order.txt: equal (build/handoff_1_1 and build/handoff)
    netlist: 38621 -> 38636 cells, 17 added, 2 removed, 0 of another master
    PASS  crete_sll_slow_1p08V_125C.lib: pins equal, 0 arcs in one view only, 291 of 291 arcs changed by at most 0.0127 ns, 0 with tables of another size, ...
        evt_data[62] from clk (setup_rising): 0.0127 ns
        clk from - (max_clock_tree_path): 0.0087 ns
    PASS  crete_sll_typ_1p20V_25C.lib: pins equal, 0 arcs in one view only, 291 of 291 arcs changed by at most 0.0073 ns, ...
    PASS  crete_sll_fast_1p32V_m40C.lib: pins equal, 0 arcs in one view only, 255 of 291 arcs changed by at most 0.0042 ns, 35 with tables of another size, ...
    PASS  abstract, pin order, timing-view pins and arcs equal to the earlier release

The netlist gains the 17 cells of the ECO and loses its 2 removed gates. In the Liberty
views every arc moves by a few picoseconds, because the two new clock sinks load two tree
leaves and shift the clock arrival; the largest change is the setup of ``evt_data[62]``
(+12.7 ps at the slow corner), an input bit of the word type that now also feeds the flag
logic. At the fast corner 35 output arcs were written with tables of other breakpoints.

Release from a clean checkout
-----------------------------

Release 1.2 is commit b8d414f (b8d414f7a7f71c004de882802ad7ed368181a548), layout E3. A clean clone of that commit, with an
empty home folder and an empty build folder, ran these steps in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``.ci/run``
     - passed, 7 of 7 steps (model tests, sign-off's source checks of both
       configurations with mutants, flow through placement, equivalence, early check,
       floorplan check), 8 min 53 s
   * - ``make signoff``
     - SIGNOFF PASS at both configurations, records compared: crete_sll 31 checks (F8
       rebuilt from the frozen sources), crete_sll_summary_eco 32 checks (E3, whose DEF
       equals the development tree's byte for byte); floorplan, scan shift (chains 701,
       701, 701, 702, 700, 700, 701, 700), four-state at 4 reset edges and fill timing
       passed on both; 45 min 26 s
   * - ``make handoff``
     - all views of both releases built, every view check PASS, comparison PASS, 35 s
   * - ``signoff run signoff/crete_sll_summary_eco.toml --release`` (own output folder)
     - SIGNOFF PASS, 32 checks, nothing open; 11 min 31 s

The ``--release`` run's check lines:

::

    PASS  lock         2 of 2    PASS  design       14 of 14   PASS  size         2 of 2
    PASS  structure    7 of 7    PASS  bench        15 of 15   PASS  placement    3 of 3
    PASS  antenna      1 of 1    PASS  grid         7 of 7     PASS  crossings    4 of 4
    PASS  equiv        6 of 6    PASS  parasitics   3 of 3     PASS  electrical   19 of 19
    PASS  corners      12 of 12  PASS  slack        30 of 30   PASS  coverage     3 of 3
    PASS  frozen       7 of 7    PASS  exceptions   3 of 3     PASS  constrained  19 of 19
    PASS  clocks       10 of 10  PASS  sdc          20 of 20   PASS  gatesim      24 of 24
    PASS  macros       15 of 15  PASS  power        3 of 3     PASS  routing      6 of 6
    PASS  ir           2 of 2    PASS  rtl          7 of 7     PASS  mutants      2 of 2
    PASS  lvs          12 of 12  PASS  drc          3 of 3     PASS  goals        8 of 8
    PASS  faults       6 of 6    PASS  record       19 of 19
    N/A   rebuilt, levels
    SIGNOFF PASS crete_sll_summary_eco: 32 passed; not applicable: rebuilt, levels

As in release 1.1, the rtl check notes that 65 of its 18,711 compare points (the CORDIC's
rounding register) rest on 20,000 random cycles rather than a full proof, while equiv
proves the ECO's netlist equal to the patched synthesized netlist. The kit's extra rules
were left out, as at every release over 10,000 cells, and density was not checked.

Slack by mode and corner
------------------------

From the sign-off runs of F8 and E3, and the fill timing of each (with the fill: the GDS
fill as grounded shapes in the extraction):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup F8
     - Setup E3
     - Hold F8
     - Hold E3
   * - func
     - slow
     - +0.706 (+0.402 with fill)
     - +0.705 (+0.402 with fill)
     - +0.236
     - +0.236
   * - func
     - typical
     - +2.707
     - +2.706
     - +0.154
     - +0.154
   * - func
     - fast
     - +3.308
     - +3.308
     - +0.050 (+0.095 with fill)
     - +0.050 (+0.095 with fill)
   * - shift
     - slow
     - +25.950 (+25.604 with fill)
     - +25.950 (+25.604 with fill)
     - +0.236
     - +0.236
   * - shift
     - typical
     - +27.492
     - +27.492
     - +0.154
     - +0.154
   * - shift
     - fast
     - +28.331
     - +28.330
     - +0.050 (+0.095 with fill)
     - +0.050 (+0.095 with fill)

After the release
-----------------

Review finding S-9 asked for a directed case in which the chain table fills while two
zones with different bit 3 are in flight. The testbench patch gained the case flag_stall
in the drops run: twelve zones of 97 result words whose bit 3 alternates, flagged by an
event before the zone start or a second zone start inside the zone, sent while
``res_ready`` is held low in long stretches, and the run fails unless the input stalls
behind the held results. A summary that reads the ingress's live flag instead of the
linker's copy fails it (and the corner, reset and random runs), and that mistake is now
the configuration's seventh planted fault (eco/faults/summary_reads_live_flag.patch). The
release 1.1 RTL fails the drops run on bit 3 alone. Run E4 signed off the main branch
again with the new bench, on a layout that equals E3's.

Not checked
-----------

The random comparison of ``scripts/eco_changes.py`` proposes the difference; completeness
rests on sign-off's equivalence proof. The kit's extra and density rules ran on E3 as run
D4 (runs/full_decks.rst): only TM2.c fails, as on F8, since TopMetal2 is left to the
chip. The unchecked
items of release 1.1 stand: the SRAMs' insides, dynamic IR drop, glitch power and the
fill's coupling between signal nets.

From the README
---------------

``make eco-final`` builds the whole ECO in build/eco and ends with a picture of the
layout. E3_eco.png shows the cells that the ECO added. The release commit b8d414f has
neither the case flag_stall nor the seventh planted fault.

.. image:: E3_eco.png
   :alt: The 17 cells that the ECO added, in red, with lines to the cells on their nets:
         the ingress zone controller's flag logic at the left, the flag register in the
         middle, and the linker's copy and summary bit at the right
