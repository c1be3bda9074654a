==================================================
Runs R8a to R8c: east pair of middle banks lowered
==================================================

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

Runs R8b and R8c tried two shallower channels. R8b lowers the pair by
200 um, so the pairs overlap by 75 um in height and channel B east is
268 um high. R8c keeps 280 um and cuts the south band to 400 um, which
gives each channel 40 um more (channel B east 216 um). Both went straight
through the clock tree and the global route stage (build/r8b, build/r8c).

.. table:: Global route stage, R5, R8b and R8c

   ============================== ============ ============ ============
   Figure                         R5           R8b          R8c
   ============================== ============ ============ ============
   Placed WNS                     -0.733 ns    -0.112 ns    -0.166 ns
   Placed TNS                     -6.761 ns    -2.061 ns    -2.900 ns
   HPWL after detailed placement  5.81 m       5.89 m       5.88 m
   Clock tree, setup WNS          -0.570 ns    -0.756 ns    -1.000 ns
   Clock tree, hold WNS (fast)    +0.017 ns    +0.020 ns    -0.055 ns
   Global route overflow          0            0            55, stopped
   Global route wire              10.40 m      10.61 m      n/a
   Setup WNS after repair         -2.359 ns    -2.721 ns    n/a
   Setup TNS after repair         -55.3 ns     -77.0 ns     n/a
   Hold WNS (fast)                -0.728 ns    -0.783 ns    n/a
   ============================== ============ ============ ============

R8c's 55 overflows lay at the mouths of the channels beside the bank
ends, on the edges of the central column (x = 785 to 1,562 um). R8b routed
without overflow, but its repaired setup is 0.36 ns worse than R5's. Its
worst paths are no longer the ``acq`` CORDIC engines (R5's worst,
``u_acq.g_engine[0].u_cordic.z_step[3]`` to ``y_subtract``, -2.359 ns)
but the equalizer, from ``u_eq.u_cmul.constant[7]`` to
``u_eq.match_value[15]`` and ``u_eq.result[27]`` (-2.721 ns). ``eq``
stretches over 1,170 um of channel A there (x from 801 to 1,973 um at the
10th and 90th percentiles), and the global route stage's setup repair
sizes and clones but does not buffer, so such a long path keeps its
wire delay. Lowering a pair removes the detour of the units that straddled
it, but it does not on its own keep a unit compact.

3 What is not done
==================

No run of this record has been through detailed routing, extraction or
sign-off, so none replaces R5, and the flow keeps R5's floorplan by
default. On R8a ``vit``'s ACS cells still lay on both sides of bank 7 (y
from 393 to 915 um at the 10th and 90th percentiles). The trial route
ranked R8a well ahead of R5, while R8b's full stage came out behind R5,
so the trial route with repair is a coarse guide and a candidate must
still pass the full stage.
