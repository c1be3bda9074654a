==================================================
Clock skew of run R12J and tree trials on R12
==================================================

1 Tree of record
================

Run R12J's ``clk`` tree is the stock builder's tree (clock_tree_synthesis
with its own latency balancing) followed by the flow's own edits: macro clock
pins rejoined through buffers, fanout splits, long-leaf splits with
repeaters round the macros and a root buffer at the pin
(flow/bbrx_core/cts.tcl, flow/common/clock_split.tcl). Its clock report on
the extracted final database at the slow corner reads::

   clock        sinks  macros levels fanout      min     mean      max     skew repeaters
   clk          14401      12     28      8    2.720    3.191    4.216    1.496      6723

The spread of 1.50 ns is against the register skew target of 0.40 ns in
doc/constraints.rst, section 2.1. Every register's late arrival was taken
from a one-corner session on build/r12j/final.odb with
build/r12j/final_slow.spef (functional SDC, ``::clock_tree_built`` set,
clocks propagated) and traced back to the pin through every tree cell.
The arrivals are distributed as below.

.. table:: Register clock arrivals of R12J, slow corner, extracted

   ============= =========
   Arrival ns    Registers
   ============= =========
   2.7 to 2.9    1,419
   2.9 to 3.1    1,838
   3.1 to 3.3    7,968
   3.3 to 3.5    2,954
   3.5 to 3.7    174
   3.7 to 3.9    30
   3.9 to 4.1    9
   4.1 to 4.3    9
   ============= =========

2 Cause
=======

Two causes make the spread, one at each end. The groups below split the
registers by what their clock passes through. Delay buffers and long-leaf
cells give the mean delay of those cells on the group's paths, with their
input wires. Long-leaf cells are the ``clock_leaf_buffer`` and
``clock_repeater`` cells that clock_split.tcl adds after the build.

.. table:: Register groups of R12J, late arrivals in ns, slow corner, extracted

   ============================= ====== ===== ===== ===== ====== ========= =========
   Group                         Count  Min   Mean  Max   Levels Delay     Long-leaf
                                                                 buffers   cells
   ============================= ====== ===== ===== ===== ====== ========= =========
   gated, no long-leaf cells     8,953  2.720 3.139 3.418 19.6   0.85      0
   ungated, no long-leaf cells   2,758  2.921 3.203 3.329 22.0   1.06      0
   gated, with long-leaf cells   1,824  2.870 3.345 4.216 21.4   0.93      0.18
   ungated, with long-leaf cells 866    3.083 3.359 4.071 23.8   1.06      0.27
   ``u_eq`` gate                 1,616  2.720 2.887 3.132 18.0   0.43      0.01
   bank 5 gate                   141    3.162 3.408 4.216 19.2   0.82      0.21
   return 5 gate                 64     3.356 3.489 3.835 22.8   1.23      0.12
   ``u_host_tx`` port gate       11     3.506 3.602 3.645 23.7   1.09      0.65
   ``u_host_tx``, ungated        479    3.241 3.383 4.071 24.1   1.06      0.30
   ============================= ====== ===== ===== ===== ====== ========= =========

The late end is made by the long-leaf splits. Every register above
3.42 ns has a long-leaf buffer on its path, and without those registers the
spread is 0.70 ns. The builder takes wires as straight lines and clusters
registers on both sides of a bank pair into one subtree. The split then
leads the wire round the pair with a repeater every 300 um. The latest
register, a bank 5 request register in the east channel below bank 5, is
fed from a builder leaf north of the bank 3 and bank 5 pair, 370 um away in
a straight line, through five repeaters and a leaf buffer on a 1.6 mm way
round the west end of the pair::

   clkbuf_5_21_0_u_xbar.g_bank\[5\]...  (2142, 1174)   out 3.201
   clock_repeater15368                  (1884, 1177)   out 3.367
   clock_repeater15367                  (1630, 1166)   out 3.546
   clock_repeater15366                  (1519,  988)   out 3.729
   clock_repeater15365                  (1678,  871)   out 3.909
   clock_repeater15364                  (1929,  871)   out 4.081
   clock_leaf_buffer15363               (2191,  871)   out 4.216
   u_xbar.g_bank\[5\].u_bank_port.bank_req_q\[54\]$_DFF_P_/CLK   4.216

The builder balances only the mean arrival of each subtree that it built,
before those splits add up to 1.1 ns to some of its paths, so they stay
unbalanced. The same holds for return 5, bank 6, the host port gate and the
ungated ``u_host_tx`` registers in the east channels.

