Runs
====

One row for each run that decided something. WNS and hold are in ns at the slow and fast
corners with 5% OCV; overflow is the count of global-route gcell edges over the adjusted
capacity (all had free real tracks); area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - L = 4, 44,816 cells
     - detailed placement, ideal clocks
     - +0.993
     - 0
     - -0.637 (SRAM pins, before repair)
     - 15
     - not routed
     - 667,000 (synthesis)
     - first_placement.rst
   * - R1
     - L = 4
     - routed, own extraction
     - -0.069
     - -0.069
     - +0.072
     - 26
     - 0
     - 797,660
     - first_layout.rst
   * - R2
     - L = 4
     - sign-off, layout checks
     - -0.212
     - -0.334
     - +0.085
     - 20
     - 0
     - 797,660
     - first_layout.rst
   * - R3
     - L = 4
     - sign-off, layout checks
     - +0.700
     - 0
     - +0.091
     - 24
     - 0
     - 804,510
     - first_layout.rst
   * - R4
     - L = 4
     - sign-off, 17 layout and physical checks pass
     - +0.819
     - 0
     - +0.078
     - 22
     - 0
     - 805,140
     - first_layout.rst
   * - R5
     - L = 2, 38,233 cells
     - sign-off, 17 layout and physical checks pass
     - +0.627
     - 0
     - +0.075
     - 38
     - 0
     - 728,130
     - first_layout.rst
   * - F1
     - L = 2, frozen outline
     - whole sign-off: structure and record fail
     - +0.345
     - 0
     - +0.040
     - 15
     - 0
     - 736,080
     - rtl_freeze.rst
   * - F2
     - L = 2, frozen, BIST guard
     - whole sign-off: SIGNOFF PASS
     - +0.525
     - 0
     - +0.059
     - 13
     - 0
     - 730,682
     - rtl_freeze.rst
   * - F3
     - L = 2, E = 2, frozen, unloaded buffer removed
     - whole sign-off: SIGNOFF PASS
     - +0.778
     - 0
     - +0.067
     - 13
     - 0
     - 727,335
     - rtl_freeze.rst
   * - F4
     - E = 1, outline derived again
     - whole sign-off: routing fails (1 Metal1 marker)
     - +0.402
     - 0
     - +0.065
     - 32
     - 1 (sign-off's router check)
     - 688,445
     - rtl_freeze.rst
   * - F5
     - E = 1, listed net routed again by the ECO
     - whole sign-off: SIGNOFF PASS
     - +0.402
     - 0
     - +0.065
     - 32
     - 0
     - 688,445
     - rtl_freeze.rst
   * - F6
     - E = 1, engine index tied at one engine
     - whole sign-off: SIGNOFF PASS, figures equal to F5
     - +0.402
     - 0
     - +0.065
     - 32
     - 0
     - 688,445
     - rtl_freeze.rst
   * - S1
     - F6 netlist, placer left the netlist alone (trial)
     - ECO, flow's own extraction
     - +0.505
     - 0
     - +0.093
     - 45
     - not checked
     - not counted
     - specification, section Size
   * - F7
     - E = 1, SRAM ties grouped, routing check, GDS fill, strap-end feed
     - whole sign-off: SIGNOFF PASS
     - +0.561
     - 0
     - +0.068
     - 27
     - 0
     - 683,488
     - release_1_0.rst
   * - D1
     - F6 layout, full decks
     - drc with the kit's extra and density rules: density fails
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 main and extra, 12 density rules
     - 688,445
     - full_decks.rst
   * - D2
     - F7 layout, full decks
     - drc with the kit's extra and density rules: TM2.c alone fails
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c, TopMetal2 left to the chip)
     - 683,488
     - full_decks.rst
   * - C1
     - release 1.0 RTL, tie nets kept out of timing-driven placement
     - sign-off, 11 layout and function checks
     - +0.754
     - 0
     - +0.091
     - 5
     - 0
     - 680,036
     - repair_cells.rst
   * - G1
     - clock gates on the registers that hold (first RTL)
     - sign-off, power, slack, clocks, electrical
     - +0.758
     - 0
     - +0.092
     - 29
     - 0
     - 669,757
     - power.rst
   * - G2
     - G1 with the review's fixes G-2 and G-7
     - sign-off, power, slack, clocks, electrical
     - +0.758
     - 0
     - +0.069
     - 27
     - 0
     - 671,443
     - power.rst
   * - G3
     - G2 with each clock gate moved to its registers
     - sign-off, power, slack, clocks, electrical
     - +0.708
     - 0
     - +0.089
     - 26
     - 0
     - 668,767
     - power.rst
   * - F8
     - G3 with C1's placement and the ECO on the extraction with fill
     - whole sign-off: SIGNOFF PASS
     - +0.706
     - 0
     - +0.050
     - 4
     - 0
     - 662,370
     - release_1_1.rst
   * - D3
     - F8 layout, full decks
     - drc with the kit's extra and density rules: TM2.c alone fails
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c, TopMetal2 left to the chip)
     - 662,370
     - full_decks.rst
   * - E1
     - release 1.2 ECO on F8: 2 registers, 13 gates, 2 ties added, 2 gates removed
     - whole sign-off: failed electrical (two nets at 9 pins, fanout limit 8)
     - +0.706
     - 0
     - +0.050
     - 0 (incremental)
     - 0
     - 662,608
     - release_1_2.rst
   * - E2
     - E1 with clock leaf, scan_en branch and reused nets chosen by room under the limit
     - whole sign-off: SIGNOFF PASS, record written
     - +0.705
     - 0
     - +0.050
     - 0 (incremental)
     - 0
     - 662,608
     - release_1_2.rst
   * - E3
     - E2 with the copied gates named in their unit
     - whole sign-off: SIGNOFF PASS
     - +0.705
     - 0
     - +0.050
     - 0 (incremental)
     - 0
     - 662,608
     - release_1_2.rst
   * - D4
     - E3 layout, full decks
     - drc with the kit's extra and density rules: TM2.c alone fails
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c, TopMetal2 left to the chip)
     - 662,608
     - full_decks.rst
   * - E4
     - E3's layout, with the testbench case flag_stall and a seventh planted fault
     - whole sign-off: SIGNOFF PASS
     - +0.705
     - 0
     - +0.050
     - 0 (incremental)
     - 0
     - 662,608
     - release_1_2.rst
   * - T1
     - release 1.3 spare stage on E3, a spare flop in each cluster on a free-running leaf
     - connect step stopped: 9 of 801 leaves with room and margin
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - release_1_3.rst
   * - T3
     - spare flop groups stitched into the scan chains
     - frozen check only: logic failed, 40 registers' scan inputs changed
     - +0.779
     - 0
     - +0.054, after 16 hold delay cells on chain links
     - 0 (incremental)
     - 0
     - not measured
     - release_1_3.rst
   * - S1
     - 64 gate clusters and 24 flop groups, flops off the chains
     - whole sign-off: SIGNOFF PASS; hand-off LEF differed at ``scan_en``
     - +0.706
     - 0
     - +0.056
     - 0 (incremental)
     - 0
     - 673,560
     - release_1_3.rst
   * - S2
     - S1 with spares kept 30 um from every signal pin, no port net changed
     - whole sign-off: SIGNOFF PASS; LEF equal to release 1.2's; spare flops' clocks
       0.20 ns early to 0.13 ns late
     - +0.706
     - 0
     - +0.056
     - 0 (incremental)
     - 0
     - 673,560
     - release_1_3.rst
   * - S3
     - S2 with the flop groups' clock buffers sized to the function flops' clock
     - whole sign-off: SIGNOFF PASS, record written; the release layout
     - +0.706
     - 0
     - +0.058
     - 0 (incremental)
     - 0
     - 673,538
     - release_1_3.rst
   * - T1
     - release 1.4 change on S3's spares, detailed router top layer Metal4
     - detailed route: every one of 4,300 nets with Metal5 wires routed again; stopped
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - not checked
     - 673,538
     - release_1_4.rst
   * - M1
     - release 1.4 change, 15 spares, routed up to Metal5
     - sign-off stopped: electrical failed, ``evt_data[60]`` meets logic with no buffer
     - +0.763 (stage)
     - 0
     - +0.064 (stage)
     - 0 (incremental)
     - 0
     - 673,538
     - release_1_4.rst
   * - M2
     - M1 with ``spare_28_buf`` as the input buffer of ``evt_data[60]``
     - routed: 43 nets changed, Metal1 to Metal5 and Via1 to Via4
     - +0.763 (stage)
     - 0
     - +0.064 (stage)
     - 0 (incremental)
     - 0
     - 673,538
     - release_1_4.rst
   * - M3
     - M2 with every Metal5 net held while routing, Metal1 to Metal4
     - routed: Metal5 and above unchanged; chains 703, 703, 701, 702, 700, 700, 701, 700
     - +0.757 (stage)
     - 0
     - +0.064 (stage)
     - 0 (incremental)
     - 0
     - 673,538
     - release_1_4.rst
   * - M4
     - M3 with the flops stitched to balance the chains within one flop
     - routed: scan detours of 0.9 to 2.6 mm on one-drive flop outputs; not taken
     - +0.748 (stage)
     - 0
     - +0.064 (stage)
     - 0 (incremental)
     - 0
     - 673,538
     - release_1_4.rst
   * - M5
     - M3 with no chain over 702 flops and the least added scan wire
     - whole sign-off: SIGNOFF PASS, record written; the release layout
     - +0.706
     - 0
     - +0.058
     - 0 (incremental)
     - 0
     - 673,538
     - release_1_4.rst
   * - H1
     - release 1.4's RTL synthesized at 7.7 ns, 32,770 cells
     - whole sign-off at 7.7 ns: PASS but for power, IR and goals, whose workload ran at
       8.5 ns (passed again at 7.7 ns); two spare flop groups on an ``sg13g2_buf_1`` branch
     - +0.140
     - 0
     - +0.079
     - 15
     - 0
     - 681,570
     - release_1_5.rst
   * - H2
     - H1's routed database, spare stage without flop groups on ``sg13g2_buf_1`` branches
     - whole sign-off: SIGNOFF PASS, record written; the release layout of the grade
     - +0.140
     - 0
     - +0.086
     - 15
     - 0
     - 681,420
     - release_1_5.rst
   * - K1
     - release 1.4 RTL at 8.5 ns, largest 3:2 outline within four fifths, controller
       band half the free height
     - detailed placement, ideal clocks
     - +0.952
     - 0
     - -0.666 (before repair)
     - 449 (at placement)
     - not routed
     - 629,996 (placed)
     - release_1_6.rst
   * - K2
     - as K1, controller band 35%
     - final layout; spare stage stopped on the clock spread bound (0.208 ns)
     - +0.720
     - 0
     - +0.058
     - 1
     - 0
     - not counted
     - release_1_6.rst
   * - K3
     - derived outline (die 1,814.40 x 1,209.60 um), band 35%, placer density 0.60
     - final layout with spares
     - +0.722
     - 0
     - +0.082
     - 10
     - 0
     - not counted
     - release_1_6.rst
   * - K4
     - as K3, band 36%, outer 8.58 um of the side margins blocked
     - signed off (SIGNOFF PASS, 31 checks); rebuilt byte for byte
     - +0.819
     - 0
     - +0.088
     - 7
     - 0
     - 683,515
     - release_1_6.rst
   * - K5
     - as K4, whole side margins blocked
     - spare timing step stopped on the clock spread bound (0.238 ns)
     - +0.674
     - 0
     - +0.075
     - 8
     - 0
     - not counted
     - release_1_6.rst
   * - K6
     - as K5, tree builder's skew bound 0.10 ns
     - stopped after fill: tree spread 0.289 ns before the spares
     - as K5
     - 0
     - not run
     - not run
     - not run
     - not counted
     - release_1_6.rst
   * - H3
     - H2 rebuilt from the clock tree with the late bound on macro clocks and the spare
       clock bounds
     - final layout, equal to H2's DEF byte for byte
     - +0.140
     - 0
     - +0.086
     - 15
     - 0
     - 681,420
     - release_1_5.rst
   * - K1
     - release 1.4 RTL at 8.5 ns, largest 3:2 outline within four fifths, controller
       band half the free height
     - detailed placement, ideal clocks
     - +0.952
     - 0
     - -0.666 (before repair)
     - 449 (at placement)
     - not routed
     - 629,996 (placed)
     - release_1_6.rst
   * - K2
     - as K1, controller band 35%
     - final layout; spare stage stopped on the clock spread bound (0.208 ns)
     - +0.720
     - 0
     - +0.058
     - 1
     - 0
     - not counted
     - release_1_6.rst
   * - K3
     - derived outline (die 1,814.40 x 1,209.60 um), band 35%, placer density 0.60
     - final layout with spares
     - +0.722
     - 0
     - +0.082
     - 10
     - 0
     - not counted
     - release_1_6.rst
   * - K4
     - as K3, band 36%, outer 8.58 um of the side margins blocked
     - signed off (SIGNOFF PASS, 31 checks); rebuilt byte for byte
     - +0.819
     - 0
     - +0.088
     - 7
     - 0
     - 683,515
     - release_1_6.rst
   * - K5
     - as K4, whole side margins blocked
     - spare timing step stopped on the clock spread bound (0.238 ns)
     - +0.674
     - 0
     - +0.075
     - 8
     - 0
     - not counted
     - release_1_6.rst
   * - K6
     - as K5, tree builder's skew bound 0.10 ns
     - stopped after fill: tree spread 0.289 ns before the spares
     - as K5
     - 0
     - not run
     - not run
     - not run
     - not counted
     - release_1_6.rst
   * - D1
     - derivative RTL (1024-word event buffer), 32,853 cells; release 1.4's arrangement
       and clocking, root buffer
     - final layout (ECO done), no spares
     - +0.105 (after fill cells)
     - 0
     - +0.084
     - 18
     - 0
     - not counted
     - release_1_7.rst
   * - D2
     - as D1, event buffer clocked one tree level early
     - final layout (ECO done), no spares
     - +0.257 (after fill cells)
     - 0
     - +0.068
     - 12
     - 0
     - not counted
     - release_1_7.rst
   * - D3
     - D2's settings in the committed files
     - detailed route, equal to D2's; stopped
     - as D2
     - 0
     - as D2
     - 12
     - 0
     - not counted
     - release_1_7.rst
   * - D4
     - as D2, early clock window 0.10 to 0.30 ns, band share 0.689
     - signed off; final DEF equal to D2's
     - +0.264
     - 0
     - +0.057
     - 12
     - 0
     - 675,615
     - release_1_7.rst
   * - L1
     - four-lane RTL, 38,319 cells; release 1.4's floorplan, root buffer, ECO clock rounds
     - sign-off without DRC: workload power 33.53 mW over 32.0 mW (the first spare stage
       stopped at a clock spread of 0.240 ns)
     - +0.940
     - 0
     - +0.045
     - 17
     - not run
     - not counted
     - release_1_8.rst
   * - L2
     - as L1, clock gates on the bank queue entries and lane slot and event registers,
       36,208 cells
     - signed off
     - +0.646
     - 0
     - +0.054
     - 17
     - 0
     - 736,250
     - release_1_8.rst
   * - X1
     - H2 layout, full decks
     - drc with the kit's extra and density rules: TM2.c alone fails
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c, TopMetal2 left to the chip)
     - as signed off
     - full_decks.rst
   * - X2
     - L2 layout, full decks
     - as X1
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c)
     - as signed off
     - full_decks.rst
   * - X3
     - D4 layout, full decks
     - as X1
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c)
     - as signed off
     - full_decks.rst
   * - X4
     - K4 layout, full decks
     - drc with the kit's extra and density rules: M2.j fails (Metal2 33.63%); stopped
     - not timed
     - not timed
     - not timed
     - not routed again
     - 2 density rules (M2.j, TM2.c)
     - as signed off
     - full_decks.rst
   * - X5
     - K4 with Metal2 fill strips, full decks
     - drc: M2.j met, the strips break M2Fil.a2
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1,879 (1,878 M2Fil.a2, TM2.c)
     - as signed off
     - full_decks.rst
   * - X6
     - K4 with strips cut on 5 um tiles, full decks
     - drc with the kit's extra and density rules: TM2.c alone fails
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c)
     - as signed off
     - full_decks.rst
   * - X7
     - S3 layout, full decks
     - as X1
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c)
     - as signed off
     - full_decks.rst
   * - X8
     - M5 layout, full decks
     - as X1
     - not timed
     - not timed
     - not timed
     - not routed again
     - 1 (TM2.c)
     - as signed off
     - full_decks.rst

