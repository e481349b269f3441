First placement
===============

The first full run took the trial netlist (L = 4, 44,816 cells, 6,277 registers,
666,964 um2 of cells) through synthesis, floorplan, scan swap, power grid, global
placement, scan stitching, repair and detailed placement with ideal clocks. The core was
sized from the cell area with 12% for scan and 15% for the tree and repair, plus the
845,884 um2 of SRAMs, at 53%: 2,189 x 1,463 um.

Timing-driven global placement was tried against plain placement on the same netlist,
because the kit's notes warn that it can break with scan flops in place. It did not:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Setup WNS, slow, after repair
     - Area (um2)
   * - plain
     - +0.818 ns
     - 1,610,357
   * - timing driven
     - +0.984 ns
     - 1,611,192

The timing-driven result was kept. Final figures, func mode, 5% OCV, 0.25 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - slow_1p08V_125C
     - +0.993
     - 0
     - -0.637
     - -129.9
   * - fast_1p32V_m40C
     - +3.406
     - 0
     - -0.264
     - -55.3

Every hold miss ended on an SRAM address, data or mask pin (about 380 pins). The SRAMs
ask 0.95 ns of hold at the slow corner and 0.40 ns at the fast one, so the slow corner,
not the fast one that DR-8 of the Crete-SLL architecture review names, sets the delay to
add. Hold repair was left to the stage after the clock tree, where it was met (see
first_layout.rst). Named paths at the slow corner: accumulate loop +3.73 to +3.93 ns,
SRAM read data into its register +0.998 ns (banks), +1.147 ns (event buffer), +2.097 ns
(chain table), CORDIC +1.177 ns, worst path (linker engine membership) +0.993 ns. The
target for this stage, WNS no worse than -0.43 ns (5% of the period), was met with margin.

A trial global route left 15 gcell edges over the adjusted capacity, all with free real
tracks, in the centre column where the vote lanes meet the crossbar beside bank2 and bank3.
