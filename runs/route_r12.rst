=====================================================
Run R12: clock routes without detours, port register
=====================================================

1 Causes found in run R11
=========================

Run R11's sign-off missed setup on bank 5's read hop (-0.640 ns) and hold
on bank 5's request registers and macro inputs (-0.736 ns), because bank
5's macro clock arrived 0.53 ns after its read registers. Its layout was
read again in scratch openroad sessions (build/r11, its global route
guides and final_slow.spef):

- The router sent clock nets on detours. Comparing each clock net's guide
  length with its pins' span, 66 nets of R11's global route were more than
  500 um longer, up to 2.5 mm on a net of 300 um, nearly all in the bank
  subtrees of banks 4 to 7 and in the crowded middle of the core. Bank 5's
  macro clock passed one such net (``clock_repeat15255``, 362 um of span,
  0.477 pF extracted, 0.736 ns), and so did the net feeding bank 5's gate
  (``delaynet_66_clk``, 0.508 pF).
- Macro pins were taken at the macro's centre. The split of long clock
  leaves (flow/common/clock_split.tcl) put each macro's leaf buffer at the
  macro's centre, 60 um to 400 um from its pin edge, and legalization
  moved it to the nearest free site: beyond the far edge for banks 0 and 1,
  so their clock went round the macro (R11 extracted: macro 0.25 ns behind
  its registers).
- Repeaters stood on the straight line across the east bank pair. Bank 5's
  gate stands north of the pair (at the centre of its registers), its
  macro clock pin south of it; the line between them crosses both macros,
  so the router went round the pair's west end, about 1.0 mm for 0.36 mm.

A first global route of R11's clock tree database (a scratch trial with
the same capacity settings, global-route parasitics, clock report from
scripts/clock_tree_report.tcl) reproduced the extracted picture: ``clk``
spread 1.96 ns, banks 0 and 1 macros 0.46 ns and 0.36 ns behind their
request registers.

2 Changes
=========

In the flow of commits a0c3baf and 1c184d4 (doc/flow.rst sections 2.2,
2.4, 3.1 and 3.5):

- A macro pin is located at the pin, 12 um out from its edge, outside the
  halo.
- Repeaters of a split clock leaf follow the shortest way round a macro
  (back-to-back pairs count as one) where the straight line crosses it,
  and trunk nets with a load across a macro get such repeaters too.
- Global route routes the clock nets first, alone, then the data nets
  around them in an incremental route; the data nets are hidden from the
  first route as special nets and recreated for the second.
- The ECO reads the SDC again once the extraction is loaded, and moves an
  output register whose port misses setup towards its pin (section 5).

3 Global route trials on R11's tree
===================================

Each trial is a first global route of a clock tree database, without
repair, with its clock report on the global-route estimate. The table
lists them against R11's own first route.

.. table:: First global route, R11 placement

   ======================================= ========== ========== ========== ============
   Trial                                   Clock nets ``clk``    Bank macro Total wire
                                           500 um+    spread     lead
                                           longer
   ======================================= ========== ========== ========== ============
   R11 tree, routed together (as R11)      66         1.96 ns    -0.46 to   8.38 m
                                                                 +0.34 ns
   R11 tree, clock layers Metal4 to Metal5 63         not read   not read   not read
   R11 tree, clock nets first              39         1.45 ns    -0.49 to   8.40 m
                                                                 +0.36 ns
   R12 tree, clock nets first              17         1.42 ns    +0.07 to   not read
                                                                 +0.48 ns
   ======================================= ========== ========== ========== ============

A separate clock layer range does not give the clock nets precedence in
the router. Routing them first halves the detours at no cost in wire; the
rest came from the tree's own geometry, which the new clock tree stage
removes, and every bank's macro is then ahead of its registers.

4 Run R12
=========

