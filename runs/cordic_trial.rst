CORDIC trial synthesis
======================

The Crete-SLL architecture review, DR-16, estimated that two CORDIC iterations per cycle
would close only narrowly (7.8 to 8.4 ns against 8.25 ns). The unit was therefore written
and synthesized first, alone, at the slow corner (1.08 V, 125 C) with the technology LEF
and an 8.5 ns clock.

The first version took the angle's sign into the x and y adders of the same cycle, so the
second iteration waited for the first one's angle update. Three changes removed that:
the angle recursion runs one step ahead, so both rotation directions of a cycle come from
registers; the residual angle is held in 18 bits (all 65,536 input angles were checked
exhaustively to fit); and one constant multiplier applies the gain to x and then to y,
with the product registered before the rounding and clamp.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Slack at 8.5 ns (synthesis report, wires from fan-out)
   * - 8.5 ns, no reserve
     - 2,575
     - met by 0.02 ns (synthesis trades spare time for area)
   * - built with 2.0 ns reserve
     - 2,772
     - double iteration +1.65 ns, angle path +1.53 ns, gain multiply +1.51 ns
   * - built for speed
     - about 3,500
     - closes at 5.2 ns

The double iteration is therefore not the narrow path that the review feared. In the
placed and routed block the CORDIC's worst path is no longer among the worst of the
design (see first_layout.rst). The unit bench compared 85,764 events (edge radii and
angles, every angle at the largest radius, and 20,000 random) with the reference model,
bit for bit.
