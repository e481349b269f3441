RTL freeze and the frozen layout
================================

The RTL was frozen after the lane count was set to 2, the scan-shift hold of the
single-port SRAMs, the gating of ``res_last`` with the head slot's valid (found by the
four-state check) and the BIST rising-edge guard (found by a bench run that holds a read
on the BIST bus while ``bist_en`` rises) were in. Later RTL changes need a reason from a
report, a review or a failing test.

Outline
-------

The outline was computed on the frozen netlist by the rule of the specification: cells
and macros over the core at 53%, with the flops already swapped to scan flops, as a 3:2
die. The netlist after the scan swap holds 667,761 um2 of cells, and the six SRAMs
845,883 um2, so the core needs 2.855 mm2. On the site (0.48 um) and row (3.78 um) grid,
with core margins of 10.08 um and 11.34 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,098.08 x 1,398.60 um (width over height 1.5001), 2.934 mm2
   * - Core
     - 2,077.92 x 1,375.92 um, 364 rows, 2.859 mm2
   * - Starting utilization
     - 52.9%
   * - Utilization after placement, after routing
     - 54.0%, 55.1%

The core is 36 um smaller in each direction than in the first routed runs, which had
sized it with allowances for scan and the tree. The placement density went from 0.62 to
0.52 at the same time, because the first routed runs left 38 gcell edges over the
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
placement, none later), and the run F3 below, with the record written again, is the
layout of the hand-off.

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

Other sign-off figures of F3: 45,400 placed cells, 727,335 um2 of cells, 2.75 m of signal wire,
none above Metal5, static drop 0.41 mV (0.034%) at the 1,120
feed points of the assumed 100 um TopMetal2 grid, clock-pin slew 83 ps at the typical
corner, lines 99.9% and branches 99.5% covered, 90% of mutants caught in both draws.

Not checked: the kit's extra DRC rules and density rules (sign-off leaves them out at this
size), the inside of the SRAM macros, and glitch power.