The early end is one subtree. The 1,616 registers behind the ``u_eq`` gate
sit at 2.89 ns on average, 0.30 ns ahead of the mean, and make 1,542 of the
1,597 registers below 2.95 ns. The builder gave that branch 4 delay buffers
(0.43 ns), and the gate's input is reached at 1.66 ns, where the median gate
is reached at 2.33 ns. Its subtree of 1,616 registers then takes 1.23 ns
below the gate, against about 0.85 ns to 1.0 ns for most others, which
leaves it 0.30 ns early, about three delay buffers. At the tree stage, with
placement estimates, the same group was 0.20 ns early. Whether the two
corners loaded during the build mislead the builder's balance was not
tested. Across all gates the means of the unsplit groups range over 0.52 ns, from
2.88 ns (``u_eq``) to 3.41 ns (request 5).

The insertion is long for every register. The root of the builder's
H-tree lies at the core centre (1317, 1057), 1.9 mm from the pin at
(404, 9), and drives its branches from 0.80 ns. Below it, the delay buffer
chains add up to 1.6 ns (up to 13 buffers of about 0.105 ns each), and the
paths have 14 to 28 levels.

3 Trials on R12's placement
===========================

3.1 Method
----------

The trials ran on a copy of build/r12/placed.odb in build/h_clock, each
with a copy of cts.tcl that stops after the root buffers and legalization,
so without the stage's timing repair. That stage on its own reproduced
R12's clock figures exactly (3.055, 3.408, 4.338 ns, skew 1.283 ns,
28 levels), so the repair leaves them unchanged. Each result was measured by
scripts/clock_tree_report.tcl at the slow corner with placement
estimates. These are tree-stage estimates, not extracted figures, and no
trial was routed. For R12 the same measurement gave 1.283 ns at the tree
stage and 1.496 ns extracted.

3.2 Results
-----------

The trials are listed below against R12's own tree. Buffers are those added
before or after the build by the trial itself. Each trial's database and
report are in build/h_clock (R12 as base, 1a v1, 1b v2, 2a base/pad*,
2b v2pad2, 3a v3, 3b v3m).

.. table:: Clock tree trials, ``clk``, slow corner, placement estimates

   ===== =============================================== ====== ===== ===== ===== ===== =================
   Trial Change                                          Levels Min   Mean  Max   Skew  Buffers added
   ===== =============================================== ====== ===== ===== ===== ===== =================
   R12   none (tree of record, tree stage)               28     3.055 3.408 4.338 1.283 none
   1a    region taps before the build                    45     4.474 4.988 5.801 1.327 69, and 341 delay
   1b    region taps, ``-no_insertion_delay``            33     2.107 3.268 6.060 3.953 69
   2a    padding, ``buf_4``, target taken each round     37     4.394 5.325 5.798 1.404 6,091
   2b    padding, driver-sized buffers, fixed target     28     3.674 3.732 4.357 0.683 1,999
   3a    late branches moved up, then padding as 2b      28     3.647 3.713 4.233 0.585 1,958
   3b    as 3a, macro clock pins padded to a 0.5 ns lead 28     3.660 3.720 4.230 0.570 1,974
   ===== =============================================== ====== ===== ===== ===== ===== =================

Trial 3b puts 14,389 of the 14,401 registers inside 0.40 ns (3.660 ns to
4.06 ns) and 14,359 between 3.6 ns and 3.8 ns. Its 12 latest registers
(4.06 ns to 4.23 ns) are bank 5's request registers in the east channel,
still fed round the bank 3 and bank 5 pair. The ``u_eq`` group moved from
3.213 ns (R12, tree stage) to 3.724 ns mean, the ungated registers to
3.713 ns. The macro clock pins lead their request and read registers by
0.39 ns to 0.56 ns, against 0.09 ns to 0.66 ns in
R12, within the lead of 0 ns to 0.8 ns that doc/constraints.rst allows.
Trial 3a, without the macro term, left the survivor macros 0.84 ns to
1.00 ns ahead.

3.3 Trials
----------

Trial 1 grouped each gate's loads by macro-free rectangle of the core
(the core cut at every macro edge, 11 rectangles) before the build, put the
gate at the group centre that gives the least wire round the macros, and
gave every group the gate cannot reach in a straight line a tap buffer with
repeaters on the way round (32 taps and 37 repeaters). The builder skips
every net that holds a buffer of its list made by a timing command
(CTS-0105), so the taps had to be marked as netlist cells. With the
builder's balancing (1a), which sees the taps' delay, it added 341 delay
buffers to bring every branch up to the latest, insertion rose by 1.6 ns and
the spread stayed. Detours after the build fell from 70 to 27. Without
the builder's balancing (1b) the registers spread over 3.95 ns.

Trial 2 pads the built tree towards a target, the 98th percentile of the
leaf nets' mean register arrival. Walking down from the root, each net
gets buffers in front of all its loads where the least shortfall of the
leaves below it exceeds what its ancestors already add, one buffer for each
0.10 ns (rounded down after adding 0.03 ns), at most 6. Registers still
short after that get buffers of their own. The first attempt (2a) used
``sg13g2_buf_4``, which on trunk nets gave far more than 0.10 ns each, and
took the target again each round, so the tree rose by 1.9 ns. The second
(2b) uses a buffer of the driver's size (``sg13g2_buf_8`` or
``sg13g2_buf_16``, and ``sg13g2_buf_16`` behind a gate) and keeps the first
round's target (3.744 ns). It lifts the early end, but the long-leaf tail
stays. Without the registers' own buffers the same padding gave 1.065 ns
(3.292 ns to 4.357 ns).

