=============================
Crete-SLL integration notes
=============================

Crete-SLL is delivered to the chip as one hard block, ``crete_sll``, closed flat on IHP
SG13G2 with one clock, one synchronous reset and a single supply. You place it as a macro
from its abstract and time it from its Liberty views, or flat from its netlist and
parasitics. Its behaviour at the ports is given in the Crete-SLL interface specification.


Hand-off views
==============

``make handoff`` builds the views from the final layout and writes them into
``build/handoff/``. It reads the layout from a copy of the final database, times one
corner per session, and checks every view before it prints a summary.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``crete_sll.gds``
     - the final GDS
   * - ``crete_sll.lef``
     - abstract with the pins on their layers, obstructions over Metal1 to Metal5 and
       the supply pins on TopMetal1
   * - ``crete_sll_<corner>.lib``
     - timing view for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (library
       ``crete_sll_<corner>``, cell ``crete_sll``)
   * - ``crete_sll_<corner>.spef``
     - parasitics of the final layout at that corner
   * - ``crete_sll.v``
     - the final netlist
   * - ``crete_sll.sdc``
     - the block's constraints in mode ``func``
   * - ``crete_sll_shift.sdc``
     - the constraints in mode ``shift``
   * - ``crete_sll_pin_order.txt``
     - the pin order, one pin a line with its edge, west to east

The timing views are written in mode ``func`` from constraints without the port driving
cells, because the timer would count a driver into every arc and the chip drives the
ports with its own cells. ``scan_en`` is left free in them, so its checks at the clock
gates and scan flops are included. The fast view times the SRAMs with the kit's
fast_1p32V_m55C views, the only fast views that the kit has for them.

The parasitics are sign-off's extraction of the same layout where it exists (maximum RC
at the slow corner, minimum RC at the fast corner, nominal at the typical one). Otherwise
make extracts them with the kit's rules, and every corner then gets the nominal wires.
The summary says which was used.

The two constraint files are resolved on the layout and need no other file. Port budgets
in them count from the clock pin of one register of the block, the register nearest the
mean clock arrival, so they apply when you time the block flat with its netlist.

The checks read the abstract back against the final DEF (outline, every pin's name,
direction and shapes, supply pins and obstructions), read each constraint file onto the
netlist (no unmatched object, no unconstrained endpoint), and read each timing view in
the timer (its ports against the pin order, and an arc or a check on every connected
port). ``evt_data[60]`` is a reserved bit that the block never reads, so it has no arc.


Outline
=======

The die is 2069.76 x 1379.70 um, a 3:2 rectangle, with its origin at the lower left. The
core rows span 2049.60 x 1357.02 um from (10.08, 11.34) um. Signals are routed on Metal1
to Metal5, and the abstract obstructs those layers over the whole die.


Pins
====

Every signal pin is a 0.20 x 0.72 um Metal4 shape on the die edge.

* The north edge carries 135 pins, west to east, in the router's frozen bit order: the
  event stream over the west half, ``rst_n`` and ``clk`` in the middle and the result
  stream over the east half. The pin order file holds that order.
* The south edge carries the 17 scan pins and the 35 BIST pins, between x = 721.9 and
  1347.8 um.
* The east and west edges carry no pins.

The exact order is given in the Crete-SLL interface specification, section Pin order.


Supply
======

VDD and VSS are TopMetal1 straps, 6 um wide, running north to south over the core
(y = 11.12 to 1368.99 um). Each net has a strap every 50 um, centred at x = 47.58 um
plus multiples of 50 um for VDD (41 straps) and at x = 22.58 um plus multiples of 50 um
for VSS (41 straps). The straps are the block's supply pins. TopMetal2 is left to the
chip.

The static IR drop analysis fed the block from an assumed chip TopMetal2 grid of 100 um
pitch in both directions for each net, the VSS grid half a pitch from the VDD grid, with
a feed at every crossing of a chip strap and a block strap of the same net. Your grid
must provide that pitch or a denser one. The drops of the two levels add, and they share
the specification's limit of 3% per rail. The block's own drop was 0.046% on VDD
(0.55 mV) and 0.030% on VSS (0.36 mV) at 1.20 V and 40.0 mW in the full sign-off run of
the frozen layout, which passed, so your grid may drop up to 2.95% (35.4 mV) at the
block's straps.


Clocking
========

The block has one clock, ``clk``, on the rising edge: 8.5 ns in mode ``func`` and 50 ns
in mode ``shift``. The constraints carry 0.25 ns of setup and 50 ps of hold uncertainty
and 5% derates on cells and nets. The table gives the clock tree of the full sign-off
run of the frozen layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - slow
     - typ
     - fast
   * - Latency from ``clk`` to the mean register clock pin
     - 1.247 ns
     - 0.791 ns
     - 0.532 ns
   * - Spread of the port registers around that mean
     - 45 ps
     - 35 ps
     - 33 ps

The skew between any two registers is 102 ps at most, and the largest slew at a clock
pin is 81 ps at the typical corner. The timing views carry the latency as their clock
tree path. Balance your tree so that the block's registers, at the arrival on ``clk``
plus this latency, line up with the chip registers that exchange data with the block.


Reset
=====

``rst_n`` is synchronous and active low, with an input budget of 4.25 ns. Hold it low at
4 consecutive rising edges of ``clk`` at least. The transfers before and after a reset
are given in the Crete-SLL interface specification, section Reset.


Port timing budgets
===================

A budget is the delay outside the block, counted from the mean clock arrival at the
block's registers. The block keeps the rest of the period less the uncertainty. Every
budget has a minimum outside delay of 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Ports
     - Input
     - Output
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - 3.4 ns
     - 3.4 ns
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - 3.8 ns
     - 3.8 ns
   * - ``rst_n``
     - 4.25 ns
     -
   * - ``scan_*`` and ``bist_*``, 40% of the period
     - 3.4 ns
     - 3.4 ns
   * - every port in mode ``shift``, 40% of the period
     - 20 ns
     - 20 ns

The block was closed with inputs driven by ``sg13g2_buf_2`` (``clk`` by
``sg13g2_buf_8``) and 20 fF on every output.


Scan and BIST
=============

The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with 5,604 flops
in all. Chains 0 to 3 hold 701 flops and chains 4 to 7 hold 700. Shift them at up to
20 MHz with ``scan_en`` high, so a load takes 701 cycles. Keep ``scan_en`` low in
functional use, and reset the block after a scan session. The Crete-SLL interface
specification, section Scan, gives the rest.

The BIST bus on the south edge reaches the six SRAMs and may be used only while
``rst_n`` is low, in the steps given in the Crete-SLL interface specification, section
BIST bus.


Hold into the SRAMs
===================

The block's thinnest margin is hold into the SRAM address pins at the fast corner. In
the full sign-off run it was 65 ps, at an address pin of bank1, timed with the SRAMs'
fast_1p32V_m55C views. The path lies inside the block, so the chip's timing can't move
it, but the router's own timer reads it about 20 ps lower on the same parasitics. If
you time the block flat with margins of your own, such as crosstalk or larger derates,
check these pins first. The hold budget is derived in the Crete-SLL specification,
section Hold into the SRAMs.


Not included
============

* Density fill. The block's rows hold filler cells only, and the chip's fill must cover
  the block's area on every layer.
* A seal ring, which the chip adds.
* Timing views of mode ``shift``. The shift constraints are delivered for flat timing.
