==================================================
Run R15: the mended RTL laid out from a seed
==================================================

1 The run
=========

Run R15 lays out the RTL of commit 54668a1 (the RTL changes are listed in
route_r14.rst section 1) with the flow of release 1.0 and one addition:
global placement starts from a placement seed (doc/floorplan.rst section
3.3). The seed, flow/bbrx_core/placement_seed.txt.gz, holds the 14,757
named cells of the placed core of the release RTL (commit ce09a34, ``make
place`` with ``PLACE_THREADS=7``, whose placed timing equals run R9b's);
placement fixes each of them that the new netlist holds at its seeded
location while global placement puts the other cells around them, and
frees them again for repair and legalisation.

The seed answers run R14, in which a fresh global placement of the same
RTL moved the acquisition engine about 1.05 mm and the host port logic
about 1.54 mm from their release places, and whose global route was still
in its overflow rounds after 3 h 30 min.

The run was started in a clean clone of commit f7fa135 (build folder
/var/cache/bbrx/r15_build) with ``make FINISH_FROM=eco_hold
PLACE_THREADS=7 CTS_THREADS=8 ROUTE_THREADS=12 ECO_THREADS=8 views``,
the thread counts of release 1.0. Synthesis and the floorplan were taken
from run R14's build folder: the RTL, the synthesis script and the
floorplan scripts are the same at both commits, and setup.tcl differs only
by the seed's setting, which the floorplan does not read.

The first hold pass was stopped by the end of a session while it routed.
The hold pass and the stages after it were then run in a clean clone of
commit 55f4105 with the same command, from the kept eco.odb: that
commit's eco.tcl gives the hold pass three setup steps ahead of its delay
cells (doc/flow.rst section 3.6), and its setup.tcl adds only their two
settings; the earlier stages' scripts are unchanged, so their databases
were kept (make's dates were set with ``make -t``). Three earlier starts
of that pass did not finish: the first (commit 9f42e44, sizing alone) was
stopped as it routed, with bank 5's read hop into
``u_xbar.bank_rdata[382]`` at -0.126 ns after sizing; the second (bd5fc03,
with the buffer move) was stopped once its log showed the move had left
that hop as it was; the third (54072d9, with the clock step) crashed when
the clock step read a timing path after a change (fixed in 55f4105).

2 Stages
========

The stages below ended at the times given (27 and 28 December 2026), from
the build folder's files. The figures are the flow's own, from its stage
reports (slow corner for setup; hold at slow and fast).

.. table:: Stages of run R15, of run R14 and of the release RTL (its placement and tree rebuilt on this machine; run R12 for the later stages)

   ============== ======== ======================================== ======================== ========================
   Stage          Ended    R15                                      R14                      Release RTL
   ============== ======== ======================================== ======================== ========================
   Placement      23:18    PLACE PASS, 14,744 of 14,757 seed cells  setup -0.254 (TNS        setup -0.211 (TNS
                           placed; setup -0.274 (TNS -6.854), hold  -4.708), hold -0.679     -7.087), hold -0.686
                           -0.685, 54%; 20 minutes
   Tree built     23:25    setup -1.138 (TNS -70.2), hold -0.765    setup -1.670 (TNS        setup -0.942 (TNS
                           slow, -0.407 fast                        -128.2), hold -0.963 /   -80.7), hold -0.764 /
                                                                    -0.611                   -0.465
   Clock tree     23:36    CTS PASS, setup -0.681 (TNS -10.1),      setup -1.281 (TNS        setup -0.769 (TNS
                           hold +0.031 slow, -0.082 fast, 60.1%,    -49.1), hold +0.080 /    -11.6), hold +0.024 /
                           clk spread 1.290 at placement estimates  -0.047, 60.5%            -0.116, 60.1%
   Global route   00:34    GROUTE PASS, no overflow in any of its   not ended after 3 h 30   R12: setup -1.000 (TNS
                           routes; setup -0.871 (TNS -24.9), hold   min; stopped             -25.3), hold -0.231
                           -0.671 slow, -1.074 fast, 60.9%; 58 min
   Detailed route 02:43    DROUTE PASS, 0 DRC markers, 0 antenna    not run                  R12 after finish: 0
                           nets after two antenna repair rounds,                             markers, 1 antenna net;
                           8.61 m of wire; extracted: setup -0.666                           setup -0.456, hold
                           (TNS -9.1), hold -0.407 slow, -0.481                              -0.196
                           fast; 2 h 9 min
   ECO repair     03:01    setup -0.261 (TNS -2.4), hold +0.107     not run                  R12I at GDS: setup
                           slow, +0.050 fast, 61.0% (extraction,                             -0.355 (TNS -3.6) on
                           changed nets estimated)                                           the host outputs
   ECO route      04:16    ECO PASS, 674 nets routed again in 75    not run                  R12I: 528 nets, 9 min
                           min, 0 DRC markers, 0 antenna nets after
                           one antenna round; extracted: setup
                           -0.506 (TNS -4.7), hold +0.095 slow,
                           +0.025 fast
   Hold pass      07:15    ECO PASS (flow of commit 55f4105, 32     not run                  R12J: 6 delay cells,
                           min): 1 buffer moved, 8 cells sized,                              12 nets, 9 min route
                           3 bank 5 clock buffers sized up, 14
                           delay cells; 46 nets routed again in 18
                           min, 0 DRC markers, 0 antenna nets
   Finish, views  07:29    final: setup -0.257 (host outputs; worst not run                  R12J final: hold
                           other +0.015), hold +0.108 slow, +0.027                           +0.051 fast, +0.118
                           fast, 61.0%; clk spread 2.178                                     slow; clk spread 1.50
                           (extracted); GDS and the three views
   ============== ======== ======================================== ======================== ========================

All figures are in ns, from the flow's own timer (slow corner for setup).

3 Findings
==========

- The seed holds the placement. With the 14,744 seeded cells fixed,
  global placement took about 4 minutes, and the whole placement stage
  20 minutes (R14: 26). The placed and tree figures lie within a
  few tens of picoseconds of the release RTL's; three clock buffers of
  bank 7's gated tree, compared by name with the release RTL's tree, have
  the same loads and lie within 5.3 um of their release places.
- Global route ended. The clock nets alone routed in under a minute and
  the data nets round them in about 4 minutes, without overflow (R14's
  data-net route had not ended after 3 h 30 min). Before repair the
  global-route estimate read -12.8 ns on a few ``u_sched`` paths into
  ``eq_job_symbol``, with 0.25 to 0.31 pF on single-drive cells;
  repair_design took that to -3.4 ns and repair_timing to -0.787 ns. The
  stage's hold figure (-1.074 ns at fast) is a scan hop between two bank
  read registers whose capture clock runs through a 0.54 pF leaf of bank
  7's gated tree, the same branch as in the release tree; hold is
  repaired later on the extraction.
- Detailed route took 2 h 9 min, against 37 minutes for release 1.0's on
  the faster release machine, with two antenna repair rounds (release
  1.0: none, one antenna net left to the ECO). It ended with no DRC
  marker and no antenna net.
- The ECO found 8 setup misses outside ``host_clk`` on the extraction,
  worst -0.378 ns, on bank 5's read hops (``A_DOUT`` into
  ``bank_rdata``), sized them to -0.112 ns and kept 2 repeaters on one of
  six long wires round the macros. Its repair ended at -0.261 ns (TNS
  -2.4) on the extraction with the changed nets estimated, and hold
  +0.050 ns at fast. Its detailed route of the 674 changed nets
  took 75 minutes (release 1.0's, 21 minutes for the whole ECO stage) and
  ended clean. On the extraction after it, setup reads -0.506 ns on three
  paths from ``u_sched.g_chan[2].u_chan.eq_buf`` into ``eq_job_channel``,
  through a chain of six long-wire buffers (``wire21307`` to
  ``wire21312``) and a ``sg13g2_buf_1`` driving 0.18 pF; the same
  ``u_sched`` cone held the -12.8 ns paths before repair at global route.
  The host outputs follow at -0.257 ns, which the flow's two-corner
  session reads low (release 1.0: -0.355 ns in the flow, +0.024 ns at
  sign-off). The ECO's sizing works on the extraction but its estimate of
  the rerouted nets read these paths at -0.261 ns.

- The hold pass mends what the full pass left. On the extraction of
  eco.odb it found 16 setup misses outside ``host_clk``, worst -0.506 ns.
  The buffer move shifted ``wire7177`` (a bank 5 read-hop repeater,
  591 um through it against 274 um direct) to the middle of its way.
  The first sizing round sized 7 cells and swapped one cell's pins, which
  took the ``u_sched`` paths through ``fanout23061`` (now a
  ``sg13g2_buf_4``) from -0.506 ns to above the margin; the
  two rounds after it changed nothing. That left bank 5's read hop into
  ``u_xbar.bank_rdata[382]`` at -0.126 ns: the register lies across the
  bank 3 and 5 pair from bank 5's pins, so the data goes round the pair's
  west end (about 1.6 mm from ``A_DOUT[62]``), and bank 5's ``A_CLK``
  came 0.92 ns after its clock gate, through three ``sg13g2_buf_8`` and
  0.34 pF round the same pair, against 0.56 ns for the register. Sizing
  those three buffers up to ``sg13g2_buf_16`` took the hop to -0.041 ns
  in the session; the larger input load also delays the gate's register
  tree a little, and 7 of the 14 delay cells that followed went to scan
  inputs of bank 5's registers. After the reroute and a fresh extraction
  the finished database reads +0.022 ns on that hop, +0.015 ns on the
  worst path outside ``host_clk`` (``u_fe_rx.capture_tag[2]``), and hold
  +0.027 ns at fast (a scan hop into bank 5's ``bank_req_q[20]``).
- The extracted ``clk`` spread of the finished database is 2.178 ns
  (2.744 to 4.922 ns, mean 3.199 ns), against 1.50 ns for release 1.0;
  the tree was built by the same flow, and the spread at placement
  estimates after the tree was 1.290 ns.

4 State
=======

The hold pass, finish, views, chip, both sign-off runs, the own checks
and ``make handoff`` ran in the clone of commit 55f4105 (section 1).

5 Sign-off
==========

.. table:: Sign-off of run R15 against release 1.0 (run R12J)

   ======================== ======================================= ========================
   Item                     R15                                     R12J
   ======================== ======================================= ========================
   Core verdict             SIGNOFF OPEN, 28 passed, open: rtl      the same
   Core setup / hold        +0.050 / +0.031 ns                      +0.024 / +0.050 ns
   Core power, IR VDD       93.51 mW, 0.062%                        93.41 mW, 0.056%
   Core rtl check           187 of 14,878 registers fail            63 of 14,896
   Chip verdict             SIGNOFF OPEN, 28 passed, open: mutants, the same
                            levels
   Chip setup / hold        +0.317 / +0.111 ns                      +0.426 / +0.104 ns
   Chip power, IR VDD       97.77 mW, 0.838%                        97.67 mW, 0.837%
   Own checks               all pass; flat timing +0.022 / +0.027   all pass
                            ns; EM 0.248 core, 0.098 chip
   ======================== ======================================= ========================

The core run (``signoff run signoff/bbrx_core.toml -j 8 --record``) took
2 h 18 min, DRC 8,328 s of it, and the chip run 1 h 1 min. Bank slack
reads +0.022 ns worst return setup (bank 5). The rtl check is described
in runs/rtl_check.rst section 10.
