Lane count
==========

The lane count L is set by the rule of the Crete-SLL architecture review, DR-9: the
value in 2 to 8 that comes nearest 32,000 placed cells among those that meet 36 cycles
per event with 10% margin (at most 32.7) on the scratch-dense workload.

Each candidate was built from the same RTL with only ``LANES`` changed in the top, then
synthesized with the project's script at the slow corner and run on the testbench's
workload, random and hot-bin runs. All runs passed at every L.

.. list-table::
   :header-rows: 1

   * - L
     - Synthesized cells
     - Registers
     - Workload cycles per event
   * - 4
     - 44,016
     - 6,126
     - 14.48
   * - 3
     - 41,131
     - 5,961
     - 17.58
   * - 2
     - 38,188
     - 5,758
     - 23.88

Every L lies above 32,000 cells, so the smallest L that meets the target is nearest, and
L = 2 was chosen. The three figures of synthesis are before scan, the clock tree and hold
repair, which add about 15% in placed cells.

The size is above the plan for three units. The linker (about 11,000 cells against 5,000
planned) carries two full rho datapaths and the zone's candidate copy, the peak extractor
(9,000 against 7,000) keeps its 32 entries sorted continuously, and each lane (2,400 against
1,800) holds a fused multiply-add of two 17 x 14 products. These were left as designed,
because each cell serves the function and the lane rule already takes the smallest L.

Not checked: a workload of random strong events alone. The vote unit on its own measured
about 38.5 cycles per random strong event at L = 2 in its unit bench, so such a workload
would miss 36. The scratch-dense workload meets it because the votes of a scratch merge
or fall in neighbouring banks.

Engine count
------------

With L = 2 the design still came out near 38,000 synthesized cells, so the same rule was
applied to the linker's engine count E, which is its own parameter (DR-9). Both were
built from the frozen RTL with only ``ENGINES`` changed, synthesized, and run through all
twelve bench runs, which passed.

.. list-table::
   :header-rows: 1

   * - E
     - Synthesized cells
     - Registers
     - Workload cycles per event
   * - 2
     - 38,211
     - 5,758
     - 23.88
   * - 1
     - 34,992
     - 5,604
     - 24.64

Linking a weak event takes 32 cycles at E = 1 instead of 16, but a zone's linking runs
beside the next zone's voting, so only the last zone's linking adds to the workload's
time. E = 1 meets the target with the required margin and is nearer 32,000 cells, so it
was chosen, and the outline was derived again from that netlist (rtl_freeze.rst).
