=============================
Crete-SLL integration notes
=============================

Crete-SLL is delivered to the chip as one hard block, ``crete_sll``, closed flat on IHP
SG13G2 with one clock, one synchronous reset and a single supply. You place it as a macro
from its abstract and time it from its Liberty views, or flat from its netlist and
parasitics. Its behaviour at the ports is given in the Crete-SLL interface specification.

The figures below come from the sign-off run of layout F8 of release 1.1
(runs/signoff.csv), from the sign-off run of layout F7 of release 1.0 where a figure did
not change, and from the supply runs made on the earlier layout F6, F6-ends and F6-400
(runs/ir_feed.rst). A figure is marked with the run that gave it. Release 1.2 (layout
E3, an ECO on F8) moves none of the slack, power or drop figures by more than 1 ps or
0.02 mW. Its scan chains are in section `Scan`_, and its other changes in section
`Changes in release 1.2`_. Release 1.3 (layout S3) adds spare cells to E3, which raise the
workload power to 25.2 mW and the fast-corner hold slack to +0.058 ns and move setup by
under 1 ps (section `Spare cells`_). Release 1.5 is a second speed grade at 7.7 ns with a
layout of its own (H2) for the same place in the chip, whose figures are in section
`Speed grade of 7.7 ns`_.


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
   * - ``crete_sll_spares.tsv``
     - the spare cells (section `Spare cells`_): instance, kind, cell, place in um and
       the unit whose cells surround it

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


Placement
=========

The die is 2069.76 x 1379.70 um, a 3:2 rectangle, with its origin at the lower left. The
core rows span 2049.60 x 1357.02 um from (10.08, 11.34) um (F7).

Place the block at R0, with the stream, clock and reset pins on the north edge facing
the event router. MX is also allowed, because it keeps every SRAM inside at R0 or MX, and
it puts those pins on the south edge in the same west-to-east order. Other orientations
are not supported, because MY and R180 reverse the router's bit order along the edge and
the rotations turn the supply straps east to west.

The block needs no halo for the layout rules. Its wires come near the outline only on the
north and south edges, where they join the pins (Metal2 to Metal4, up to 0.32 um from the
edge). Elsewhere its drawn metal stays at least 4.1 um inside the outline, its metal fill
at least 1.2 um (TopMetal1 2.6 um) and its Activ fill 1.3 um (F7), which is more than any
spacing rule of the kit up to TopMetal1. Your cells and wires may therefore come up to
the outline, away from the pins. If your router needs room to reach the pins, leave it along the north
and south edges only, since the east and west edges carry no pins.

Your wiring may cross the block on TopMetal2 only. The abstract obstructs Metal1 to
Metal5 over the whole die, and TopMetal1 holds the block's supply straps.


Pins
====

Every signal pin is a 0.20 x 0.72 um Metal4 shape on the die edge.

.. list-table:: Signal pins (F7)
   :header-rows: 1
   :widths: 14 12 30 44

   * - Edge
     - Pins
     - Span (x, um) and least pitch
     - Contents, west to east
   * - north
     - 135
     - 17.76 to 2052.00, 14.88 um
     - the event stream, ``rst_n``, ``clk``, the result stream, in the router's frozen
       bit order
   * - south
     - 52
     - 721.92 to 1347.84, 12.00 um
     - ``scan_en``, the scan pairs, the BIST bus
   * - east, west
     - 0
     -
     -

The pin order file holds the order, and the Crete-SLL interface specification, section
Pin order, gives it in full.


Supply
======

VDD and VSS are TopMetal1 straps, 6 um wide, running north to south over the core. Each
net has 41 straps, 50 um apart, centred at x = 47.58 um plus multiples of 50 um for VDD
(y = 11.12 to 1368.99 um) and at x = 22.58 um plus multiples of 50 um for VSS
(y = 11.12 to 1368.58 um, the 13 straps from x = 722.58 to 1322.58 um from y = 10.71 um).
The straps are the block's supply pins (F7). TopMetal2 is left
to the chip.

Feed every strap of each net from your TopMetal2 at least at both of its ends, once at
its north end and once at its south end. The analysis placed each feed 3 um inside the
strap's end. Further feed points along the straps only lower the block's drop, and a
TopMetal2 grid across the block of 400 um pitch or less for each net also serves in place
of the ends.

The specification limits the static drop to 3% per rail at the cells, 36 mV at 1.20 V.
The block's share is 0.5% (6 mV), so your grid may drop 2.5% (30 mV) up to the block's
straps. The share is derived in the Crete-SLL specification, section Power grid and IR
drop.

.. list-table:: Block's own drop at the workload's 40.0 mW (F6), 39.9 mW (F7) and 24.7 mW (F8), typical corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Feed
     - VDD
     - VSS
     - Run
   * - both ends of every strap
     - 0.097% (1.17 mV)
     - 0.080% (0.96 mV)
     - F6-ends
   * - both ends of every strap
     - 0.071% (0.85 mV)
     - 0.078% (0.93 mV)
     - F7
   * - both ends of every strap
     - 0.048% (0.58 mV)
     - 0.043% (0.51 mV)
     - F8
   * - 400 um grid
     - 0.050% (0.61 mV)
     - 0.036% (0.44 mV)
     - F6-400

