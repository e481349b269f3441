Power of the workload
=====================

Sign-off computes the power of the final netlist with its extracted parasitics at the
typical corner (typ_1p20V_25C), on the activity of the testbench's workload run
(test=workload) at 8.5 ns, and writes the power of every instance to
``power/instances.tsv``. ``make power-breakdown RUN=name`` groups that table with
scripts/power_breakdown.py by kind and by unit. Units follow the instance names, as in
scripts/cell_count.py, and the clock tree and repair cells, which carry no unit name, are
counted by kind only. Glitch power is not counted, because the activity comes from a run
without cell delays.

Release 1.0
-----------

Run F7 (release 1.0, commit 590d720) drew 39.883 mW.

.. list-table:: Power by kind, run F7
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
     - Share
   * - flops
     - 5,604
     - 23.362
     - 58.6%
   * - clock tree
     - 1,012
     - 8.471
     - 21.2%
   * - clock gates
     - 6
     - 0.029
     - 0.1%
   * - SRAMs
     - 6
     - 4.694
     - 11.8%
   * - logic
     - 26,913
     - 2.516
     - 6.3%
   * - repair cells
     - 7,735
     - 0.811
     - 2.0%

A flop that holds still draws about 3.8 uW, because its clock pin switches in every cycle.
The flops of the ungated units draw 4.2 to 4.7 uW each on average, so they hold in nearly
every cycle. The gated vote lanes and bank controllers draw 3.4 to 3.8 uW a flop, because
their gates are open in most cycles of the workload.

.. list-table:: Flop power by unit, run F7
   :header-rows: 1

   * - Unit
     - Flops
     - Flop power (mW)
     - Per flop (uW)
     - Gates
   * - peak extractor
     - 1,438
     - 6.321
     - 4.40
     - 0
   * - linker
     - 765
     - 3.325
     - 4.35
     - 0
   * - egress
     - 364
     - 1.725
     - 4.74
     - 0
   * - ingress
     - 279
     - 1.232
     - 4.42
     - 0
   * - event buffer
     - 246
     - 1.161
     - 4.72
     - 0
   * - CORDIC
     - 257
     - 1.100
     - 4.28
     - 0
   * - link engine
     - 155
     - 0.651
     - 4.20
     - 0
   * - bank controllers (4)
     - 1,568
     - 5.331
     - 3.40
     - 4
   * - vote lanes (2)
     - 228
     - 0.856
     - 3.76
     - 2
   * - crossbar, theta table, vote sequencer
     - 252
     - 1.395
     - 5.54
     - 0
   * - BIST bus and reset pipeline
     - 52
     - 0.263
     - 5.06
     - 0

The extractor, linker, egress, ingress, CORDIC, link engine and the event buffer's write
data hold 3,500 flops that draw 15.5 mW, and the clock tree that drives them a share of its
8.5 mW. These are the groups that release 1.1 gates (specification, section Clocking).
The crossbar, theta table and vote sequencer follow the votes, and the SRAMs' power is
their clock and access power, so neither is gated.

Clock gates
-----------

The gates of the specification's section Clocking were tried in three layouts, each
built by the whole flow from its RTL and judged by sign-off's power, slack, clock and
electrical checks.

* G1: the first gated RTL, with the CORDIC's gain stage gated while busy and three gates
  on the linker's replay stages.
* G2: the review's fixes G-2 and G-7, a gain-stage enable that is open only in the
  hand-over and the multiply steps, and one gate on the replay stages.
* G3: as G2, with every clock gate moved to the centre of the clock pins that it drives
  before the tree is built.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - F7 (release 1.0)
     - G1
     - G2
     - G3
   * - flops
     - 23.362
     - 12.105
     - 11.769
     - 11.766
   * - clock tree
     - 8.471
     - 5.575
     - 5.394
     - 4.978
   * - clock gates
     - 0.029
     - 0.169
     - 0.163
     - 0.165
   * - SRAMs
     - 4.694
     - 4.693
     - 4.693
     - 4.693
   * - logic
     - 2.516
     - 2.452
     - 2.474
     - 2.444
   * - repair cells
     - 0.811
     - 0.861
     - 0.827
     - 0.837
   * - total
     - 39.883
     - 25.856
     - 25.320
     - 24.884

