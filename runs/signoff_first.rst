=====================================================
First complete sign-off of both levels (run R5)
=====================================================

1 Changes before the runs
=========================

Run R5's core was finished again from its clean detailed route (route.odb,
0 DRC markers and 0 antenna nets), then streamed, given its views and set
into the chip with the flow of commit e57ad23. The sign-off failures of the
previous partial runs were then taken one by one. The changes are listed
below.

.. table:: Changes and their causes

   ================================ ================================================ =================================================
   Change                           Cause                                            Effect
   ================================ ================================================ =================================================
   testbench power-up: scan_en      chip gatesim from random starts 1 and 3: a unit  gatesim passes at both levels (10 of 10 items
   falls 0.25 ns after rst_n        reset stage started at 1 with the core reset     each)
                                    already 0, so the simulators cleared it only at
                                    the first clk edge, after eq's staging
                                    assertion had judged its random state
   lockup latches under [[allow]]   structure: 3 latches not listed                  structure passes
   nine [[crossing]] entries        crossings: 711 crossings without an entry        crossings passes (three reasoned entries are
   (core), four (chip)                                                               printed as not verified)
   scan-mode hold cut from          scan hold -3.02 ns: functional crossings into    scan hold equals functional hold (-0.46 ns,
   registers of one clock to D      D pins, which a shift does not use               shift paths into SCD pins)
   pins of another
   chip irq, functional scan_out    chip setup -5.15 ns, scan_in hold -2.87 ns: the  chip slack passes (setup +0.093 ns, hold
   and scan_in asynchronous with a  core's 4 ns of clock insertion is not in the     +0.055 ns)
   bound; every scan-mode input at  chip's port budgets
   the tester's 10 ns offset
   finer chip fill                  chip density (section 2.2)                       Metal2 26.0 to 29.6%, GatPoly 14.6 to 15.0%
                                                                                     (own measurement)
   ================================ ================================================ =================================================

2 Sign-off results
==================

2.1 Core
--------

The recorded run on run R5's core (build/signoff/bbrx_core, ``--record``,
22:34 to 00:30 with five jobs) ended SIGNOFF OPEN: 23 checks passed, and
mutants, rtl, slack, clocks and electrical are open items. An earlier
complete run on the same layout (build/signoff/r5_core, six jobs) had the
same figures and failed in addition on structure, crossings, antenna and
constrained, whose open items were stale or whose fix came during the run.
Its results are listed below; runs/signoff_r5.txt holds the logs' check
lines.

.. table:: Core sign-off, run R5

   ============ ======== ===================================================================================
   Check        Result   Figures
   ============ ======== ===================================================================================
   bench        pass     5 runs (48 s in all in the first run)
   coverage     pass     98.95% of lines, 98.10% of branches
   gatesim      pass     10 of 10 items: five runs on each netlist, three random starts and all ones
   mutants      open     20 of 30 (at least 26), control 14 of 20
   equiv        pass
   rtl          open     1,512 registers reported different; tool: merged registers not paired (3.4)
   drc          pass     0 markers (6,554 s); density is not checked at this level
   lvs          pass     SRAMs as the kit's black boxes
   antenna      pass
   ir           pass     0.067% drop
   slack        open     setup -3.617 ns at slow; hold -0.456 ns (both modes); recovery -0.11 ns
   clocks       open     clock pin slew 687 ps at typical (120 pins)
   electrical   open     225 slew, 101 capacitance and 1 fanout pins over at slow
   power        pass     79.4 mW in the workload run
   ============ ======== ===================================================================================

2.2 Chip
--------

The chip's first complete run passed 26 checks. Its timing is met through
the core's views: setup +0.093 ns (scan, slow) and hold +0.055 ns
(functional, fast). LVS passed, with the core taken from its own passing
LVS, and failed only on its open item, which was stale. DRC failed on
density alone, as listed below. With the finer fill, the recorded run
(build/signoff/bbrx_chip, ``--record``) ended SIGNOFF OPEN: 27 checks
passed, and mutants, drc and levels are open items.