Trial 3 first moves the late branches up. For each leaf more than 0.05 ns
over the target, latest first, it walks up to the nearest clock gate and
connects the lowest cell whose move to an earlier net of that way gains at
least half the excess and no more than the excess plus 0.05 ns, the earlier
net being driven by ``sg13g2_buf_8`` or ``sg13g2_buf_16`` with fewer than
8 loads within 300 um. Cells left driving only dummy loads are removed.
Two rounds moved 22 branches (mostly the first repeater of a long-leaf
detour, onto the net of the first buffer after the gate) and removed 12 cells.
A first version also allowed nets driven by a gate; each move onto a gate
output (``sg13g2_slgcp_1``, drive 1) slowed the gate's whole subtree, and
it was withdrawn. Padding as in 2b follows, to 3.717 ns (3a) and
3.729 ns (3b), the 98th percentile after the moves. Trial 3b also counts
each macro clock pin as a register clocked 0.5 ns later, so that padding
keeps the macros' lead.

4 Change proposed for cts.tcl
=============================

The change below is held back. Taken to global route (section 6), trial
3b cost 1.1 ns of setup at the end of the tree stage and overflowed at the
west mouth of channel B, so the padding needs smaller cells and a shorter
bank 5 detour before it goes into the flow.

Trial 3b is better balanced than R12's tree at the tree stage (0.570 ns
against 1.283 ns), though still above the target of 0.40 ns, for about 1,970 buffers (1,686 ``sg13g2_buf_16`` and 288
``sg13g2_buf_8``, 83,300 um2, 1.7% of the core) and 0.31 ns more mean
insertion. The change would go into flow/bbrx_core/cts.tcl after the root
buffers at the clock pins and before the constraints are read again:

1. With ``::clock_tree_built`` set, the functional SDC read, clocks
   propagated and placement estimates at the slow corner, take the target
   as the 98th percentile of the leaf nets' mean register arrival.
2. Move late branches up, in two rounds, as in trial 3.
3. Pad in three rounds with the target fixed, as in trial 2b, counting
   macro clock pins 0.5 ns late.
4. The settings would go to setup.tcl beside the tree settings: quantile
   0.98, step 0.10 ns, rounding 0.03 ns, at most 6 buffers a net a round,
   macro lead 0.5 ns, move reach 300 um.

After ``estimate_parasitics``, every ``insert_buffer`` updates the
parasitics incrementally and rebuilds the clock network, which took
seconds a call here. The trial therefore took each round's decisions in one
session and made the edits in another. In the flow the edits can be made
with odb calls (``dbInst_create``, ``connect``), or each round can be a
session of its own.

5 Not run or not checked
========================

- No trial was routed or extracted. R12's skew grew from 1.283 ns at the
  tree stage to 1.496 ns extracted, and the ``u_eq`` group was 0.20 ns early
  at the tree stage and 0.30 ns extracted, so the padding that placement
  estimates decide will leave some of that gap. A padding round on the
  extraction in the ECO would take it out.
- Timing repair, setup and hold, power and sign-off were not run on any
  trial. The added buffers raise clock power, and hold repair will change
  where it was making up for skew. Register clock-pin slew at the typical
  corner, with placement estimates, was checked alone: 62 ps at worst for
  R12's tree and 35 ps for trial 3b, against the limit of 150 ps.
- The 12 registers above 4.06 ns in trial 3b need the detours themselves
  shortened, for example by a gate of their own in the east channel. Clock
  gate cloning by region and an own trunk to tap points
  (``-clk_nets``) were not tried.
- A trial that placed only the gates by region (trial 1's placement, no
  taps) gave a tree identical to R12's, with no gate moved in the result.
  Its cause was not found, and it was stopped.
- The trial scripts stayed in build/h_clock (cts_trial.tcl,
  region_taps.tcl, reparent_round.tcl, pad_round.tcl) and are not part of
  the flow.

6 Trial 3b at global route
==========================

6.1 Method
----------

Trial 3b's padded database (build/h_clock/v3m/padded.odb) was taken
through the rest of the tree stage and into the global route stage, in
build/h_clock_gr. The rest of the tree stage ran from a copy of cts.tcl
(build/h_clock_gr/cts_rest.tcl) that reads the trial database and keeps
every step from the second reading of the constraints onward: slew and
capacitance repair, setup repair, hold repair at both corners,
legalization, checks and reports. The same copy ran on R12's tree as
rebuilt in the trial (build/h_clock/base/cts.odb) as a control. The
control ends on R12's setup WNS but not on its hold (fast corner
+0.093 ns against -0.116 ns). The split session itself moves the
figures by that much, and the trial is compared with the control first.

