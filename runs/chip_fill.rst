================================================
Chip fill on run R9b: Metal2 and GatPoly density
================================================

1 Starting point
================

The chip DRC in build/signoff/chip_drc3 failed four density markers, all on
Metal2:

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1535.00, 1408.00) in bbrx_chip
   fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2
        chip area [%]: 25.00' at (1600.00, 1200.00) in bbrx_chip, (1600.00, 1600.00) in bbrx_chip, (1600.00, 2000.00) in bbrx_chip

Its report names its inputs by hash, and they are run R5's chip and core
GDS, filled with the square Metal2 fill of commit ca056a4. Run R9b's chip
(build/bbrx_chip/final.gds) was filled later by the cut Metal2 fill of
commit 689cc7d, which had already cleared both rules on run R5
(build/fill_drc, no violation). The sign-off DRC of run R9b's chip never
finished: it was killed for memory in the complete run, and the second run
(build/signoff/chip_drc) left no report.

2 Measurement
=============

A short KLayout script (build/h_chip/density.py, a measurement and not a
check) sums drawn and filler shapes less slits over the prBoundary, and over
800 um windows at a 400 um step with the extra windows on the north and east
edges, as the kit's density deck places them. On the GDS that chip_drc3
checked it reads 29.58% global Metal2 and 24.03%, 24.68% and 24.74% in the
three windows, and on the GDS of build/fill_drc 15.01% GatPoly, each equal to
the deck's figure.

On run R9b's chip the script finds Metal2 clear (41.75% global, 31.67% in the
lowest window) but GatPoly at 14.77%, under the 15% minimum of GFil.g.
The sign-off DRC would therefore have failed on GatPoly.

3 Cause and fix
===============

Metal2 was below its limits because square fill did not fit the narrow gaps
between the core's Metal2 routes. The cut fill of commit 689cc7d fills the
core's free Metal2 in pieces of 1 to 5 um, 0.42 um apart and 0.5 um from
signal metal, and that part is unchanged.

GatPoly fill is drawn only outside cell outlines, with a 1.1 um keep-out,
which leaves 30,466 fill cells of 5.0 x 6.9 um on run R9b's die (about
1.05 mm2, 12% of its area). Each cell held one 3.4 x 3.4 um Activ square and
one 4.2 x 1.3 um GatPoly strip. Run R9b's core draws 1.111 mm2 of GatPoly
against run R5's 1.131 mm2, so the global density fell from 15.01% to
14.77%. The strip is now 1.7 um high and the Activ block 3.0 um, which keeps
the 1.1 um between them (AFil.c) and the 0.8 um between strips (GFil.c).
Activ had two points of margin and keeps 1.6.

4 Results
=========

The densities are listed below: run R5's chip as chip_drc3 checked it, run
R9b's chip as built (build/bbrx_chip/final.gds) and with the new fill
(build/h_chip/final.gds, from the same database and core GDS with
scripts/chip_gds.py and scripts/chip_fill.py). All figures are from the
measurement script.

.. table:: Density by layer (%)

   ========= ================= =========== =========== ============
   Layer     Rule              R5 (before) R9b built   R9b new fill
   ========= ================= =========== =========== ============
   Metal2    global, 35 to 60  29.58       41.75       41.75
   Metal2    800 um window, 25 24.03       31.67       31.67
   GatPoly   global, 15        15.01       14.77       15.36
   Activ     global, 35 to 55  36.79       37.06       36.58
   Activ     800 um window, 25 30.46       30.48       30.06
   Metal1    global, 35 to 60  40.15       40.29       40.29
   Metal3    global, 35 to 60  45.43       45.62       45.62
   Metal4    global, 35 to 60  51.16       51.17       51.17
   Metal5    global, 35 to 60  51.55       51.34       51.34
   TopMetal1 global, 25 to 70  44.73       44.73       44.73
   TopMetal2 global, 25 to 70  44.27       44.27       44.27
   ========= ================= =========== =========== ============

The lowest window of every metal stays over 25% and the highest under 75%.
The fill took 7 min 17 s and 1.5 GB (chip_gds.py 13 s and 1.0 GB before it),
and the measurement of nine layers 172 s and 0.6 GB.

The sign-off DRC was then run once on the new GDS, from an untracked copy of
signoff/bbrx_chip.toml whose ``[files]`` name build/h_chip (``signoff run
build/h_chip/bbrx_chip.toml --only drc -j 2 --out build/h_chip/drc``). It
ran the 863 rules and the density deck in 1,968 s (32 min 49 s), with
4.6 GB in its largest process, and found no violation:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1968 s
           fail pending/*: nothing fails under the pending row bbrx_chip:drc: remove the row
           note: not counted: 798 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck's own density summary agrees with the measurement (GatPoly 15.36%,
Metal2 41.75%, Activ 36.59%). The only failed item is the pending row
``bbrx_chip:drc``, which no longer covers a violation and has to be removed.
The deck's markers that sign-off does not count lie inside black boxes, as
on run R5 (build/fill_drc): 798 where a bond pad meets its pad cell, and
1,124 area and space markers on the core's own drawn Metal2 to Metal4 (none
on fill), which the core's own run checks.

.. table:: Sign-off DRC of the chip

   ================ ===================== =========================================
   Run              GDS                   Result
   ================ ===================== =========================================
   chip_drc3        run R5, square fill   4 violations: M2.j 29.58%, M2Fil.h in 3
                                          windows (24.03% to 24.74%)
   fill_drc         run R5, cut fill      0 violations (GatPoly 15.01%)
   chip_drc         run R9b, cut fill     no report (stopped)
   h_chip/drc       run R9b, new fill     0 violations (GatPoly 15.36%)
   ================ ===================== =========================================

5 Not checked
=============

Only the DRC group was run. The GDS that the flow writes into
build/bbrx_chip still carries the old fill until ``make chip`` runs again
there. LVS and the rest of the chip's sign-off were not run on the new GDS,
though the fill adds only filler datatypes (22) on Activ, GatPoly and the
metals. The GatPoly margin is 0.36 points, so a core that draws less
GatPoly than run R9b's can fall below 15% again.
