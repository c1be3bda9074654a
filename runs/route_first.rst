======================================
First routing of the core (run R1)
======================================

1 Run
=====

Run R1 took run P10's placed core (commit a521008) through the clock tree
(run CTS2), global route with antenna repair, and detailed route, each stage
from the database that the one before saved (``make cts groute route``,
8 threads).

2 Clock tree (run CTS2)
=======================

The clock tree of run P10 is built as in run CTS1, with the corrected port
budgets. The stage summary::

   cts timing: setup slow WNS -1.061 TNS -8.5, hold slow WNS 0.119 TNS 0.00, hold fast WNS 0.023 TNS 0.00 (ns)

The two worst endpoints are clock-gate enables of the acquisition engine
(``u_acq.g_channel[6].u_gate``, -1.06 ns): the gate sits near the root of its
branch, so its clock arrives about 2 ns before the registers that form the
enable. The host outputs follow at -0.37 to -0.57 ns. Their report shows the
data launched with slow-corner delays and ``host_clk`` captured through
buffers of 0.05 ns, the fast corner's: with both corners loaded, the
generated clock's latency mixes the corners, so the flow's figure for these
ports is pessimistic and the sign-off timing, one corner at a time, is the
one to judge them by.

3 Global route
==============

With the layer adjustments first used (0.65 on Metal2, 0.50 on Metal3, 0.15
above), global routing of run P9's tree ended after 50 rounds and 44 minutes
with a total overflow of 15,204, most of it on Metal4 (8,091) and Metal2
(3,954). Ten-round trials on run P10's tree gave the totals below; the
congestion report of the middle one puts its overflowing gcells at the
mouths of the narrow channels between banks 2 and 4 and between banks 3 and
5, where the central column meets the bank columns (x about 790 um and
1,535 um, y 1,290 to 1,375 um).

.. table:: Global route trials, ten rounds

   ======================================== ================ ==========
   Adjustments Metal2, Metal3, Metal4/5     Total overflow   Run time
   ======================================== ================ ==========
   0.45, 0.35, 0.10                         1,625            2:55
   0.30, 0.25, 0.10                         704              2:19
   0.15, 0.10, 0.05                         0 (30 rounds)    2:12
   ======================================== ================ ==========

The flow now uses 0.30, 0.25 and 0.10, the heaviest that routes. With 50
rounds the global route of run P10 ended with no overflow in 10 minutes 40
seconds, 10.4 m of wire, and antenna repair inserted 318 diodes::

   Metal2          625888        310061           49.54%             0 /  0 /  0
   Metal3          900104        469179           52.12%             0 /  0 /  0
   Metal4          816499        147004           18.00%             0 /  0 /  0
   Metal5         1086818        197452           18.17%             0 /  0 /  0

Timing with global-route parasitics is far worse than after the tree::

   groute timing: setup slow WNS -6.711 TNS -887.1, hold slow WNS -1.381 TNS -35.00, hold fast WNS -1.315 TNS -130.68 (ns)

The worst paths are nets that repair at placement had left unbuffered and
that now run longer around the banks, for example ``eq_job_ready`` with
0.26 pF on a single flop output and a 4.9 ns slew behind a ``nand3_1``. The
stage had no repair after global route; one (repair_design and repair_timing
with incremental global routing) has been added to flow/bbrx_core/groute.tcl
for the next run. Run R1 was routed from the unrepaired database to learn the
detailed router's time and markers.

4 Detailed route
================

Detailed routing (``make route``, flow/bbrx_core/droute.tcl, 8 threads) read
run G1's database and guides and ran for about 88 minutes, two rounds of
antenna repair included. The markers fell from 62,924 after the first
iteration to none::

   [INFO DRT-0199]   Number of violations = 62924.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Design area 2715471 um^2 57% utilization.
   detailed route: 0 DRC marker(s), 2 antenna net(s), 2 repair round(s)

The route holds 8.29 m of wire and 803,350 vias. Antenna repair inserted 157
diodes and then 5 more, and two nets (``net7828`` and ``_068656_``) still
break the antenna rule, so the stage reports DROUTE FAIL although the router
left no marker; the routed database was written before that check.

5 What is open
==============

- Timing of the routed core has not been extracted yet; with global-route
  parasitics it stood at -6.71 ns setup and -1.38 ns hold before any repair
  there (run G1). The repair after global routing added to groute.tcl was
  tried once on run G1's database: repair_design took setup from -6.71 ns to
  -4.54 ns, and the incremental global route after timing repair then
  stopped with congestion (GRT-0116). It has not completed a run.
- The two antenna nets, the fill, the extraction by corner, the GDS, the
  timing views and the sign-off run of the core are next, followed by the
  chip with the routed core.
- What to fix first: repair after global routing (with incremental routing
  that tolerates and then clears local overflow), the acquisition clock-gate
  enables (-1.06 ns after the tree), and the two antenna nets.

6 Finish (run F1)
=================

