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
