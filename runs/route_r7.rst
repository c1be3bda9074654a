=====================================================
Runs R7b to R7e: placement regions for the units
=====================================================

1 Cause and change
==================

In run R5 several units lay on both sides of a bank row. A bank row can
be crossed north to south only around its ends, because the macro blocks
Metal2 to Metal4 and Metal5 runs east to west, so the paths of ``acq``,
``vit`` and ``sched`` that cross it took detours of up to 1.5 mm that the
placer did not see. Run R6 held only ``acq`` and the bank registers in
regions and pushed the other units away (route_r6.rst). Runs R7b to R7e
keep R5's floorplan, netlist and settings (south band 480 um) and give
the units regions of their own (flow/bbrx_core/regions.tcl, table
``unit_regions`` in flow/bbrx_core/setup.tcl, ``PLACE_REGIONS=1``). All
four runs started from R5's floorplan database. Cells are labelled as in
doc/floorplan.rst section 3.1.

.. table:: Region tables of the runs

   ===== ===================================================================
   Run   Regions and units
   ===== ===================================================================
   R7b   ``fe_rx`` and ``host_tx`` in the two halves of the north band,
         ``fft``, ``eq`` and ``sched`` with ``spi_regs`` and ``deint`` in
         the west, central and east parts of channel A, the ``xbar`` hub in
         the central column between the channels, ``acq`` in channel B,
         ``vit`` and ``ring_mux`` above the survivor macros, bank strips
   R7c   three bands, each a region of several rectangles: north band and
         channel A, channel B, south band, bank strips
   R7d   ``acq`` in channel B and the bank strips only
   R7e   ``fe_rx`` and ``host_tx`` in the north band, ``fft``, ``eq`` and
         ``deint`` in channel A, ``acq`` in channel B, ``vit`` and
         ``ring_mux`` above the survivor macros, ``sched`` in the south-east
         corner, bank strips; the hub and ``spi_regs`` free
   R7f   ``acq`` in channel B, ``vit`` and ``ring_mux`` above the survivor
         macros, ``sched`` in the south-east corner, bank strips
   R7g   bank strips only
   ===== ===================================================================

2 Results
=========

Placement figures are the flow's own at the slow corner with 5% derates
(placement parasitics, ideal clocks). The trial route is ten rounds of
global route on the placed database without repair
(flow/bbrx_core/trial_route.tcl, ``make trial-route``), with the timing
on its estimates. It was made for R5 again so that the runs compare
(build/quick_r5v, build/quick_r7b, build/quick_r7d, build/quick_r7e, made
with the same commands before the script was added to the flow, and
build/r7g with ``make trial-route``).

.. table:: Placement and trial route by run

   ===== =========== ========== ======== ============ ============ ========== ========
   Run   Placed WNS  Placed TNS HPWL     Trial WNS    Trial TNS    Overflow   Wire
   ===== =========== ========== ======== ============ ============ ========== ========
   R5    -0.733      -6.761     5.81 m   -4.115       -371.1       398        9.46 m
   R7b   -0.312      -6.395     7.12 m   -9.816       -1,156.2     17,648     12.45 m
   R7c   -6.322      -747.0     8.02 m   not run      not run      not run    not run
   R7d   -1.193      -23.652    6.67 m   -5.553       -1,254.3     996        10.48 m
   R7e   -0.172      -2.307     7.22 m   -12.708      -2,805.2     17,146     12.32 m
   R7f   diverged    n/a        n/a      n/a          n/a          n/a        n/a
   R7g   -0.149      -2.139     6.26 m   -5.185       -1,398.0     419        10.43 m
   ===== =========== ========== ======== ============ ============ ========== ========

With slew, capacitance and setup repaired on the trial route's estimates
(``TRIAL_REPAIR=1``), R7e gave -2.138 ns (TNS -18.8 ns, on a route that
still overflowed) and R7g -2.577 ns (TNS -58.0 ns), against -1.703 ns
(TNS -12.3 ns) for R5 (build/trial_r7e, build/trial_r7g,
build/trial_bbrx_core).

HPWL is after detailed placement, scan chains included. R7b also went
through the clock tree and the full global route stage, which ended with
51,027 overflows on 7,899 gcells after 50 rounds and 15.59 m of wire
against R5's 10.40 m, so the stage stopped (build/r7b/groute_congestion.rpt,
congestion_r7.png).

Held in regions, the units no longer straddle the banks and placed timing
improves (R7e: -0.172 ns against -0.733 ns), but every region run routes
worse. In R7b and R7e the overflow lies in the central column between
bank rows 1 and 2 and over those rows' macros (about 9,300 gcells). That
column, 731 um wide and 254 um high, is the only way between channel A
and channel B. The crossbar hub lands in it, since it sits between the
bank rows, and every route between the units above and below passes
through it as well. Of the nets named in the R7e congestion report over
the macros, 1,168 entries are bank read registers and 611 bank request
registers whose routes to the hub were pushed across the banks. Free
placement in R5 spread the hub over channel A and the column and mixed
the units across the rows, which costs the detours but keeps the column
open. Holding only ``acq`` (R7d) moved ``eq`` and ``vit`` across bank rows
instead (``vit`` from y = 72 to 1,633 um), and the trial route was worse
than R5's.

The next floorplan therefore has to change the macro arrangement, not only
the placement: as long as rows 1 and 2 stand back to back across both
columns, all traffic between the channels shares one 731 um gap.

3 What failed
=============

- R7b: global routing ended with 51,027 overflows on 7,899 gcells after 50
  rounds, almost all in the central column between bank rows 1 and 2,
  where the hub lay, and over the macros beside it
  (congestion_r7.png). Total wire 15.59 m against R5's 10.40 m. The hub's
  request and launch muxes and every route between channel A and
  channel B meet there.
- R7c: the global placer treats a region of several rectangles as its
  bounding box and counts no macro inside it, so it placed cells over
  the banks and the bank strips. Legalization then moved cells 18.1 um on
  average (at most 343 um, against 3.3 um and 129 um in R7b), and the
  placed setup slack fell to -6.32 ns. Regions are therefore single
  rectangles free of macros.
- R7f: the global placer diverged (GPL-0307), once with a further region for
  ``deint`` and ``spi_regs`` in the south-west corner, filled to 22%, and
  once without it. No run record beyond the log exists (build/r7f).