The block draws 24.7 mW in the workload at the typical corner, 20.6 mA on each net (F8),
against 39.9 mW and 33.2 mA in release 1.0 (F7), and no feed point carried more than
0.61 mA with the ends feed at the higher current (F6-ends). With that feed, your straps along the north
and south edges carry all of the block's current, and their drop counts in your share.
TopMetal2 lines wider than 5 um that run side by side for over 50 um need 5 um between
them (the kit's TM2.bR), which applies to those straps too. The block draws nothing on
TopMetal2, so your grid and fill over it also give its global TopMetal2 density (the kit's
TM2.c, 25%). With the kit's main, extra and density rules, that rule is the only one that
fails on any layout handed off, F8 to L2 (runs/full_decks.rst).


Clocking
========

The block has one clock, ``clk``, on the rising edge: 8.5 ns in mode ``func`` and 50 ns
in mode ``shift``. The constraints carry 0.25 ns of setup and 50 ps of hold uncertainty
and 5% derates on cells and nets. The tree is the same in both modes.

.. list-table:: Clock tree (F8)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - slow
     - typ
     - fast
   * - Latency from ``clk`` to the mean register clock pin
     - 1.412 ns
     - 0.880 ns
     - 0.578 ns
   * - Earliest and latest clock pin, late arrival with the 5% derate
     - 1.451, 1.567 ns
     - 0.902, 0.997 ns
     - 0.590, 0.669 ns
   * - Skew between any two clock pins, late arrival with the 5% derate
     - 116 ps
     - 95 ps
     - 80 ps
   * - Largest distance of a port register from the mean
     - 45 ps
     - 43 ps
     - 38 ps

The tree has 1,064 buffers and inverters and 72 clock gates (F8), against 1,012 and 6 in
release 1.0, whose latency was 1.216, 0.764 and 0.510 ns (F7). The gates of release 1.1
sit among the registers that they clock, and the latency grew by about 0.2 ns, the
delay of a gate at the slow corner.
The latency row is sign-off's mean register arrival, from which every port budget counts.
The other rows come from ``make clock-tree-report`` on sign-off's parasitics.

The largest slew at a register clock pin is 84 ps at the typical corner (F8). The timing
views carry the latency as their clock tree path. Balance your tree so that your
registers that exchange data with the block are clocked at the arrival on ``clk`` plus
this latency, because every port budget counts from the block's mean register clock
arrival.


Reset
=====

``rst_n`` is synchronous and active low, with an input budget of 4.25 ns. Hold it low at
4 consecutive rising edges of ``clk`` at least. The block then clears its accumulator
banks, and ``evt_ready`` rose 523 cycles after ``rst_n`` went high in the four-state
simulation of the final netlist, with ``rst_n`` low for exactly 4 edges (F8). Wait on ``evt_ready`` rather than count cycles. The
transfers before and after a reset are given in the Crete-SLL interface specification,
section Reset.


Port timing
===========

A budget is the delay outside the block, counted from the mean clock arrival at the
block's registers, and the block keeps the rest of the period less the uncertainty. Every
budget has a minimum outside delay of 0 ns. The slack is the block's own margin beyond
the budget, at the slow corner for setup and at the fast corner for hold, where hold is
the same in both modes.

.. list-table:: Port budgets and slack (F8)
   :header-rows: 1
   :widths: 30 14 12 14 14 16

   * - Ports
     - Budget in ``func``
     - Budget in ``shift``
     - Setup slack in ``func``
     - Setup slack in ``shift``
     - Hold slack
   * - ``evt_valid``, ``evt_data`` (in)
     - 3.4 ns
     - 20 ns
     - 1.87 ns
     - 26.77 ns
     - 0.113 ns
   * - ``evt_ready`` (out)
     - 3.4 ns
     - 20 ns
     - 2.86 ns
     - 27.76 ns
     - 0.285 ns
   * - ``res_ready`` (in)
     - 3.8 ns
     - 20 ns
     - 1.63 ns
     - 26.93 ns
     - 0.188 ns
   * - ``res_valid``, ``res_data``, ``res_last`` (out)
     - 3.8 ns
     - 20 ns
     - 2.53 ns
     - 27.83 ns
     - 0.176 ns
   * - ``rst_n`` (in)
     - 4.25 ns
     - 20 ns
     - 3.09 ns
     - 28.84 ns
     - 0.144 ns
   * - ``scan_en`` (in)
     - held at 0
     - 20 ns
     -
     - 25.95 ns
     - 0.210 ns
   * - ``scan_in`` (in)
     - 3.4 ns
     - 20 ns
     - 3.65 ns
     - 28.55 ns
     - 0.133 ns
   * - ``scan_out`` (out)
     - 3.4 ns
     - 20 ns
     - 3.48 ns
     - 28.38 ns
     - 0.215 ns
   * - ``bist_*`` inputs
     - 3.4 ns
     - 20 ns
     - 3.45 ns
     - 28.35 ns
     - 0.118 ns
   * - ``bist_dout`` (out)
     - 3.4 ns
     - 20 ns
     - 3.86 ns
     - 28.76 ns
     - 0.213 ns

The test ports in mode ``func`` and every port in mode ``shift`` are held to 40% of the
period. The block was closed with inputs driven by ``sg13g2_buf_2`` (``clk`` by
``sg13g2_buf_8``) and 20 fF on every output, and every port meets a buffer inside the
block.


Scan
====

The block has 8 scan chains, chain i running from ``scan_in[i]`` to ``scan_out[i]``, with
5,610 flops in all in release 1.4 (5,606 in releases 1.2 and 1.3, 5,604 in releases 1.0
and 1.1). The ECO of release 1.2 put its two registers into chains 3 and 6, and the
change of release 1.4 puts its four into chains 0, 1, 2 and 4, so a test program must
take the lengths of its release below. The 48 spare flops of release 1.3 are on no
chain, and 44 of them stay so in release 1.4.

.. list-table:: Scan chains by release
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chain
     - Releases 1.0 and 1.1
     - Releases 1.2 and 1.3
     - Release 1.4
   * - 0
     - 701
     - 701
     - 702
   * - 1
     - 701
     - 701
     - 702
   * - 2
     - 701
     - 701
     - 702
   * - 3
     - 701
     - 702
     - 702
   * - 4
     - 700
     - 700
     - 701
   * - 5
     - 700
     - 700
     - 700
   * - 6
     - 700
     - 701
     - 701
   * - 7
     - 700
     - 700
     - 700

.. list-table:: Scan
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Spare flops (release 1.3)
     - 48, on no chain, with scan input and scan enable tied low; a change that uses one
       stitches it into a chain (section `Spare cells`_); release 1.4 uses 4
   * - Shift enable
     - ``scan_en``, active high
   * - Shift clock
     - ``clk`` at up to 20 MHz (50 ns), so a load takes 702 cycles, 35.10 us, from
       release 1.2 on (701 cycles before)
   * - Capture
     - ``clk`` with ``scan_en`` low, timed as mode ``func``

Every flop shifts on the rising edge of ``clk``, and the clock gates open while
``scan_en`` is high. While ``scan_en`` is high, every SRAM's ``BIST_EN`` and ``MEN`` are
forced low, so shifting never touches an SRAM, and your test must treat the SRAMs as
black boxes. Keep ``scan_en`` low in functional use, and reset the block after a scan
session. The scan shift simulation of the final netlist passed on all eight chains with
no mismatch and no unknown bit (F8, and E3 with the lengths above). In the RTL, every
unit holds its assertions off from the cycle in which ``scan_en`` rises until it has again
been in reset for 4 edges, so a scan session in your RTL simulation stops nothing, and
after the reset every assertion is live again. The Crete-SLL interface specification,
section Scan, gives the rest.


SRAM BIST bus
=============

The BIST bus on the south edge gives your test controller direct access to the six SRAMs
while ``rst_n`` is low. Outside reset the block ignores it, so in a chip without SRAM test
you may tie its inputs low.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``bist_en``
     - in
     - 1
     - BIST mode request, raised after ``rst_n`` falls
   * - ``bist_sel``
     - in
     - 3
     - macro, 0 to 3 for bank0 to bank3, 4 for the event buffer, 5 for the chain table
   * - ``bist_men``
     - in
     - 1
     - macro enable for one access
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1, 1
     - write or read access
   * - ``bist_addr``
     - in
     - 9
     - word address (8 bits for the chain table)
   * - ``bist_din``
     - in
     - 8
     - write byte, repeated over the word
   * - ``bist_slice``
     - in
     - 3
     - byte of the read word shown on ``bist_dout``
   * - ``bist_dout``
     - out
     - 8
     - read byte

An access sampled at edge n is made at edge n + 1, and a read's byte is on ``bist_dout``
after edge n + 3. The steps of a test, and the waits around ``bist_en`` that the macro's
datasheet requires, are given in the Crete-SLL interface specification, section BIST bus.


Hold into the SRAMs
===================

The block's thinnest margin is hold into the SRAM data and address pins at the fast
corner, timed with the SRAMs' fast_1p32V_m55C views. Sign-off found 50 ps at ``A_ADDR[6]``
of the event buffer (F8), and 68 ps at ``B_DIN[17]`` of bank1 in release 1.0 (F7).
Timed with the GDS fill, the block's worst fast hold is 95 ps (runs/fill_timing.rst,
run FT2). The path lies inside the block, so the chip's timing can't move
it. If you time the block flat with margins of your own, such as crosstalk or larger
derates, check these pins first.
The hold budget is derived in the Crete-SLL specification, section Hold into the SRAMs.