The runs F6-100, F6-200, F6-400 and F6-ends of the chip's supply feed are in
ir_feed.rst, and the routing check's run on a database with a marker in
routing_check.rst. The runs C0 to C3 of the repair cells are in repair_cells.rst, the
fill's timing bound on F7 and F8 (FT1, FT2) in fill_timing.rst, and the power of each run
by kind and unit in power.rst. Other records: lane_count.rst (the lane count),
cordic_trial.rst (CORDIC trial synthesis), scan_session.rst (the checks held off in a
scan session, and the sessions in the reset run). signoff.csv holds the main figures of F8
(crete_sll), of the release 1.2 ECO (crete_sll_summary_eco), of the release 1.3 spare
layout (crete_sll_spare_cells), of the release 1.4 change (crete_sll_strict_sequence) and
of the 7.7 ns grade (crete_sll_7p7), of the compact outline (crete_sll_compact), of the
deep event buffer derivative (crete_sll_deep_buffer) and of the four-lane derivative
(crete_sll_four_lanes), which the sign-off's record check compares. E3_eco.png shows the cells that the ECO
added, S3_spares.png the spare clusters of release 1.3, and M5_change.png the spares that
release 1.4 uses. H2_routed.png and H2_units.png show the 7.7 ns grade's layout, K4_routed.png and
K4_units.png the compact outline's, D4_routed.png and D4_units.png the deep event
buffer derivative's, and L2_routed.png and L2_units.png the four-lane derivative's.

