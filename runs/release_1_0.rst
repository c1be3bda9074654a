====================================================
Release 1.0: make signoff from a clean checkout
====================================================

1 The run
=========

Commit 8bae7a8 was cloned into an empty folder, its build folder a new,
empty folder on the cache disk, and ``make signoff SIGNOFF_JOBS=6`` ran
there from 20:10 on 26 December 2026 to 00:53 the next day. ``SIGNOFF_JOBS`` sets only the ``-j`` of the two ``signoff run``
commands; every stage ran at the thread count that the target pins (7
for floorplan and placement, 8 for the tree, global route, ECO and hold
pass, 12 for detailed route). For its first 30 minutes the machine also
ran the end of a rebuild of the ECO stage in another folder
(runs/route_r12.rst section 10), eight threads beside synthesis and
placement; nothing else ran beside it after 20:40.

Release 1.0 is the commit that adds this file. The commits between
8bae7a8 and it change only records and documents (runs/, doc/ and the
README); the RTL, flow, scripts, constraints and sign-off settings are
8bae7a8's.

.. table:: Stages of the run, end times from the build folder

   ===================================== ========= =====================================
   Stage                                 Ended     Output
   ===================================== ========= =====================================
   Synthesis                             20:11     synth.v
   Floorplan, placement                  20:26     placed.odb (PLACE PASS)
   Clock tree                            20:34     cts.odb (CTS PASS)
   Global route                          21:07     groute.odb (GROUTE PASS)
   Detailed route                        21:44     route.odb (DROUTE PASS, 1 antenna
                                                   net left to the ECO)
   ECO                                   22:05     eco.odb (ECO PASS)
   ECO hold pass                         22:18     eco_hold.odb (ECO PASS)
   Finish, GDS, views                    22:25     final.odb, final.gds, views/
   Chip, chip check                      22:33     chip final.gds (CHIP CHECK PASS)
   ``signoff run`` bbrx_core             23:57     SIGNOFF OPEN (84 min)
   ``signoff run`` bbrx_chip             00:38     SIGNOFF OPEN (41 min)
   Own checks                            00:53     see section 3
   ===================================== ========= =====================================

2 Verdicts
==========

The target ends with ``SIGNOFF TARGET FAIL``, as it must while either level
says SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN bbrx_core (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bbrx_chip (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Every check that fails is on a row of signoff/pending:

- ``bbrx_core:rtl`` (reason starting 'tool:'): 63 of 14,896 registers,
  u_eq.issue_done reported different and 62 registers of u_deint and u_eq
  left unpaired, on a layout whose synthesis netlist passes on run R9b's
  layout (runs/rtl_check.rst sections 6 to 8).
- ``bbrx_chip:mutants``: 25 of 30 against 26, control 15 of 20; the
  survivors have no effect at the pins that the interface defines
  (doc/verification.rst section 6.2).
- ``bbrx_chip:levels``: follows from the core's OPEN.

``signoff run --release`` was not run: the issue's condition for it (every
level passing) does not hold, and its bars allow nothing open.

.. table:: Figures of the two sign-off runs (report.json of each)

   ================================= ======================= =======================
   Figure                            bbrx_core               bbrx_chip
   ================================= ======================= =======================
   Setup, slow, worst of both modes  +0.024 ns               +0.426 ns (scan)
   Hold, worst corner and mode       +0.050 ns (fast)        +0.104 ns (fast)
   DRC                               0, 862 rules            0, 863 rules and density
   LVS                               pass                    pass
   Power, workload, typical          93.41 mW (50.81 clock)  97.67 mW (pads 4.26)
   Static IR drop, VDD / VSS         0.056% / 0.045%         0.837% / 0.736%
   Mutants                           27 of 30, 15 of 20      25 of 30, 15 of 20
   Die                               2,329.44 x 2,075.22 um  3,070 x 2,816 um
   Cells placed, utilization         103,798, 60.9%          44 pad-ring cells
   ``clk`` skew (sign-off figure)    1.418 ns                n/a
   ================================= ======================= =======================

3 Own checks
============

``make -k FINISH_FROM=eco_hold own-checks``, the last step of the target,
passed every check on the release run's databases:

.. table:: Own checks of the release run

   ==================== =====================================================
   Check                Result
   ==================== =====================================================
   scan-sim             SCAN SIMULATION PASS, four chains, routed netlist
   reset-sim            RESET SIMULATION PASS
   bank-slack           BANK SLACK PASS in func and scan at slow and fast;
                        the table's rows equal runs/bank_slack.csv (worst
                        return setup +0.004 ns, bank 4); only its header
                        line, which names the build folders, differs
   flat-timing          FLAT TIMING PASS in all six sessions: setup +0.004 ns
                        (func, slow), hold +0.051 ns (fast), 0 loaded drivers
                        without parasitics
   em-check             EM CHECK PASS, worst 0.195 of the Metal1 limit
   em-check-chip        EM CHECK PASS, worst 0.097 of the TopMetal2 limit,
                        83,162 segments judged
   synth-match          SYNTH MATCH PASS
   ==================== =====================================================

The whole target took 282 minutes 27 seconds of wall time.

Hand-off. ``make FINISH_FROM=eco_hold PAD_RUN=REL handoff`` then ran in the
same clone without rebuilding any stage (HANDOFF: 21 files, PAD TABLE CHECK
PASS, 64 pads). Against R12J's hand-off sums (build/r12j_chip/handoff.sha256):
the netlists with and without supply pins, the LEF, the Liberty views at
three corners and the SDC of both modes at both levels are byte for byte
equal; the six SPEF files differ only in their date line; both GDS files
have the same shapes (KLayout LayoutDiff); the pad table's 64 rows are
equal to runs/pads.csv and only its header, which names the run,
differs.

4 Against run R12J
==================

The run repeats run R12J, the run of record, exactly. Byte for byte equal
to R12J's files: the core's placed.def, groute.odb, route.odb, eco.odb,
eco_hold.odb, final.odb and final.def, and the chip's final.odb, final.def
and final.v; runs/signoff.csv as written by ``--record`` is unchanged. The
sign-off figures above are R12J's to the last digit. R12J's records
(runs/route_r12.rst sections 8 and 9) therefore hold for the release, and
its stage-by-stage build is now repeated by one ``make signoff`` of one
commit.

5 Not signed off
================

Release 1.0 is not signed off. Open besides the three pending rows:

- ``clk`` register spread 1.42 ns at sign-off (1.50 ns by
  scripts/clock_tree_report.tcl) against the 0.40 ns aim of
  doc/constraints.rst section 2.1; the clock structure is the stock
  builder's with splits after it (runs/clock_trial.rst).
- Bank registers are not held at their macro pins (run R10 overflowed);
  the read hops close by the ECO's sizing (bank-slack worst return
  +0.004 ns).
