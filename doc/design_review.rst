=======================
Crete-SLL design review
=======================

The plan was reviewed by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults
that they could show. Findings DR-1 to DR-17 come from the review of the Crete-SLL
architecture, and R2-1 to R2-4 from a second review of the plan with those fixes in place.
Each finding below has a test or run that covers it, and the last column names it with
its result.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - A hot bin that is not held can have several updates in its bank's replacement
       queue. Once the first is inserted and updated in place, a later stale entry takes a
       second slot or lowers the count.
     - serious
     - The queue keeps one entry per bin with the larger count. Membership and the weakest
       entry are checked again when an entry leaves the queue, and an in-place update
       never lowers a count.
     - testbench run test=hotbin, passes, with 402 cycles of a full queue and 9 updates
       merged into the queued entry of a bin that is not held, counted by the
       extractor's simulation code, which fails the run on a count of 0; the fault
       tests/faults/eviction_drops_update.patch fails the testbench (sign-off check
       faults)
   * - DR-2
     - Two bins ending at equal counts took extractor slots in the order the crossbar
       delivered them, which a per-zone model cannot predict.
     - serious
     - The candidates are ranked at zone end by count and then by lower bin index, and
       the linker and egress use that order.
     - testbench run test=order, passes
   * - DR-3
     - Rho bins r and r + 4 at one theta share a word. A vote on one half, read before the
       write of a vote on the other half, wrote the old other half back, and a scrub could
       zero a half that a vote had just made current.
     - serious
     - Only the changed half is written through ``B_BM``, the newest whole word is
       forwarded (see R2-1), and the scrub rewrites only halves still stale at its update
       stage.
     - testbench run test=halves, passes; forwarding at
       distances 1 to 3 also in the bank controller's unit bench
   * - DR-4
     - While zone Z held 400 buffer entries during its linking, whether the 113th weak
       event of zone Z + 1 was dropped depended on zone Z and on ``res_ready``.
     - serious
     - A zone may use all 512 entries and only its own events past 512 are dropped. A weak
       event of the next zone waits with ``evt_ready`` low while space is held.
     - testbench run test=drops, passes
   * - DR-5
     - One set of configuration registers served two zones, so the linker could replay
       zone Z with the origin of zone Z + 1, and a change of min_count inside a zone acted
       on votes still queued.
     - serious
     - A zone context is latched at zone start and handed to the linker with the
       candidates. A configuration word inside a zone applies from the next zone start.
     - testbench run test=config, passes
   * - DR-6
     - An idle lane's clock gate closed as soon as its sequencer was reset, so its vote
       queues kept a random state and sent random bins after the clear.
     - serious
     - The enable of every clock gate whose registers have reset values is ORed with its
       region's reset. The groups gated in release 1.1 without reset values are written
       only by their own loads.
     - testbench runs test=reset and test=start (random start state, reset of 4 cycles,
       every RTL assertion live), pass; four-state check with ``rst_n`` low for exactly
       the minimum of 4 edges passes on the final netlist; a gated-clock assertion on
       every clock gate, with the planted faults tests/faults/bank_gate_test_enable.patch
       and tests/faults/ingress_gate_test_enable.patch failing the testbench (sign-off
       check faults); a lane gate enable without the reset term still passes every run
       (tb/README.rst, Known weaknesses)
   * - DR-7
     - The post-reset clear could start in the cycle after ``BIST_EN`` fell, which the
       SRAM datasheet forbids. ``BIST_CLK`` came from the bus, and scan shift toggled
       ``BIST_EN`` and ``MEN``.
     - serious
     - ``BIST_CLK`` is tied to ``clk``, ``BIST_EN`` changes only with every ``MEN`` low,
       the clear starts 2 cycles after it falls, and ``scan_en`` forces ``BIST_EN`` and
       ``MEN`` low.
     - testbench run test=bist, passes
   * - DR-8
     - Hold into the SRAMs at the fast corner was not budgeted. The fast SRAM views need
       0.2 to 0.4 ns of hold against 0.12 to 0.17 ns of flop clock-to-output.
     - serious
     - 600 to 1,500 delay cells are counted in the size estimate, hold is repaired with
       margin, and unused SRAM inputs are tied to constants.
     - fast-corner hold at placement (misses, as expected) and after the tree (met),
       runs/first_placement.rst and runs/first_layout.rst
   * - DR-9
     - The unit sum was 4% over 32,000 cells before hold and clock tree cells, each
       linker engine needs a rho datapath, and at L = 2 a queue model gives 35.3 cycles
       per strong event against the target of 36.
     - serious
     - The linker's engine count is its own parameter (2 planned), and L is the value in
       2 to 8 nearest 32,000 placed cells among those that meet the throughput target
       with 10% margin.
     - first synthesis per lane and engine count and the workload at each,
       runs/lane_count.rst (L = 2, E = 1 chosen); random strong events alone give 40.08
       cycles per event, testbench run test=strong; the placed size against the corrected
       plan in the specification, section Size
   * - DR-10
     - The single-port event buffer serves both new weak events and the linker.
     - minor
     - A write takes the port first and pauses the linker for one cycle.
     - testbench run test=drops, passes
   * - DR-11
     - A stall threshold that ignores updates already in flight lets a queue overflow.
     - minor
     - Vote queues and replacement queues stall while their free entries do not exceed
       the updates in flight toward them.
     - stall-threshold assertions in the RTL and testbench run test=random, passes
   * - DR-12
     - ``evt_ready`` and ``res_valid`` must fall from the first reset stage, and the last
       and first transfers around a reset were not named.
     - minor
     - Both are forced low from reset stage 1, and the Crete-SLL interface
       specification, section Reset, names the transfers.
     - testbench runs test=reset and test=start, pass; four-state check after reset
       passes on the final netlist
   * - DR-13
     - ``scan_en`` was held constant in both modes, so no mode timed its buffer tree.
     - minor
     - Mode shift times ``scan_en`` as an input at 40% of the 50 ns period.
     - shift mode timing of ``scan_en`` in the sign-off run, passes
   * - DR-14
     - The first sketch placed the single-port macros under the north pins.
     - minor
     - They sit back to back with bank2 and bank3.
     - the floorplan check script, passes
   * - DR-15
     - The SRAM read margin was given as 1.2 ns and is about 0.95 ns.
     - minor
     - Every macro's read data is registered at its pins with nothing in between.
     - SRAM read path timing at every stage, +0.93 ns or more on the
       banks, runs/first_layout.rst
   * - DR-16
     - Two CORDIC iterations per cycle are estimated at 7.8 to 8.4 ns against the 8.25 ns
       left after uncertainty.
     - minor
     - That stage is synthesized on its own before the rest of the block.
     - CORDIC trial synthesis, runs/cordic_trial.rst
   * - DR-17
     - The port list gives 135 north pins where the requirements speak of 140-odd.
     - minor
     - The interface specification fixes the list and order from the router's bit order,
       135 pins north and 52 south.
     - the floorplan check script (pin count), passes
   * - R2-1
     - Bins 2k and 2k + 1 of a bank share a word. With an update of 2k in the request
       register in cycle 0 and of 2k + 1 in cycle 3, the second read collides with the
       first write and returns undefined data, and a per-half forward misses it because
       the first update changed only half 2k.
     - serious
     - The update and write-back registers keep the whole merged word, and the forward
       takes the newest entry by word address. The testbench's SRAM model returns
       corrupted data when one address is read and written at the same edge.
     - testbench run test=halves, passes; forwarding at
       distances 1 to 3 also in the bank controller's unit bench
   * - R2-2
     - The entry chosen for eviction receives an in-place update in the replacement
       cycle, and either the update or the replacement is lost.
     - serious
     - The update is applied, the new bin stays queued and the check repeats.
     - testbench run test=hotbin, passes, with 107 new bins waiting on an in-place
       update of the weakest entry; the fault tests/faults/eviction_drops_update.patch,
       which drops that update, fails 10 of the 12 runs (sign-off check faults); the
       extractor's unit bench and test=order (case rank_end) pass
   * - R2-3
     - An arc's angular extent wraps at 0 degrees. Members at 358, 359, 1 and 2 degrees
       read as an arc of 358 degrees.
     - serious
     - The minimum and maximum angle are kept with the circle cut at 0 and at 180
       degrees, and the shorter span is reported as start and end angles with the cut
       bit.
     - testbench run test=corner (case arcwrap), passes
   * - R2-4
     - With min_count 0, bins written only by the scrub could become candidates.
     - serious
     - Only bins with at least one vote in the zone qualify, and scrub and clear writes
       never reach the extractor.
     - testbench run test=corner (case mincount0), passes

