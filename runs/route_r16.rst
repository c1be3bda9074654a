==================================================
Run R16: run R15's clock tree mended by ECO
==================================================

1 The run
=========

Run R16 mends the ``clk`` tree of run R15 (runs/route_r15.rst) on the
routed core, with the ECO's clock pass and a last hold pass
(doc/flow.rst sections 3.7 and 3.8). It starts from R15's hold pass
database (eco_hold.odb); the RTL, synthesis, floorplan, placement, tree,
routes and first two ECO passes are R15's, and their databases were copied
from R15's build folder (/var/cache/bbrx/r15_build) into R16's
(/var/cache/bbrx/r16_build), with make's dates set by ``make -t``: the
commits since R15 change no script that those stages run, and setup.tcl
only by settings that they do not read.

The stages from the clock pass on ran in /work/main at commit bdbdf07
with ``make FINISH_FROM=eco_clock_hold PLACE_THREADS=7 CTS_THREADS=8
ROUTE_THREADS=12 ECO_THREADS=8 views``. A first clock pass, at commit
9d65e61, is described in section 4; its database was set aside.

2 Where R15's late registers came from
======================================

Every register's late ``clk`` arrival was read from R15's finished
database (final.odb with final_slow.spef, one slow-corner session,
functional constraints, clocks propagated) and traced back to the pin
through every tree cell (a diagnostic session, not part of the flow).
The 2.178 ns spread (2.744 ns to 4.922 ns) has one cause at its late end:
tree wires that the builder drew as straight lines across a bank pair,
and that the router led round the pair's end. Estimated at placement, the
latest register read 3.594 ns; extracted, 4.922 ns.

- Bank 7's gate lies in channel B (1,693, 873 um). Its subtree went north
  across the bank 3 and bank 5 pair to three buffers near y = 1,157 um
  (0.53 ns of wire each, 0.11 ns estimated), came back south through
  ``clkbuf_5_29__f`` (0.26 ns) and north again to
  ``clock_leaf_buffer15278`` (0.48 ns), whose two registers,
  ``u_xbar.bank_rdata[484]`` among them, are the latest at 4.922 ns.
- Bank 5's gate lay north of the same pair (1,776, 1,160 um), with its
  clock from ``delaybuf_66_clk`` south of it (0.31 ns of wire), its macro
  pin and 41 of its sinks south of it. Each of those registers hung
  behind its own chain of four to six ``clock_repeater`` cells round the
  pair's west end, 1.2 ns of it; they arrived at 4.2 ns to 4.7 ns, their
  mean at 4.357 ns against 3.665 ns for the 82 north of the pair. Its
  ``A_CLK`` came through ``macro_clock_buffer15153`` north of the pair and
  a repeater south of it at 3.773 ns, 0.039 ns after its read registers'
  mean.
- The latest ungated registers, 17 of ``u_sched`` at 4.17 ns, hung behind a
  chain of five repeaters from (83, 465) um round bank 6 to a leaf buffer
  at (39, 714) um, 0.93 ns after the chain's start.

The clock pass grouped each gate's sinks by side (groups that see each
other only round the macros) and read each group's mean arrival on R15's
extraction. The gates with more than one group of at least four sinks:

.. table:: Gated subtrees of R15 by side, mean register arrival (ns), slow, extracted

   ================================ ============================== ==========================
   Gate                             Groups (sinks at mean)          Clock pass
   ================================ ============================== ==========================
   ``u_acq.u_work_gate``            642 at 3.282, 8 at 3.542        left
   ``u_eq.u_gate``                  1,557 at 2.902, 59 at 3.041     left
   ``u_vit.u_soft.u_gate_head``     40 at 3.141, 24 at 3.416        left
   ``u_vit.u_soft.u_gate_tail``     41 at 3.161, 23 at 3.417        left
   bank 2                           76 at 3.380, 66 at 3.285        left
   bank 3                           131 at 3.100, 11 at 3.120       left
   bank 4                           23 at 3.243, 98 at 3.182,       left
                                    21 at 3.338
   bank 5                           41 at 4.357 (macro),            whole subtree built again
                                    82 at 3.665, 19 at 3.761
   bank 6                           114 at 3.222, 28 at 3.605       late group moved
   bank 7                           84 at 2.983 (macro),            late group moved
                                    43 at 3.577, 15 at 3.000
   return 5                         36 at 3.374, 20 at 3.675,       late group moved
                                    8 at 3.512
   ================================ ============================== ==========================

