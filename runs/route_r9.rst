======================================================
Run R9: repair that sees the routed wire, short clocks
======================================================

1 Causes found in run R5
========================

Run R5 placed at -0.733 ns and signed off at -3.617 ns. Its layout was
read against its placement estimates (scratch scripts in one openroad
session on build/bbrx_core/final.odb of R5, with the flow's slow-corner
SPEF):

- Wire load. The extracted slow-corner wire capacitance was 1.35 times
  the placement estimate over all 96,192 nets: 1.17 to 1.22 for nets under
  30 fF and 1.38 to 1.48 from 30 fF to 180 fF. The flow's own timer read
  -0.93 ns on the routed layout with placement estimates and -3.83 ns with
  the extracted SPEF.
- Slew inside the Liberty limit. Sign-off's worst path
  (``u_acq.g_engine[0].u_cordic.z_step[0]`` to ``y_subtract``) lost 2.39 ns
  in an ``sg13g2_xnor2_1`` driving 0.25 pF (3.1 ns of slew) and 1.44 ns and
  1.29 ns at an ``sg13g2_nand2_2`` driving 0.42 pF. At global route the
  first net read 0.14 pF and 1.84 ns of slew, inside the Liberty limit of
  2.5 ns, so repair left it. Run R8b's worst global-route path lost 1.4 ns
  in the same way.
- Detours round the banks. 614 nets of over 20 fF had 2.5 times their
  estimate or more. Among the largest were tie nets on both sides of the
  west middle bank pair (``_057663_``: 67 fF estimated, 524 fF extracted),
  merged by the tie sharing across the 258 um of the two banks, and logic
  nets of units placed on both sides of a bank row.
- Long clock leaves. Leaf nets under the gated acquisition and bank clocks
  had 7 sinks over 600 to 1,300 um, which gave 120 register clock pins over
  the 150 ps clock slew limit at the typical corner (687 ps worst) and late
  captures at the bank read registers, where the scan shift paths missed
  hold by 0.456 ns.
- BIST tie-offs. The SRAMs' BIST inputs shared tie cells along the macro
  edge, at 1.26 ns of slew at the typical corner against 0.476 ns.

2 Changes
=========

All in the flow (commit 1e1747b), described in doc/flow.rst sections 2.3
to 2.5 and doc/floorplan.rst:

- Placement, clock tree and global-route estimates scale every wire
  capacitance by 1.3.
- Repair keeps data slew under 1.0 ns at the slow corner.
- After the tree is built, clock nets with a sink and more than 160 um of
  span are split into groups of at most 100 um behind buffers, with
  repeaters every 300 um back to the driver.
- The SRAMs' BIST tie-offs get a tie cell for every four pins at the clock
  tree stage.
- Tie cells merge only within 60 um.
- Run R9b lowers banks 3 and 5 by 200 um, as run R8b did; run R9a keeps
  R5's floorplan. R9b's floorplan is now the default.

3 Results up to global route
============================

Flow figures at the slow corner with 5% derates and 250 ps of uncertainty
(the host outputs, whose mixed-corner figures in one session are known to
read about 1 ns low, aside where named). R5's figures are from 1.0 times
the platform's capacitance, R9's from 1.3 times, so R9's are the more
pessimistic.

.. table:: R5, R9a and R9b to global route

   ============================== ============ ============ ============
   Figure                         R5           R9a          R9b
   ============================== ============ ============ ============
   Floorplan                      R5           R5           lowered 200
   Placed WNS                     -0.733 ns    -0.257 ns    -0.211 ns
   Placed TNS                     -6.761 ns    -10.862 ns   -7.087 ns
   Cells and macros, placed       52%          54%          54%
   Clock tree, setup WNS          -0.570 ns    -0.779 ns    -0.847 ns
   Clock tree, hold WNS (fast)    +0.017 ns    -0.028 ns    -0.042 ns
   Global route overflow          0            0            0
   Global route wire              10.40 m      10.41 m      10.72 m
   Setup WNS after repair         -2.359 ns    -1.365 ns    -1.553 ns
   Setup TNS after repair         -55.3 ns     -71.4 ns     -57.3 ns
   Hold WNS (fast)                -0.728 ns    -0.859 ns    -0.632 ns
   Utilization after repair       57.2%        59.5%        59.6%
   ============================== ============ ============ ============

The clock tree stage split 402 (R9a) and 465 (R9b) clock nets with 1,072
and 995 buffers and gave the BIST inputs 397 and 399 tie cells. The clock
tree stage's worst setup paths in both runs are the host outputs; inside
the core they are -0.484 ns (R9a, ``acq``) and -0.193 ns (R9b). R9b's
worst path at global route is in the equalizer, ``u_eq.u_cmul.constant[7]``
to ``u_eq.match_value[15]`` (-1.553 ns): its cells lie on both sides of
bank 1 (channel A east at y = 1,800 um and the north band at y = 1,960 um)
and the path crosses the bank four times. R9b went on to detailed routing
for its lower TNS and hold miss.

4 Detailed route and finish of R9b
==================================

