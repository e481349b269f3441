Release 1.1
===========

Release 1.1 of Crete-SLL is commit cc468f5 (cc468f5390ef2ff0358c1eebc47d975177cbea34), layout F8. It lowers the
workload's power from 39.9 to 24.7 mW with clock gates on the registers that hold, and
keeps every target of release 1.0. It was built and signed off from a clean checkout of
that commit, with an empty home folder and an empty build folder, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``.ci/run``
     - passed, 6 of 6 steps (model tests, sign-off lock, design, bench, coverage and mutants, flow through placement, equivalence, early check, floorplan check), 4 min 8 s
   * - ``make signoff``
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable), record compared with runs/signoff.csv, power goal of 32.0 mW compared; the floorplan, scan shift, four-state (4 reset edges) and fill timing checks passed; 20 min 45 s from an empty build folder
   * - ``make handoff``
     - all 12 files built, every view check PASS (below), 15 s
   * - ``signoff run signoff/crete_sll.toml --release`` (own output folder)
     - SIGNOFF PASS, 31 checks passed; the kit's extra rules left out, as at every release over 10,000 cells, and density not checked (both run in D3, runs/full_decks.rst); 10 min 41 s

The check lines of the ``--release`` run:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  crossings    4 of 4 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  corners      12 of 12 items passed, 92 s
    PASS  slack        30 of 30 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  exceptions   3 of 3 items passed, 165 s
    PASS  constrained  19 of 19 items passed, 165 s
    PASS  clocks       10 of 10 items passed, 165 s
    PASS  sdc          20 of 20 items passed, 165 s
    PASS  macros       15 of 15 items passed, 222 s
    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  power        3 of 3 items passed, 328 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  rtl          7 of 7 items passed, 412 s
    PASS  ir           2 of 2 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  lvs          12 of 12 items passed, 568 s
    PASS  drc          3 of 3 items passed, 606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 28 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crete_sll: 31 passed; not applicable: frozen, rebuilt, levels

signoff/pending is empty, so nothing was open at the release. As in release 1.0, the rtl
check notes that 65 of its 18,705 compare points (the CORDIC's rounding register) rest on
20,000 random cycles rather than a full proof, while equiv proves the netlists equal to
the RTL. The layout is the same as
that of the F8 run in the development tree (runs/README.rst), whose figures the sign-off's
record check compared with runs/signoff.csv.

Release 1.0 (commit 590d720, layout F7) stays buildable from its own commit: ``make
signoff`` of a clean checkout of 590d720 rebuilds it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Release 1.0 (F7)
     - Release 1.1 (F8)
   * - 8.5 ns at the slow corner, 0.25 ns setup uncertainty
     - setup +0.561 ns (slow), +2.655 ns (typical), +3.289 ns (fast)
     - setup +0.706 ns (slow), +2.707 ns (typical), +3.308 ns (fast)
   * - the same with the GDS fill in the extraction (runs/fill_timing.rst)
     - +0.289 ns (run FT1)
     - +0.402 ns (run FT2)
   * - hold with 0.05 ns uncertainty at every corner
     - +0.068 ns (fast), +0.144 ns (typical), +0.241 ns (slow)
     - +0.050 ns (fast), +0.154 ns (typical), +0.236 ns (slow); +0.095 ns at the fast
       corner with the fill
   * - scan shift at 20 MHz
     - setup +25.79 ns, hold +0.068 ns
     - setup +25.95 ns, hold +0.050 ns
   * - port budgets: evt 3.4 ns, res 3.8 ns, rst_n 4.25 ns
     - met; port skew 70 ps
     - met; port skew 54 ps
   * - 3:2 outline at 53% starting utilization
     - die 2,069.76 x 1,379.70 um, 55.0% routed
     - the same die, 54.2% routed
   * - static IR drop within 3% per rail (block share 0.5%)
     - 0.078% (0.93 mV)
     - 0.048% (0.58 mV)
   * - at most 36 cycles per event on the scratch-dense workload
     - 24.64
     - 24.64
   * - workload power at the typical corner, at most 32.0 mW (release 1.1)
     - 39.883 mW
     - 24.697 mW
   * - size
     - 41,270 placed cells, 34,986 synthesized
     - 38,615 placed cells, 32,510 synthesized
   * - DRC and LVS clean without waiver
     - main deck 0 markers, LVS clean, 0 antenna faults
     - the same
   * - verification
     - 12 testbench runs on RTL and both netlists; coverage 99.6% of lines and 99.2% of
       branches; mutants 27 of 30 and 18 of 20; 2 planted faults caught
     - 12 testbench runs on RTL and both netlists (the testbench unchanged); coverage
       99.6% of lines and 99.2% of branches; mutants 29 of 30 and 18 of 20 caught; 4 planted faults caught

Setup at the slow corner is 0.145 ns better than in release 1.0, and nothing was traded
for power: the flow's margins are those of release 1.0. Hold at the fast corner is
0.018 ns thinner, on the event buffer's ``A_ADDR[6]``. It is counted after the 0.05 ns hold
uncertainty, and with the fill in the extraction the fast-corner hold is +0.095 ns.

Power
-----

Sign-off's power of the workload run (test=workload, window 4,500.8 to 359,086.8 ns,
typical corner), grouped by scripts/power_breakdown.py (runs/power.rst):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - flops (5,604)
     - 23.362
     - 11.725
   * - clock tree
     - 8.471
     - 4.742
   * - clock gates
     - 0.029 (6)
     - 0.165 (72)
   * - SRAMs
     - 4.694
     - 4.693
   * - logic
     - 2.516
     - 2.424
   * - repair, hold, port buffers and ties
     - 0.811
     - 0.947
   * - total
     - 39.883
     - 24.697

