Supply feed for the chip
========================

The specification's limit of 3% per rail holds at the cells, and the chip's drop adds to
the block's. The specification now gives the block 0.5% (6 mV) of it, derived in its
section Power grid and IR drop. The figure of F6, 0.046% on VDD, rested on an assumed chip
TopMetal2 grid that fed every block strap every 100 um. These runs find the sparsest chip
feed that keeps the block within its share.

All four runs were made on the F6 layout, with the final DEF, GDS, netlist and parasitics
of F6 copied into a copy of the project. In each copy, scripts/power_sources.py wrote
signoff/crete_sll.power.toml for one feed, and ``signoff run signoff/crete_sll.toml --only
power,ir -j 4`` ran with its own output folder. The workload gave 39.96 mW at the typical
corner in every run, so only the feed points differ. The feeds are a TopMetal2 grid of
100, 200 or 400 um pitch for each net, crossing the straps, and a feed at the north and
south ends of each strap only (``--ends``, added to the script for this).

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - Feed points VDD, VSS
     - Drop VDD
     - Drop VSS
     - Largest feed current
     - TopMetal1 current density
   * - F6-100
     - 100 um grid
     - 574, 533
     - 0.046% (0.55 mV)
     - 0.030% (0.36 mV)
     - 0.17 mA
     - 0.015 mA/um
   * - F6-200
     - 200 um grid
     - 287, 246
     - 0.047% (0.56 mV)
     - 0.030% (0.36 mV)
     - 0.33 mA
     - 0.034 mA/um
   * - F6-400
     - 400 um grid
     - 123, 123
     - 0.050% (0.61 mV)
     - 0.036% (0.44 mV)
     - 0.59 mA
     - 0.065 mA/um
   * - F6-ends
     - both ends of each strap
     - 82, 82
     - 0.097% (1.17 mV)
     - 0.080% (0.96 mV)
     - 0.61 mA
     - 0.102 mA/um

The sign-off output of F6-ends, and the items of its report.json:

::

    PASS  ir           2 of 2 items passed, 190 s
            note: static, with ideal supplies: VDD at the 82 points of power.sources; VSS at the 82 points of power.sources

    drop/VDD: 0.097167 % (at most 3), 1.17 mV at clkbuf_1_0__f_clk (721.68, 726.267)
    drop/VSS: 0.080333 % (at most 3), 0.964 mV at clkbuf_1_1__f_clk (1348.08, 608.969)

F6-100 reproduced the figures of F6 exactly. The worst place is the same in every run,
beside the two clock buffers at the root of the tree (``clkbuf_1_0__f_clk`` for VDD and
``clkbuf_1_1__f_clk`` for VSS). Most of the drop there is local, in the Metal1 rails and
via stacks around those buffers, so going from a 100 um to a 400 um feed adds less than 0.1 mV. With
the ends feed the straps carry their whole column's current up to 675 um, and the drop
doubles, but it stays a fifth of the share.

Sign-off does not judge current density, so it was read from ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of each run against the technology LEF's DCCURRENTDENSITY, with
the grid's own widths (Metal1 rails 0.44 um, Metal5 straps 1.8 um, TopMetal1 straps
6 um) and the cut counts of its via arrays. The worst segment in every run is the same
Metal1 rail segment beside ``clkbuf_1_0__f_clk``, 0.056 mA on 0.44 um, which is
0.128 mA/um against 1 mA/um. The TopMetal1 straps, which the feed changes, reach
0.102 mA/um against 15 mA/um with the ends feed. The largest current into one feed
point is the sum over the segments at the TopMetal1 node nearest to it.

The chip must therefore feed each TopMetal1 strap of each net at least at both ends,
which the integration notes state with F6-ends. A TopMetal2 grid of 400 um pitch or less
also serves (F6-400). signoff/crete_sll.power.toml is now generated with ``--ends``, so
sign-off judges the feed that the notes promise.

Not checked: the drop at the specification's design density of 100 mW/mm\ :sup:`2`,
since sign-off analyses the workload's power only (the specification estimates 4.4 mV
there), the drop of the chip's own straps, dynamic drop, and the inside of the SRAM
macros. A later ECO of the layout was not analysed. These runs were made on the F6
layout.