The global route stage was then run unchanged on the trial's result,
``make OUT=build/h_clock_gr/v3m THREADS=4 -o build/h_clock_gr/v3m/cts.odb
groute``, with R12's placed.def beside it for the congestion picture. Its
clock-first route did not finish within the time of the trial (6.3). A
copy of groute.tcl that routes all nets together, which is the stage's
own fallback when the clock-first route fails
(build/h_clock_gr/groute_together.tcl), ran on the trial and on the
control. Every figure is the flow's own timer at the slow corner for
setup and at both corners for hold, with placement or global-route
estimates, not extraction.

6.2 Tree stage
--------------

The stage's figures are listed below for R12's own run, the control and
trial 3b. Clock buffers are the cell report's count; skew is
scripts/clock_tree_report.tcl at the slow corner after the stage.

.. table:: Tree stage, R12 against trial 3b, ns unless stated

   ================================ ================ ================ ================
   Figure                           R12              Control          Trial 3b
   ================================ ================ ================ ================
   Setup WNS, TNS before repair     -0.942, -80.7    -0.964, -91.2    -0.986, -93.9
   Hold slow WNS, TNS before repair -0.764, -147.84  -0.755, -150.92  -0.445, -63.06
   Hold fast WNS, TNS before repair -0.465, -102.08  -0.468, -107.59  -0.324, -54.58
   Slew and capacitance repair      470 buffers      482 buffers      488 buffers
   Setup WNS after setup repair     -0.736           -0.769           -0.606
   Hold buffers inserted            4,272            4,303            4,669
   Legalization, mean and max move  2.1 um, 166 um   1.1 um, 158 um   2.0 um, 161 um
   Setup WNS, TNS after the stage   -0.769, -11.6    -0.769, -9.9     -1.895, -25.5
   Hold slow WNS after the stage    +0.024           +0.108           +0.102
   Hold fast WNS after the stage    -0.116           +0.093           +0.070
   Clock buffers                    5,461            5,461            7,424
   Cells and macros, um2            2,881,944        2,882,755        2,972,557
   Utilization                      60.1%            60.1%            62.0%
   ``clk`` min, mean, max           3.055, 3.408,    3.055, 3.408,    3.659, 3.720,
                                    4.338            4.338            4.230
   ``clk`` skew                     1.283            1.283            0.571
   ================================ ================ ================ ================

The repair keeps the balance: the trial's skew moves from 0.570 ns to
0.571 ns and the macro clock pins still lead their request and read
registers by 0.39 ns to 0.56 ns. Hold before repair is about half of the
control's, but repair still inserts 366 more hold buffers, because more
endpoints start below the margin (5,071 against 4,624).

Setup after the stage is worse by 1.13 ns. The ten worst endpoints, down
to -0.616 ns, are all in ``u_acq``, which holds 422 of the trial's pad
buffers. The host port follows at -0.606 ns, where the control's worst is
-0.769 ns. The worst, ``u_acq.dk_freq[1]`` to ``u_acq.theta_fine[18]``, has a
data path of 8.53 ns where the control's worst path to the same register
has 6.91 ns, with unit-drive gates driving up to 0.038 pF against about
0.02 pF in the control. The cells of that cone were therefore placed
further apart, but whether the pad buffers or the hold buffers pushed them
was not traced.
Slew and capacitance repair found 1,006 and 119 violations against 988
and 118, so the tree brings no new slew problem at this stage.

A vectorless power estimate (build/h_clock_gr/power_estimate.tcl,
typical corner, input activity 0.1, placement estimates) on the two
tree-stage databases gives the figures below. The flow itself reports no
power.

.. table:: Power estimate at the tree stage, typical corner, mW

   ========================== ======= ========
   Group                      Control Trial 3b
   ========================== ======= ========
   Clock                      76.6    96.0
   Sequential                 137.4   137.7
   Combinational              151.3   152.4
   Total                      382.1   402.7
   ========================== ======= ========

6.3 Global route
----------------

The global route results are listed below. R12's figures are from its
own stage (build/r12/groute.log), which routes clock nets first.

.. table:: Global route, R12 against trial 3b

   ============================== ============== ============== ==============
   Figure                         R12            Control        Trial 3b
   ============================== ============== ============== ==============
   Clock nets routed first        5,229          not run        7,192
   Clock wire, overflow           940 mm, 0      not run        1,012 mm, 0
   Data nets round the clocks     under 5 min    not run        not finished
   All nets together, time        not run        4 min          15 min
   All nets together, overflow    not run        0              88 (44 gcells)
   All nets together, wire        not run        10.78 m        11.28 m
   Metal3 demand, together        not run        487,540        508,073
   Metal5 demand, together        not run        221,836        238,728
   Setup WNS, TNS before repair   -11.827,       -10.678,       not reached
                                  -1184.1        -1315.6
   Hold slow, fast before repair  -0.260, -0.328 -0.482, -0.797 not reached
   Setup WNS, TNS at stage end    -1.000, -25.3  not run        not reached
   Hold slow, fast at stage end   -0.144, -0.231 not run        not reached
   Stage result                   GROUTE PASS    stopped        GROUTE FAIL
                                                                (together)
   ============================== ============== ============== ==============