Release 1.1 clock gates
-----------------------

The clock gates that release 1.1 adds change the architecture after RTL freeze, for the
reason given by the power table of release 1.0 (run record Power of the workload). The
written change (specification, section Clocking) was reviewed before the RTL changed,
apart from its writing, with the requirements, the written change and the release 1.0
RTL as the only inputs. The review measured each group's enable duty on the workload with
probes bound to the release 1.0 RTL, ran the testbench with the newly held registers, and
timed the longest enable on the release 1.0 netlist. Every enable was found to cover
every write of its group. G-1 to G-7 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - G-1
     - The change cited a power record that did not exist yet and gave no estimate per
       group, so nothing showed that 32.0 mW could be reached. The reviewer's estimate
       was 11.5 mW saved, about 28.4 mW.
     - moderate
     - The run record Power of the workload gives release 1.0's table and the result of
       each run after the change.
     - sign-off power with the goal of 32.0 mW (runs/power.rst)
   * - G-2
     - The CORDIC gain stage's enable (hand-over or gain stage busy) was high in 73% of
       the workload's cycles, because a finished result waits on the lanes with the
       gain stage busy, while its registers load in 15% of cycles.
     - moderate
     - The enable is the hand-over, the multiply start or a multiply step.
     - sign-off power by unit (runs/power.rst); testbench, 12 runs, pass
   * - G-3
     - The gated-clock assertion holds for any enable, right or wrong, so an entry
       enable without one swap term would pass it while the entry misses the swap.
     - moderate
     - Each extractor entry has an assertion that its enable is high whenever its next
       value differs from its present one. A planted fault whose entry enables leave out
       the in-place update must fail the testbench.
     - tests/faults/entry_gate_misses_update.patch fails the testbench (sign-off check
       faults)
   * - G-4
     - The linker's candidate and context group has 459 flops, not 474.
     - minor
     - Corrected.
     - none needed
   * - G-5
     - The write data of the event buffer and the chain table are gated while their
       SRAMs' clocks are free, so the hold ends at ``A_DIN`` (about 0.09 ns at the fast
       corner) see the skew between the two branches, which the text did not say.
     - minor
     - Stated in the specification. The ends keep their gates and are repaired for
       hold against the real tree.
     - sign-off hold at the fast corner in both modes
   * - G-6
     - Three enables come partly from ports or another unit (ingress ``evt_valid``,
       egress ``res_ready``, the extractor's ``upd_valid``), not from flops of the same
       unit as written.
     - minor
     - Stated in the specification. Those clock-gating checks take the port budget.
     - sign-off setup in mode func (port paths)
   * - G-7
     - Three gates on the linker's replay stages would split a shift register whose
       ``x_d`` to ``x_p`` hold end is the tightest register-to-register end (0.109 ns),
       so skew between the branches could break hold.
     - minor
     - One gate for the three stages, open while any stage or the SRAM read is valid.
       The saving is the same with two gates fewer.
     - sign-off hold at the fast corner in both modes

Release 1.2 ignored-word flag
-----------------------------

Release 1.2 reports ignored stream words in bit 3 of the summary word, as an ECO on the
routed layout of release 1.1. The change alters the rule that every output follows from
the zone's own events, so the written change (interface specification, sections Zones,
Summary word and Where requests meet, and the specification's section Zones) was reviewed
before the patch was written, apart from its writing, with the requirements, the written
change and the release 1.1 RTL as the inputs. The review worked ignored words through
every state of the zone controller, at a zone end, right after reset, with the result
stream stalled and with two zones in flight, in a cycle trace and in a stress bench of
about 100,000 words and 6,800 summaries under random resets and back-pressure. It found
no fault in the flag's path. S-1 to S-10 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - S-1
     - The specification said that every output follows from its own zone, so the model
       works one zone at a time. In case zone_rules, events sent before any zone set
       bit 3 of zone 0D00, which a model of one zone cannot give.
     - moderate
     - The specification's opening names bit 3 as the exception, and the model carries
       one flag from zone to zone and clears it at reset.
     - model tests (patched copy); testbench, corner run, case zone_rules
   * - S-2
     - The change had no model or test part, and the bench's decoder printed only bits
       2 to 0, so a wrong bit 3 printed equal flags on both sides.
     - serious
     - eco/model.patch and eco/bench.patch add the flag to the model, regenerate the
       cases and print bit 3, applied to a copy so that release 1.1's bench stays.
     - patched testbench, 12 runs, pass; release 1.1 RTL fails the corner, reset and
       random runs on bit 3 alone
   * - S-3
     - The interface said that ``evt_ready`` is low from the acceptance of a zone end,
       yet the block takes one more word behind it, and a zone start right after a zone
       end is taken while the zone drains.
     - moderate
     - The handshake list and the row on zone starts say that one word is taken behind
       a zone end and that such a zone start is never ignored.
     - testbench, corner run, case after_end
   * - S-4
     - "1 if a word was ignored before the zone end" is wrong for an outside event, zone
       start 1, zone end, zone start 2, zone end: zone 2 reads 0.
     - minor
     - The bound is the last zone end that closed a zone or the later reset, in the
       table, under it and in section Zones.
     - testbench, corner run, cases zone_rules and ignored
   * - S-5
     - "Discarded and counted nowhere" was left without the new exception.
     - minor
     - Reworded.
     - none needed
   * - S-6
     - The specification said that a zone end stays at the buffer's head from its
       acceptance, which is false while an event waits at the head.
     - minor
     - From the cycle in which it reaches the head.
     - none needed
   * - S-7
     - The chain table paragraph's new sentence left "It stalls" pointing at the summary
       word and named the source of only some summary fields.
     - minor
     - Rewritten, with the source of every field.
     - none needed
   * - S-8
     - The linker's copy of the flag is reloaded at every take, before any summary, so
       its reset value never shows at the ports and a mutant without it survives.
     - minor
     - The reset stays, because every new register has a reset value. A survivor on it
       is listed with the testbench's known survivors.
     - sign-off mutants on the patched RTL
   * - S-9
     - The existing runs caught a linker reading the live flag, or a flag without
       reset, only by chance, and the random cases set bit 3 in 64 of 67 zones.
     - moderate
     - Directed cases: each ignored kind alone and together, zones with N = 0 and bit 3
       both ways, an ignored word taken in the cycle after a zone end while the zone
       drains, resets with the flag set between zones and in mid-zone followed by a
       word in the first cycle, the workload with injected faults under random
       back-pressure, and zones whose bit 3 alternates while held results fill the
       chain table and stall the linker (flag_stall, added after release 1.2).
     - testbench, corner, reset, random and drops runs; planted faults
       flag_kept_after_zone_end, flag_set_by_config and summary_reads_live_flag fail the
       bench
   * - S-10
     - The change had no entry in this record.
     - minor
     - This section.
     - none needed

Release 1.3 places spare cells on the routed release 1.2 layout. The written plan (the
specification, section Spare cells, as first drafted) was reviewed apart from its
writing, with the requirements, the plan and the release 1.2 layout record as the inputs.
The review worked the release 1.2 change remade from spares, a one-gate fix in each unit,
a new register in a bank controller and in the linker, and a spare flop's clock, scan
and reset under each choice, on the E3 DEF, its sign-off timing tables and the kit's
Liberty. SP-1 to SP-11 are its findings, and the plan was changed before the stage was
built on it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - SP-1
     - The plan clocked one spare flop in each cluster from a free-running leaf with
       room. E3 has 100 free-running leaves with 11 free loads in all, every one in the
       centre column, against about 95 flops, and the nearest lies 426 to 922 um from the
       linker, ingress, bank 0, bank 2, CORDIC, result queue and reset clusters.
     - serious
     - Spare flops come in groups of two on a clock buffer of their own, which hangs on
       one of the 16 branches of the free-running tree (each has room for one load), or,
       where a cell is over the flop bound from every group, through two buffers on a
       free-running net that drives clock gates one level higher. A register of a gated
       unit made from a spare takes the multiplexer as its hold path.
     - run S3: connect step lists each group's clock net and its loads (8 at most);
       sign-off electrical, clocks and slack
   * - SP-2
     - The bound assumed the leg out to the spare is driven at 10.6 ps/fF at most, but
       control cones hold weaker drivers (``sg13g2_nor4_1``, 18.6 ps/fF). An OAI21
       spare at 150 um after one misses the worst control path by 0.31 ns.
     - moderate
     - The bound is derived with 18.6 ps/fF out and 10.6 ps/fF back on the extracted
       0.150 fF/um, at the 95% control slack: 224 um, bound 200 um. A fix on the 5% of
       tighter control paths takes a nearer spare or the buffer on the leg out.
     - run S3: spread check, every cell within 192.7 um of each gate kind, median
       about 93 um
   * - SP-3
     - The 4-bit class leaves out registers that a fix can touch (release 1.2 changed
       ``linker.ct_word[3]``), and 161 endpoints have less slack than 150 um costs; the
       linker engine's +0.705 ns allows 85 um.
     - moderate
     - The bound is stated for control logic, and a fix elsewhere needs its own timing
       run. The run record gives each unit's worst control and worst overall slack with
       the distance each allows.
     - run record Release 1.3, table of allowed distance by unit
   * - SP-4
     - Every tie drove exactly 8 inputs, so a change that needs a new constant would
       break the fanout limit.
     - moderate
     - The flops left the gate clusters, and every cluster and group keeps at least one
       free load on a tie of each value (7 and 15 of 8 and 16 at most in a unit cluster).
     - run S3: connect step; sign-off electrical
   * - SP-5
     - "Fills nothing" cannot hold, since new wires cross the metal fill, and the flow's
       hold and antenna repairs add delay cells and diodes, which are base layers.
     - moderate
     - A metal-only change makes the metal fill again on the metal layers only, keeps
       the cells, fill cells and Activ fill, repairs with spares or layer changes only,
       stops on a miss that needs a cell, and freezes the base layers.
     - not run: no metal-only change exists yet; its configuration keeps base_layers
   * - SP-6
     - Remade from spares, release 1.2's ingress part needs 7 NOR2 and 6 inverters, and
       only 6 and 5 lay within 150 um of the ingress change.
     - minor
     - Unit clusters carry a second NAND2, NOR2 and inverter, the specification names
       substitutes (AOI21 as a NOR2, OAI21 as a NAND2) and the lattice's origin.
     - run S3: within 200 um of the ingress change 6 NOR2 and 5 AOI21, 5 inverters and
       5 XOR2; of the linker change every kind it needs (run record)
   * - SP-7
     - Lattice points on macros move up to 160 um, so the lattice alone does not meet
       the bound, and the plan stated no count.
     - minor
     - The specification says the cover step meets the bound and states the counts.
     - run S3: 1 gate cluster and 8 flop groups added to cover; spread check
   * - SP-8
     - Stitching the spare flops into the chains makes them 706 to 719 flops long
       against "balanced within one flop", and no check on the routed layout sees it.
     - minor
     - The spare flops stay off the chains (specification, Flop groups), so the chains
       keep release 1.2's lengths; a change that uses a spare flop stitches it.
     - run S3: scan shift simulation of every chain, 700 to 702 flops
   * - SP-9
     - The median of x and of y apart can lie far from every register: the reset
       pipeline's point was 166 um from both of its registers.
     - minor
     - A unit cluster stands at the control register nearest to the median, and a unit
       is the first level of the hierarchy.
     - run S3: place step lists each unit cluster's register place
   * - SP-10
     - 175 of the 5,606 flops are ``sg13g2_sdfrbpq_2``, so the flop is not the cell of
       every register.
     - minor
     - Reworded, with the buffer named for a net that needs more drive.
     - none needed
   * - SP-11
     - The plan gave release 1.3 no sign-off configuration or build order, and an early
       draft of the stage disagreed with it.
     - minor
     - signoff/crete_sll_spare_cells.toml, ``make signoff-spare`` after the release 1.2
       ECO, and the stage rebuilt from the revised plan.
     - make signoff, sign-off of crete_sll_spare_cells

Release 1.4 strict sequence
---------------------------

Release 1.4 adds the configuration bit strict_sequence and makes it in metal on the spare
cells of release 1.3. The written change (the interface specification, sections
Configuration registers, Zones, Summary word and Where requests meet, and the
specification, sections Zones and Spare cells) was reviewed apart from its writing, with
the requirements, the release 1.3 record and its list of spares as the inputs. The
review remade the change on paper from layout S3's spares, timed every new path on the
S3 parasitics and the kit's Liberty, counted the chains that grow, worked the
equivalence of a gated register against a spare flop on the free-running clock, and
worked every meeting case through the RTL and the release 1.4 model. The change fits
within the bounds (16 spares, gates at most 196 um and flops at most 402 um from their
logic), every new path keeps over 3 ns of setup and over 0.15 ns of hold, and every
meeting case gives the written outcome. ST-1 to ST-4 are its findings, all in what the
change in metal must do around the logic, and the stage was built with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - ST-1
     - ``evt_data[60]`` has no net and no input buffer in S3, and the nearest spare lies
       107 um from its pin. Routed from the pin to both multiplexers (606 um), the port
       net's antenna ratio is 268 against the kit's 200, and no spare is a diode. Either
       way the abstract's antenna data and the timing view change at this pin, so a hand-off
       check that wants the LEF equal to release 1.3's fails.
     - moderate
     - A port that nothing read before takes a spare buffer within the gate bound of its
       pin, as every other input has its own buffer (``spare_28_buf``, 112 um). The
       hand-off comparison allows the antenna lines and new arcs of ``evt_data[60]``
       alone, and the integration notes name them.
     - run M5: sign-off antenna and electrical (port buffers); ``make handoff``
   * - ST-2
     - Every spare flop within reach has its nearest link on chain 0 or 1, so stitched
       there the chains become 703, 703, 701, 702, 700, 700, 701 and 700 flops: the load
       grows by a cycle and the spread to 3. No check judged the lengths.
     - moderate
     - The stage assigns the flops to chains so that none exceeds the longest chain of
       release 1.3 (702), with the least added scan wire (1,639 um in all), giving 702,
       702, 702, 702, 701, 700, 701 and 700. A load keeps its 702 cycles, and the spread
       stays at release 1.3's 2. Balancing to one flop was tried and took detours of 0.9
       to 2.6 mm on the flops' one-drive outputs (run M4), so it is not done. The scan
       check fails a chain over 702 flops, and fails with 701 allowed.
     - run M5: scan shift check with ``--longest 702``, ``make strict-chain-fault``
   * - ST-3
     - The written rule gives a spare register of a gated unit a multiplexer on the
       unit's enable as its hold path. The configuration registers share one gate, whose
       enable is reset, a configuration word leaving or a zone start, so a spare
       strict_q selected on it loads bit 60 of a zone start word, and a spare
       ctx_strict_q copies strict_q at every configuration word. RESET_B is tied on every
       flop, so a reset must come through D.
     - moderate
     - Each spare's multiplexer selects on its own register's load term, as the release
       1.4 netlist gives it (the configuration take for strict_q, zone start for
       ctx_strict_q, the per-bit selects of head_q[60] and tail_q[60]), with the reset
       through a NOR2. The specification's rule is reworded. The RTL keeps the registers
       behind the unit's gates, and sign-off's equivalence proves the free-running
       spares against it, clock gates taken as enables.
     - run M5: sign-off equiv; bench faults strict_copy_takes_zone_start_bit and
       strict_register_kept_by_reset
   * - ST-4
     - The select and reset nets that the change taps are buffer trees cut at the fanout
       limit of 8, and 50 of their 76 copies are full, every copy of the inverted reset
       among them. A tap on the nearest copy fails sign-off's fanout check.
     - minor
     - The mapping takes, for each existing net, the copy of equal value with room that
       lies nearest (``net553`` and ``net529`` for the reset, ``net2210`` and ``net2560``
       for the configuration selects), and the connect step stops on any net over 8
       loads.
     - run M5: connect step; sign-off electrical (fanout)
   * - ST-5
     - Found on reading release 1.4 after its release. Sign-off's frozen layers were
       TopVia1 to TopMetal2, so its frozen check never held Via4 and Metal5, although the
       run record, the README and the integration notes said that it did. Only
       scripts/changed_layers.py held them.
     - moderate
     - signoff/crete_sll_strict_sequence.toml holds Via4 and Metal5 too. Run M5 was
       signed off with the four top layers in the frozen check, and held Via4 and Metal5
       by scripts/changed_layers.py alone. The frozen check with all six layers then
       passed 13 of 13 items on M5's DEF, with no change on either layer.
     - sign-off frozen on M5 with six layers (``--only frozen``, and in every later
       ``make signoff``)
   * - ST-6
     - Found on reading release 1.4 after its release. The 16 spares that release 1.4
       takes leave 1,526 cells beyond 200 um of a free MUX2 and 400 beyond 450 um of a
       free spare flop, around the ingress and the west of the north band.
     - minor
     - No change to release 1.4, whose spread is recorded (runs/release_1_4.rst). The 7.7
       ns grade places its spares afresh on its own layout, and its spread check passes
       with the full set and fails without its first cover cluster.
     - run H2: ``make spare-spread`` and ``make spare-spread-fault`` on the grade


Release 1.5 speed grade
-----------------------

Release 1.5 is the 7.7 ns speed grade of release 1.4's function (specification, section
Speed grades). The section's budgets were reviewed apart from their writing, with the
requirements, the grade's locked limits and constraints, the kit's Liberty and the
sign-off timing tables and fill timing of layout M5 as the inputs. The review recomputed
every budget from the Liberty and M5's slack less the 0.8 ns by which the period shrinks,
worked each path group at the slow and fast corners without and with the grounded fill,
and checked the constraints for timing exceptions. It ran beside the grade's first layout
H1, whose tables it used to test the section's claims, and before layout H2, which is
built with its fixes. Every port budget, every Liberty figure and every budget of a logic
path was found correct, and the grade adds no timing exception: the only one is the case
analysis that holds ``scan_en`` low in mode func. SG-1 to SG-7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - SG-1
     - The clock tree step fails only if a macro clock pin lies more than 0.15 ns from the
       mean arrival of its read-data registers, early or late. At 7.7 ns a bank read has
       7.7 - 6.96 - 0.25 - 0.317 = 0.173 ns for wire and skew, the derates below the
       shared gate take 0.048 ns of it, and the earliest register of a bank lies up to 28
       ps before the mean. A bank macro clocked 0.10 to 0.15 ns late would pass the step
       and miss sign-off by up to 0.05 ns. An early macro clock would cost nothing near a
       limit (the macros' input setup keeps at least +2.65 ns with the fill).
     - moderate
     - The grade's tree step also fails if a macro clock arrives more than 0.05 ns after
       its macro's earliest read-data register (SRAM_CLOCK_LATE_LIMIT). In H2 every macro
       clock arrives 0.013 to 0.046 ns before it, and the chain table 0.005 ns after. No
       early macro clock is designed, since the reads close without one.
     - run H2: tree step log; ``make grade-clock-faults`` (the step stops with the bound
       at -0.05 ns)
   * - SG-2
     - In H1 the spare stage hung two flop groups on a branch driven by ``sg13g2_buf_1``.
       Its slew reached 0.426 ns at the slow corner (0.506 ns with the fill), its 17
       registers arrived up to 0.26 ns after the mean, the slow-corner spread doubled to
       0.332 ns (M5: 0.164 ns), and the branch set the worst hold: +0.079 ns at the fast
       corner, +0.051 ns with the fill. Nothing measured what a group's load does to the
       function flops on its branch.
     - moderate
     - The grade's spare stage hangs no group on a net driven by ``sg13g2_buf_1``, and
       stops if, with the spares' load, the function flops' clock spreads by more than
       0.20 ns or reaches a flop with more than 0.25 ns of slew at the slow corner. The
       specification states both (section Flop groups). H2's spread is 0.192 ns and its
       largest clock slew 0.139 ns in the stage, and sign-off reads a skew of 0.160 ns.
     - run H2: sign-off clocks and slack; spare timing step; ``make grade-clock-faults``
   * - SG-3
     - The chain table's read data is not registered at its pins: in H1 34 of its 64 bits
       pass a repair buffer, and the registers stand a median 164 um and up to 391 um
       from the pins. The path keeps +1.00 ns, not the "over 1.5 ns" of the section.
     - minor
     - No layout change, since the path keeps about 1 ns at 7.7 ns and M5 had the same
       placement rule. Section Memories says that the placer places the chain table's
       registers, and section Speed grades gives the figure.
     - run H2: sign-off slack of the chain table's read data
   * - SG-4
     - The section scaled M5's static drop by the power ratio to about 0.65 mV. H1
       measured 0.922 mV, since the drop follows where the high-current cells stand in the
       new placement.
     - minor
     - The section keeps the block's 6 mV share as the budget and quotes the grade's own
       measured drop.
     - run H2: sign-off ir with the workload at 7.7 ns
   * - SG-5
     - The figures table gave the SRAM reads their room for wire and skew as the budget,
       and every other group M5's slack less 0.8 ns, so the bank reads read as misses.
       The skew row compared sign-off's spread with the tree step's 0.15 ns bound, which
       M5 already exceeded. Two Liberty ranges were slightly off.
     - minor
     - The budget column gives M5's slack less 0.8 ns for every group (+0.117 ns for the
       bank reads, +0.284 ns for the event buffer), the room stays in the text, the skew
       row has no sign-off bound, and the ranges read 0.15 to 0.22 ns and 0.30 to 0.36 ns.
     - reading of the section against run H2's tables
   * - SG-6
     - Sections CORDIC stage, Clock gates and Reset keep the 8.5 ns budgets. The CORDIC
       estimate of 7.8 to 8.4 ns fails 7.7 ns on its face, although M5's worst CORDIC path
       would keep +0.314 ns.
     - minor
     - Those sections give the grade's figures too, and the CORDIC stage is a row of the
       section's table.
     - run H2: sign-off slack (other logic, CORDIC)
   * - SG-7
     - The integration notes said nothing of the grade. The chip's side of every port
       budget shrinks by 0.32 to 0.40 ns in mode func, and the workload power rises from
       25.2 to 28.0 mW.
     - moderate
     - The integration notes have a section on the grade: what changes for the chip
       (clock, port budgets, timing views, power) and what stays.
     - ``make handoff`` (the grade's views and their comparison with release 1.4's)