The flops of the gated units now draw 0.7 to 1.4 uW each (extractor 0.80, linker 0.94,
link engine 0.69, ingress 0.67, egress 1.37, CORDIC 1.34 in G3), against 4.2 to 4.7 uW
before. The gain-stage fix halved the CORDIC's flop power (0.70 to 0.34 mW), and moving
the gates to their registers took 0.42 mW off the clock tree, whose gated subtrees now
start among their registers. The bank controllers and vote lanes, gated since release
1.0, are unchanged at 3.4 to 3.7 uW a flop, because their gates are open in most cycles
of the workload. The SRAMs draw the same 4.69 mW, since their clocks are not gated.

Release 1.1
-----------

Layout F8 is G3's RTL and flow with the placement's tie nets kept out of timing-driven
placement (runs/repair_cells.rst) and the ECO on the extraction with the fill
(runs/fill_timing.rst). Its sign-off (``make signoff``) gave 24.697 mW against the goal
of at most 32.0 mW, on the same workload run, window (4,500.8 to 359,086.8 ns) and
typical corner as release 1.0, with the workload still at 24.64 cycles per event.

.. list-table:: Power by kind, release 1.0 (F7) and release 1.1 (F8)
   :header-rows: 1

   * - Kind
     - F7 cells
     - F7 (mW)
     - F8 cells
     - F8 (mW)
     - Change (mW)
   * - flops
     - 5,604
     - 23.362
     - 5,604
     - 11.725
     - -11.637
   * - clock tree
     - 1,012
     - 8.471
     - 1,064
     - 4.742
     - -3.729
   * - clock gates
     - 6
     - 0.029
     - 72
     - 0.165
     - +0.136
   * - SRAMs
     - 6
     - 4.694
     - 6
     - 4.693
     - -0.001
   * - logic
     - 26,913
     - 2.516
     - 24,276
     - 2.424
     - -0.092
   * - repair cells
     - 7,735
     - 0.811
     - 7,599
     - 0.947
     - +0.136
   * - total
     - 41,276
     - 39.883
     - 38,621
     - 24.697
     - -15.186

.. list-table:: Flop power by unit, run F8
   :header-rows: 1

   * - Unit
     - Flops
     - Flop power (mW)
     - Per flop (uW)
     - Gates
   * - peak extractor
     - 1,438
     - 1.151
     - 0.80
     - 53
   * - linker
     - 765
     - 0.708
     - 0.93
     - 3
   * - egress
     - 364
     - 0.498
     - 1.37
     - 2
   * - ingress
     - 279
     - 0.192
     - 0.69
     - 2
   * - event buffer
     - 246
     - 0.903
     - 3.67
     - 1
   * - CORDIC
     - 257
     - 0.345
     - 1.34
     - 2
   * - link engine
     - 155
     - 0.104
     - 0.67
     - 3
   * - bank controllers (4)
     - 1,568
     - 5.333
     - 3.40
     - 4
   * - vote lanes (2)
     - 228
     - 0.846
     - 3.71
     - 2
   * - crossbar, theta table, vote sequencer
     - 252
     - 1.380
     - 5.48
     - 0
   * - BIST bus and reset pipeline
     - 52
     - 0.265
     - 5.10
     - 0

The power now goes to the bank controllers (5.3 mW of flops and 3.6 mW of SRAMs), whose
gates are open in most cycles, and to the other SRAMs. The repair cells draw 0.14 mW more
than in F7. Their setup and slew repair buffers fell from 6,624 to 5,656 but draw 0.868
against 0.740 mW, since the buffers taken out sat on the constant tie net of the reset
pins and drew nothing, while the gated layout's repair sits on switching nets. The 852
tie cells draw no power, and the 898 hold cells 0.059 mW. The figures
of G1 to G3 and F8 come from sign-off's activity without cell delays, so glitch power is
not counted in any of them.

Release 1.2 (E3)
----------------

The ECO of release 1.2 adds 2 registers on the free-running clock, 13 gates and 2 ties to
F8 (runs/release_1_2.rst). Sign-off's power of the same workload window, grouped by
scripts/power_breakdown.py (``make power-breakdown RUN=E3
SIGNOFF_FULL_OUT=build/signoff/crete_sll_summary_eco``):

::

    power of run E3: 24.715 mW over 38636 instances

    kind               cells       mW  share  uW/cell
    flops               5606   11.734  47.5%     2.09
    clock tree          1064    4.752  19.2%     4.47
    clock gates           72    0.165   0.7%     2.30
    SRAMs                  6    4.693  19.0%   782.16
    logic              24287    2.424   9.8%     0.10
    repair cells        7601    0.947   3.8%     0.12

The total rises by 0.018 mW from F8's 24.697 mW: 0.009 mW in the two new flops, whose
clocks are not gated, and 0.010 mW in the clock tree leaves that drive them. The flag
logic itself switches only on ignored words, which the workload does not send.
