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

Runs X1 to X8, on the layouts handed off since release 1.3
----------------------------------------------------------

Runs D1 to D4 covered F6, F7, F8 and E3. The layouts handed off since then differ from
them: S3 places 867 spare cells, M5 changes S3's metal, and H2, K4, D4 and L2 are placed
and routed afresh, K4 on 76.9% of the die at 71.8% of its rows and L2 with 43,600 placed
cells. Each ran through the full decks with a configuration that sets only its layout, its
macros and the decks (``signoff/crete_sll_NAME_full_decks.toml``), as ``signoff run ...
--only drc -j 3`` (``-j 2`` for X3 and X4) with an output folder of its own, on the
layouts that ``make signoff`` built from commit 2b00438. X5 and X6 ran on K4 with the fill
strips of the two versions of flow/fill_strips.py, the second that of commit 938e285.
Several ran side by side and beside that sign-off, so they took longer than D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - Run
     - Layout
     - Time
     - Result
   * - X1
     - H2
     - 2,332 s
     - main and extra rules clean, every density rule but TM2.c met
   * - X2
     - L2
     - 2,429 s
     - as X1
   * - X3
     - D4
     - 3,845 s
     - as X1
   * - X4
     - K4
     - stopped
     - density fails M2.j (global Metal2 density 33.63%, minimum 35%) and TM2.c;
       stopped once the density table was written, before the extra rules ended
   * - X5
     - K4 with fill strips
     - 1,644 s
     - M2.j met; 1,878 markers of M2Fil.a2 (a filler polygon's box at most 5 um) on the
       first strips, which were not cut to length
   * - X6
     - K4 with cut strips
     - 2,362 s
     - as X1: M2.j and M2Fil.a2 met
   * - X7
     - S3
     - 1,966 s
     - as X1
   * - X8
     - M5
     - 2,633 s
     - as X1

The decks' density tables, with the fill, in percent:

.. list-table::
   :header-rows: 1

   * - Layout
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - S3
     - 36.44
     - 21.34
     - 35.99
     - 37.84
     - 39.41
     - 47.37
     - 49.64
     - 38.98
     - 0.00
   * - M5
     - 36.44
     - 21.34
     - 35.99
     - 37.83
     - 39.39
     - 47.35
     - 49.64
     - 38.98
     - 0.00
   * - H2
     - 36.47
     - 21.27
     - 35.99
     - 37.62
     - 39.08
     - 47.74
     - 50.09
     - 38.98
     - 0.00
   * - K4 (X4)
     - 38.68
     - 17.17
     - 37.41
     - 33.63
     - 35.78
     - 43.60
     - 47.81
     - 39.06
     - 0.00
   * - K4 (X6)
     - 38.68
     - 17.17
     - 37.41
     - 36.21
     - 35.78
     - 43.60
     - 47.81
     - 39.06
     - 0.00
   * - D4
     - 36.54
     - 20.66
     - 36.06
     - 36.73
     - 38.16
     - 47.05
     - 49.33
     - 38.98
     - 0.00
   * - L2
     - 36.69
     - 20.86
     - 36.07
     - 36.38
     - 37.80
     - 46.42
     - 48.41
     - 38.98
     - 0.00
   * - Minimum
     - 35
     - 15
     - 35
     - 35
     - 35
     - 35
     - 35
     - 25
     - 25

K4's Metal2
~~~~~~~~~~~

K4's die is 2,194,698 um2 against 2,855,648, with the same six SRAMs, and its rows are
71.8% full. Its Metal2 routing left the grid fill of flow/fill_gds.py 270,076 um2, against
543,391 um2 in L2: the free area outside the SRAMs, at 0.45 um from drawn metal, was
680,213 um2, and 227,913 um2 of it was left between the grids' rectangles and the wires,
in pieces narrower than the grids' pitch. Metal2 came to 33.63% of the die, the drawn
Metal2 of the SRAMs included.

Fix: ``flow/fill_strips.py`` takes what the grids leave of a layer's free area, at the same
clearances, keeps the parts in which a 1 um square fits, cuts them on 5 um tiles with
0.45 um between them, since the kit bounds a filler polygon's box to 5 um (MFil.a2), keeps
again the parts that a 1 um square fits in, and drops any piece that breaks the filler
width, space or notch rules. ``make compact-spare-final`` runs it on Metal2 of K4's final
GDS alone (``SPARE_FILL_STRIPS`` in the outline's settings), after the grids and before the
merge. The DEF, the cells and the wires do not change; the GDS gains 56,746 um2 of Metal2
fill in 24,991 rectangles, and Metal2 comes to 36.21%.

The fill timing of K4 (``make compact-checks``), which grounds every fill shape of the GDS
in the extraction, reads the strips too. Setup at the slow corner with the fill goes from +0.355 to +0.342 ns, hold at the
fast corner with the fill stays at +0.105 ns, and every mode and corner meets setup and
hold (``build/compact/spare/fill_timing/fill_timing.rpt``).

Every layout handed off now meets every rule of the three decks but TM2.c, which stays
open at the block level, as above.