The committed stage routed the trial's 7,192 clock nets alone in 30 s
without overflow. Its incremental route of the 95,747 data nets round
them was still in the router's maze routing after 84 minutes and was
stopped (build/h_clock_gr/v3m/make_groute.out). R12's stage reached its
first timing report about 5 minutes after its tree stage ended. Routed
all together, the control
was clean after 18 rounds, while the trial ended its 50 rounds with
88 overflows in 44 gcells (38 horizontal), which the stage treats as a
failure::

   Metal3          900213        508073           56.44%             2 /  0 / 18
   Metal5         1086481        238728           21.97%             3 /  0 / 64
   Total          3428979       1219409           35.56%             5 /  2 / 88
   GROUTE FAIL: GRT-0116 (44 overflowing gcells in build/h_clock_gr/v3m_together/groute_congestion.rpt)

All 44 gcells lie between x 1,526 um and 1,570 um and y 590 um and
900 um, and 30 of them in the one column at x 1,534 um to 1,541 um. This
is the west mouth of channel B between banks 5 and 7
(build/h_clock_gr/v3m_together/congestion.png). Of the 724 nets through
those gcells, 71 are clock nets (14 of them pad nets, and repeaters of
the bank 5 detour among the rest) and 71 are in ``u_acq``.

6.4 Result
----------

Trial 3b is not ready for a full routed run. The balance survives the
stage's repair, but the trial costs 1,963 clock buffers (83,000 um2),
0.31 ns more insertion, 19 mW more clock power by the estimate (25%),
72 mm more clock wire, 366 more hold buffers and 1.13 ns of setup in
``u_acq`` at the tree stage. With the extra hold and repair cells,
utilization goes from 60.1% to 62.0%. The trial also brings a routability
problem that R12 does not have. Its data nets had not settled round the
clock routes after 84 minutes, and the whole design routed at once
overflows at the mouth of channel B, where the control routes clean.

Before another trial goes to routing, the padding should cost less
area there: smaller delay cells in place of ``sg13g2_buf_16`` and
``sg13g2_buf_8`` on leaf nets, padding placed at the leaf cluster rather
than stacked at the driver, and no padding at all in the channel B
mouth. The bank 5 detour, which sets the trial's latest registers, enters
the channel at the same mouth.

6.5 Not run or not checked
--------------------------

- The committed global route stage did not finish on the trial. It was
  stopped in the incremental route of the data nets, so its repairs,
  antenna repair, timing at global route and congestion picture were not
  reached. The trial's congestion figures are from the
  all-nets-together copy, which is the stage's fallback and not its
  first route.
- The control was stopped after its first global route and timing
  report. Detailed routing, extraction and sign-off were not run on
  either database.
- The power figures are a vectorless estimate at placement estimates,
  not sign-off's power check.

7 Trial 4: the tree as built, padded, clocks over the banks
============================================================

7.1 Idea and method
-------------------

Section 2 traces the late end to the long-leaf splits that lead clock
wires round the bank pairs. Every free region of the core opens onto the
middle column, and the only layers that cross a bank pair upright are
above Metal4: the banks block Metal1 to Metal4 (their LEF obstructions),
and TopMetal1 is the only upright layer above them. Trial 4 therefore left
the tree as the builder made it (no long-leaf split), let clock nets use
TopMetal1 and Metal5 over the banks, and balanced the tree by padding
(section 4's method, now flow/common/clock_balance.tcl, which makes the
edits in the database and estimates again between rounds). The trials ran
on R12's placement (build/h_clock4, trial scripts there, and build/r13 for
the flow's own tree stage with ``CLOCK_OVER_MACROS=1``), measured by
scripts/clock_tree_report.tcl at the slow corner.

.. table:: Trial 4, ``clk`` at the tree stage, placement estimates, ns

   =========================================== ====== ===== ===== ===== ===== ==================
   Tree                                        Levels Min   Mean  Max   Skew  Buffers added
   =========================================== ====== ===== ===== ===== ===== ==================
   R12 (tree of record, section 3)             28     3.055 3.408 4.338 1.283 none
   long leaves split on straight lines         25     3.055 3.398 3.928 0.872 947 (456 nets)
   no split after the build                    23     3.055 3.382 3.662 0.606 none
   no split, builder ``-balance_levels``       23     3.055 3.382 3.662 0.606 none
   no split, padded to the 0.85 quantile       25     3.436 3.500 3.699 0.263 573
   no split, padded to the 0.95 quantile       25     3.472 3.526 3.713 0.241 673
   no split, 0.85, macro pins 0.5 ns late      25     3.437 3.500 3.699 0.262 573
   =========================================== ====== ===== ===== ===== ===== ==================