From the README
---------------

Beside the sign-off command, ``make signoff`` runs the project's own scripts on every
release layout: the floorplan check, the scan shift and four-state simulations of the
final netlist (the four-state one with ``rst_n`` low for exactly the specified 4 edges),
and the timing with the GDS fill, which fails on any check that misses with the fill.
Some layouts add scripts of their own. S3 and H2 check the spread of the spare cells, and
M5 the layers that the change touches and the chains' lengths. H2, K4 and D4 check the
bounds on the macro clocks and on the clock spread and slew that the spares leave, each
seen to fail on H2, D4 and L2 (on D4 also the early event-buffer clock's window at both
ends), K4 checks the outline's ceiling of area, seen to fail on M5's die, and L2 the
crossbar's cover points, seen to fail on release 1.4's two-lane runs. These scripts and
every check of the sign-off passed on F8 (signoff/crete_sll.toml), E3
(signoff/crete_sll_summary_eco.toml), S3 (signoff/crete_sll_spare_cells.toml), M5
(signoff/crete_sll_strict_sequence.toml), H2 (signoff/crete_sll_7p7.toml), K4
(signoff/crete_sll_compact.toml), D4 (signoff/crete_sll_deep_buffer.toml) and L2
(signoff/crete_sll_four_lanes.toml).