After this record was first written, ``make gds`` (flow/bbrx_core/finish.tcl
and scripts/stream_gds.py) ran on run R1's database: fill without decap,
final database, netlist, extraction with the kit's rule files at three
corners, and the GDS stream-out (STREAM PASS, 139 MB). Its timing summary
from the extracted parasitics::

   final timing: setup slow WNS -49.296 TNS -51771.0, hold slow WNS -4.544 TNS -977.16, hold fast WNS -2.674 TNS -784.31 (ns)

A setup miss of 49 ns is far beyond the -6.71 ns that global-route
parasitics gave, so either some nets are extracted wrongly or they are
routed very badly; it has not been diagnosed. The routed layout is shown
below.

.. image:: routed_r1.png

7 Extraction rules (run F2)
===========================

Run F1 extracted the slow and fast corners with the kit's maximum and
minimum rule files made with Magic, and the typical corner with the rule
file of the kit's own flow. The same net read very differently in the three
SPEF files; a clock trunk net is shown below (pF)::

   *D_NET *87305 0.349857     final_typ.spef   (IHP_rcx_patterns.rules)
   *D_NET *87305 1.29606      final_slow.spef  (ihp-sg13g2.max.magic.rules)

Across the first nets the Magic files gave 2.4 to 3.7 times the nominal
capacitance, the minimum file above the nominal one as well, so run F1's
-49.3 ns came from the rule files and not from the routing. Run F2 is run
R1's route finished with the nominal file for both corners::

   final timing: setup slow WNS -8.314 TNS -1418.4, hold slow WNS -1.050 TNS -65.74, hold fast WNS -0.981 TNS -174.36 (ns)

The sign-off command extracts with the same nominal rule file (its script
is written to its parasitics folder) and notes that its maximum and minimum
RC are that capacitance times 1.12 and 0.88. The finish stage therefore
extracts once with the nominal file and scales the capacitance by the same
factors for the slow and fast corners.

The clock tree report from the extracted route shows the trees stretched
by the routes around the banks: the spread of ``clk`` grew from 0.61 ns
with placement estimates to 2.85 ns::

   clock        sinks  macros levels fanout      min     mean      max     skew repeaters
   clk          14380      12     27      8    3.315    3.885    6.160    2.845      6338

8 Sign-off trial on run F2
==========================

The layout and timing checks of the sign-off command were run on run F2
(a copy of signoff/bbrx_core.toml under build/ pointing at it,
``--only timing,placement,macros,grid,routing,antenna``, 7.6 minutes). The
results are listed below.

.. table:: Sign-off checks on run F2

   ============ ======== ==================================================================
   Check        Result   Figure
   ============ ======== ==================================================================
   placement    pass     3 of 3
   macros       pass     11 of 11
   grid         pass     7 of 7
   routing      pass     5 of 5, 8.24 m of wire
   antenna      fail     net7828 ratio 222.7, _068656_ ratio 235.7 (limit 200)
   parasitics   pass     3 of 3
   corners      pass     12 of 12
   slack        fail     setup -9.87 ns (slow), hold -1.19 ns (func), -4.24 ns (scan)
   clocks       fail     clock pin slew 685 ps at typical on 116 pins (limit 150)
   electrical   fail     1,374 slew and 503 capacitance misses at slow
   constrained  pass     19 of 19
   sdc          pass     22 of 22
   exceptions   pass     3 of 3
   ============ ======== ==================================================================

Run F2 had no repair after global routing, so the slew, capacitance and
setup misses of run G1 reach sign-off unchanged. The worst capacitance is
on the bank macros' DOUT pins (462 fF against 64 fF), whose nets now run
around the banks. DRC, LVS, power and IR drop were not part of this trial.

9 Repair at global route (run G2)
=================================

Run G2 took run P9's tree (its own clock tree run on P9, with the current
settings) through the global route with the repair that the stage now
holds. After repair_design the incremental route was clean, but after
setup and hold repair the incremental route stopped with congestion::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now routes the whole design again after timing repair. That
route of the repaired database ended clean, yet its congestion report held
19 markers: the router writes the report when a round overflows, even if
later rounds clear it. The stage therefore judges overflow by the router's
result and not by the report. Rather than run the 57-minute stage again,
its remaining commands (the whole-design route, antenna repair and the
saved database) were run from the repaired database that the failed
attempt had saved, with the revised stage's own procedure, which took 13
minutes. Run G2's figures before and after repair are
listed below (global-route parasitics, ns).

.. table:: Run G2 timing

   ================== ========== ========== ============ ============
   Point              Setup WNS  Setup TNS  Hold slow    Hold fast
   ================== ========== ========== ============ ============
   before repair      -6.173     -1,096.2   -0.962       -0.883
   after repair       -3.359     -111.3     -0.438       -0.994
   ================== ========== ========== ============ ============

Hold repair left endpoints in every round (RSZ-0064), the worst at the bank
request registers (``u_xbar.g_bank[4].u_bank_port.bank_req_q``), whose
launch and capture clocks come from different gated subtrees.