.. table:: Chip density, run R5, first fill

   ============ ========================================= ===========
   Rule         Result                                    Bar
   ============ ========================================= ===========
   GFil.g       GatPoly 14.57% of the die                 at least 15%
   M2.j         Metal2 26.01% of the die                  at least 35%
   M2Fil.h      24 windows of 800 x 800 um under 25%      25%
   M3Fil.h      2 windows                                 25%
   M4Fil.h      2 windows                                 25%
   ============ ========================================= ===========

Over the core, Metal2 is 18.0% drawn and was 4.8% fill: the router's
vertical Metal2 leaves few gaps wide enough for a 1 um square with its
spacing, and the fixed 2.2 um fill grid missed most of those. Fill squares
at the rules' 0.42 um spacing on a grid chosen per gap raised the core's
Metal2 fill to 10.0% and the die to 29.6%, and wider poly strips took
GatPoly to 15.0% (own measurement with KLayout on the new GDS). In the
recorded run, GatPoly and the Metal3 and Metal4 windows passed and three
Metal2 windows remained, but global Metal2 stays short of 35% by fill
alone, and the new fill broke the 0.42 um fill spacing in 124 places on
Metal2, 4 on Metal3 and 10 on Metal4: gaps that touch at a corner got fill
grids of their own. The fill script now drops squares closer than the fill
space after filling (258 squares). With that GDS, a DRC run of its own
(build/signoff/chip_drc3, ``--only drc``) leaves only M2.j (global Metal2)
and M2Fil.h in the same three windows; every other rule passes.

Metal2 fill was then drawn differently: the free Metal2, 0.5 um clear of
every drawn shape, is cut by 0.42 um bands on a 5.42 um grid into pieces 1
to 5 um wide, so wide gaps take 5 um squares and narrow ones strips. Global
Metal2 rose to 41.99% and the lowest 800 um window to 32.3%, and a DRC run
of its own on that GDS (build/fill_drc) found no violation. The chip's
sign-off run was then repeated on run R5 with that fill
(build/signoff/bbrx_chip, recorded): DRC, LVS and 26 other checks pass, and
only mutants and levels stay open. That run read the testbench while
further bench changes were being written, so its bench, gatesim and mutant
figures (24 of 30 caught) are not those of a commit; the mutant figures of
record are the separate runs build/mut_chip and build/mut_core.

3 Causes of the remaining misses
================================

3.1 Logic on both sides of a bank macro
---------------------------------------

