==================================================
Run R14: the mended RTL laid out and signed off
==================================================

1 The run
=========

Run R14 lays out the RTL of commit 54668a1 with the flow, constraints and
stage thread counts of release 1.0 (placement 7, tree and global route 8,
detailed route 12, ECO and hold pass 8). Only the RTL and the sign-off
settings differ from release 1.0, so every stage was rebuilt from
synthesis. The RTL mends four faults:

.. table:: RTL changes against release 1.0

   ============== ==============================================================
   Unit           Change
   ============== ==============================================================
   ``fe_rx``      An entry of channel c is taken only if channel c + j is not
                  among the last 5 - j accepted entries (j = 0 to 4). The
                  guard tested only c, and after misframed or lost samples it
                  could settle in a state that took every other entry of
                  every channel until a front-end reset.
   ``sched``      The rounding sum of the PHR length arithmetic is 15 bits
                  wide. At 14 bits it wrapped for PSDUs of 2,044 to 2,047
                  bytes, which then had no data symbol and were lost.
   ``acq``        The use flags of the multiplier pipeline on ``work_clk``
                  are reset. A reset inside a sample slot left a product in
                  flight, which the first slot after the reset added to its
                  channel's correlation.
   ``sched_chan`` The MCS that ``CH_STATE`` shows loads on every PHR that
                  passes its check, a dropped frame's included.
   ============== ==============================================================

The ``[[retimed]]`` list of signoff/bbrx_core.toml now names only the
registers that synthesis merges or ties: ``recent_valid[0]`` (equal to
``aligned``) and bits 3 and 7 of ``lane_source``. A synthesis of this RTL
keeps ``recent_valid[1]`` to ``[4]`` and the six other bits of
``lane_source`` as flops of their own. Its flops are those of release 1.0
plus ``u_sched.p2_units[12]``, which the wider sum can now set; every other
name of the list is merged or kept exactly as in a synthesis of commit
ce09a34.

The run was started in a clean clone (build folder
/var/cache/bbrx/r14_build) with ``make FINISH_FROM=eco_hold
PLACE_THREADS=7 CTS_THREADS=8 ROUTE_THREADS=12 ECO_THREADS=8 views``, to be
followed by ``make FINISH_FROM=eco_hold chip check-chip`` and the two
sign-off runs.
A first start was stopped in placement when a synthesis check showed that
the PHR-check flop of ``sched`` had taken the name of a channel port; the
RTL of commit 54668a1 avoids that, and the run was restarted from
synthesis.

2 Stages
========

The stages below ended at the times given, from the build folder's files.
The figures are the flow's own, from its stage reports.

.. table:: Stages of run R14 and of run R12 before its ECO

   ================== ======== =============================================== ====================================
   Stage              Ended    R14                                             R12
   ================== ======== =============================================== ====================================
   Synthesis          17:58    14,681 flops                                    14,680 flops
   Placement          18:24    PLACE PASS, setup -0.254 ns (TNS -4.708),       on R11's placement
                               hold -0.679 ns, 54% after placement
   Clock tree         18:51    CTS PASS, setup -1.281 ns (TNS -49.1), hold     setup -0.769 ns, hold -0.116 ns fast
                               +0.080 ns slow and -0.047 ns fast, 60.5%
   Global route       not yet  clock nets routed alone without overflow        no overflow, about 35 minutes
                               (5,433 nets, 2 minutes); the 96,804 data nets
                               still in the router's overflow rounds after
                               3 h 30 min, when the records were written
   ================== ======== =============================================== ====================================

The worst setup path after the tree runs inside acquisition's CORDIC, from
``u_acq.g_engine[0].u_cordic.angle[1]`` to ``y_subtract``, and carries
three hold buffers (about 2 ns) that the tree stage's hold repair put on
it. The host port outputs follow at -1.10 ns. Both are paths that the
global route's repair and the ECO work on, so they were not judged at
this stage.

