Timing with the metal fill
==========================

The GDS carries Activ and metal fill on the kit's filler datatype (22), which
flow/fill_gds.py adds after the final DEF is streamed. Sign-off extracts its parasitics
from the DEF, which holds no fill, so its timing does not see the fill. The target
``fill-timing`` bounds the fill's effect on any final layout. Run FT1 applied it to
layout F7 of release 1.0 (commit 590d720), and run FT2 to layout F8 of release 1.1, where
``make signoff`` runs it and fails on any check that misses with the fill.

Method
------

scripts/fill_timing.py lists every rectangle on datatype 22 of the filled GDS.
scripts/fill_timing.tcl then reads the final DEF in openroad with the kit's LEF, adds each
Metal1 to TopMetal1 rectangle to the database as a shape of VSS, and extracts with
extract_parasitics with the same settings as sign-off's parasitics: the kit's nominal rules
(IHP_rcx_patterns.rules) with their default settings, sign-off's cut resistances, and one
copy of the SPEF per corner with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast corner. The same steps without the fill give the reference. Each of the
two extractions is timed in one openroad process per mode and corner, with the libraries
that sign-off times with, constraints/crete_sll.sdc with the clock tree built, propagated
clocks, on-chip variation with the SDC's 5% derates, and recovery, removal and gating
checks.

Grounded fill is a bound because grounding a floating conductor never lowers the
capacitance of a nearby net, and the timer counts coupling to other nets as capacitance to
ground. The extractor did see the shapes. Its wire count rose from 374,883 to 1,011,338,
which is exactly the 636,455 rectangles added, and its count of coupling capacitors
between nets fell from 393,976 to 366,584, because fill between two wires takes their
coupling to ground.

The reference reproduces sign-off. Its SPEF files equal those of the F7 sign-off run
except for the header's date, and its slacks equal the figures of that run's report
(setup +0.561105 ns in func at the slow corner, hold +0.068426 ns in shift at the fast
corner, and the mean clock arrival of 1.2163 ns).

Results
-------

.. list-table:: Fill shapes of layout F7
   :header-rows: 1

   * - Layer
     - Shapes
     - Fill area (um2)
     - Share of the die
     - Extracted
   * - Activ
     - 26,317
     - 149,044
     - 5.22%
     - no
   * - Metal1
     - 116,426
     - 282,721
     - 9.90%
     - yes
   * - Metal2
     - 113,711
     - 572,845
     - 20.06%
     - yes
   * - Metal3
     - 88,153
     - 509,764
     - 17.85%
     - yes
   * - Metal4
     - 143,183
     - 848,031
     - 29.70%
     - yes
   * - Metal5
     - 162,615
     - 1,101,006
     - 38.56%
     - yes
   * - TopMetal1
     - 12,367
     - 445,212
     - 15.59%
     - yes

The grounded fill raises the total net capacitance by 10.3% at each corner, from 415.39
to 458.15 pF at the slow corner and from 326.37 to 359.98 pF at the fast corner. The
median net gains 5.7%, and no net gains more than 77%.

.. list-table:: Slack of layout F7 without and with the grounded fill, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup WNS with fill
     - Setup TNS, both
     - Hold WNS
     - Hold WNS with fill
     - Hold TNS, both
   * - func
     - slow
     - +0.561
     - +0.289 (-0.272)
     - 0
     - +0.241
     - +0.248 (+0.007)
     - 0
   * - func
     - fast
     - +3.289
     - +3.261 (-0.029)
     - 0
     - +0.068
     - +0.091 (+0.022)
     - 0
   * - shift
     - slow
     - +25.786
     - +25.596 (-0.190)
     - 0
     - +0.241
     - +0.248 (+0.007)
     - 0
   * - shift
     - fast
     - +28.211
     - +28.150 (-0.061)
     - 0
     - +0.068
     - +0.091 (+0.022)
     - 0

Every endpoint still meets setup and hold in both modes and at both corners with the
grounded fill, and no slew or capacitance limit is violated in any run. The worst setup
path with fill is the SRAM test bus readback, from ``bist_bus.sel_q[1]`` to
``bist_bus.dout_q[5]``, which has +0.944 ns without fill. Small cells there drive long nets
with slews up to 1.1 ns. The fill adds up to 23% to those nets, and six of the path's
stages slow by 50 to 125 ps each. Two of its stages at the slow corner in func (load in pF,
slew, delay and arrival in ns), without and then with fill:

::

    0.1509    0.9459    0.7218    3.1842 ^ _2424_/Y (sg13g2_inv_1)
    0.1475    0.7266    0.7834    6.9137 v bist_bus._276_/Y (sg13g2_nand2b_2)
                                  7.9974   data arrival time
                                  8.9409   data required time
                                  0.9435   slack (MET)

    0.1786    1.1177    0.8466    3.4962 ^ _2424_/Y (sg13g2_inv_1)
    0.1745    0.8549    0.8826    7.5105 v bist_bus._276_/Y (sg13g2_nand2b_2)
                                  8.7290   data arrival time
                                  9.0180   data required time
                                  0.2890   slack (MET)