Run R12 (build/r12) is the flow of commit 1c184d4 on run R11's placement
(R9b's, copied). Its first global route stage stopped at the last slew
repair with EST-0104, after the second clock-first route; the estimator
kept the destroyed data nets as changed, and a placement estimate now
clears them (commit 1c184d4). The stage was run again from the clock tree.

4.1 Up to extraction
--------------------

The figures of run R12 are listed below against run R11's, from the
flow's own timer at the slow corner with the estimates of each stage.

.. table:: Run R12 against run R11, flow's timer

   ============================ ================ ================
   Figure                       R11              R12
   ============================ ================ ================
   Clock tree WNS, TNS          -0.436, -7.0     -0.769, -11.6
   Clock tree hold, slow, fast  +0.024, -0.116   +0.024, -0.116
   ``clk`` levels               25               28
   Global route WNS, TNS        -0.904, -32.8    -1.000, -25.3
   Global route hold, fast      -1.029 ns        -0.231 ns
   Detailed route               0 DRC, 0 antenna 0 DRC, 1 antenna
   Wire                         8.52 m           8.55 m
   Extracted WNS, TNS           -0.660, -14.5    -0.456, -8.2
   Extracted hold, slow, fast   -0.790, -0.588   -0.196, -0.073
   ``clk`` mean insertion       3.236 ns         3.190 ns
   ``clk`` spread, extracted    2.184 ns         1.493 ns
   Bank macro lead, extracted   -0.25 to +0.47   +0.02 to +0.47
   Cells and macros             60.8%            60.9%
   ============================ ================ ================

The clock tree stage reads worse than R11's because its estimates now
follow the wire round the macros. At global route, the worst setup figure
is a scan input's path delay into ``u_fe_rx.capture_tag[2]`` and the
first functional one -0.797 ns in the equalizer; hold at the fast corner
is four times smaller than R11's. The extracted worst setup figure is on
the host outputs (-0.456 ns), which the flow's two-corner session reads
low and sign-off passed on R11. Detailed route took 30 minutes at 12
threads and 7 more for two antenna rounds, which left one net
(``net11963``, cumulative ratio 219.9 against 200 on Metal2).

Every bank's macro is now ahead of its request registers (0.02 ns at
bank 0 to 0.47 ns at bank 3) and of its read registers (0.02 ns at bank 5
to 0.47 ns). The largest clock latencies are still the bank 5 and host
port subtrees.

4.2 Sign-off timing checks
--------------------------

``signoff run --only slack,clocks,electrical`` on R12
(signoff/r12_core_trial.toml, build/signoff/r12_core_t):

.. table:: Run R12 against run R11, sign-off timing checks

   ================================ ================================ ================================
   Check                            R11                              R12
   ================================ ================================ ================================
   Setup, slow                      -0.640 ns, 66 endpoints, bank 5  -0.342 ns, 24 endpoints, bank 2
                                                                     read hop
   ``irq`` output                   -0.165 ns                        -0.010 ns
   Hold, slow                       -0.736 ns                        -0.175 ns, 9 endpoints (bank 6
                                                                     request registers into the
                                                                     macro)
   Hold, fast                       -0.643 ns                        -0.051 ns, 13 endpoints (bank 5)
   Electrical                       2 SRAM input pins (0.69, 0.63    2 SRAM input pins (0.635, 0.599
                                    ns against 0.595 ns)             ns against 0.595 ns)
   Clocks                           22 of 23 items                   21 of 22 items: port skew of the
                                                                     host port registers 0.525 ns
                                                                     against 0.5 ns
   ================================ ================================ ================================

5 Run R12E: the ECO on R12
==========================

Run R12E (build/r12e) is the ECO stage of commit cfcc151 on R12's routed
database. Two earlier starts were stopped: the first moved the host
port's registers, which already stand at their pins, and its locked
legalization left the moved register overlapping (DPL-0033); the second
stopped in the antenna round's detailed route on guides that the
incremental route had marked congested (DRT-0352). The stage now leaves
registers within 350 um of their pins, locks only cells that kept their
place, and writes such guides again unmarked.