A group is late when its mean is more than 0.30 ns after the first group's
(the macro's group, or the largest). The early end, 2.744 ns, is the
``u_eq`` gate's subtree (mean 2.902 ns), as on release 1.0; the pass
does not pad it.

3 The check
===========

The finished core's clock report now carries limits (``CLOCK_LIMITS`` in
the Makefile, doc/flow.rst section 3.9): ``clk`` spread at most 1.50 ns,
``fe_clk`` 0.25 ns, ``spi_sck`` 0.10 ns, and each macro clock pin 0 ns to
0.8 ns ahead of the mean of its request registers and of its read
registers. Run on R15's finished database with those limits
(scripts/clock_tree_report.tcl, slow, final_slow.spef) it fails::

   CLOCK FAIL clk: skew 2.178 ns over 1.500 ns
   CLOCK FAIL u_xbar.g_bank[5].u_bank_port.u_bank.u_macro/A_CLK: -0.039 ns ahead of its registers, under 0.000 ns
   CLOCK REPORT FAIL: 2 problem(s)

4 First clock pass (commit 9d65e61), set aside
==============================================

The first clock pass retapped five ungated leaves and moved the groups of
section 2: 126 tree cells of banks 6 and 7 and return 5 were left without
sinks and went, bank 5's subtree was built again with two gate copies, banks 6 and 7 and return 5 got one copy
each, and 12 pad buffers went ahead of the roots of bank 5's third group
and bank 7's copy. It sized setup to +0.053 ns, put 18 delay cells, and
routed 236 nets again in 30 minutes with 0 DRC markers and 0 antenna
nets. Its finished database passed the clock report (spread 1.351 ns,
2.744 ns to 4.095 ns; macros 0.017 ns to 0.727 ns ahead), but it was
wrong: two of the retapped leaves (``clock_leaf_buffer15846`` and
``15253``) had been tied to their own output nets, since the taps they
chose from included the leaf's own net. The loop left 12 registers
without a clock, among them the register ``host_clk`` that drives the
``host_clk`` port: ``host_clk`` lost its source latency (STA-1062)
and ``host_ready`` into ``u_host_tx.taken`` read -0.446 ns of hold at
slow. The finished database also read -0.298 ns of hold at fast on a
scan hop from ``u_xbar.bank_rdata[422]``, a bank 6 read register moved
onto its gate's copy, into ``u_xbar.bank_rdata[394]``, which the pass's
own session, with placement estimates for its new clock nets, had put
above its margin. Commit bdbdf07 keeps a leaf's taps off the nets below
it, and commit 1951397 adds the last hold pass, judged on its own
extraction at both corners. The set-aside files are in
/var/cache/bbrx/r16_build/r16_first.

5 Stages
========

The stages below ended at the times given (28 December 2026), from the
build folder's files; the figures are the flow's own, slow corner for
setup, hold at slow and fast, with the extraction of the stage's input
database for the passes' start and end, and placement estimates for the
nets that a pass changed.

.. table:: Stages of run R16, ns

   ============== ===== ===================================================
   Stage          Ended Figures
   ============== ===== ===================================================
   Clock pass     19:16 start on R15's extraction: setup -0.257 (host
                        outputs), hold +0.108 slow, +0.027 fast; 3 ungated
                        leaves retapped (the u_sched and bank 6 chains,
                        0.87 to 0.93 ns each), 2 in the north band with no
                        tap on their side left; bank 5 built again (gate
                        south with its macro and 40 registers, copies for
                        82 and 19), one copy each for banks 6 and 7 and
                        return 5 (28, 43 and 20 registers), 126 tree cells
                        without sinks out, 12 pad buffers; after it setup
                        -0.335 (6 endpoints outside host_clk), hold -0.216
                        slow, -0.110 fast; 3 buffers moved, setup sized to
                        0 misses outside host_clk in 3 rounds, 15 delay
                        cells, hold +0.078 slow, +0.050 fast; 229 nets
                        routed again in 33 min, 0 DRC markers, 0 antenna
                        nets
   Last hold pass 20:00 start on the clock pass's extraction: setup -0.246
                        (host outputs), hold -0.080 slow, -0.299 fast; 1
                        buffer moved, no setup miss outside host_clk, 35
                        delay cells in 6 rounds at both corners (6 on the
                        scan hop into u_xbar.bank_rdata[394]), hold +0.107
                        slow, +0.051 fast; 69 nets routed again in 23 min,
                        0 DRC markers, 0 antenna nets
   Finish, views  20:12 final: setup -0.247 (host outputs; worst other
                        +0.050, irq), hold +0.107 slow, +0.051 fast,
                        60.9%; clock report with its limits: PASS; GDS
                        and the three views
   ============== ===== ===================================================