Without the split the builder's own tree spreads 0.61 ns, and padding
takes it to 0.26 ns with about 570 buffers, a third of trial 3b's. The
flow's tree stage with the same settings (build/r13: padding in the
stage's own session, both repair corners loaded, capacitance scaled by
1.3, then repair, hold repair and legalization) ended at 0.414 ns
(3.307, 3.499, 3.721 ns), with setup -0.439 ns (R12 -0.769 ns) and hold
+0.068 ns slow and -0.112 ns fast (R12 +0.024 and -0.116 ns), at 60.2%
utilization (R12 60.1%). Four leaf nets whose few sinks the builder
spread over hundreds of microns had sink slews over 0.18 ns at the slow
corner (0.197 ns at typical, over the 150 ps limit); they are split into
groups, each behind its own buffer. With repeaters back to the driver, as
section 2.4 of doc/flow.rst does, those registers came 0.15 ns after all
others (skew 0.540 ns); with the group buffers alone the skew was
0.414 ns.

7.2 Global route
----------------

The global route stage, unchanged but for the clock layer range (Metal2
to TopMetal1 for clock nets only), routed R13's tree without overflow,
131 clock nets with a TopMetal1 segment. Its figures against R12's:

.. table:: Global route stage, R12 against trial 4 (run R13, stopped)

   ============================== ================= =================
   Figure                         R12               R13 (trial 4)
   ============================== ================= =================
   Overflow                       0                 0
   Setup before repair            -11.827, -1184.1  -11.157, -1093.8
   Hold slow, fast before repair  -0.260, -0.328    -0.091, -0.081
   Setup at the end of the stage  -1.000, -25.3     -1.190, -29.6
   Hold slow, fast at the end     -0.144, -0.231    -0.081, -0.110
   ``clk`` skew, global route     not measured      0.502 (3.257 to
   estimate                                         3.759)
   ============================== ================= =================

The same padded tree with clock nets held to Metal2 to Metal5 (trial
copy, build/h_clock4/gr_q85_under) also routed without overflow, but
the stage took about 95 minutes, most of it in the reroute of the data
nets round the clocks, and its global-route estimate spread 1.039 ns (2.912 to
3.951 ns), the crossing nets now going round the pairs.

7.3 Why it stops here
---------------------

The specification gives signals Metal1 to Metal5 and TopMetal1 and
TopMetal2 to the supply grid, and the locked limits of the core hold
every signal and clock net to Metal5 or below (``[routing] top_layer``).
Clock wires on TopMetal1 are therefore not allowed, and run R13 was
stopped at the start of its detailed route. The trial shows that the
crossing wires, not the builder's balance, make the spread: with
straight routes the builder's tree and padding give 0.41 ns at the tree
stage and 0.50 ns at global route. The switch (``CLOCK_OVER_MACROS``) is
not left in the flow.

8 Trial 5: a gate for each side, padded, clocks on Metal2 to Metal5
====================================================================

8.1 Change
----------

With the clock held to Metal5 and below, a tree net whose load lies across
a bank pair from its driver is routed round the pair. On R12's placement
the tree of trial 4 had 239 such loads on 97 nets (straight line from
driver to load through a bank pair with its halo, build/h_clock4,
crossing.tcl): 105 of them on the subtrees of six bank gates, 21 on
return 5's, 31 on the ungated tree and the rest on other gated subtrees
and on nets that the padding and the slew split added. Placement puts a
bank port's registers on both sides of its bank pair, so the gate, moved
to the centre of its loads, sits on one side and its subtree crosses to
the other (bank 5's gate: 81 loads north
of the pair, 29 south, 31 in the middle column). Trial 5 adds to trial 4's
tree stage, with clocks on Metal2 to Metal5:

1. Before the build, each gate's loads are grouped by the free rectangles
   between the banks, and groups are merged while the straight line
   between their centres is clear. A gate with more than one group of at
   least four loads gets a copy with the same inputs for each further
   group, at its centre; each macro clock pin later joins the copy on its
   side (flow/common/clock_gate_split.tcl, ``CLOCK_GATE_SIDES=1``).
2. After the build, only leaves with a sink slew over 0.18 ns at slow are
   split, without repeaters (``CLOCK_SPLIT=slow``).
3. The tree is padded as in trial 4 (``CLOCK_BALANCE=1``).

Run R13B is the flow's tree stage with these settings on R12's placement
(build/r13b). Run R13D, for comparison, pads R12's own tree (long-leaf
splits with detours, then ``CLOCK_BALANCE=1``; build/r13d).

8.2 Tree stage
--------------

Eleven gates were split into 26 (15 copies): acquisition's work gate,
the equalizer's gate, the decoder's soft-buffer head and tail gates, the
gates of banks 2 to 7 and return 5's. Loads across a bank pair from their
driver fell from 239 on 97 nets to 69 on 39 nets, of which 30 are on the
ungated tree, whose top the builder draws across the pairs. The
stage's figures, after its repair, hold repair and legalization:

.. table:: Tree stage on R12's placement, slow corner, placement estimates

   ================================ ============== ============== ==============
   Figure                           R12            R13D           R13B
   ================================ ============== ============== ==============
   Tree                             record         R12's, padded  trial 5
   ``clk`` min, mean, max (ns)      3.055, 3.408,  3.321, 3.558,  3.516, 3.658,
                                    4.338          4.346          4.117
   ``clk`` skew (ns)                1.283          1.025          0.601
   Levels                           28             28             27
   Pad buffers                      none           1,240          561
   Setup WNS, TNS (ns)              -0.769, -11.6  -0.759, -19.2  -0.418, -10.2
   Hold slow, fast WNS (ns)         +0.024, -0.116 +0.034, -0.063 +0.088, +0.037
   Utilization                      60.1%          61.3%          60.2%
   ================================ ============== ============== ==============

R13B puts 14,195 of its 14,401 registers between 3.5 ns and 3.8 ns. The
206 later ones, up to 4.117 ns, are mostly read registers of banks 2 and
4 placed along the middle of the core, 300 um to 1,000 um from their
banks (the bank registers are not held at their pins; README, open
items), reached through long subtrees of their gates. Padding cannot make
them earlier. R13D keeps R12's detour tail (the long leaves led round the
pairs), so padding R12's tree gains only 0.26 ns for 1,240 buffers.

8.3 Global route, detailed route and ECO
----------------------------------------

Run R13B went on through the flow's stages unchanged (thread counts of
the run of record: tree 8, detailed route 12, ECO 8), as far as the
finished database. Its flow is that of commit 8a7aba7 with
``CLOCK_GATE_SIDES=1 CLOCK_SPLIT=slow CLOCK_BALANCE=1``; the working copy
that ran it also held trial 4's clock-layer switch, off, which that
commit leaves out. With the three settings off, that commit's tree stage
on R12's placement gives a database equal byte for byte to the release
run's (cts.odb, /var/cache/bbrx/stage_default). Its global route stage took 40 minutes (33 for R12's
tree in the release run), most of it in the reroute of the data nets
round the clock routes after repair; trial 4's padded tree on Metal2 to
Metal5, which kept all its crossing nets, took about 95 minutes there.
The detailed route took 57 minutes with two antenna rounds (37 in the
release run). Figures against R12 and R12J:

.. table:: R12 and R12J against R13B, flow's own timer, ns

   ==================================== ================== ==================
   Figure                               R12, R12J          R13B
   ==================================== ================== ==================
   Global route overflow                0                  0
   Setup before repair at global route  -11.827, -1184.1   -12.502, -1182.3
   Hold slow, fast before that repair   -0.260, -0.328     -0.190, -0.250
   Setup at the end of global route     -1.000, -25.3      -1.056, -23.2
   Hold slow, fast at that end          -0.144, -0.231     -0.147, -0.248
   ``clk`` skew at global route         1.277 (2.949 to    0.696 (3.485 to
   (estimate, scripts of trial 4)       4.226)             4.181)
   Detailed route                       0 markers, 1       0 markers, 0
                                        antenna net,       antenna nets,
                                        8.55 m             8.48 m
   ``clk`` skew on the detailed route,  1.493 (R12 final)  0.608 (3.225 to
   extracted, slow                                         3.833)
   ECO start, setup (two-corner         -0.456, -8.1       -0.635, -3.9
   session), WNS and TNS
   ECO start, hold slow, fast           -0.196, -0.073     -0.026, -0.043
   After the ECO's sizing, setup        -0.374, -3.7       -0.164, -0.8
   After the ECO's hold repair          +0.117, +0.050     +0.119, +0.050
   ==================================== ================== ==================

On the detailed route, extracted at slow, 14,388 of the 14,401 registers
lie between 3.2 ns and 3.7 ns, and the 12 after 3.7 ns are read registers
of banks 2 and 4 in the middle of the core and two front-end FIFO
entries (build/h_clock4/r13b_route). The earliest are the decoder's
traceback column registers (3.225 ns). The macros lead their request and
read registers by 0.26 ns to 0.58 ns (R12J: 0.02 ns to 0.47 ns). The
ECO's worst setup endpoints at its start are bank read registers (bank 5,
-0.635 ns), which its sizing closed to -0.164 ns, against R12J's -0.374 ns
on the host outputs.

8.4 Hold pass and finished database
-----------------------------------

The ECO's hold pass and the finish stage ran as for R12J
(``FINISH_FROM=eco_hold``; build/r13b/final.odb, FINISH PASS). Final
figures of the flow's own timer and of scripts/clock_tree_report.tcl on
the final extraction at slow (build/r13b/final_clock.rpt):