The third start moved the ``irq`` register 601 um towards its pin (from
2.5 mm), sized nine clock buffers of the host port registers up, and
repaired the rest on the extraction: the flow's timer read setup
-0.374 ns (host outputs only) and hold +0.117 ns and +0.050 ns before
routing. 457 nets were routed again, with two antenna rounds, to 0 DRC
markers and 0 antenna nets in 21 minutes.

Extracted again after the ECO, the flow's timer read:

.. table:: Run R12E against run R12, flow's timer after extraction

   ============================ ================ ================
   Figure                       R12              R12E
   ============================ ================ ================
   Setup WNS, TNS, slow         -0.456, -8.2     -0.778, -17.5
   Hold, slow and fast          -0.196, -0.073   +0.119, +0.050
   Slew pins over the limit     2                24
   ============================ ================ ================

Sign-off's timing checks on R12E (signoff/r12e_core_trial.toml,
build/signoff/r12e_core_t) agree: hold and the ``irq`` output pass in
both modes, setup misses by 0.615 ns (27 endpoints, the same acquisition
path), and 25 pins miss their slew limit and 3 their capacitance limit.

Two causes, both from nets that the ECO session edited and that had no
extracted parasitics in it:

- Its slew repair put in buffers sized for no wire. ``fanout23009``, an
  ``sg13g2_buf_1``, drives 0.234 pF at 1.47 ns of slew on the way into
  ``u_acq.wk_scratch[74]`` (-0.778 ns).
- The moved ``irq`` register took its scan enable, reset and scan input
  wires with it, which its neighbours in ``u_spi_regs`` share: the scan
  enable branch ``fanout12689`` reached 3.15 ns of slew at every load
  (limit 2.51 ns), the reset branch 2.83 ns. Only the data input got
  repeaters. Bank 5's ``A_DIN[51]`` reached 2.23 ns.

R12, not R12E, is the run of record. The ECO needs the edited nets'
parasitics before it repairs: an estimate for every net whose pins
changed, or a second extraction and repair round, and repeaters for every
input of a moved register, not only its data input.

6 Complete core sign-off of R12
===============================

``signoff run signoff/bbrx_core.toml -j 4 --record`` on R12 (build/signoff/
bbrx_core, 1 h 50 min beside the ECO and the CI rehearsal) gives SIGNOFF
FAIL with 24 checks passed, among them DRC, LVS, equiv, routing, macros,
gatesim, power (93.32 mW at typical with the workload's activity, 50.74
mW of it clock), IR (0.056%) and mutants (27 of 30, control 15 of 20).
Slack and electrical are open on the rows of section 4.2; clocks fails on
the host port registers' port skew (0.525 ns against 0.5 ns), antenna on
the one net that the route left, and rtl on 63 registers of ``u_deint``
and ``u_eq`` that it leaves unmatched or reports different. The same rtl
check, with the same ``[[retimed]]`` list, passed on R9b's netlist, and
R12's equiv check passes, so the final netlist equals the synthesis
netlist that both runs came from; the cause inside the check was not
analysed. em-check on R12's IR currents passes (0.192 of the Metal1
limit), and so do scan-sim and reset-sim on R12's routed netlist.

7 Runs R12F to R12I: the ECO on estimated and extracted wires
==============================================================

Each run is the ECO stage on R12's routed database (route.odb and its
extraction copied into its own folder), then finish, GDS and views, and
sign-off's timing checks with a trial settings file that names the run's
files (``signoff run ... --only slack,clocks,electrical``). R12H was stopped
after its sizing; its log gave the cause that R12I addresses.