The global route runs the clock nets first and then the data nets with up
to 50 rounds of congestion iterations. Release 1.0's global route took
33 minutes. To see where the data nets congest, a probe ran the same
stage script on a copy of R14's ``cts.odb`` with ``CONGESTION_ROUNDS=3``
(/var/cache/bbrx/r14_probe, 10 minutes). With three rounds the clock nets
alone already overflowed, so the script routed all nets together, which
left 10,087 overflows in 6,960 gcells:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          625786        308856           49.35%             1 /  4 / 2414
   Metal3          900213        472581           52.50%             6 /  1 / 597
   Metal4          816499        145227           17.79%             0 /  4 / 7010
   Metal5         1086481        151814           13.97%             6 /  0 / 66

Almost every overflowing gcell lies over a bank macro, in vertical
stripes, most densely over the lowest bank of the east row
(runs/congestion_r14_probe.png). The same probe on the release RTL's
placement and tree, rebuilt on this machine (below), overflowed as much:
11,580 overflows in 8,031 gcells (Metal4 8,482, Metal2 2,501, Metal3 568,
Metal5 29), also over the macros but most densely over the lowest bank of
the west row (runs/congestion_rel_probe.png). That placement passes the
stage with its 50 rounds in 33 minutes, so three rounds do not tell the
two apart, and the probe does not explain R14's long global route. It
only shows that the densest stripes follow acquisition's registers.

The release RTL (commit ce09a34) was placed again by the same flow on
this machine (clone at ce09a34, build folder /var/cache/bbrx/old_synth).
It reproduced run R9b's placement figures (setup -0.211 ns, TNS -7.087,
hold -0.686 ns), on which R11, R12 and release 1.0 stand, and its tree
gave R12's tree-stage figures (setup -0.769 ns, TNS -11.6, hold -0.116 ns
fast). Its registers, compared by name with R14's, show that the few
changed gates moved the global placement to another arrangement of the
units:

.. table:: Mean register position by unit, release RTL and R14 (um)

   ============= ========= ============ ============ =========
   Unit          Registers Release x, y R14 x, y     Mean move
   ============= ========= ============ ============ =========
   ``u_acq``     3,889     902, 913     1,638, 681   1,052
   ``u_host_tx`` 476       2,030, 331   955, 793     1,539
   ``u_vit``     2,704     1,289, 397   787, 353     764
   ``u_sched``   901       335, 387     295, 771     483
   ``u_xbar``    1,771     1,227, 1,321 1,082, 1,301 361
   ``u_eq``      1,586     1,687, 1,573 1,601, 1,604 213
   ``u_fft``     1,212     1,152, 1,783 1,065, 1,804 193
   ============= ========= ============ ============ =========

Acquisition moved from the west half to the east half and the host
transmitter from the south-east corner, next to the host port's pins, to
the middle of the core, away from the host port's pins, and the host
outputs start the tree stage at -1.10 ns. Whether the new arrangement is
what keeps the global route in its overflow rounds has not been shown. A
layout of a small RTL change can start from the release placement, with
the new and changed cells placed incrementally, instead of a fresh global
placement, which keeps the arrangement that is known to route.

3 Sign-off
==========

Neither level was signed off on R14: its layout had not left global
route when the records were written. The RTL's own checks ran as follows.

.. table:: Checks of the RTL of commit 54668a1

   ======================================= =================================================
   Check                                   Result
   ======================================= =================================================
   chip bench, nine runs                   14 of 14 items, 98 s (build/signoff/bench_9)
   CI rehearsal of commit 8086bd3          exit 0 in 1,851 s: design, bench, coverage
                                           (98.95% lines, 98.31% branches), mutants open
                                           (24 of 30, control 15 of 20), test-flow pass
   scheduler unit bench, ten runs          pass, the five new ones fail on commit ce09a34
   front-end, acquisition unit benches     pass
   synthesis, flop names                   equal to commit ce09a34's but for
                                           ``u_sched.p2_units[12]``
   ======================================= =================================================

4 Not checked
=============

- Global route, detailed route, the ECO and its hold pass, the chip and
  both sign-offs of R14 have not run to the end. ``make signoff`` on this
  commit builds them from the start.
- R14's global placement put acquisition and the host transmitter
  elsewhere than release 1.0's (section 2). A placement that starts from
  the release positions and places only the new and changed cells has not
  been written or tried.
- The rtl check with the new ``[[retimed]]`` list, and whether it still
  fails the 63 registers of release 1.0, needs R14's final netlist.