R9b's global-route database went through detailed routing, antenna
repair, fill, extraction, the GDS and the views with the flow of commit
1e1747b at 8 threads (``make route finish gds views`` with
``FINISH_FROM=route``, build/r9b, now build/bbrx_core): 65 minutes of
detailed routing on a loaded machine, 0 DRC markers and 0 antenna nets
after two antenna rounds, 8.50 m of wire (R5 8.23 m). The flow's timer on
the extracted, corner-scaled parasitics reads the figures below.

.. table:: Extracted timing, R5 and R9b (flow's timer, final.odb)

   ============================== ============ ============
   Figure                         R5           R9b
   ============================== ============ ============
   Setup WNS, slow                -3.832 ns    -0.669 ns
   Setup TNS, slow                -250.8 ns    -9.9 ns
   Hold WNS, slow                 -0.520 ns    -0.795 ns
   Hold WNS, fast                 -0.371 ns    -0.539 ns
   Hold TNS, slow                 -12.8 ns     -34.0 ns
   Hold TNS, fast                 -17.7 ns     -39.2 ns
   Utilization                    57.3%        59.7%
   clk insertion, mean            4.184 ns     3.893 ns
   clk arrival spread             1.525 ns     1.882 ns
   ============================== ============ ============

R9b's worst setup endpoints are the host outputs, which this timer reads
against the forwarded ``host_clk`` with both corners loaded (R5: -0.37 to
-0.57 ns in such a session, +1.93 ns at sign-off), then ``scan_in[0]``
(-0.58 ns). The worst hold paths are inside ``acq``, from the settle
clock's registers to ``write_tail`` and ``write_queue`` (-0.795 ns at the
slow corner). Their capture branch of ``clk`` runs through two tree nets of
0.48 pF and 0.55 pF (0.68 ns and 0.77 ns of delay) that the hold repair, on
placement estimates, saw as much shorter.

The project's own per-bank table on the extracted core (``make
bank-slack``) gives request slack of 0.067 ns (bank 7) or more and return
slack of -0.276 ns at bank 5 (edge 2-3), 0.238 ns or more elsewhere,
against R5's -0.420 ns and -1.946 ns. The four-state reset simulation
passes on the routed netlist (``make reset-sim``).

5 Trials for the next run
=========================

Three trials on R9b's databases, each against a baseline on the same
database with the same settings:

.. table:: Trials on R9b

   ================================ ==================== ====================
   Trial                            Baseline             Trial
   ================================ ==================== ====================
   Signals up to TopMetal1, trial   -0.977 ns, -18.3 ns  -1.319 ns, -20.4 ns
   route with repair (build/t9_*)   (Metal2 to Metal5)   (overflow markers
                                                         10 against 202)
   Buffering setup repair at        -1.501 ns, -55.8 ns  -0.862 ns, -15.8 ns
   global route (build/x9c)
   North band held to fe_rx and     -0.977 ns, -18.3 ns  -2.131 ns, -74.7 ns
   host_tx, trial route with        (build/t9_m5)        (470 overflowing
   repair (build/x9b)                                    gcells)
   ================================ ==================== ====================

- TopMetal1 is the only upright layer that crosses the banks (pitch 3.28
  um, between the 4 um supply straps). Letting signals use it cut the
  unrepaired trial from -10.4 ns to -6.3 ns and the overflow markers from
  202 to 10, but after repair it was no better, so the flow keeps Metal2
  to Metal5 (``SIGNAL_TOP_LAYER`` stays opt-in).
