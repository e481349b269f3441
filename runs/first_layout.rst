First routed layouts
====================

Runs R1 to R4 took the L = 4 netlist (44,000 cells, 6,126 flops) from detailed placement
to a streamed GDS, R5 the L = 2 netlist (38,233 cells, 5,758 flops). Each stage ran with
8 threads, and the whole flow took under a minute. The sign-off checks named below were
run with ``--only`` on the final DEF.

Clock tree
----------

The first tree used a buffer distance of 160 um, and the builder stacked repeaters from
the north-centre clock pin to the far corners (23 levels, 3.1 ns of latency, 424 ps of
spread with derates). With no buffer distance the tree had 7 levels and 1.0 to 1.1 ns of
latency, and every 0.1 ns of unshared latency costs about 10 ps of derate spread, so the
flow gives none and bounds skew with -max_skew 0.15 ns, clusters of 8. Every SRAM clock
pin lies 10 to 70 ps ahead of the mean of its read-data registers, which favours the read
path. The clock tree stage stops if one lies over 0.15 ns away.

R1: estimates too optimistic
----------------------------

The clock tree and global route met setup by +0.96 ns, but the extracted layout missed:

::

    peak_extractor.cand_bin[3] -> peak_extractor.fill[5]   slack -0.069
      rebuffer2030, 5326, 2028, 2025, 2026 (sg13g2_buf_1, 0.40 to 0.48 ns each)

The placement estimate from the layer resistance and capacitance read 1 ns better than
extraction on this path. Fix: the stages from the clock tree on estimate with the kit's
extraction rules, which read slightly worse than extraction, so repairs aim right.

R2: slow long nets and bare ports
---------------------------------

::

    fail setup/func/slow_1p08V_125C: -0.21164 ns, bist_bus.slice_q[2]$_DFF_P_/Q to
      bist_bus.dout_q[5]$_DFF_P_/D; 2 of 13120 endpoints miss
        bist_bus._445_/Y (sg13g2_a22oi_1)  148.7 fF  slew 1.916  delay 1.652
    fail port_buffers: 83 ports meet logic with no buffer or pad between

The BIST read-back mux gathers every macro's read data at the south edge, and its weak
gates drove long wires at up to 2.5 ns of slew, which sign-off's maximum RC reads 0.65 ns
slower than the flow did. Fix: repair holds slews to 40% of the kit's limit with a 0.2 ns
setup margin, and every port gets a buffer that the repairs keep.

R3: one SRAM output over its load limit
---------------------------------------

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      result_queue.u_sram.g_256.u_macro/A_DOUT[16] 65.45 fF (at most 64)

The flow's nominal extraction reads 12% less load than sign-off's maximum RC. An ECO
round mended it with one buffer but also padded 152 hold ends that met narrowly, so the
ECO now repairs only the kinds that miss, and repair keeps 15% of every capacitance limit.

R4 and R5
---------

R4 passed all 17 layout, timing, power, IR, DRC and LVS checks (setup +0.819 ns, hold
+0.078 ns). R5, the same flow on the L = 2 netlist, passed them too: setup +0.627 ns,
hold +0.075 ns, 40.3 mW, clock skew 110 ps, latency 1.095 ns, clock-pin slew 88 ps at the
typical corner, 0 router violations, 0 DRC markers, LVS clean. Named paths in R5, slow
corner: accumulate loop +2.63 to +3.50 ns, SRAM read data into its register +0.93 to
+0.97 ns (banks), +1.02 ns (event buffer), +1.90 ns (chain table), SRAM input hold +0.21
to +0.27 ns slow and +0.075 to +0.103 ns fast, with 523 delay cells.

Global route in R5 still left 38 gcell edges over the adjusted capacity by one track, all
with free real tracks, on Metal2 where the lanes meet the bank0 and bank2 controllers.
Changing the layer adjustments did not move it (23 and 22 edges in R4), so the cause is
local pin density. A placement density of 0.50 in place of 0.62 cut it to 5 edges in a
trial, and the frozen run uses 0.52 (rtl_freeze.rst).