Clock gates
-----------

66 gates were added to the 6 of release 1.0, each with its gated-clock assertion
(specification, section Clocking): 32 on the extractor's entries, 16 on its queue slots,
4 on its registered updates and 1 on its candidate; 3 in the linker (zone copy, replay
stages, chain word) and 3 in the link engine; 1 on the event buffer's write data; 2 in
the egress; 2 in the ingress; 2 in the CORDIC. Every gate is moved to the centre of its
clock pins before the tree is built. The clock-gating checks at the gates' enables, from
sign-off's timing tables (scripts/worst_paths.py):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - slow
     - +1.373
     - +0.855
   * - func
     - typical
     - +3.477
     - +0.494
   * - func
     - fast
     - +3.819
     - +0.295
   * - shift
     - slow
     - +28.168
     - +0.855
   * - shift
     - fast
     - +29.119
     - +0.295

The worst enable at the slow corner is an extractor entry's, from
``peak_extractor.candidate_bin[6]`` to ``g_entry[30]``'s gate, and at the fast corner the
egress slots' (``res_ready``) and the ingress buffer's (``evt_valid``).

Clock tree
----------

``make clock-tree-report`` on sign-off's parasitics, late arrivals with the 5% derate.
The mean register arrival is sign-off's figure, from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F7)
     - Release 1.1 (F8)
   * - buffers and inverters, clock gates
     - 1,012, 6
     - 1,064, 72
   * - clock power (sign-off, workload)
     - 8.50 mW
     - 4.91 mW
   * - mean register arrival, slow / typical / fast
     - 1.216 / 0.764 / 0.510 ns
     - 1.412 / 0.880 / 0.578 ns
   * - insertion, earliest to latest clock pin, slow
     - 1.238 to 1.365 ns
     - 1.451 to 1.567 ns
   * - the same, typical
     - 0.776 to 0.879 ns
     - 0.902 to 0.997 ns
   * - the same, fast
     - 0.505 to 0.605 ns
     - 0.590 to 0.669 ns
   * - skew between any two clock pins, slow / typical / fast
     - 126 / 103 / 99 ps
     - 116 / 95 / 80 ps
   * - SRAM clock pins against their read-data registers
     - within 0.15 ns (tree stage check)
     - within 0.15 ns (tree stage check)
   * - largest slew at a register clock pin (typical)
     - 82 ps
     - 84 ps

Worst paths
-----------

From sign-off's timing tables of the release run, mode func, by scripts/worst_paths.py.

.. list-table:: Setup at the slow corner
   :header-rows: 1

   * - Group
     - Ends
     - Slack (ns)
     - Worst path
   * - SRAM read data
     - 256
     - 0.917
     - bank 0 ``A_DOUT[26]`` to ``g_bank[0].bank.read_data_q[26]``
   * - accumulate loop
     - 533
     - 1.610
     - ``g_bank[1].bank.merge_from_update`` to ``g_bank[1].bank.update_word[8]``
   * - peak extractor
     - 2,864
     - 0.808
     - ``peak_extractor.candidate_bin[6]`` to ``peak_extractor.fill[5]``
   * - linker
     - 2,343
     - 0.706
     - ``linker.pass_base[1]`` to ``linker.g_engine[0].u_engine.candidate_cos[5]``
   * - port budgets
     - 419
     - 1.630
     - ``res_ready`` to ``result_queue.slot_data[127]``
   * - BIST
     - 444
     - 0.909
     - ``bist_bus.slice_q[2]`` to ``bist_bus.dout_q[2]``
   * - clock-gate enables
     - 72
     - 1.373
     - ``peak_extractor.candidate_bin[6]`` to ``peak_extractor.g_entry[30]``'s gate
   * - other logic
     - 5,292
     - 1.125
     - ``cordic.step_q[0]`` to ``cordic.x_q[19]``