Release 1.6 compact outline
---------------------------

Release 1.6 places and routes release 1.4's function at 8.5 ns on a 3:2 outline of at most
four fifths of the earlier die (specification, section Compact outline). The section's
plan was reviewed apart from its writing, with the requirements, the architecture,
release 1.4's sign-off layout M5 and its reports, the synthesized netlist of the outline
and its first layouts K2 (largest outline) and K3 (derived outline) as the inputs. It ran
after K3 and before K4, the release layout, which is built with its fixes. The review recomputed the area derivation, the rows, the 60%
criterion and the next smaller outline, the arrangement's cut counts and every channel's
tracks against its wires (also on K3's routed wires), the SRAM reads, the accumulate
loop, the macro clock bounds, the pin escape, the grid's share of the IR drop and the
spare bounds, at the slow and fast corners and with the fill where K2 had it. The area
figures, the arrangement, the channel counts, the SRAM reads, the macro clock bounds, the
pins and the IR estimate were found correct. CO-1 to CO-8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - CO-1
     - The spare stage stopped on K2, the largest outline, with a function-flop clock
       spread of 0.208 ns against the bound of 0.20 ns that release 1.5 set, and the plan
       did not design the tree for the bound. The derived outline had not run the spare
       stage; from K3's routed arrivals its spread before the spares was about 0.18 ns,
       leaving about 20 ps.
     - serious
     - The derived outline keeps the bounds, and every layout of it runs the spare
       stage: K3 passed with 0.158 ns of spread and 0.111 ns of slew, and the release
       layout K4 with 0.148 and 0.113 ns. K5, with the whole side margins blocked, stopped
       at 0.238 ns (0.252 ns before the spares, one register 76 ps behind all others), and
       a skew bound of 0.10 ns for the tree builder on the same placement (K6) gave
       0.289 ns before the spares, so the release keeps K4. The text no longer calls K2 a
       fallback.
     - runs K3 to K6: spare timing step (``SPARE_CLOCK_LIMITS`` 0.20 / 0.25 ns); the
       rebuild of K4 from the committed files equals K4
   * - CO-2
     - On K2 the grounded fill takes 1.00 ns from the BIST read-back
       (``bist_bus.slice_q[1]`` to ``bist_bus.dout_q[0]``, +1.22 to +0.22 ns), the largest
       fill loss seen so far, and the plan gave no figure with the fill.
     - moderate
     - The section gives the loss and relies on the ECO on the routed database, which
       repairs setup to 0.05 ns on the extraction with the fill. On K5 that ECO found
       ``dout_q[0]`` at -0.034 ns with the fill and upsized one cell (+0.058 ns). On K4
       the fill takes 0.353 ns from the BIST group (+0.987 to +0.634 ns) and the most,
       0.577 ns, from the vote sequencer (+0.932 to +0.355 ns, the worst with the fill).
     - runs K4, K5: ECO stage log; fill timing of K4 in ``make signoff``
   * - CO-3
     - K3's placement did not follow the band table (the crossbar stood in the west
       controller band), and 29 nets with 6.8 mm of wire, one a clock net, ran round the
       banks in the 10 um east and west margins outside the core, along the block's edge.
     - moderate
     - The outline blocks Metal2 to Metal5 in the outer 8.58 um of both side margins
       (``side_margin_blockage``), and the band table gives what is placed. In the release
       layout K4, 5 nets (766 um) run in the 1.5 um left open next to the core, at least
       8.58 um inside the die's edge, against 29 nets and 6.8 mm in K3. K5, with the whole
       margin blocked, had none but failed the clock spread bound (CO-1).
     - runs K3, K4, K5: wires outside the core in the routed DEF
   * - CO-4
     - The controller band had 156 um of rows against the plan's own need of 161 um,
       K3's global-route overflow (10 edges) sat in it, and most of three controllers
       stood beside, not over, their banks. The plan's reason for the arrangement (the
       accumulate loop closes only along the pin edge) did not hold: the loop keeps more
       than 2.4 ns.
     - minor
     - The controller band takes 36% of the free height (163.59 um of rows), and the
       text gives the read-data registers at the pins as the reason. K4's accumulate loop
       keeps +0.921 ns at sign-off (M5 +1.610 ns).
     - run K4: accumulate-loop report of the tree step; sign-off slack
   * - CO-5
     - The worst path of K2 and K3 without the fill is the theta coefficients into the
       lanes (+0.72 to +0.75 ns), which the plan did not budget.
     - minor
     - The section lists the group with its figure. In K4 the lanes keep +0.932 ns and
       the vote sequencer +0.355 ns with the fill.
     - run K4: sign-off slack and fill timing
   * - CO-6
     - K3's routed hold into bank0's ``B_DIN[10]`` was +0.037 ns at the fast corner,
       below M5's +0.058 ns and the repair margin.
     - minor
     - The ECO repairs hold to 0.05 ns on the extraction with the fill; K3's ECO resized
       two cells (+0.080 ns). K4's sign-off hold is +0.088 ns into the SRAMs
       (bank0 ``B_ADDR[2]``), +0.105 ns with the fill.
     - run K4: sign-off hold, fast corner, and fill timing
   * - CO-7
     - The committed outline settings still described K2.
     - minor
     - ``flow/compact.tcl`` holds the derived outline, the placer's density of 0.60 and
       the controller band share.
     - CI: the floorplan check on the placed outline (die 1,814.40 x 1,209.60 um)
   * - CO-8
     - Figures that did not reproduce: distances from the clock pin to the banks, unit
       sets behind the counts of 686 and 1,240 nets, "at least half the tracks free"
       against the plan's own 51%, and the track counts left out the grid's via stacks
       (about a quarter of the vertical tracks).
     - note
     - The distances are gone, the unit sets are named, the routed counts are given
       beside the placement's, and the via stacks are counted (the gap keeps about 410
       tracks for 135 pin nets).
     - reading of the section

