Routing check of the written layout
===================================

In run F4 sign-off's router check found one Metal1 spacing marker on net
``linker.candidate_bin[162]`` at (1022.68, 669.90) um, between two patches that the router
had added to the net's landing on a cell pin. The flow's check had reported no violation
on the same DEF, and the ECO of F5 and F6 routed that net again from a committed list.
This record gives the cause, the flow's new check and the run that shows it.

Cause
-----

The flow's check was the router's own report, which the router writes at the end of
detailed routing. On the F4 database (rebuilt from its commit, identical to F6's routed
database) the router's checker, run again on the database and on the DEF read back into
a fresh session, reports no violation either. It is not a question of the rules that are
read, the fixed wires or the pin shapes, since all three sessions read the same
technology LEF, grid and pins.

Sign-off's router check runs OpenROAD's detailed-route checker, a different checker, on
the DEF as written. That checker works in tiles of routing cells, and its markers
depend on the cell grid. On the same DEF it gave these markers in a 40 um window around
the F4 marker, by the width of the routing cell:

.. list-table::
   :header-rows: 1

   * - Routing cell (um)
     - 2.0
     - 3.0
     - 3.6
     - 4.157
     - 4.5
     - 5.0
     - 5.285
     - 6.0
     - 6.614
     - 7.2
     - 9.1
   * - Markers in the window
     - 1
     - 0
     - 0
     - 1 (the F4 marker)
     - 0
     - 2
     - 1 (the F4 marker)
     - 0
     - 1 (the F4 marker)
     - 0
     - 0

Most markers of the checker appear on one grid alone, at the edges of its cells. The F4
marker appears on every grid whose tile is one of the tile sizes of sign-off's router
check (29.1, 37 and 46.3 um, seven cells each), and on no grid of the layout's own
7.2 um cells, which a check at the flow's settings uses. The kit's KLayout deck was not
run on the F4 GDS, so whether the marker is a true spacing fault was not settled; the
ECO removes it either way.

The flow's check
----------------

scripts/check_routing.tcl reads the DEF as the flow wrote it, with the power grid and
the pins as fixed metal, and runs OpenROAD's checker over the whole die once for each of
the three tile sizes. A marker counts where the same rule on the same layer marks an
overlapping box in all three runs. It writes the markers and a list of their nets.

* After detailed routing, ``make`` runs it on build/flow/6_route.def, and the ECO stage
  routes again every net on its list (build/flow/6_route_check.nets), on the same global
  routes.
* After the ECO, it runs on the final DEF and fails on any marker, which stops
  ``make final`` and ``make signoff``.

The committed list flow/eco_reroute.txt is gone. The check takes about 100 seconds a run
with 8 threads. It was seen to pass the F6 final DEF (0 markers) and to fail the F4 DEF
(1 marker); on the F6 final DEF it counted 341, 258 and 149 markers in the three runs and
none in all three.

Run on a database with the marker
---------------------------------

The routed database of the frozen RTL and flow (the F6 database before its ECO) still
carries the F4 marker. ``make final`` with the new stages gave, in this order:

::

    routing check
      Metal Spacing on Metal1 at (1022.3600 669.9800 1022.6500 670.0600): linker.candidate_bin[162]
    Routing markers: 1, on 1 nets
    ECO
    ECO: no timing or limit repair needed
    ECO: 1 nets named by the routing check
    ECO: 1 listed nets routed again, router violations 0
    routing check of the final layout
    Routing markers: 0, on 0 nets

Later layouts
-------------

The layout of the release (run F7, runs/release_1_0.rst) has other cells and wires, and
its own check after detailed routing decides what the ECO routes again.