Changes in release 1.2
======================

Release 1.2 sets bit 3 of the summary word when a zone's stream words included an event
outside a zone, a zone start inside a zone or a zone end outside one, counted from the
previous zone end that closed a zone or from the end of reset (Crete-SLL interface
specification, sections Zones and Summary word). Releases 1.0 and 1.1 return 0 in this
bit, so software written for them that ignores bit 3 runs unchanged. Software that reads
it can report a sequencing fault of the event source for the zone whose summary carries
it. The bit says that at least one word was ignored, not how many or which.

The block's ports, pins, abstract, outline, placement and clock tree are those of release
1.1, and the hand-off's LEF and pin order equal release 1.1's (``make handoff`` compares
them). The netlist gains 2 registers, 13 gates and 2 ties and loses 2 gates, the scan
chains 3 and 6 are one flop longer (702 and 701 flops, the others 701, 701, 701, 700,
700 and 700), and the timing views keep their pins and arcs, whose values move by at most 12.7 ps
(``evt_data[62]`` setup at the slow corner, since that input now also feeds the flag
logic; the clock tree path by 8.7 ps). The clock of
the new ingress register arrives 74 ps after the mean in mode shift at the slow corner,
which raises the block's port skew in that mode from 54 to 74 ps.

Spare cells
===========

Release 1.3 (layout S3) adds 867 spare cells to the release 1.2 layout, so that a later
change of function can be made in the metal and via masks alone. Spares serve no
function. ``build/handoff/crete_sll_spares.tsv`` lists each with its place and unit, and
the Crete-SLL specification, section Spare cells, derives the set. Every placed cell of
the function has a spare of each gate kind within 200 um and a spare flop within 450 um,
measured along x plus y.