Release 1.7 deep event buffer
-----------------------------

Release 1.7 is release 1.4's function with a weak-event buffer of 1,024 words, in release
1.4's outline, pins and straps (specification, section Deep event buffer). The section's
function change and plan were reviewed apart from their writing, with the requirements,
the RTL patch and the patched RTL, the interface rows, the flow's settings for the
derivative, release 1.4's sign-off layout M5 and its reports as the inputs. It ran after
the first routed layouts D1 and D2 and before the release layout D4, which is built with
its fixes. The review timed M5's netlist and parasitics with the event buffer swapped to
the 1024-word macro, then clocked one level early, then with the root buffer, at the
slow and fast corners; counted M5's routed wires across the north band over the event
buffer; and read the function at its limits. DB-1 to DB-11 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DB-1
     - The flow did not hold the event buffer's early clock to any least amount: the
       tree step took any clock up to 0.05 ns after the earliest read-data register, as
       for every macro, where the read would keep about +0.09 ns, and the only fault run
       tried the upper bound.
     - serious
     - The tree step holds each early-clocked macro within ``early_clock_window``, 0.10
       to 0.30 ns ahead of its earliest read-data register, and ``make
       deep-clock-faults`` shows it stopping with the window at 0 to 0.05 ns and at 0.25
       to 0.30 ns. D4's tree step measured 0.156 ns on placement parasitics; on
       sign-off's parasitics the lead is 0.119 ns at the slow corner, and the read keeps
       +0.264 ns (+0.257 ns with the fill).
     - run D4: tree step log, sign-off timing; ``make deep-clock-faults``
   * - DB-2
     - The flow's comment and the plan gave different leads (0.14 and 0.215 ns) and
       upper bounds (0.30 and 0.35 ns).
     - minor
     - The window is stated once, 0.10 to 0.30 ns, in the settings and the
       specification. 0.215 ns was estimated on M5's tree; D4's tree gives 0.156 ns at
       the tree step and 0.119 ns at sign-off.
     - run D4: sign-off timing (run record Release 1.7)
   * - DB-3
     - The early-clock step stopped unless each macro clock pin was the only load of its
       leaf buffer, and M5's leaf stood where the taller macro now stands, so the
       derivative's tree might not give that form.
     - moderate
     - The step moves the pin to the leaf's input net in any case and removes the leaf
       only when it drives nothing else; it stops only if the pin's driver is not a
       buffer. D4's tree had the pin alone on a leaf, which went.
     - run D4: tree step log ("Early clock: ... moved onto clknet_6_4__f_clk")
   * - DB-4
     - The read and the macro's input checks with the early clock, at both corners, on
       M5's netlist: read +0.362 ns, tightest input hold the address at +0.132 ns (M5
       +0.058 ns), tightest input setup the BIST write data at +3.34 ns.
     - note
     - None. On D4's sign-off the tightest input hold is ``A_DIN[27]`` at +0.077 ns,
       the tightest input setup the BIST write data at +4.21 ns, and both address bits 9
       are timed.
     - run D4: sign-off timing
   * - DB-5
     - The plan did not size the east-west channel of the north band over the event
       buffer, 170.06 um high: M5 carried 205 nets across it on Metal3, more than the
       157 to 180 adjusted Metal3 tracks that the narrower band keeps.
     - moderate
     - Measured on the derivative before routing in detail: global route of D2 and D4
       left 12 edges over, one vertical edge by one track in that window and one over the
       event buffer, no horizontal edge. Routed, 201 nets cross on Metal3 (105% of its
       192 adjusted tracks after the via stacks) and 151 on Metal5 (51%), with no router
       violation and sign-off's routing and DRC checks passing.
     - runs D2 and D4: global route congestion report, routed DEF
   * - DB-6
     - The controller band share of 0.6923 lay 0.0007 below the share at which a row
       moves from the north band to the controller band.
     - minor
     - The share is 0.689, near the middle of the range 0.6856 to 0.6930 that gives
       release 1.4's rows; the floorplan log gives 388.81 and 170.06 um.
     - CI: the floorplan check on the placed derivative; run D4's floorplan log
   * - DB-7
     - No case held 1,023 weak events, the only count whose new top bits differ, and
       every full zone was stored from address 0, so the replay never wrapped the 10-bit
       address in a full zone.
     - minor
     - Cases deep_1023 (1,023 at amplitude 255: count bit 10 low, amp_sum bit 17 high)
       and deep_wrap (300, then 1,024 stored from address 300) run in the drops run.
       Both fail under the replay and drop-threshold faults.
     - sign-off bench and faults of the derivative
   * - DB-8
     - The member-count assertion checked against 2,047 and could no longer fire, and the
       specification gave ``replay_index`` the range 0 to 1,023, though it reaches 1,024
       on the last read.
     - minor
     - The assertion now fails a member counted beyond 1,024, and the range is corrected.
       No planted fault counts a member twice.
     - reading of the RTL patch and the section
   * - DB-9
     - The specification said that a reader of release 1.4's fields reads every zone of
       release 1.4's range correctly, but the strong count now saturates at 32,767.
     - minor
     - The section and the integration notes say what a reader of release 1.4's fields
       misreads: a zone of 1,024 stored events reads 0 stored and a strong count 32,768
       too high, and a zone of 32,768 or more strong events reads 32,767.
     - model test of the counters' saturation; no bench case reaches 32,768 strong
       events
   * - DB-10
     - The root buffer timed on M5's tree: the ``clk`` pin load falls from 85.5 to about
       16 fF at the slow corner and from 70.2 to 18 fF at the fast one, and the tree's
       first level is 0.080 and 0.038 ns later. The plan's 0.08 to 0.12 ns at every
       register overstated the slow corner and gave no fast figure.
     - note
     - The section gives the measured figures. On D4's sign-off parasitics the pin load
       is 18 fF at the slow corner and 20 fF at the fast one, and the port budgets are
       met with the same margins as M5's within 0.3 ns.
     - run D4: hand-off timing views, sign-off port checks
   * - DB-11
     - The function at its limits, read in the RTL: zones of 1,023, 1,024 and 1,025 weak
       events, a zone start or reset during the link of 1,024, the wait at a full buffer,
       the address wrap, BIST selects 6 and 7, and the word formats. No field is cut and
       a zone of up to 512 weak events gives release 1.4's words.
     - note
     - None.
     - the derivative's cases and faults in the sign-off run