.. table:: ECO runs on R12, flow changes and results

   ===== ================================================= ============================================= ==================================================
   Run   ECO as changed for the run                        ECO's work                                    Sign-off timing (slow, func)
   ===== ================================================= ============================================= ==================================================
   R12E  extraction alone; irq register moved              457 nets routed again, 21 min                 setup -0.615 ns (27), 25 slew and 3 load pins,
                                                                                                         irq register 1.0 ns early (port skew)
   R12F  placement estimate under the extraction; no       9 macro pin buffers, 48 cells sized, 104      setup -0.042 ns (2: bank 7 read hop), irq
         register move; buffers at long macro inputs       hold buffers; 477 nets, 8 min                 -0.010 ns; hold, clocks, electrical pass
   R12G  R12F, sizing margin 0.05 ns, repeaters on long    71 cells sized, 1 repeater kept (irq), 1      setup -0.060 ns (1: bank 7 read hop); irq,
         wires of missing paths                            taken out; 523 nets, 10 min                   hold, clocks, electrical pass
   R12H  R12G, extraction read again after sizing          stopped: after one sizing round the           not run
                                                           extraction put bank 2's read hop at -0.235 ns
   R12I  R12G, three sizing rounds, the extraction read    sizing rounds: 5 misses (worst -0.235 ns),    see below
         again before each                                 2 (-0.026), 2 (-0.010), 1 (irq, -0.010);
                                                           1 repeater kept (irq); 528 nets, 10 min
   ===== ================================================= ============================================= ==================================================

Three causes, each read from the runs above:

- In R12E the edited nets had no parasitics in the session at all.
  Estimating every net from placement and then reading the extraction
  over it (R12F) leaves the extraction on the nets it holds and gives a
  new or reconnected net its placement estimate (a probe on R12's database:
  a buffer inserted at bank 4's ``A_DIN[22]`` gave its two nets 0.14 and
  0.10 pF instead of none).
- Sizing estimates the nets of the cells it resizes again from placement.
  Long read-hop wires detour round the macros and extract at up to 1.9
  times their placement estimate (bank 4's ``A_DIN[22]`` net: 0.15 pF
  estimated, 0.29 pF extracted), so a sized path looked met while it was
  not: bank 7's read hop missed by 0.042 ns in R12F and 0.060 ns in R12G
  at sign-off, and R12H found bank 2's at -0.235 ns once the extraction
  was read again. R12I reads the extraction again after each sizing round.
- Sizing cannot shorten a wire: ``irq`` stayed at -0.010 ns after every
  sizing. One repeater on its 887 um wire gave +0.020 ns in the ECO's
  session (R12G, R12I).

A trial start of R12G counted 102,567 changed nets, because the new step
overwrote the variable that held the start state; the stage now stops
before destroying any wire when more than 5,000 nets changed, which caught
the second start.

8 Run R12I
==========

Run R12I (build/r12i) is the ECO stage of commit e37e84e on R12's routed
database, then ``make finish gds views`` with ``FINISH_FROM=eco`` and the
chip on its views (build/r12i_chip). The ECO put 9 buffers at macro input
pins, sized 9 clock buffers of the host port registers, inserted 15
buffers for slew and fanout, sized 77 cells in four rounds, kept one
repeater on ``irq``'s wire, inserted 103 hold buffers and routed 528 nets
again (518 changed) to 0 DRC markers and 0 antenna nets in 10 minutes,
with one antenna round.

.. table:: Sign-off timing, runs R12 and R12I (slow corner for setup, all corners for hold, both modes)

   ========================== ============================ ============================
   Item                       R12                          R12I
   ========================== ============================ ============================
   Core setup                 -0.342 ns, 24 endpoints      +0.024 ns
   Core ``irq`` output        -0.010 ns                    met
   Core hold                  -0.175 ns slow, -0.051 fast  +0.042 ns
   Core electrical            2 SRAM input slew pins       pass (19 of 19)
   Core clocks                port skew 0.525 ns           pass (22 of 22)
   Chip setup, hold           +0.328 ns, +0.095 ns         +0.379 ns, +0.093 ns
   Chip clocks, electrical    pass                         pass
   ========================== ============================ ============================

The R12I figures come from build/signoff/r12i_core_t and r12i_chip_t
(``--only slack,clocks,electrical`` with settings files that name the
run's files). The clock report of the final database (build/r12i/
final_clock.rpt) gives ``clk`` 28 levels, 3.19 ns mean insertion and a
spread of 1.50 ns, and every bank macro 0.02 to 0.47 ns ahead of its
registers, as in R12: the ECO does not touch the tree beyond the host
port registers' nine buffers.

