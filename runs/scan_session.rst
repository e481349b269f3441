Scan sessions in mid-traffic
============================

The interface specification allows a scan session at any time and asks for a reset after
it (sections Where requests meet, row ``scan_en`` high, and Scan). The RTL's assertions
are part of the simulation model that the block is delivered with, so they must not fire
on that legal input, and after the reset every one must be live again.

What failed
-----------

Every unit held its checks off only with ``rst || !reset_seen``, and ``reset_seen``, once
set after the first reset, never looked at ``scan_en``. With ``scan_en`` high every clock
gate passes the clock and every SRAM enable is forced low, so gated registers load on
every edge and read data is stale. The checks then judged states that carry no function
and stopped the simulation.

Mend
----

Each of the eleven units with checks (bank controller, CORDIC, crossbar, event buffer,
ingress, link engine, linker, peak extractor, peak queue, result queue, vote unit) clears
its reset history and ``reset_seen`` while ``scan_en`` is high, and drops ``reset_seen`` in
the cycle in which ``scan_en`` rises. Its checks are off from that cycle until it has again
been in reset for the minimum 4 edges. The crossbar has a ``scan_en`` input for this, read
only outside synthesis, which the vote unit connects. The checks that the release patches
add use the same ``reset_seen``, so they are held off too. The four-lane patch was made
again on the new context; its content is unchanged.

Test
----

The testbench stays as committed. ``tests/scan_session/bench.patch`` adds six scan
sessions to the end of its reset run for release 1.1's configuration, and
``tests/scan_session/patched_bench.patch`` the same to the benches of releases 1.2 to 1.8,
after their own patches (tb/README.rst, section Scan sessions). The design check allows
twelve runs, which the bench already has, so the sessions are part of the reset run. Each
offers reset_a with ``res_ready`` high, raises ``scan_en`` for 20 to 400 cycles with
``scan_in`` toggling at a cycle drawn from 200 to 12,000 cycles after its first word, then
shifts zeros for 1,024 cycles, more than the longest chain (748 flops in L2), lowers
``scan_en``, resets the block 1 to 3 cycles later and sends reset_b, whose results are
checked word for word.

The zeros are there for the gate-level runs. Without them, sign-off's gate-level runs of
release 1.1's final netlist, whose chains shift for real, stopped in the first session on
the testbench's model of the result queue's SRAM: ``accessed within one cycle of
A_BIST_EN changing``, at the edge after ``scan_en`` fell, at all four starts. The BIST
bus gives ``BIST_EN`` as its enable register and ``scan_en`` low, so a shifted 1 raises
``BIST_EN`` as ``scan_en`` falls, beside an access of the shifted state. The interface
specification lets the shifted state write the SRAMs until the reset reaches the logic,
so this is no fault of the block, but the models are part of the testbench, which stays
as committed, and they judge the switching rule from their second idle edge on. With the
zeros, every register holds 0 when ``scan_en`` falls, and the gate-level runs check the
reset from that state only; recovery from a random state rests on the start run's random
starts. The runs of the RTL, whose registers are not chained, are the same either way.

The reset run was built with the simulator in Verilator mode from the patched benches and
run once on the RTL before the mend (commit 6e22827) and once after it, at each bench
form. The run stops at the first assertion, so the table names the first session that
met one.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Bench
     - RTL before the mend
     - RTL after the mend
   * - release 1.1
     - session 1 (4,636 cycles into reset_a, 64 cycles of toggling): rank_in_range,
       linker
     - BENCH PASS, 6 sessions, 2,037 words checked in 21 zones, 243,669 cycles
   * - release 1.2 (and 1.3)
     - session 1 (5,254 cycles, 163 cycles): rank_in_range
     - BENCH PASS, 6 sessions, 3,395 words in 35 zones, 299,026 cycles
   * - release 1.4 (and 1.5, 1.6)
     - session 0 (9,810 cycles, 297 cycles): in_place_never_lowers, peak extractor
     - BENCH PASS, 6 sessions, 4,171 words in 43 zones, 326,087 cycles
   * - release 1.7
     - session 0 (10,820 cycles, 65 cycles): rank_in_range
     - BENCH PASS, 6 sessions, 4,510 words in 46 zones, 398,894 cycles
   * - release 1.8
     - session 1 (4,865 cycles, 74 cycles): ext_holds_under_stall, bank 0
     - BENCH PASS, 6 sessions, 4,171 words in 43 zones, 239,250 cycles

The planted fault ``tests/faults/checks_live_in_scan.patch`` undoes the hold-off in every
unit (in the crossbar only after the session, since the four-lane patch takes the
crossbar's hold-off line as context). It is a ``[[fault]]`` of all eight sign-off
configurations, each of which must see its bench fail. On release 1.8's bench it stops the
reset run at session 1 on ext_holds_under_stall, as the RTL before the mend did.

The netlists do not change
--------------------------

The checks lie outside synthesis. Every synthesized netlist of the eight configurations
(releases 1.1, 1.2 and 1.4 and the grade, outline and derivative synthesis runs) is byte
for byte the one that commit 6e22827 gives, so every layout is rebuilt as it was. Sign-off's
equivalence check and the bench runs of every configuration ran again in the sign-off
below.

Sign-off
--------

``make signoff`` in the development tree, started at commit 2b00438 on a build folder that
this machine had filled from empty with the same flows, with K4's GDS made again with the
fill strips of commit 938e285 before its sign-off run, gave SIGNOFF PASS at all eight
configurations: crete_sll 31 checks, the seven others 32 each, every project check before
them passing. In each, the equivalence check passed, the bench passed its 15 items with
the six sessions in the reset run, the gate-level runs passed on the synthesized and the
final netlists from three random starts and all ones, and the faults check saw
``checks_live_in_scan`` fail the bench in the reset run (on rank_in_range in releases 1.1,
1.2, 1.3 and 1.7, on in_place_never_lowers in releases 1.4 to 1.6, and on the bank
controller's check in release 1.8). The mutant analysis left the same three survivors as
before (27, 92 and 97 in release 1.1). The run took 2 h 42 min beside the full-deck runs
of runs/full_decks.rst. K4's own checks (``make compact-checks``, run again once the strips
were in) and its sign-off ran on its GDS with the Metal2 fill strips.

``.ci/run`` on a clean clone of commit 0f031bf, with an empty home, passed 13 of 13 steps
in 1,334 s, beside that sign-off and a clean ``make signoff``.

``make signoff`` on a clean clone of commit 0f031bf, with an empty home and build folder,
gave SIGNOFF PASS at all eight configurations in 117 min 24 s, its first 25 minutes
beside the runs above: crete_sll 30 checks and the seven others 31 each, since the clone
has no lock to compare (lock not applicable), and every project check passed. Its eight
final DEFs equal the development tree's byte for byte. The GDS files of F8 and K4 hold
the same layout by KLayout's layout diff; the files themselves differ from byte 18, in the
library header, where the stream writer puts its date.