Release 1.8 four-lane derivative
--------------------------------

Release 1.8 is release 1.4's function with four vote lanes, in release 1.4's outline,
pins and straps (specification, section Four-lane derivative). The section's plan was
reviewed apart from its writing, with the requirements, the plan, the RTL and bench
patches, the flow's settings, release 1.4's sign-off layout M5 with its reports, and the
first layout L1 with its sign-off reports as the inputs. It ran after L1 and while the
release layout L2 was built, and read L2's figures where they existed. The review timed
L1's sign-off netlist and parasitics at the slow and fast corners (its worst setup and
hold equalled sign-off's), split L1's and M5's power by unit and kind, read the event
buffer's pin activity, ran the patched RTL on the workload's events with more of them
weak and with one and two link engines, counted routed wires across the channels of M5,
L1 and L2, and read the clock rounds of the routed ECO. FL-1 to FL-11 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - FL-1
     - The power estimate of 31.6 mW kept the clock power of gated flops and subtrees
       per cycle, though their enables follow the event rate, and scaled by 1.616 where
       the power run's window shrinks by 1.542. L1 read 33.53 mW, 1.95 mW over the
       estimate (flops 1.36, clock 0.69 and SRAMs 0.77 mW under, logic 0.85 mW over).
     - moderate
     - The plan's remedy, clock gates on the registers that hold while their unit works,
       was applied: L2 reads 30.481 mW (extractor queue entries 1.81 to 0.47 mW, lane
       slot and event registers 0.94 to 0.06 mW, clock tree 5.76 to 4.92 mW). The
       section gives the miss and its causes.
     - sign-off power and goals of L2; the run record's power by unit, L1 against L2
   * - FL-2
     - The section gave the event buffer's power rise (1.06 to 2.49 mW) to more reads,
       but its enabled cycles are the same (16,230 against 16,236). The power analysis
       multiplies the macro's pin probabilities as if independent, so its figure grows
       faster than the linker's busy share.
     - moderate
     - The section gives the cause. Two link engines would halve the reads per weak
       event; not done, since the limit is met and one engine meets the rate (FL-3).
     - reading of sign-off's activity and power of L1, L2 and M5
   * - FL-3
     - One link engine holds the rate only for zones with few weak events: with the
       workload's events given more weak ones, one engine measured 17.70 cycles per event
       at 45% weak events and 20.81 at 55% (two engines 12.36 and 11.70). The plan's
       least voting time (2,318 cycles) lies below its longest link (2,432 cycles).
     - moderate
     - The limit of 18 is set on the scratch-dense workload (29% weak), where one engine
       gives 15.25, so ``ENGINES`` stays 1 as the rule for the derivative asks. The
       section and the integration notes give the mix at which one engine binds.
     - the review's simulator runs of the patched RTL on re-mixed workload events (not
       in the repository); the bench's workload run
   * - FL-4
     - The random strong-event bound of 31 lay 1.4% above the measured 30.58, and its
       reason (25% over the queue model) gave 30.75, not 31. The model does not have the
       vote unit's common stall.
     - minor
     - The bound is 33.5, 9.5% above the measured rate as release 1.4's 44 lies 9.8%
       above its 40.08, and it still fails the fault of lanes 2 and 3 never served
       (39.93).
     - bench run strong; fault upper_lanes_wait_for_lower
   * - FL-5
     - The crossbar closes in one cycle with wide margin (L1 at sign-off: +2.749 ns into
       the queue entries through the banks' ready, +2.078 ns inside, +5.516 ns to the far
       banks, hold at least +0.113 ns), but the section quoted ideal-clock placement
       figures and referred to a section that did not exist.
     - minor
     - The section gives sign-off's figures of L2 against M5 and the missing section.
     - sign-off slack of L2 at both corners
   * - FL-6
     - No fence holds the vote unit: L1 put the lanes in the controller band's west half,
       L2 (the same flow with the new gates) in the north band's centre as M5 does, and
       the busiest channel moved from bank 2's east edge to bank 3's west edge (85% of
       Metal3). 11 of L2's 17 global-route overflow edges lie beside the chain table, on
       no measured cut.
     - moderate
     - The section gives the arrangement as placed in L1 and L2 with the cut and overflow
       figures of each. Both routed with no violation. The flow is repeatable from the
       committed files, so the release rebuilds L2.
     - routed DEFs and global-route congestion reports of L1 and L2; the clean-checkout
       rebuild of L2
   * - FL-7
     - The cut table counted one layer per direction (86% Metal3 at bank 2's east edge is
       50% with Metal5) and measured no north-south cut in the controller band's west
       half, where L1's lanes went (568 crossings against M5's 169).
     - minor
     - The table gives both layers of each direction and the west-half cut.
     - routed DEFs of M5, L1 and L2
   * - FL-8
     - The ECO's clock rounds stop at their target or when no cell qualifies, without
       failing; the spread reads 0.192, 0.165 or 0.152 ns on one layout by the
       extraction used; the fast corner is not bounded; and sizing up a late gated branch
       makes its registers launch earlier, which cuts hold into SRAM data pins.
     - moderate
     - The spare stage's bound of 0.20 ns stops the flow, and the tree and spare steps'
       bounds are seen to fail (``four-clock-faults``). The ECO's hold repair runs after
       the rounds at both corners. On L2 the rounds sized 9 cells; sign-off hold into the
       SRAMs is +0.054 ns, and +0.075 ns with the fill. Not changed: leaving out cells
       whose registers drive SRAM pins.
     - spare stage and sign-off hold of L2; ``make four-clock-faults``
   * - FL-9
     - The new gates make transfers with no logic between two gated branches (slot to
       event registers, bank update to queue entry); met on L2 at the fast corner by
       +0.151 and +0.187 ns. The plan gave 68 bits a lane (84) and 272 registers (336),
       and no fault covered the new gates' test enable.
     - minor
     - The section gives 84 and 336 and says that the gates take the free clock. The
       fault ``entry_gate_test_enable`` fails the bench on the entries' assertion.
     - sign-off hold of L2; the derivative's faults
   * - FL-10
     - The cover check's negative half runs on release 1.4, which has no cover code, so
       it fails by construction.
     - minor
     - The section says that the negative half shows only that the check fails where the
       lines are missing. No four-lane build with a lost hit is run.
     - ``make four-covers``
   * - FL-11
     - Smaller errors: 3,690 cycles a zone (about 3,390 fits the measured span), the
       margin stated the wrong way round, the trunk length given as reaching the sinks'
       centre, and the bench's comment on ``BackupCycles`` assuming 16 cycles per weak
       event.
     - note
     - The section is corrected, and the derivative's bench patch corrects the comment.
     - reading of the section and the bench patch
