RTL freeze and the frozen layout
================================

The RTL was frozen after the lane count was set to 2, the engine count to 1, the
scan-shift hold of the single-port SRAMs, the gating of ``res_last`` with the head slot's valid (found by the
four-state check) and the BIST rising-edge guard (found by a bench run that holds a read
on the BIST bus while ``bist_en`` rises) were in. Later RTL changes need a reason from a
report, a review or a failing test.

Outline
-------

The outline was computed on the frozen netlist by the rule of the specification: cells
and macros over the core at 53%, with the flops already swapped to scan flops, as a 3:2
die. It was computed twice. The first freeze, at two link engines, gave a die of
2,098.08 x 1,398.60 um from 667,761 um2 of cells (runs F1 to F3 below). The engine count
then went to 1 by the sizing rule (lane_count.rst), and the outline was derived again
from that netlist: 629,130 um2 of cells and 845,883 um2 of SRAMs need a core of
2.783 mm2. On the site (0.48 um) and row (3.78 um) grid, with core margins of 10.08 um
and 11.34 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,069.76 x 1,379.70 um (width over height 1.5002), 2.856 mm2
   * - Core
     - 2,049.60 x 1,357.02 um, 359 rows, 2.781 mm2
   * - Starting utilization
     - 53.0%
   * - Utilization after placement, after routing
     - 53.9%, 55.2%

The first core was 36 um smaller in each direction than in the first routed runs, which
had sized it with allowances for scan and the tree. The placement density went from 0.62
to 0.52 at the same time, because the first routed runs left 38 gcell edges over the
adjusted capacity where the lanes meet the bank0 and bank2 controllers (first_layout.rst).

Result
------

``make signoff`` rebuilt the flow from the committed files and ran the floorplan check on
the final DEF, the scan shift simulation of all eight chains (seven of 720 flops, one of
719, no mismatch and no unknown bit), the four-state check after reset (no control output
unknown) and the whole sign-off. The first such run on the frozen outline failed two
checks:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": evt_data[60]
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for crete_sll

Bit 60 of the event stream is reserved in every word format, so it is listed with that
reason in the configuration. The record was written by the next run (``make signoff
SIGNOFF_FLAGS=--record``), which also carried the BIST guard. That run (F2) gave SIGNOFF PASS,
29 checks passed, with frozen, rebuilt, levels and faults not applicable and record
written rather than compared.

The netlist of F2 still held one buffer that drove nothing (``rebuffer4``), left by timing
repair at placement when a later move took its last load away. The placement, clock tree
and global route stages now remove every unloaded buffer after their repairs (one at
placement, none later), and the run F3 below gave SIGNOFF PASS again.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timer)
     - Setup WNS slow
     - Hold WNS slow / fast
     - Notes
   * - clock tree and repair
     - +0.537
     - +0.115 / +0.100
     -
   * - global route
     - +0.832
     - +0.211 / +0.100
     - 13 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route and fill, extracted
     - +0.748
     - +0.178 / +0.074
     - 0 router violations
   * - sign-off (maximum and minimum RC), F2
     - +0.525
     - +0.187 / +0.059
     - 40.8 mW, skew 116 ps, latency 1.34 ns slow
   * - clock tree and repair, F3
     - +0.935
     - +0.215 / +0.101
     -
   * - global route, F3
     - +0.927
     - +0.210 / +0.100
     - 13 gcell edges over the adjusted capacity
   * - detailed route and fill, extracted, F3
     - +0.804
     - +0.206 / +0.069
     - 0 router violations
   * - sign-off (maximum and minimum RC), F3
     - +0.778
     - +0.237 / +0.067
     - 40.8 mW, skew 109 ps, latency 1.21 ns slow

Run F4 took the one-engine netlist on the new outline. Global route left 32 gcell edges
over the adjusted capacity, all with free tracks, and the router reported no violation,
but sign-off's router check found one marker:

::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt:
            linker.candidate_bin[162] at 1022.678 669.900 um

The marker lies between two small patches that the router added to that net's Metal1
landing, and the router's own check in the flow did not show it on the same DEF. The ECO
stage now routes again the nets that a committed list (flow/eco_reroute.txt) names with
their marker. Run F5 routed that net afresh with no violation and gave SIGNOFF PASS, with
the record written again. F5 is the layout of the hand-off.

A clean checkout of F5's commit then failed CI at the equivalence step:

::

    Verdict: INCONCLUSIVE (exit 2): golden-x a difference at _6892_[0]:data rests on
    an open bit of the golden

The register is ``linker.ct_word``. With one engine the linker's engine index is a
one-bit register whose value 1 never occurs, but indexing the engine results with it
reads past the array, an unknown that the formal check cannot close. The sign-off's own
equivalence checks had passed, since they match an unknown of the RTL with either value.
The index is now tied to 0 at one engine (a change to the frozen RTL, for that failing
check). The rebuilt layout, F6, gave the same sign-off figures as F5 to the last digit. A clean
checkout of F6's commit then passed CI (model, sign-off's function checks with mutants,
placement, equivalence, early check and floorplan check) and ``make signoff`` with its
record compared (SIGNOFF PASS, 30 checks), and built the hand-off views.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timer), F5
     - Setup WNS slow
     - Hold WNS slow / fast
     - Notes
   * - clock tree and repair
     - +0.738
     - +0.208 / +0.100
     -
   * - global route
     - +0.730
     - +0.201 / +0.100
     - 32 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route, fill and ECO, extracted
     - +0.647
     - +0.191 / +0.078
     - 0 router violations
   * - sign-off (maximum and minimum RC)
     - +0.402
     - +0.229 / +0.065
     - 40.0 mW, skew 102 ps, latency 1.25 ns slow

Other sign-off figures of F5: 42,091 placed cells, 688,445 um2 of cells, 2.55 m of signal
wire, none above Metal5, static drop 0.55 mV (0.046%) at the 1,107 feed points of the
assumed 100 um TopMetal2 grid, clock-pin slew 81 ps at the typical corner, lines 99.6%
and branches 99.2% covered, 90% of mutants caught in both draws. The scan shift
simulation passed on all eight chains (four of 701 flops, four of 700).

A clean checkout of F3's commit, with nothing but the committed files, passed CI
(.ci/run, 4 minutes 26 seconds) and then ``make signoff``, which compared its figures with
runs/signoff.csv and gave SIGNOFF PASS on all 30 applicable checks, figure for figure the
same as F3.

Figures of F3, for comparison: 45,400 placed cells, 727,335 um2 of cells, 2.75 m of signal wire,
none above Metal5, static drop 0.41 mV (0.034%) at the 1,120
feed points of the assumed 100 um TopMetal2 grid, clock-pin slew 83 ps at the typical
corner, lines 99.9% and branches 99.5% covered, 90% of mutants caught in both draws.

Not checked: the kit's extra DRC rules and density rules (sign-off leaves them out at this
size), the inside of the SRAM macros, and glitch power.