- Setup repair with every move on global-route parasitics (build/x9c, a
  scratch script that routed R9b's global-route database again) took two
  minutes and added 0.1% of cell area; hold repair on the same parasitics
  then took about 25 minutes at 4 threads and ended at +0.145 ns (slow)
  and +0.049 ns (fast) on that route. Run R9c runs the global route stage
  from R9b's tree with ``GRT_BUFFER_REPAIR=1``.
- Holding the north band for ``fe_rx`` and ``host_tx`` (``PLACE_REGIONS=1``
  with ``UNIT_REGIONS`` for the two north areas and ``BANK_STRIPS=0``)
  was meant to keep the equalizer below bank 1; the regions filled to
  48% and 50% because the labelling took in the logic next to both units,
  and the trial came out worse.

6 Sign-off of R9b and R9E
=========================

R9b is the layout of record. Both levels ran ``signoff run ... --record``
with signoff 1.6d, in both modes at the three corners. The core's first
run (build/signoff/r9b_core_killed, from 15:56) was killed by the kernel's
out-of-memory killer after 20 checks, while five other runs shared the
machine; its figures for those checks are the same as the complete run's
below. The complete core run (build/signoff/bbrx_core) was started again
at 17:25 with fewer runs beside it.

.. table:: Core sign-off, R5 and R9b

   ============= ============================================ ============================================
   Check         R5                                           R9b
   ============= ============================================ ============================================
   setup         -3.617 ns at slow, 348 endpoints             -0.256 ns at slow, 7 endpoints (bank 5 read
                                                              data into ``u_xbar.bank_rdata``)
   hold          -0.456 ns, scan shift paths into SCD pins    -0.719 ns slow, -0.547 ns fast, 131 to 257
                                                              endpoints (acq, two long clk tree nets)
   recovery      -0.106 ns (xbar reset tree)                  met
   outputs       scan_out[3] -0.553 ns                        irq -0.014 ns
   clock slew    120 pins, up to 687 ps at typical            1 pin, 152.6 ps at typical
   electrical    225 slew, 101 capacitance, 1 fanout pins     36 slew pins (scan enable into host_tx,
                 at slow; BIST tie-offs at every corner       4.35 ns), bank 4 A_DOUT[62] at 75.4 fF
   ============= ============================================ ============================================

The complete core run ended SIGNOFF OPEN with 24 checks passed, among
them DRC, LVS, antenna, routing, IR (0.06% on VDD, 0.04% on VSS), power
(81.7 mW), gatesim, equiv, coverage and mutants (26 of 30; control 15 of
20, two of the others proved equivalent); open: slack, clocks, electrical and rtl
(1,515 of 14,731 registers, the tool limitation of signoff/pending). The
figures are in runs/signoff.csv and the log excerpt in runs/signoff_r9.txt.

The chip run (build/signoff/bbrx_chip) passes every check but these:

- slack: hold at the core's ``spi_cs_n`` pin -0.336 ns (slow), -0.310 ns
  (typical), -0.257 ns (fast); the scan-mode ``spi_miso`` output -0.469 ns
  at slow. R5's chip met both.
- electrical: the ``spi_sck`` pad's core-side output at 1.362 ns of slew
  against 1.2 ns and 540.6 fF against 511.9 fF at slow. The core's
  ``spi_sck`` pin presents 0.534 pF in R9b's slow view, against 0.419 pF in
  R5's: a long wire from the pin to the tree's root, which also raises the
  SPI clock's insertion from 1.27 ns to 1.76 ns (clock report, mean
  arrival), the likely cause of the two slack misses.
- lvs: the check of the core inside the chip stopped with an error, since
  the core's own sign-off had not yet passed LVS when the chip ran. Run
  again with ``--only lvs,levels`` after the core's complete run
  (build/signoff/chip_lvs, not recorded), every LVS item passed; levels
  stays open, since the core's run is OPEN.
- drc: one of the three DRC items ended with klayout killed (-9) by the
  out-of-memory killer. A second run of DRC alone (build/signoff/chip_drc,
  started at 17:55) was still running when this record was written, so
  the chip's DRC result on R9b is not known.
- mutants (25 of 30, two more proved equivalent) and levels, as for R5.

Run R9E, the ECO on R9b's route (section 5 and doc/flow.rst section 3.5),
was finished (build/r9e) and had only the slack, clocks and electrical
checks of sign-off (``--only``, build/signoff/r9e, not recorded): hold is
met at every corner in both modes, setup misses by -0.840 ns at slow (25
endpoints, ``u_acq.slot_select[5]`` to ``u_acq.load_theta[5]``, which the
flow's extraction had read at -0.945 ns), ``scan_out[2]`` by -0.047 ns,
one clock pin is at 157.8 ps, and electrical adds one buffer at 358.4 fF
against 300 fF to R9b's two items. The flow's own extracted figures for
R9E are setup -0.945 ns (TNS -18.0 ns), hold +0.159 ns (slow) and +0.024
ns (fast).

Run R9c (R9b's tree, global route with ``GRT_BUFFER_REPAIR=1``, build/r9c)
ended its global route stage at -1.120 ns (TNS -36.3 ns) and hold -0.758
ns (fast); its detailed route was stopped at 17:24 to free memory for the
core's sign-off, so it has no routed figures.

.. table:: Own checks on run R9b

   ============ ======== =====================================================================
   Check        Result   Figures
   ============ ======== =====================================================================
   scan-sim     pass     four chains, both capture rounds clean (routed netlist)
   reset-sim    pass     no control output unknown after reset (routed netlist)
   synth-match  pass     the layout's netlist is the synthesis of the current RTL
   bank-slack   fail     return -0.276 ns at bank 5; request +0.067 ns or more
   flat-timing  fail     setup -0.278 ns, hold -0.795 ns at slow; 114 chip-level drivers
                         without parasitics (clk first), chip SPEF of the sign-off run
   em-check     pass     worst 0.197 of the Metal1 limit, 0.017 on Via4 (sign-off currents)
   ============ ======== =====================================================================

7 What to fix first
===================

1. Hold repair on global-route parasitics, or the ECO, for the acq paths
   behind the long clk tree nets; the tree nets themselves (0.48 pF and
   0.55 pF) should be split as the leaves are.
2. The ``spi_sck`` input: a buffer at the pin, so that the core's pin load
   and the SPI clock's insertion fall back, which the chip's three new
   misses follow.
3. The scan enable tree: repair it with ``scan_en`` freed at the clock tree
   and global route stages, as placement does.
4. The equalizer's cells on both sides of bank 1 and the setup repair at
   global route with buffering (run R9c), then the ECO and a second sizing
   round for the acq setup paths it moves.