The rtl check on R12I's netlist (build/signoff/rtl_r12i, 606 s) fails the
same 63 registers as on R12 (runs/rtl_check.rst section 6).

The complete core sign-off of R12I (``signoff run signoff/bbrx_core.toml
-j 5 --record``, build/signoff/bbrx_core, 1 h 38 min) gives SIGNOFF OPEN
with 28 checks passed and only rtl open, on its 'tool:' row::

   PASS  slack        42 of 42 items passed, 450 s
   PASS  clocks       22 of 22 items passed, 688 s
   PASS  lvs          11 of 11 items passed, 1027 s
   PASS  power        5 of 5 items passed, 3574 s
   PASS  ir           2 of 2 items passed, 4609 s
   PASS  drc          3 of 3 items passed, 5000 s
   OPEN  rtl          5 of 6 items passed, 5499 s
   PASS  mutants      2 of 2 items passed, 5875 s
   SIGNOFF OPEN bbrx_core (not signed off): 28 passed; open: rtl

Power is 93.41 mW at typical with the workload's activity (50.81 mW of it
clock), and the IR drop 0.671 mV (0.056%) on VDD and 0.534 mV (0.045%) on
VSS. ``make em-check`` on those currents passes, at 0.195 of the Metal1
limit (build/signoff/r12i_em.out). Of the own checks, scan-sim, reset-sim,
bank-slack and synth-match pass, and flat-timing misses hold by 6 ps at
fast on one scan shift path (build/signoff/r12i_own.out).

The complete chip sign-off of R12I (``signoff run signoff/bbrx_chip.toml
-j 4 --record``, build/signoff/bbrx_chip, 48 minutes, started once the core's run had ended)
gives SIGNOFF OPEN with 28 checks passed, open on mutants (25 of 30) and
levels (the core's run says OPEN). DRC (863 rules with density, 0
markers), LVS, slack (+0.379 ns, +0.093 ns), clocks, electrical, power
(97.67 mW, the core's 93.41 mW with it) and IR (10.047 mV, 0.837% on VDD;
8.830 mV, 0.736% on VSS) pass. ``make em-check-chip`` on its currents
passes at 0.097 of the TopMetal2 limit (build/signoff/r12i_em_chip.out).

A first complete chip run, started once the core's power, IR and DRC had
finished but before its run had written its report, stopped LVS with
"nothing shows that this macro is clean" and would have timed the core
block at no power; it was stopped and started again after the core's run
ended.

9 Run R12J: the hold pass
=========================

R12I's flat timing missed hold by 6 ps at fast, on the scan hop from
``u_vit.u_trace.trace_column[31]`` to the SCD pin of
``u_host_tx.end_hw[18]`` (a direct Q to SCD connection, 2 ps of wire,
with the capture clock 0.30 ns after the launch clock). The core alone
gives the same -0.006 ns on the flow's extraction of R12I, at fast alone
and with both corners loaded, and the same path read -0.005 ns on R12's
routed database before the ECO. The ECO's hold repair had reported
+0.050 ns at fast without changing any cell on that path, because
``repair_timing -hold`` estimates the nets of the paths it visits again
and judges them on those estimates. A first hold pass with
``repair_timing -hold`` on R12I's ECO database confirmed this. It inserted
nothing and reported the hop at +0.020 ns, and was stopped.

Run R12J is the hold pass of doc/flow.rst section 3.6 on R12I's ECO
database (``make eco-hold``, commit c388310, 8 threads), finished with
``FINISH_FROM=eco_hold``. The chip reuses R12I's floorplan, grid, route
and finish, because the core's LEF view came out byte for byte the same,
and merges R12J's core GDS. The pass read the ECO database's own
extraction and found six endpoints under 0.05 ns at fast::

   eco: u_host_tx.end_hw[18]$_DFF_PN0_/SCD at -0.006 ns of hold, 6.200 ns of setup at slow: sg13g2_dlygate4sd1_1 at the pin
   eco: u_vit.chan_pending[164]$_DFF_P_/SCD at 0.010 ns of hold, 6.018 ns of setup at slow: sg13g2_dlygate4sd1_1 at the pin
   eco: u_vit.chan_pending[211]$_DFF_P_/SCD at 0.011 ns of hold, 6.170 ns of setup at slow: sg13g2_dlygate4sd1_1 at the pin
   eco: u_vit.u_trace.u_low.u_macro/A_ADDR[5] at 0.019 ns of hold, 6.553 ns of setup at slow: sg13g2_dlygate4sd1_1 at the pin
   eco: u_vit.u_trace.u_high.u_macro/A_ADDR[5] at 0.045 ns of hold, 6.482 ns of setup at slow: sg13g2_dlygate4sd1_1 at the pin
   eco: u_acq.queue_mode[2][1]$_DFFE_PP_/SCD at 0.046 ns of hold, 6.098 ns of setup at slow: sg13g2_dlygate4sd1_1 at the pin
   eco: hold round 2 on the extraction: 0 endpoints under 0.05 ns at fast
   eco route: 0 DRC marker(s), 0 antenna net(s), 1 repair round(s), 9 min

Twelve nets were routed again (14 min 36 s for the pass in all). The core
views were then written without the constraints' driving cell (doc/flow.rst
section 5), which moved the chip's hold from +0.110 ns to +0.104 ns.