.. table:: Finished database, R12J against R13B

   ==================================== ================== ==================
   Figure                               R12J               R13B
   ==================================== ================== ==================
   Setup, two-corner session, WNS, TNS  -0.355, -3.6       -0.167, -1.6
   (worst: host outputs)
   Hold slow, fast                      +0.118, +0.051     +0.120, +0.050
   Cells and macros, utilization        2,922,753 um2,     2,928,293 um2,
                                        60.9%              61.0%
   ``clk`` min, mean, max (ns)          2.720, 3.191,      3.225, 3.451,
                                        4.216              3.831
   ``clk`` skew (ns)                    1.496              0.606
   ``clk`` levels                       28                 27
   Macro lead over request and read     0.02 to 0.47       0.26 to 0.58
   registers (ns)
   ``fe_clk``, ``spi_sck`` skew (ns)    0.184, 0.05        0.197, 0.049
   ==================================== ================== ==================

The spread falls from 1.50 ns to 0.61 ns, 0.21 ns over the target of
0.40 ns, for 0.26 ns more mean insertion (target 3.0 ns, missed by both).
Of the 14,401 registers, 14,389 lie between 3.225 ns and 3.70 ns (0.47 ns,
build/h_clock4/r13b_final). The 12 later ones, up to 3.831 ns, are eight
read registers of banks 2 and 4 in the middle of the core, two request
registers of bank 2 and two front-end FIFO entries; the earliest are the
decoder's traceback column registers.

8.5 Not run or not checked
--------------------------

- Sign-off was not run on R13B in full, only its timing groups
  (section 8.6) and the checks of section 8.7. The padding adds 561
  buffers of ``sg13g2_buf_16`` and ``sg13g2_buf_8`` to the tree.
- The chip was not rebuilt on R13B's views.
- The gate copies change the netlist (26 gates where synthesis made 11);
  section 8.7 gives the equiv and rtl checks on R13B.
- R13B uses R12's placement. A run from a clean checkout with the three
  settings on has not been made, and they are off by default.

8.6 Sign-off timing items
-------------------------

The sign-off command's timing groups were run on R13B's finished database
(an uncommitted copy of signoff/bbrx_core.toml that names R13B's files,
``--only slack,clocks,electrical -j 8``, signoff 1.6d,
build/signoff/r13b_t, 376 s). All three pass, against R12J's run of the
same items (build/signoff/r12j_core_t):

.. table:: Sign-off figures, R12J against R13B

   ========================== ============== ==============
   Figure (report.json)       R12J           R13B
   ========================== ============== ==============
   slack                      pass, 42 items pass, 42 items
   setup slack (ns)           +0.024         +0.038
   hold slack (ns)            +0.050         +0.066
   clocks                     pass, 22 items pass, 22 items
   clock skew (ns)            1.418          0.589
   clock latency (ns)         3.008          3.254
   port skew (ns)             0.432          0.228
   worst clock pin slew (ps)  79.1           112.1
   electrical                 pass           pass, 19 items
   ========================== ============== ==============

Sign-off reads the spread as 0.589 ns, 0.19 ns over the target of
doc/constraints.rst section 2.1.

8.7 Other sign-off checks on R13B
---------------------------------

More of the sign-off command's checks were run on R13B's finished
database with the same uncommitted settings copy (signoff 1.6d):

.. table:: Sign-off checks on R13B

   ==================== ======================== ================================================
   Check                Folder                   Result
   ==================== ======================== ================================================
   equiv                build/signoff/r13b_equiv pass, 6 of 6 items, 76 s
   structure            build/signoff/r13b_more  pass, 7 of 7 items
   crossings            build/signoff/r13b_more  pass, 11 of 11 items
   antenna              build/signoff/r13b_more  pass
   power                build/signoff/r13b_more  pass, 5 of 5 items, 1,313 s: 96.64 mW at
                                                 typical with the workload's activity, 54.07 mW
                                                 of it clock (R12J: 93.41 mW, 50.81 mW)
   routing              build/signoff/r13b_more  pass, 5 of 5 items (no router marker, layers)
   rtl                  build/signoff/r13b_rtl   fail, 4 of 6 items, 799 s: the same 63
                                                 registers as on R12J, and 2 of 2,872 macro
                                                 inputs, the clock pins of banks 4 and 5
   ==================== ======================== ================================================

The rtl check's two macro inputs are new. Banks 4 and 5 take their clock
from a copy of their gate (the copy on the macro pin's side of the pair),
whose latch has no partner in the RTL, so the check cannot prove the
macro's clock; registers behind copies passed its clock item, and equiv
passes. Before these settings go into the flow, each macro clock pin
must stay on the gate of the RTL (that gate kept on the macro's side, or
the pin reached from it another way), and the check run again. The
padding and the gate copies cost 3.26 mW of clock power (3.5% of the
core's). IR drop, DRC, LVS, gate-level simulation and the mutants were
not run on R13B, and the chip was not rebuilt.