The east bank macros span x = 1,540 to 2,324 um, from the channel to the
core's edge, and block Metal2 to Metal4, so a vertical net between cells
above and below one must run round its west end. The placer spread each
acq CORDIC engine across bank 6's macro, and repair then buffered the
detours. In run R5's route, 405 buffers stand more than 100 um outside the
box of the pins they serve (618 more than 20 um), all of them wire
repeaters. The worst setup path (-3.81 ns in the flow's timing) crosses
twice:

::

   _112558_ xnor2_1  (2283.8, 665.3)  0.245 pF  3.10 ns slew  2.42 ns
   wire15653 buf_8   (1517.3, 548.1)                          0.85 ns
   _112559_ nand2_1  (2290.6, 464.9)

The bank clocks show the same pattern: clknet_5_23_0 of bank 5's gated clock
runs from a buffer at (2245, 1074) to registers up to y = 1,387 um, across
banks 5 and 3, which gave the 687 ps clock pin slew. The slew and
capacitance misses of the electrical check sit on such nets and on the
bank request registers.

3.2 Hold on shift paths
-----------------------

The hold misses (-0.456 ns at slow) are shift paths into SCD pins between
branches of the clock tree, for example ``u_eq.u_cordic.y[18]`` to
``u_xbar.bank_rdata[376]``; they are the same in both modes.

3.3 Tied-off SRAM inputs
------------------------

One shared tie cell drives up to eight of an SRAM's BIST inputs along the
macro's edge, with up to 1.39 ns of slew at slow against the macro's
0.6 ns pin limit.

3.4 The rtl check
-----------------

The rtl check reports 1,510 of 14,731 registers as failing (16 marked
different and 1,494 without a partner in its log). Synthesis
merged equal registers: ``u_fe_rx.recent_valid[0]`` is kept as
``u_fe_rx.aligned`` (same reset, clear and set), fe_rx's ``req[65]`` and
``req[66]`` as ``req[64]``, and xbar's ``write_low_q[0]`` as
``write_high_q[0]``. The check finds no partner for the merged names, lets
them start anywhere, and reports every register that reads them. The
flow's synthesis of the current RTL is byte-identical to the layout's
netlist (``make synth-match``), equiv passes, and an induction proof of
fe_rx alone, its RTL read as the check reads it against the flow's
synthesis, proved all 844 points. The item was carried as a tool
limitation. A later reading (runs/rtl_check.rst) found that the check pairs
merged registers once each set is listed whole under ``[[retimed]]``, and
it then passes on the same netlist.

4 The ECO trial (run R5E)
=========================

The ECO stage of commit c2e8e50 ran on route.odb with the
finish stage's parasitics of the same wiring, at 8 threads. Its repairs
gave, in the flow's estimate:

.. table:: ECO repairs, run R5E

   ======================= ============ ============
   Figure                  Before       After repair
   ======================= ============ ============
   setup WNS, slow         -3.832 ns    -2.611 ns
   setup TNS, slow         -250.8 ns    -26.3 ns
   hold WNS, slow          -0.520 ns    +0.073 ns
   hold WNS, fast          -0.371 ns    +0.050 ns
   area                    57.3%        57.6%
   ======================= ============ ============

It added 424 tie cells, 239 buffers for slew and capacitance and 581 hold
buffers, resized 303 cells and swapped pins on 138, and marked 3,214 nets
for routing. The detailed router then routed the whole core again rather
than those nets: 104,510 violations after its first pass, 73,366, 73,093
and about 64,000 after the next three (43,708 Metal2 shorts among them),
in two hours, against 62,067 to 3,817 in three passes for the original
route. The run was stopped as not converging. A probe with the same
commands on route.odb, with one net's wire destroyed and no other edit,
routed it in a first pass of 3 minutes with 1 violation and the rest of
the routing kept (build/eco_probe), so the restart comes from the ECO's
edits (the new and resized cells, or the global router's new guides for
their neighbours), not from a new session. The stage is to be judged on a
small ECO first, growing the edit until the cause shows.

5 Own checks
============

.. table:: Own checks on run R5

   ============ ======== =====================================================================
   Check        Result   Figures
   ============ ======== =====================================================================
   scan-sim     pass     four chains, both capture rounds clean (routed netlist)
   reset-sim    pass     no control output unknown after reset (routed netlist)
   em-check     pass     worst 0.246 of the Metal1 limit, 0.019 on the vias
   synth-match  pass     the layout's netlist is the synthesis of the current RTL
   bank-slack   fail     return -1.946 ns at bank 4, request -0.420 ns at bank 4
   flat-timing  fail     setup -3.832 ns, hold -0.520 ns at slow; no chip SPEF
   ============ ======== =====================================================================

6 What to fix first
===================

1. Keep each unit's logic on one side of the east bank macros (region
   constraints for the acq engines and the bank ports, or macros moved off
   the paths between their users), which removes the detours behind setup,
   electrical, clock slew and per-bank slack at once.
2. An ECO that keeps the unchanged routing, for hold, slew and the tie-offs.
3. Metal2 density at the chip: more Metal2 fill inside the core, where the
   router leaves room for it, or fill placed before detailed routing.
4. Tests for the surviving mutants.