The table below compares R12I and R12J.

.. table:: Runs R12I and R12J

   ============================== ======================== ========================
   Item                           R12I                     R12J
   ============================== ======================== ========================
   Flow hold, fast / slow         +0.050 / +0.117 ns (ECO  +0.051 / +0.118 ns
                                  session)                 (extraction)
   Flat timing, hold at fast      -0.006 ns, fail          +0.051 ns, pass
   Core sign-off setup / hold     +0.024 / +0.042 ns       +0.024 / +0.050 ns
   Chip sign-off setup / hold     +0.379 / +0.093 ns       +0.426 / +0.104 ns
   Core power, IR VDD / VSS       93.41 mW, 0.056 / 0.045% 93.41 mW, 0.056 / 0.045%
   Core EM, worst ratio           0.195 (Metal1)           0.195 (Metal1)
   ============================== ======================== ========================

The R12J figures come from build/signoff/r12j_core_t and r12j_chip_t2
(timing), the complete core run and ``make em-check``
(build/signoff/r12j_em.out). The flat timing check passes in all six
sessions, with setup +0.004 ns at slow and hold +0.051 ns at fast in
both modes (build/signoff/r12j_own.out). Scan-sim, reset-sim, bank-slack
and synth-match pass as well.

The complete core sign-off of R12J (``signoff run signoff/bbrx_core.toml
-j 5 --record``, build/signoff/bbrx_core, 1 h 36 min) gives SIGNOFF OPEN
with 28 checks passed and only rtl open, on its 'tool:' row. DRC (862
rules, 0 markers), LVS, gatesim (14 runs), power, IR and mutants (27 of
30, control 15 of 20) pass with R12I's figures::

   PASS  lvs          11 of 11 items passed, 3027 s
   PASS  ir           2 of 2 items passed, 4955 s
   PASS  drc          3 of 3 items passed, 5060 s
   OPEN  rtl          5 of 6 items passed, 5398 s
   SIGNOFF OPEN bbrx_core (not signed off): 28 passed; open: rtl

The rtl check fails the same 63 registers as on R12I (runs/rtl_check.rst
section 7).

