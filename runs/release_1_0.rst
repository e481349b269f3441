Release 1.0
===========

Release 1.0 of Crete-SLL is commit 590d720 (590d7204c308729957ae746d5c162e4009eefc58), layout F7. It was built and signed off
from a clean checkout of that commit, with an empty home folder and an empty build
folder, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``.ci/run``
     - passed, 6 of 6 steps (model tests, sign-off lock, design, bench, coverage and mutants, flow through placement, equivalence, early check, floorplan check), 4 min 14 s
   * - ``make signoff``
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable), record compared with runs/signoff.csv; the floorplan, scan shift and four-state checks passed; 17 min 35 s from an empty build folder
   * - ``make handoff``
     - all 12 files built, every view check PASS (below), 18 s
   * - ``signoff run signoff/crete_sll.toml --release`` (own output folder)
     - SIGNOFF PASS, 31 checks passed; the kit's extra rules left out, as at every release over 10,000 cells, and density not checked (both run in D2, runs/full_decks.rst)

The check lines of the ``--release`` run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 21 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  crossings    4 of 4 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  parasitics   3 of 3 items passed, 89 s
    PASS  electrical   19 of 19 items passed, 90 s
    PASS  corners      12 of 12 items passed, 91 s
    PASS  slack        30 of 30 items passed, 92 s
    PASS  macros       15 of 15 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  constrained  19 of 19 items passed, 152 s
    PASS  clocks       10 of 10 items passed, 152 s
    PASS  sdc          20 of 20 items passed, 152 s
    PASS  power        3 of 3 items passed, 259 s
    PASS  gatesim      24 of 24 items passed, 261 s
    PASS  routing      6 of 6 items passed, 383 s
    PASS  ir           2 of 2 items passed, 389 s
    PASS  rtl          7 of 7 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  lvs          12 of 12 items passed, 561 s
    PASS  drc          3 of 3 items passed, 613 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 12 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crete_sll: 31 passed; not applicable: frozen, rebuilt, levels

signoff/pending is empty, so nothing was open at the release. The layout is the same as
that of the F7 run in the development tree (runs/README.rst): the rebuild gave the same
figures, which the sign-off's record check compared with runs/signoff.csv.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Release 1.0
   * - 8.5 ns at the slow corner, 0.25 ns setup uncertainty
     - setup slack +0.561 ns (slow), +2.655 ns (typical), +3.289 ns (fast)
   * - hold with 0.05 ns uncertainty at every corner
     - hold slack +0.068 ns (fast), +0.144 ns (typical), +0.241 ns (slow)
   * - scan shift at 20 MHz
     - setup +25.79 ns, hold +0.068 ns
   * - port budgets: evt 3.4 ns, res 3.8 ns, rst_n 4.25 ns
     - met; port skew 70 ps
   * - 3:2 outline at 53% starting utilization
     - die 2,069.76 x 1,379.70 um, 2.856 mm2 (the locked goal), 55.0% routed
   * - static IR drop within 3% per rail (block share 0.5%)
     - 0.078% (0.93 mV) with the chip's feed at both ends of each TopMetal1 strap
   * - at most 36 cycles per event on the scratch-dense workload
     - 24.64
   * - size, about 41,000 placed cells in the corrected plan
     - 41,270 placed cells, 34,986 synthesized, 5,604 flops
   * - DRC and LVS clean without waiver
     - main deck 0 markers, LVS clean, 0 antenna faults, 0 router markers
   * - power on the workload (no target)
     - 39.9 mW at the typical corner, of which clock 8.5 mW
   * - verification
     - 12 testbench runs pass on RTL and on both netlists; coverage 99.6% of lines and
       99.2% of branches; mutants 27 of 30 and 18 of 20 caught; 2 planted faults caught

Worst paths
-----------

From sign-off's timing tables of the release run, mode func, by scripts/worst_paths.py.
A group's ends are the timed endpoints whose path falls into it.

.. list-table:: Setup at the slow corner
   :header-rows: 1

   * - Group
     - Ends
     - Slack (ns)
     - Worst path
   * - SRAM read data
     - 256
     - 0.561
     - event buffer ``A_DOUT[63]`` to ``linker.u_event_buffer.u_sram.read_data[63]``
   * - accumulate loop
     - 534
     - 1.851
     - ``g_bank[2].bank.merge_from_update`` to ``g_bank[2].bank.update_word[25]``
   * - peak extractor
     - 2,865
     - 0.580
     - ``peak_extractor.candidate_valid`` to ``peak_extractor.turn[1]``
   * - linker
     - 2,342
     - 0.749
     - ``linker.pass_base[1]`` to ``linker.g_engine[0].u_engine.candidate_sin[1]``
   * - port budgets
     - 300
     - 1.502
     - ``res_ready`` to ``result_queue.slot_data[46]``
   * - BIST
     - 438
     - 0.944
     - ``bist_bus.sel_q[1]`` to ``bist_bus.dout_q[5]``
   * - other logic
     - 5,339
     - 0.785
     - ``vote_unit.u_theta_table.pair_cos[1]`` to ``vote_unit.g_lane[0].u_lane.rho[29]``

