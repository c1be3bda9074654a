===========================================
Run R8a: east pair of middle banks lowered
===========================================

1 Cause and change
==================

In run R5 banks 2 to 5 stand in two back-to-back rows across both
columns, so every route between channel A and channel B passes through
the 731 um of the central column between them, and a unit that spreads
over both channels routes around a bank. The region runs R7b to R7g
(route_r7.rst) showed the other side of this: units held to one channel
overflow that gap. Run R8a keeps R5's netlist, outline and free placement
and lowers banks 3 and 5 by 280 um (``EAST_PAIR_DROP=280``,
doc/floorplan.rst section 3). The east pair then lies below the west
pair, and routes between the channels can pass beside either pair. Channel
A is 280 um taller on the east side and channel B 280 um shorter there
(196 um between bank 5's and bank 7's halos). The floorplan check passes,
with scan chains of 3,670 and 3,671 flops.

2 Results
=========

The placement figures are the flow's own at the slow corner with 5%
derates and ideal clocks. The trial figures come from ten rounds of global
route on the placed database with slew, capacitance and setup repaired on
the route's estimates (``TRIAL_REPAIR=1 make trial-route``, in
build/trial_bbrx_core for R5 and build/trial_r8a, the same settings for
both).

.. table:: R5 and R8a

   ============================== ============ ============
   Figure                         R5           R8a
   ============================== ============ ============
   Placed WNS                     -0.733 ns    -0.289 ns
   Placed TNS                     -6.761 ns    -4.065 ns
   HPWL after detailed placement  5.81 m       5.85 m
   Trial route overflow           398          254
   Trial route wire               9.46 m       9.60 m
   Trial WNS, unrepaired          -4.115 ns    -15.202 ns
   Trial WNS, repaired            -1.703 ns    -0.478 ns
   Trial TNS, repaired            -12.345 ns   -2.915 ns
   ============================== ============ ============

On R5 the trial's worst paths are again the ``acq`` CORDIC engines
(``u_acq.g_engine[0].u_cordic.direction`` to ``y_subtract``, -1.703 ns),
as at sign-off. On R8a ``acq`` lies in the west half of channel B and the
central column, and the worst path is in the equalizer
(``u_eq.power[1]`` to ``u_eq.power[18]``, -0.478 ns). The unrepaired
figure of R8a comes from a few long control nets of ``acq`` without
buffers (``u_acq.write_count[1]`` to ``u_acq.slot_start``), which the
repair buffers.

The full stages then ran on R8a. The clock tree and its hold repair gave
setup -0.886 ns (TNS -10.8 ns) and hold -0.102 ns at the fast corner,
against -0.570 ns, -7.2 ns and +0.017 ns on R5. The global route stage
stopped after 50 rounds with 2,769 overflows on 2,637 gcells (Metal2
1,436, Metal4 1,030, Metal3 275) and 10.84 m of wire
(build/r8a/groute_congestion.rpt, congestion_r8a.png). The overflow lies in
channel B east, between banks 5 and 7, and at its mouth on the central
column. That channel is 196 um high at a drop of 280 um and carries the
pin edges of two banks and the cells that the placer put there, so the
drop is too deep for the channel.

3 What is not done
==================

R8a has not been through detailed routing, extraction or sign-off, so it
does not replace R5, and the flow keeps R5's floorplan by default.
``vit``'s ACS cells still lie on both sides of bank 7 (y from 393 to
915 um at the 10th and 90th percentiles).