.. list-table:: Spare cells (S3)
   :header-rows: 1
   :widths: 30 22 12 36

   * - Kind
     - Cell
     - Count
     - Inputs
   * - 2-input NAND
     - ``sg13g2_nand2_1``
     - 76
     - tied high
   * - 2-input NOR
     - ``sg13g2_nor2_1``
     - 76
     - tied low
   * - inverter
     - ``sg13g2_inv_1``
     - 76
     - tied low
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 64
     - A1, A2 high, B1 low
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 64
     - A1, A2 low, B1 high
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 64
     - tied low
   * - exclusive OR
     - ``sg13g2_xor2_1``
     - 64
     - tied low
   * - buffer
     - ``sg13g2_buf_4``
     - 64
     - tied low
   * - scan flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 48
     - D, ``SCD``, ``SCE`` low, ``RESET_B`` high, ``CLK`` on the free-running clock
   * - tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 88, 152
     - at most 8 loads each, with room for one more of each value in every cluster
   * - clock buffers of the flop groups
     - ``sg13g2_buf_1`` to ``_8``, ``sg13g2_dlygate4sd1_1``
     - 31
     - on the free-running clock tree, sized so that the spare flops' clocks fall within
       the function flops' range

The gates stand in 64 clusters (``spare_N_*``): 12 beside the control logic of each unit,
51 on a staggered lattice of 170 um rows and 340 um points, and 1 added where a cell was
still farther than 200 um from a kind. The flops stand in 24 groups of two
(``spare_gN_*``), each on a clock buffer of its own that hangs on a branch of the
free-running clock tree, or through two buffers on a net that drives clock gates (7 of
the groups). Spare
flops run on the free-running clock now, so their clock load and power are in the
figures of this release, and a change that uses one does not touch the clock tree. Their
clocks arrive within 10 ps of the range of the function flops' clocks at the slow and
fast corners, so the timing views' clock tree paths barely move. They are on no scan
chain.

To use spares in a change of metal only:

1. Take spares within the bounds of the logic that you change, and take each used input
   off its tie. Inputs that you do not use stay tied, and a tie left with no load stays
   in place. An AOI21 with A2 tied high serves as a NOR2, an OAI21 with A2 tied low as a
   NAND2, and an XOR2 with B tied high as an inverter.
2. For a new register, wire the spare flop's D input, and stitch it into a scan chain
   link: its ``SCD`` takes the link's net, the next flop's ``SCD`` takes its ``Q``, and its
   ``SCE`` moves to the nearest ``scan_en`` branch with room. Take the link that it
   lengthens least in a chain that is still shorter than the longest, so that a load
   keeps its cycles. A register of a gated unit takes a multiplexer as its hold path,
   selected by that register's own load term, and its reset through the data, since
   ``RESET_B`` stays tied high.
3. Tap an existing net at a copy with room under the fanout limit of 8, such as another
   branch of its buffer tree. A port that nothing read before takes a spare buffer near
   its pin.
4. Route only the nets that you touch, on Metal1 to Metal4, and keep every net with wires
   on Metal5 or above as it is, so that those masks do not change. Make the metal fill
   again on the layers that changed, and keep the cells, the fill cells, the Activ fill
   and the other layers' fill as they are.
5. Repair timing with spares only, such as a spare buffer on a slow net or as a hold
   delay. A miss that needs a new cell cannot be made in metal.
6. Sign the change off with the base layers and the unchanged metal layers frozen, so
   that only those metal and via masks differ, and run the fill timing again.

A change to control logic within these bounds costs at most 0.39 ns for the spare gate
and about 4.4 ps for each micrometre to the spare, so on most control paths it keeps
setup. The Crete-SLL run record Release 1.3 gives each unit's slack and the distance that
it allows. A change elsewhere, such as in the linker's engine or the peak extractor's
datapath, needs a timing run of its own before it is accepted.


Changes in release 1.4
======================

Release 1.4 adds the configuration bit strict_sequence, bit 60 of the configuration word
(Crete-SLL interface specification, sections Configuration registers and Zones). A
configuration word inside a zone whose context holds the bit sets bit 3 of that zone's
summary word, which release 1.2 uses for ignored words. The bit resets to 0, and with 0
bit 3 is exactly release 1.3's. A source that already sends configuration words with
bit 60 set sees only bit 3 change, in the summary word of a zone that started after
such a word and took another configuration word before its end. Bit 60 of the other word types
stays reserved.

The change is made in metal on the spares of release 1.3 (layout S3), so the cells, the
fill cells and every base layer are S3's. The masks of Metal1 to Metal4 and Via1 to Via3
change. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep S3's masks, which
sign-off's frozen check compares, and the GDS keeps S3's Activ fill (the block draws no
GatPoly fill). The metal fill is made again on Metal1 to Metal4 and kept from S3 on
Metal5 and TopMetal1.

The change uses 16 of the 596 spares, listed with ``used_for`` in
``build/handoff/crete_sll_spares.tsv``: 4 flops, 5 MUX2, 3 inverters, 2 NOR2, 1 AOI21 and
the buffer ``spare_28_buf``, which is the input buffer of ``evt_data[60]``. The abstract
equals release 1.3's but for the antenna figures of ``evt_data[60]``, which release 1.4
reads for the first time (ANTENNAGATEAREA 0.3146 um2 and a ratio of 72 on Metal4). Its
timing view gains the setup and hold arcs of that input, and its pin capacitance rises
from 0 to 14.7 fF at the slow corner, the input of a four-drive buffer, where the other
stream inputs show about 3.6 fF. The setup arc of ``evt_data[60]`` is at most 0.68 ns
at the slow corner (0.47 ns for ``evt_data[59]``), and its hold arc at most 1.20 ns.
Every other pin and arc keeps release 1.3's. The arcs move by at most 93 ps
(``evt_valid`` setup at the slow corner) and most by a few picoseconds, since the change
loads the input buffer's select nets.

