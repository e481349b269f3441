The kit's full DRC decks
========================

Sign-off's drc check runs the kit's main deck on every run. Over 10,000 cells it leaves
out the kit's extra rules at a release, and it runs the density rules only when asked.
The chip's checks will run all of them over the block, so they were run here with
signoff/crete_sll_full_decks.toml, the sign-off configuration with ``decks.extra_rules``
and ``decks.density`` set, as ``signoff run signoff/crete_sll_full_decks.toml --only drc
-j 4`` with an output folder of its own. Each run took about 23 minutes.

Run D1, on the F6 layout
------------------------

The main and extra rules found nothing. Every marker was a density rule:

::

    FAIL  drc          3 of 15 items passed, 1363 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j ... rule/M5.j: 1 each, min. global density 35.00%
            fail rule/M2Fil.h: 15 of 'Min. Metal2 and Metal2:filler coverage ratio for any
                 800.0 x 800.0 um2 chip area [%]: 25.00' (M3Fil.h 13, M4Fil.h 15, M5Fil.h 15)
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck's density table for F6:

.. list-table::
   :header-rows: 1

   * - Layer
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - Density, F6
     - 31.24%
     - 21.18%
     - 26.05%
     - 17.30%
     - 20.62%
     - 17.75%
     - 10.79%
     - 23.39%
     - 0.00%
   * - Minimum
     - 35%
     - 15%
     - 35%
     - 35%
     - 35%
     - 35%
     - 35%
     - 25%
     - 25%

The cause is that the streamed GDS had no fill. The filler cells of the rows carry some
Activ and the Metal1 rails, but nothing else filled the metal between the wires, the die
margin and the halos around the SRAMs. Inside the SRAMs Metal1 to Metal4 are 38% to 47%
dense; outside them the routing leaves Metal2 at 8%, Metal3 at 11%, Metal4 at 5% and
Metal5 at 6%.

Fix
---

flow/fill_gds.py adds fill on the kit's filler datatype to the top cell of the streamed
GDS, one KLayout process a layer, in about three minutes:

* Activ squares of 3.4 um, then 1.2 um, 1.1 um from every cell outline, in the die
  margin and the SRAM halos where no cell stands.
* Metal1 rectangles on the rows between the rails, then squares and short rectangles,
  0.45 um from drawn metal (the rule is 0.42 um).
* Metal2 to Metal5 squares of 3 um, then 2 um, then rectangles along the layer's routing
  direction and 1 um squares, 0.45 um from drawn metal, with no fill on Metal1 to Metal4
  over an SRAM.
* TopMetal1 squares of 6 um, 3.2 um from the straps.

TopMetal2 gets no fill. The specification leaves TopMetal2 to the chip, whose grid and
fill make its density, so TM2.c stays open at the block level.

The fill script's density figures for the F7 layout, which count drawn and fill shapes
over the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - Density with fill, F7
     - 36.41%
     - 35.91%
     - 37.14%
     - 38.45%
     - 47.32%
     - 49.31%
     - 38.98%

Sign-off's extraction reads the DEF, so its timing does not see the fill, which lies only
in the GDS. The fill keeps 0.45 um from every wire. Its effect on timing is bounded by an
extraction with the fill grounded (runs/fill_timing.rst), which the flow's ECO also uses
since release 1.1.

Run D2, on the F7 layout
------------------------

The main rules, the extra rules and every density rule but one passed on the filled GDS:

::

    FAIL  drc          3 of 4 items passed, 1442 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
                 at (1034.88, 689.85) in crete_sll

The deck's density table for F7 gave Activ 36.43%, GatPoly 21.22%, Metal1 35.93%, Metal2
37.14%, Metal3 38.45%, Metal4 47.32%, Metal5 49.31%, TopMetal1 38.98% and TopMetal2
0.00%, and no window of 800 x 800 um fell under 25% on any layer.

One marker stands, and it cannot be fixed in the block:

.. list-table::
   :header-rows: 1

   * - Rule
     - Count
     - Place
     - Reason
   * - TM2.c, minimum global TopMetal2 density 25%
     - 1
     - the whole die (marker at its centre, 1034.88, 689.85 um)
     - The specification leaves TopMetal2 to the chip, so the block draws nothing on it.
       The chip's TopMetal2 grid and fill over the block give the density.

The margins are thin on Activ (1.4 points) and Metal1 (0.9 points), where the fill can
use only the die margin, the SRAM halos and the gaps between the rows' cells. A layout
with more cells or more Metal1 routing should be checked again with the full decks.

Run D3, on the F8 layout
------------------------

The same run on layout F8 of release 1.1, from a copy of the development tree at its
sign-off, gave the same result: the main rules, the extra rules and every density rule
but TM2.c passed.

::

    FAIL  drc          3 of 4 items passed, 1218 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
                 at (1034.88, 689.85) in crete_sll

The deck's density table for F8 gave Activ 36.38%, GatPoly 21.42%, Metal1 35.96%, Metal2
37.92%, Metal3 39.49%, Metal4 47.43%, Metal5 49.72%, TopMetal1 38.98% and TopMetal2
0.00%. The Activ and Metal1 margins stay thin (1.4 and 1.0 points).

Run D4, on the E3 layout of release 1.2
---------------------------------------

``signoff run signoff/crete_sll_summary_eco_full_decks.toml --only drc`` ran the same
decks on layout E3 of release 1.2, from the clean checkout of commit b8d414f after its
sign-off (21 min 50 s at 4 threads). The 17 cells of the ECO and the fill taken out for
them changed nothing: the main rules, the extra rules and every density rule but TM2.c
passed.

::

    FAIL  drc          3 of 4 items passed, 1310 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
                 at (1034.88, 689.85) in crete_sll

The deck's density table for E3 gave Activ 36.38%, GatPoly 21.42%, Metal1 35.96%, Metal2
37.92%, Metal3 39.49%, Metal4 47.42%, Metal5 49.69%, TopMetal1 38.98% and TopMetal2
0.00%.