The complete chip sign-off of R12J (``signoff run signoff/bbrx_chip.toml
-j 4 --record``, build/signoff/bbrx_chip, 38 minutes, started once the
core's run had ended) gives SIGNOFF OPEN with 28 checks passed, open on
mutants (25 of 30) and levels (the core's run says OPEN). DRC (863 rules
with density, 0 markers), LVS, slack (+0.426 ns, +0.104 ns), clocks,
electrical, power (97.67 mW) and IR (10.047 mV, 0.837% on VDD; 8.830 mV,
0.736% on VSS) pass with R12I's figures apart from timing. ``make
em-check-chip`` passes at 0.097 of the TopMetal2 limit
(build/signoff/r12j_em_chip.out)::

   PASS  lvs          25 of 25 items passed, 550 s
   PASS  ir           2 of 2 items passed, 623 s
   PASS  drc          3 of 3 items passed, 2161 s
   OPEN  mutants      1 of 2 items passed, 2301 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN bbrx_chip (not signed off): 28 passed; open: mutants, levels

10 Rebuild from a clean checkout
================================

To see whether ``make`` repeats the run of record, a clean clone of commit
0d58706 (/work/repro, its build folder on the cache disk) ran ``make
PLACE_THREADS=7 CTS_THREADS=8 ROUTE_THREADS=12 ECO_THREADS=8 route``, the
thread counts that ``make signoff`` now pins. Each result was compared with
run R12's (build/r12), on which R12I and R12J stand.

.. table:: Rebuild against run R12

   ====================== =========================================== ==========
   Stage                  Compared                                    Result
   ====================== =========================================== ==========
   Synthesis              synth.v, byte for byte                      equal
   Placement              placed.def, every component's place         equal
   Clock tree             cts.odb written as DEF, byte for byte       equal
                          and both stage summaries
   Global route           groute.odb written as DEF, byte for byte    equal
                          and all three stage summaries
   Detailed route         route.odb, byte for byte, and its DEF       equal
   ====================== =========================================== ==========

Placement took about 20 minutes, the tree about 15, global route about 35
and detailed route 37 with its antenna rounds (110 minutes for ``make
route``). The detailed route's violation counts matched R12's pass for
pass (62,184, 24,962, 23,867 and so on to 0, then the antenna rounds'
1,346 to 0 and 52 to 0).

The stage then failed, as R12's had, on its one antenna net::

   detailed route: 0 DRC marker(s), 1 antenna net(s), 2 repair round(s)
   DROUTE FAIL: 0 DRC marker(s) in build/bbrx_core/droute_drc.rpt, 1 antenna net(s)

so ``make signoff`` would have stopped there. The stage now leaves antenna
nets to the ECO (doc/flow.rst section 3.4, commit 4f75749).

In a later session the same clone was brought to commit 8bae7a8 and ran
``make FINISH_FROM=eco_hold PLACE_THREADS=7 CTS_THREADS=8 ROUTE_THREADS=12
ECO_THREADS=8 views`` (42 minutes). The only
change to an earlier stage's script since 0d58706 is the detailed route's
exit test, which comes after its ``write_db``, so route.odb was given a new
date instead of routing again. Every later stage ran. Compared with run
R12J (build/r12j) and, for the ECO, R12I (build/r12i):

.. table:: Rebuild from the detailed route on, against runs R12I and R12J

   ====================== =========================================== ==========
   Stage                  Compared                                    Result
   ====================== =========================================== ==========
   ECO                    eco.odb, byte for byte (R12I and R12J);     equal
                          its before, sized and repaired summaries
   Hold pass              eco_hold.odb, byte for byte                 equal
   Finish                 final.odb, final.def, final.v               equal
   Extraction             final, slow and fast SPEF                   equal but
                                                                      the date line
   GDS                    final.gds, KLayout LayoutDiff               same shapes
   Views                  LEF, Liberty at three corners, netlist,     equal; SPEF
                          SDC; SPEF at three corners                  as above
   ====================== =========================================== ==========

With section 10 this shows that ``make`` at the pinned thread counts
repeats run R12J from a clean checkout up to its views, in two parts. A
single ``make signoff`` run of one clean checkout is recorded separately.

11 Not done
===========

- The clock structure is still the stock builder's, with its long leaves
  led round the macros; the extracted spread is 1.50 ns against the
  0.40 ns target. runs/clock_trial.rst traces it and tries a remedy at the
  tree stage.
- The ECO's evaluation of a repeater compares an estimate with an
  extraction; the one repeater taken out in R12I gave its source net a
  placement estimate for the rest of the session.