.. list-table:: Hold at the fast corner
   :header-rows: 1

   * - Group
     - Ends
     - Slack (ns)
     - Worst path
   * - into the SRAMs
     - 862
     - 0.050
     - ``linker.u_event_buffer.port_addr[6]`` to the event buffer's ``A_ADDR[6]``
   * - at the ports
     - 250
     - 0.113
     - ``evt_data[49]`` to ``ingress.tail_q[49]``
   * - clock-gate enables
     - 72
     - 0.295
     - ``evt_valid`` to the ingress buffer's gate
   * - between registers
     - 11,039
     - 0.104
     - ``linker.candidate_bin[262]`` to the scan input of ``peak_extractor.entry_bin[251]``

Cells by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (F7)
     - Release 1.1 (F8)
   * - kept from synthesis
     - 32,523
     - 29,952
   * - setup and slew repair (rebuffers among them)
     - 6,624 (4,743)
     - 5,656 (3,711)
   * - clock tree
     - 1,012
     - 1,064
   * - hold delay cells
     - 766
     - 898
   * - port and scan-out buffers
     - 193
     - 193
   * - ties
     - 152
     - 852
   * - antenna diodes
     - 0
     - 0
   * - placed cells
     - 41,270
     - 38,615

The clock gates took the hold multiplexers out of the gated registers, 2,476 synthesized
cells fewer. The placement no longer buffers the tie of the flops' reset pins with about
1,000 cells and gives every eight pins a tie cell instead (runs/repair_cells.rst). The
extra hold cells sit on ends between gated and free branches.

Four-state check at the minimum reset
-------------------------------------

The four-state simulation of the final netlist now holds ``rst_n`` low for exactly the
specification's minimum of 4 edges, where it held it for 7. No control output was
unknown after reset, and ``evt_ready`` rose 523 cycles after the reset ended, so the
specification's minimum stands and no document changed for it. On the F7 netlist the
check failed with ``rst_n`` low for 1 or 2 edges and passed with 3.

Pictures
--------

doc/layout.png shows the cells of each unit and the six SRAMs by role, and
runs/F8_routed.png the routed layout, both drawn from the F8 layout.

Hand-off files
--------------

``make handoff`` wrote these files into build/handoff from the release layout:

.. list-table::
   :header-rows: 1

   * - File
     - Built from
     - View check
   * - crete_sll.gds (69,613,236 bytes)
     - the final database, streamed with the kit's cell and SRAM layouts, with fill
     - sign-off's drc and lvs of the release run
   * - crete_sll.lef (79,584 bytes)
     - the final database (abstract)
     - PASS outline (BLOCK, 2069.76 x 1379.70 um), pins (189 with the DEF's names,
       directions and shapes), signal pin layer (187 on Metal4, 52 south, 135 north),
       supply pins VDD and VSS (41 straps each on TopMetal1), obstructions (Metal1 to
       Metal5)
   * - crete_sll.v (7,033,718 bytes)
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

The timing views, timed without the port driving cells, gave setup +0.486 ns and hold
+0.205 ns at the slow corner, +2.632 ns and +0.130 ns at the typical one, and +3.242 ns
and +0.031 ns at the fast one (release 1.0: +0.057 ns). The hand-off files were not
compared byte for byte with a development build this time.

What was not checked
--------------------

* The kit's extra and density rules are not part of the release run; they ran on the same layout as run D3 (runs/full_decks.rst), where only TopMetal2's global density, a layer left to the chip, fails.
* The insides of the SRAMs: sign-off treats the kit's SRAMs as black boxes, and the
  testbench uses models of them.
* The fill's bound grounds the fill, so it leaves out coupling between signal nets through
  floating fill, and the Activ fill (runs/fill_timing.rst).
* Dynamic IR drop and the chip's own grid drop; the static drop assumes the feed that
  the integration notes require.
* Glitch power: sign-off's activity comes from a run without cell delays.
* Three mutants survive the testbench; tb/README.rst gives their reasons. Only the
  extractor entries' enables are checked for completeness by an assertion.