Release 1.4 used the spares nearest the ingress, so the spares left no longer meet the
bounds everywhere. 1,526 cells lie farther than 200 um from a MUX2, 110 from an
inverter, 9 from a buffer, and 400 farther than 450 um from a flop, around the ingress
and in the west of the north band (Crete-SLL run record Release 1.4). A change there
takes spares from farther and needs a timing run of its own. No spare was added.

The four new registers are stitched into chains 0, 1, 2 and 4, so the chains hold 702,
702, 702, 702, 701, 700, 701 and 700 flops (5,610 in all), and a load still takes 702
cycles. The 44 spare flops that remain are on no chain.

Speed grade of 7.7 ns
=====================

Release 1.5 delivers release 1.4's function in a second speed grade, at 7.7 ns (129.9
MHz) in mode ``func``, for the same place in the chip (specification, section Speed
grades). It is a layout of its own, synthesized, placed and routed at that period (layout
H2, Crete-SLL run record Release 1.5). ``make handoff`` writes its views into
``build/handoff_7p7/``, beside release 1.4's in ``build/handoff/``, with the same files
and checks, and compares the two.

These stay as in release 1.4:

* the outline (2,069.76 x 1,379.70 um), the pins and their shapes, the pin order, and
  the supply straps on TopMetal1 with their feed at both ends. The abstract equals
  release 1.4's but for the antenna figures of 48 of the 187 signal pins, whose
  connection inside the block changed. The obstructions are equal.
* the function, the interface, the reset of 4 edges, the scan chains (8 chains of 701 and
  702 flops, 5,610 in all), mode ``shift`` at 50 ns, and the workload's 24.64 cycles per
  event.
* the layers: signals on Metal1 to Metal5, TopMetal2 empty.
* the 0.25 ns setup and 50 ps hold uncertainties and the 5% derates.

These change for the chip:

.. list-table:: Changes between the grades
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 8.5 ns grade (release 1.4, M5)
     - 7.7 ns grade (release 1.5, H2)
   * - ``clk`` period in mode ``func``
     - 8.5 ns
     - 7.7 ns
   * - Outside budget of ``evt_valid``, ``evt_data``, ``evt_ready``
     - 3.4 ns
     - 3.08 ns
   * - Outside budget of ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - 3.8 ns
     - 3.44 ns
   * - Outside budget of ``rst_n``
     - 4.25 ns
     - 3.85 ns
   * - Outside budget of ``scan_*`` and ``bist_*`` in mode ``func``
     - 3.4 ns
     - 3.08 ns
   * - Mean register clock arrival, slow / typical / fast
     - 1.414 / 0.881 / 0.579 ns
     - 1.403 / 0.882 / 0.586 ns
   * - ``clk`` pin capacitance in the timing view, slow corner
     - 86 fF
     - 181 fF
   * - Workload power, typical corner
     - 25.2 mW (25.167)
     - 28.0 mW (27.963)
   * - Static IR drop, worst rail
     - 0.049% (0.585 mV)
     - 0.077% (0.922 mV)
   * - Placed cells, of which spare cells, ties and clock buffers
     - 39,497, 867
     - 40,145, 884

Time the 7.7 ns block with its own timing views and constraints, since most port arcs
move. Against release 1.4's views, both on sign-off's parasitics, 213 of the 293 arcs of
the slow view change, by at most 0.58 ns: the clock-to-output of ``evt_ready`` falls from
4.98 to 4.47 ns. In setup, ``bist_slice[0]`` falls from 0.51 to 0.03 ns, ``evt_valid``
from 2.35 to 1.97 ns, and ``rst_n`` rises from 0.12 to 0.56 ns. The clock tree path of
the views is about 65 ps shorter at the slow corner. Both grades
meet their budgets in both modes. Sign-off of H2 gives the block these slacks beyond the
grade's budgets:

.. list-table:: Port slack of the 7.7 ns grade (H2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Setup slack in ``func``
     - Setup slack in ``shift``
     - Hold slack
   * - ``evt_valid``, ``evt_data`` (in)
     - 1.68 ns
     - 27.06 ns
     - 0.129 ns
   * - ``evt_ready`` (out)
     - 2.78 ns
     - 28.16 ns
     - 0.303 ns
   * - ``res_ready`` (in)
     - 1.02 ns
     - 26.76 ns
     - 0.242 ns
   * - ``res_valid``, ``res_data``, ``res_last`` (out)
     - 2.14 ns
     - 27.88 ns
     - 0.199 ns
   * - ``rst_n`` (in)
     - 2.46 ns
     - 28.61 ns
     - 0.227 ns
   * - ``scan_en`` (in)
     - held at 0
     - 26.09 ns
     - 0.179 ns
   * - ``scan_in`` (in)
     - 2.98 ns
     - 28.36 ns
     - 0.128 ns
   * - ``scan_out`` (out)
     - 2.91 ns
     - 28.29 ns
     - 0.220 ns
   * - ``bist_*`` inputs
     - 3.17 ns
     - 28.55 ns
     - 0.129 ns
   * - ``bist_dout`` (out)
     - 3.37 ns
     - 28.75 ns
     - 0.196 ns

The table comes from sign-off's timing tables of H2 by ``scripts/worst_paths.py
--ports``. The grade's tree has 1,107 buffers and inverters and the same 72 clock gates,
and its register clock pins spread over 169 ps at the slow corner (177 ps in M5, ``make
clock-tree-report`` on each run's sign-off parasitics).

The grade has 884 spare cells of its own, listed in ``build/handoff_7p7/crete_sll_spares.tsv``,
within 200 um of every cell for each gate kind and 450 um for a flop. A change in metal on
the grade uses that list and its own layout, since the spares of the two grades stand in
different places.


Compact outline
===============

Release 1.6 delivers release 1.4's function at 8.5 ns on a compact outline for a chip
with less room: a 3:2 die of 1,814.40 x 1,209.60 um, 2,194,698 um\ :sup:`2`, 76.9% of the
die of releases 1.0 to 1.5 (specification, section Compact outline). It is a layout of
its own (layout K4, Crete-SLL run record Release 1.6). ``make handoff`` writes its views
into ``build/handoff_compact/``, beside release 1.4's in ``build/handoff/``, with the same
files and checks, and compares the two.

These stay as in release 1.4:

* the ports, their names, directions, layer (Metal4) and shapes (0.20 x 0.72 um), their
  edges and their order along each edge; the pin order file is the same.
* the function, the interface, the reset of 4 edges, the scan chains (8 chains of 701 and
  702 flops, 5,610 in all), mode ``shift`` at 50 ns, the workload's 24.64 cycles per
  event, the period of 8.5 ns and every port budget.
* the layers: signals on Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty.

Pins and straps
---------------

The abstract's size is 1,814.40 x 1,209.60 um. The pins follow one rule on each edge:

* North: the 135 pins in the pin order, west to east, at a pitch of 1.44 um (three
  Metal4 tracks), centred on the die's vertical centre line, x = 907.20 um: from
  ``evt_valid`` at x = 810.72 um to ``res_data[0]`` at x = 1,003.68 um. ``clk`` is at
  x = 907.20 um and ``rst_n`` at 905.76 um. The event buffer and the chain table stand
  flush with the north edge beside the pins, so the chip reaches the pins from the north
  across a 194 um window, with the block's SRAMs below on either side.
* South: the 52 scan and BIST pins in their order, spread evenly between x = 715.57 and
  1,098.83 um, about 7.37 um apart, each on the nearest Metal4 track: ``scan_en`` at
  x = 719.04 um to ``bist_dout[0]`` at x = 1,095.36 um.

The supply pins are 36 TopMetal1 straps of each net, 6 um wide at a 50 um pitch, running
the core's height (y = 11.12 to 1,198.48 um), VDD from x = 44.58 um and VSS from
x = 19.58 um. The chip feeds both ends of every strap, as for releases 1.0 to 1.5; sign-off's drop with that feed is 0.598 mV (0.050%) on VDD and
0.539 mV on VSS, within the block's share of 6 mV.

Clock pin
---------

The tree builder put no buffer at the clock's root. The ``clk`` pin drives the two
first-level buffers of the tree, both ``sg13g2_buf_16``, over 1,398 um of clock wire with
the root rule's double width and spacing: one at (492, 730) um for the west and north,
one at (1,087, 412) um for the south and east. The pin sits in the gap between the
single-port SRAMs, which clock no register, so the nearest registers are some 200 um
below it. Release 1.4's pin drove one ``sg13g2_buf_8`` over 690 um. The pin's load in
the timing views is 216 fF at the slow corner, 199 fF at the typical one and 183 fF
at the fast one, against 86, 79 and 71 fF for release 1.4 and 181, 167 and 153 fF for
the 7.7 ns grade. Drive ``clk`` with at least ``sg13g2_buf_8``, the driver of
the constraints.

Timing views
------------

Time the compact block with its own timing views, since every port arc moves. Against
release 1.4's views, both on sign-off's parasitics and each table read at 0.1 ns of
transition and 20 fF of load, all 293 arcs of the slow view change, by at most 0.75 ns:
the clock-to-output of ``scan_out[7]`` rises from 2.65 to 3.41 ns, that of ``evt_ready``
falls from 3.30 to 2.60 ns, and the hold time of ``bist_en`` rises from 0.34 to 0.86 ns.
At the fast corner they move by at most 0.28 ns. The abstract's obstructions are new with
the outline, and the antenna figures of 153 of the 187 signal pins differ. Sign-off of K4
gives the block these slacks beyond the port budgets of release 1.4:

.. list-table:: Port slack of the compact outline (K4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Setup slack in ``func``
     - Setup slack in ``shift``
     - Hold slack
   * - ``evt_valid``, ``evt_data`` (in)
     - 1.75 ns
     - 26.65 ns
     - 0.152 ns
   * - ``evt_ready`` (out)
     - 3.80 ns
     - 28.70 ns
     - 0.259 ns
   * - ``res_ready`` (in)
     - 1.46 ns
     - 26.76 ns
     - 0.202 ns
   * - ``res_valid``, ``res_data``, ``res_last`` (out)
     - 2.76 ns
     - 28.06 ns
     - 0.218 ns
   * - ``rst_n`` (in)
     - 2.94 ns
     - 28.69 ns
     - 0.149 ns
   * - ``scan_en`` (in)
     - held at 0
     - 26.06 ns
     - 0.184 ns
   * - ``scan_in`` (in)
     - 3.41 ns
     - 28.31 ns
     - 0.152 ns
   * - ``scan_out`` (out)
     - 2.96 ns
     - 27.86 ns
     - 0.216 ns
   * - ``bist_*`` inputs
     - 3.60 ns
     - 28.50 ns
     - 0.142 ns
   * - ``bist_dout`` (out)
     - 3.98 ns
     - 28.88 ns
     - 0.178 ns

The table comes from sign-off's timing tables of K4 by ``scripts/worst_paths.py
--ports``. The tree has 1,135 buffers and inverters and the same 72 clock gates. The mean
register clock arrival is 1.705 ns at the slow corner (1.414 ns in M5), and the register
clock slew at the typical corner is at most 71 ps.

Power and cells
---------------

The workload draws 26.655 mW at the typical corner, against 25.167 mW for release 1.4,
because the clock tree draws 6.47 mW against 5.12 mW. The block has 39,694 placed cells,
of which 711 are spare cells, ties and clock buffers (486 spares that a change can use),
listed in ``build/handoff_compact/crete_sll_spares.tsv``. A change in metal on the
compact outline uses that list and its own layout.


Deep event buffer derivative
============================

Release 1.7 delivers release 1.4's function with a weak-event buffer of 1,024 events
instead of 512, for a scanner with denser zones, in release 1.4's outline, pins and
supply straps (specification, section Deep event buffer). It is a layout of its own
(layout D4, Crete-SLL run record Release 1.7), and the chip takes it in release 1.4's
place without a change to its routing. ``make handoff`` writes its views into
``build/handoff_deep_buffer/``, beside release 1.4's in ``build/handoff/``, with the same
files and checks, and compares the two.

These stay as in release 1.4:

* the abstract's size (2,069.76 x 1,379.70 um), the ports, their names, directions,
  layer (Metal4), shapes and positions, and the pin order file. The abstract equals
  release 1.4's but for the antenna figures of 41 of the 187 signal pins.
* the supply pins: 41 TopMetal1 straps of each net at release 1.4's positions, fed at
  both ends as before. Sign-off's static drop with that feed is 1.03 mV (0.086%) on the
  worst rail, within the block's share of 6 mV.
* the layers: signals on Metal1 to Metal5, TopMetal2 empty.
* the interface outside the event buffer's rows, the reset of 4 edges, mode ``shift`` at
  50 ns, the period of 8.5 ns, every port budget and the workload's 24.64 cycles per
  event. The scan chains are 8 of 702 and 703 flops, 5,620 in all (release 1.4: 5,610).

What changes for the chip
-------------------------

* Result words. A zone of up to 512 weak events and fewer than 32,768 strong events
  returns release 1.4's words. For larger zones read the stored count from summary bits
  29:20 and bit 45, the members from chain word A bits 43:34 and bit 15 and amp_sum from
  bits 33:17 and bit 14 (interface specification, section Deep event buffer derivative).
  Software that reads release 1.4's fields alone reads a zone of 1,024 stored events as 0
  stored with a strong count 32,768 too high, and the strong count of a zone of 32,768
  or more strong events saturates at 32,767.
* BIST program. Words 0 to 511 of the event buffer are reached with ``bist_sel`` 4, as
  before, and words 512 to 1,023 with ``bist_sel`` 6 at addresses 0 to 511. A memory
  test of the whole buffer runs the release 1.4 steps once with each select. Select 7
  still reads 0.
* Linking time. A zone of 1,024 weak events takes about 33,000 cycles to link, twice a
  zone of 512, and a weak event of the next zone waits that long at most.
* The ``clk`` pin drives a ``sg13g2_buf_16`` 15 um inside the north edge under the pin,
  which drives the tree's first level over the root wire. The pin's load in the timing
  views is 19.5 fF at the slow corner, 20.5 fF at the typical one and 21.8 fF at the fast
  one, against release 1.4's 86.3, 78.6 and 71.1 fF.
* Timing views. Against release 1.4's views, both on sign-off's parasitics and each table
  read at 0.1 ns of transition and 20 fF of load, all 293 arcs of the slow view change,
  by at most 0.72 ns: the clock-to-output of ``scan_out[7]`` rises from 2.65 to 3.37 ns,
  the setup time of ``evt_valid`` from 1.70 to 2.34 ns, and the setup time of
  ``bist_slice[2]`` from -0.53 to 0.14 ns. At the fast corner they move by at most
  0.25 ns. Time the derivative with its own views.
* Power. The workload draws 25.769 mW at the typical corner against 25.167 mW for
  release 1.4: the 1024-word macro and a clock tree of 5.36 mW against 5.12 mW.

Sign-off of D4 gives the block these slacks beyond the port budgets of release 1.4:

.. list-table:: Port slack of the deep event buffer derivative (D4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Setup slack in ``func``
     - Setup slack in ``shift``
     - Hold slack
   * - ``evt_valid``, ``evt_data`` (in)
     - 2.91 ns
     - 26.14 ns
     - 0.142 ns
   * - ``evt_ready`` (out)
     - 2.60 ns
     - 27.50 ns
     - 0.324 ns
   * - ``res_ready`` (in)
     - 1.35 ns
     - 26.65 ns
     - 0.215 ns
   * - ``res_valid``, ``res_data``, ``res_last`` (out)
     - 2.55 ns
     - 27.85 ns
     - 0.192 ns
   * - ``rst_n`` (in)
     - 2.81 ns
     - 28.56 ns
     - 0.231 ns
   * - ``scan_en`` (in)
     - held at 0
     - 25.94 ns
     - 0.192 ns
   * - ``scan_in`` (in)
     - 3.52 ns
     - 28.42 ns
     - 0.127 ns
   * - ``scan_out`` (out)
     - 2.78 ns
     - 27.68 ns
     - 0.211 ns
   * - ``bist_*`` inputs
     - 3.32 ns
     - 28.22 ns
     - 0.135 ns
   * - ``bist_dout`` (out)
     - 3.70 ns
     - 28.60 ns
     - 0.206 ns

The table comes from sign-off's timing tables of D4 by ``scripts/worst_paths.py
--ports``. The block has 39,736 placed cells, of which 835 are spare cells, ties and
clock buffers (574 spares that a change can use), listed in
``build/handoff_deep_buffer/crete_sll_spares.tsv``.


Four-lane derivative
====================

Release 1.8 delivers release 1.4's function with four vote lanes instead of two, for a
faster scanner, in release 1.4's outline, pins, SRAM places and supply straps
(specification, section Four-lane derivative). It is a layout of its own (layout L2,
Crete-SLL run record Release 1.8), and the chip takes it in release 1.4's place without
a change to its routing. ``make handoff`` writes its views into
``build/handoff_four_lanes/``, beside release 1.4's in ``build/handoff/``, with the same
files and checks, and compares the two.

These stay as in release 1.4:

* the abstract's size (2,069.76 x 1,379.70 um), the ports, their names, directions,
  layer (Metal4), shapes and positions, and the pin order file.
* the supply pins: 41 TopMetal1 straps of each net at release 1.4's positions, with the
  same vias under them and nothing on TopMetal2, fed at both ends as before. Sign-off's
  static drop with that feed is 0.722 mV (0.060%) on the worst rail, within the block's
  share of 6 mV.
* the layers: signals on Metal1 to Metal5, TopMetal2 empty.
* the interface, every result word, the reset of 4 edges, mode ``shift`` at 50 ns, the
  period of 8.5 ns and every port budget. The scan chains are 8 of 747 and 748 flops,
  5,978 in all (release 1.4: 5,610), so a chain takes 748 shift cycles.

What changes for the chip
-------------------------

* Event rate. The block takes the scratch-dense workload at 15.25 cycles per event
  against 24.64, and random strong events at 30.58 against 40.08. The rate rests on the
  share of weak events in a zone: one link engine links 32 cycles for each weak event
  beside the next zone's voting, and with the workload's events given more weak ones it
  measured 17.70 cycles per event at 45% weak events and 20.81 at 55%. Above about half
  weak events per zone, expect the block to stall ``evt_ready`` for the linker.
* Power and supply current. The workload draws 30.481 mW at the typical corner against
  25.167 mW for release 1.4, about 25.4 mA at 1.20 V against 21.0 mA: the banks' SRAMs
  and controllers and the lanes work 1.6 times as often. The clock tree draws 5.30 mW
  against 5.09 mW.
* The ``clk`` pin drives a ``sg13g2_buf_16`` under the pin, as in release 1.7, which
  drives the tree's first level over the root wire. The pin's load in the timing views is
  19.7 fF at the slow corner, 20.6 fF at the typical one and 21.9 fF at the fast one,
  against release 1.4's 86.3, 78.6 and 71.1 fF.
* Timing views. Against release 1.4's views, both on sign-off's parasitics and each table
  read at 0.1 ns of transition and 20 fF of load, all 293 arcs of the slow view change,
  by at most 0.68 ns: the clock-to-output of ``bist_dout[4]`` rises from 2.17 to 2.85 ns,
  that of ``res_last`` from 2.73 to 3.29 ns, the setup time of ``scan_en`` falls from 2.46
  to 1.79 ns, and the setup time of ``bist_en`` from -0.01 to -0.64 ns while its hold
  time rises from 0.34 to 0.93 ns. At the fast corner they move by at most 0.27 ns. Time
  the derivative with its own views.
* The abstract equals release 1.4's but for the antenna figures of 34 of the 187 signal
  pins.

Sign-off of L2 gives the block these slacks beyond the port budgets of release 1.4:

.. list-table:: Port slack of the four-lane derivative (L2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Setup slack in ``func``
     - Setup slack in ``shift``
     - Hold slack
   * - ``evt_valid``, ``evt_data`` (in)
     - 2.33 ns
     - 26.76 ns
     - 0.138 ns
   * - ``evt_ready`` (out)
     - 2.83 ns
     - 27.73 ns
     - 0.285 ns
   * - ``res_ready`` (in)
     - 1.73 ns
     - 27.03 ns
     - 0.199 ns
   * - ``res_valid``, ``res_data``, ``res_last`` (out)
     - 2.40 ns
     - 27.70 ns
     - 0.213 ns
   * - ``rst_n`` (in)
     - 3.05 ns
     - 28.80 ns
     - 0.140 ns
   * - ``scan_en`` (in)
     - held at 0
     - 26.43 ns
     - 0.161 ns
   * - ``scan_in`` (in)
     - 3.33 ns
     - 28.23 ns
     - 0.115 ns
   * - ``scan_out`` (out)
     - 3.26 ns
     - 28.16 ns
     - 0.201 ns
   * - ``bist_*`` inputs
     - 3.69 ns
     - 28.59 ns
     - 0.105 ns
   * - ``bist_dout`` (out)
     - 3.43 ns
     - 28.33 ns
     - 0.203 ns

The table comes from sign-off's timing tables of L2 by ``scripts/worst_paths.py
--ports``. The block has 43,600 placed cells, of which 873 are spare cells, ties and
clock buffers, listed in ``build/handoff_four_lanes/crete_sll_spares.tsv``.

Not included
============

* Density fill on TopMetal2. The block's GDS carries its own fill on Activ and on Metal1
  to TopMetal1 (F8), so the chip's fill must cover the block's area on TopMetal2 only.
* A seal ring, which the chip adds.
* Timing views of mode ``shift``. The shift constraints are delivered for flat timing.