The finished core's clock report (build/bbrx_core/final_clock.rpt)::

   clock        sinks  macros levels fanout      min     mean      max     skew repeaters
   clk          14402      12     26      8    2.744    3.198    4.098    1.354      6555
   fe_clk         230       0      5      8    0.578    0.714    0.767    0.189        85
   spi_sck         54       0      9      8    1.323    1.328    1.371    0.048        23

The macros lead their request and read registers by 0.018 ns (bank 0's
request registers) to 0.758 ns (bank 5's read registers); bank 5's
``A_CLK`` now arrives at 2.753 ns, against 3.773 ns on R15. R15's figures
were 2.744, 3.199 and 4.922 ns (spread 2.178 ns) for ``clk``, with
bank 5 at -0.039 ns.

The chip was not laid out again: its floorplan and routes read only the
core's LEF view, which the run left the same byte for byte (compared after
lef_gate_area.py), so R15's chip databases were copied and marked done
with ``make -t``; its GDS was merged again with R16's core GDS.

6 Sign-off
==========

Neither level was signed off in full on R16: the core's complete run
takes over two hours (R15: 2 h 18 min, DRC 8,328 s of it) and the chip's
another hour after it, since the chip's power and levels checks read the
core's complete run. The sign-off command ran the groups below instead,
each run PARTIAL by its nature, with the locked limits unchanged
(signoff 1.6d):

- core: ``signoff run signoff/bbrx_core.toml --only
  lock,design,size,structure,crossings,antenna,equiv,placement,parasitics,electrical,slack,corners,grid,constrained,clocks,exceptions,sdc,lvs,routing,macros,rtl
  -j 10 --out build/signoff/r16_core_part``;
- chip, on R15's chip databases with R16's core GDS and views:
  ``signoff run signoff/bbrx_chip.toml --only
  lock,structure,equiv,slack,clocks,electrical,corners,constrained,sdc,exceptions
  -j 4 --out build/signoff/r16_chip_part``.

Core: 20 groups pass and rtl stays open on its pending row
(build/signoff/r16_core_part, 2,240 s for rtl, the last to end). Against
R15's complete run:

.. table:: Core sign-off figures, R15 (complete run) against R16 (groups above)

   ========================== ============== ==============
   Figure (report.json)       R15            R16
   ========================== ============== ==============
   setup slack (ns)           +0.050         +0.083
   hold slack (ns)            +0.031         +0.070
   clock skew (ns)            2.066          1.287
   clock latency (ns)         not listed     3.014
   port skew (ns)             0.392          0.394
   worst clock pin slew (ps)  71.6           93.8
   lvs                        pass           pass, 11 items
   equiv                      pass           pass, 6 items
   structure                  pass           pass, 7 items
   rtl                        187 of 14,878  187 of 14,878
                              registers fail registers fail
   ========================== ============== ==============

The gate copies add no rtl failure: the same 187 registers fail, on the
same pending row, and the macro clock pins, still on the gates of the
RTL, pass.

Chip: all 10 groups pass; setup +0.329 ns and hold +0.117 ns (R15's
complete run: +0.317 ns and +0.111 ns).

The own checks bank-slack and flat-timing (``make -k
FINISH_FROM=eco_clock_hold THREADS=4 bank-slack flat-timing``) pass on
R16: flat timing over all six sessions reads setup +0.058 ns (func, slow)
and hold +0.051 ns (fast); bank-slack's worst return setup is +0.063 ns
(bank 4, R15: +0.022 ns on bank 5) and worst request hold +0.051 ns
(bank 3). Its table is runs/bank_slack_r16.csv; runs/bank_slack.csv
stays R15's.
scan-sim, reset-sim and synth-match (``make -k FINISH_FROM=eco_clock_hold
THREADS=4 scan-sim reset-sim synth-match``) pass on R16's routed netlist
(4 chains, 76 clock gates on chain flops).

7 Not run
=========

- The core's drc, power, ir, gatesim, mutants and bench groups, and the
  chip's drc, lvs, power, ir, levels, bench, mutants, coverage and
  gatesim groups, on R16.
- em-check and em-check-chip on R16 (they read the complete runs'
  currents).
- ``make handoff`` on R16.
- Until those have run and the verdicts match R15's (core OPEN on rtl
  alone, chip OPEN on mutants and levels), R15 stays the layout of record.