The largest loss at one endpoint is 0.776 ns, at ``bist_bus.dout_q[2]``, from +1.576 to
+0.801 ns. The sign-off worst path, the event buffer's read data into
``linker.u_event_buffer.u_sram.read_data[63]``, goes from +0.561 to +0.522 ns.

Hold gets better on the whole, because the fill slows the data paths more than it skews
the clock. The mean clock arrival rises by 91 ps at the slow corner and by 32 ps at the
fast corner. In func at the fast corner 855 of the 12,157 endpoints lose hold slack, by
15.6 ps at most (the scan input of ``linker.u_event_buffer.port_data[58]``), and the
lowest of them ends at +0.113 ns.

Release 1.1
-----------

The first layout of the gated RTL met setup at sign-off by +0.430 ns, and missed it by
0.153 ns with the fill, again on the BIST read-back (``bist_bus.slice_q[2]`` to
``bist_bus.dout_q[2]``, a loss of 0.58 ns). The ECO had timed on the flow's own
extraction without the fill and found nothing to repair. The flow now streams and fills the routed layout before the ECO and extracts it
with the fill by the same script, and the ECO repairs setup on that extraction with a
margin of 0.05 ns, because the fill is drawn again around the cells that it changes. On
F8 it resized one cell on the read-back, and run FT2 on the final layout gave:

.. list-table:: Slack of layout F8 without and with the grounded fill, ns (run FT2)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup WNS with fill
     - Hold WNS
     - Hold WNS with fill
   * - func
     - slow
     - +0.706
     - +0.402 (-0.304)
     - +0.236
     - +0.286 (+0.050)
   * - func
     - fast
     - +3.308
     - +3.285 (-0.023)
     - +0.050
     - +0.095 (+0.045)
   * - shift
     - slow
     - +25.951
     - +25.604 (-0.347)
     - +0.236
     - +0.286 (+0.050)
   * - shift
     - fast
     - +28.331
     - +28.215 (-0.115)
     - +0.050
     - +0.095 (+0.045)

TNS is 0 in every run, and no slew or capacitance limit is violated. The fill raised the
net capacitance by 10.3% (396.90 to 437.86 pF at the slow corner). The worst setup path
with the fill is the BIST read-back at +0.402 ns, and the largest loss at one endpoint is
0.658 ns, at the event buffer's ``A_BIST_DIN[0]``. In func at the fast corner the largest
hold loss at one endpoint is 21.7 ps, and the lowest hold slack with fill of an endpoint
that loses is +0.095 ns. Without the fill the figures equal those of the F8 sign-off
(setup +0.706 ns, hold +0.050 ns), so release 1.1 keeps at least the fill's effect in
slack at every corner and mode.

What the bound includes and leaves out
--------------------------------------

The bound includes the metal fill of Metal1 to Metal5 and TopMetal1 exactly as drawn in
the GDS, tied to VSS, with its capacitance to the signal wires beside, above and below
it as the extraction rules model it, at the slow and fast corners in both modes.

It leaves out the following:

* The Activ fill, because the extraction rules have no layer below Metal1 and take the
  substrate as the ground under it.
* Coupling between two signal nets through a floating fill shape, which adds crosstalk
  that grounded fill does not have. Sign-off does not analyse crosstalk either.
* A hold bound in the strict sense. Hold slack is not monotonic in capacitance, since a
  slower capture clock costs hold. The grounded run loads every net fully, so its hold
  figures bound floating fill where the fill's share of the grounded capacitance is
  similar on the launch and capture sides of a path. If every endpoint lost as much as
  the worst one, hold at the fast corner would still be +0.053 ns on F7 (0.068 less
  0.016) and +0.028 ns on F8 (0.050 less 0.022).
* The accuracy of the extraction rules for isolated fill squares of 1 to 6 um. The rules
  are fitted to wire patterns and do not solve the field.
* The typical corner, the fill inside the SRAMs and cells, and any TopMetal2 fill that
  the chip adds over the block.

Repeating the run
-----------------

On a built final layout, run::

    make -j 4 fill-timing

It reads ``build/flow/final/crete_sll.def`` and ``crete_sll.gds`` and writes
``build/flow/fill_timing/fill_timing.rpt`` with the tables above, next to the SPEF files,
the logs, each process's endpoint slacks and its worst paths. With four processes at a
time the target took 100 to 110 s in four runs, with at most 2.4 GB in use at once. One
process at a time (``make fill-timing``) took 299 s and at most 1.0 GB. The extraction
with fill takes about 45 s and each timing process about 27 s.

Release 1.2 (E3)
----------------

``make signoff`` runs the same timing on the ECO's layout (``make eco-fill-timing``,
folder ``build/eco/fill_timing``). With the 17 new cells and their fill the figures stay
within 0.5 ps of FT2's:

::

      mode  corner           check        WNS      with   change
      func  slow_1p08V_125C  setup     0.7053    0.4021  -0.3031
      func  slow_1p08V_125C  hold      0.2359    0.2855  +0.0496
      func  fast_1p32V_m40C  setup     3.3080    3.2844  -0.0236
      func  fast_1p32V_m40C  hold      0.0497    0.0947  +0.0449
      shift slow_1p08V_125C  setup    25.9502   25.6037  -0.3464
      shift fast_1p32V_m40C  hold      0.0497    0.0947  +0.0449
