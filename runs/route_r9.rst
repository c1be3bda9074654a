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