.. list-table:: Hold at the fast corner
   :header-rows: 1

   * - Group
     - Ends
     - Slack (ns)
     - Worst path
   * - into the SRAMs
     - 862
     - 0.068
     - ``g_bank[1].bank.update_word[17]`` to bank 1 ``B_DIN[17]``
   * - at the ports
     - 165
     - 0.108
     - ``evt_data[24]`` to ``ingress.tail_q[24]``
   * - between registers
     - 11,047
     - 0.109
     - ``linker.x_d[14]`` to ``linker.x_p[14]``

The event buffer's read path and the extractor's turn logic bind setup, with more than
0.5 ns to spare. Hold binds at the SRAM data inputs, whose hold times at the fast corner
are the largest in the design.

Cells by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - kept from synthesis
     - 32,523
   * - setup and slew repair
     - 6,624
   * - clock tree
     - 1,012
   * - hold delay cells
     - 766
   * - port and scan-out buffers
     - 193
   * - ties
     - 152
   * - antenna diodes
     - 0
   * - placed cells
     - 41,270

Pictures
--------

doc/layout.png shows the cells of each unit and the six SRAMs by role, and
runs/F7_routed.png the routed layout, both drawn from the release layout by ``make
doc-picture RUN=F7``.

Hand-off files
--------------

``make handoff`` wrote these files into build/handoff from the release layout:

.. list-table::
   :header-rows: 1

   * - File
     - Built from
     - View check
   * - crete_sll.gds (72,403,800 bytes)
     - the final database, streamed with the kit's cell and SRAM layouts, with fill
     - sign-off's drc and lvs of the release run
   * - crete_sll.lef (79,417 bytes)
     - the final database (abstract)
     - PASS outline (BLOCK, 2069.76 x 1379.70 um), pins (189 with the DEF's names,
       directions and shapes), signal pin layer (187 on Metal4, 52 south, 135 north),
       supply pins VDD and VSS (41 straps each on TopMetal1), obstructions (Metal1 to
       Metal5)
   * - crete_sll.v (7,405,856 bytes)
     - the final database, fill cells left out
     - sign-off's equiv and gatesim of the release run
   * - crete_sll.sdc, crete_sll_shift.sdc
     - constraints/crete_sll.sdc resolved on the layout, modes func and shift
     - PASS, clock period 8.5 ns and 50.0 ns, no warning, check_setup clean
   * - crete_sll_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib
     - the final database with sign-off's parasitics of that corner, one corner per
       session, constraints without port drivers
     - PASS read, ports (187, none missing from the pin order), arcs (every connected
       port timed; evt_data[60] unconnected)
   * - crete_sll_slow_1p08V_125C.spef, _typ_1p20V_25C.spef, _fast_1p32V_m40C.spef
     - sign-off's extraction of the release layout (maximum, nominal and minimum RC)
     - read by the timing views above
   * - crete_sll_pin_order.txt
     - flow/pin_order.txt
     - the floorplan check and sign-off's pin checks

The timing views, timed without the port driving cells, gave setup +0.371 ns and hold
+0.223 ns at the slow corner, +2.572 ns and +0.129 ns at the typical one, and +3.206 ns
and +0.057 ns at the fast one. The hand-off files equal, byte for byte, those built from
the development tree's F7 layout.

What was not checked
--------------------

* The kit's extra and density rules are not part of the release run; they ran on the
  same layout as run D2 (runs/full_decks.rst), where only TopMetal2's global density,
  a layer left to the chip, fails.
* The insides of the SRAMs: sign-off treats the kit's SRAMs as black boxes, and the
  testbench uses models of them.
* The timing does not include the metal fill, which lies only in the GDS.
* Dynamic IR drop and the chip's own grid drop; the static drop assumes the feed that
  the integration notes require.
* Glitch power, and power at the 100 mW/mm2 design density of the specification.
* Five mutants survive the testbench; tb/README.rst gives their reasons. The clock-gate
  test-enable mutant (15) is caught by an assertion that the mutant analysis leaves out,
  and by the planted fault of the sign-off's faults check.
