====================================================
RTL check of the core: registers merged by synthesis
====================================================

1 The check and the netlist
===========================

Sign-off's rtl check compares the core's final netlist with the RTL,
register by register. The netlist is that of run R9b (build/bbrx_core,
synthesized netlist synth.v, layout final.odb) and the RTL is frozen at
commit 83bddc5. The netlist is the flow's synthesis of that RTL
(``make synth-match`` passes, build/r9_synth_match.log) and equiv passes on
it (run R9b), so the layout is not older than the RTL.

Run R9b left the check open at 1,515 of 14,731 registers. Run R5 reported
1,510 of 14,731 on its own netlist. The 16 registers given for R5 in the
first sign-off record (section 3.4) and in signoff/pending are its lines marked
``differs``; the other 1,494 were marked ``unmatched``, so the count did not
grow under signoff 1.6d.

Every run below is ``signoff run signoff/bbrx_core.toml --only
lock,design,rtl -j 2`` with signoff 1.6d into build/h_rtl/core_rtl. Each
took 7 to 13 minutes, and each attempt's log and points.txt are kept in
build/h_rtl as attemptN.log and attemptN_points.txt.

2 Results
=========

The attempts differ only in the ``[[retimed]]`` entries of
signoff/bbrx_core.toml. A register without a partner is one that the check
names in its notes as present in one design only.

.. table:: rtl check, core, run R9b netlist

   ======= ===================================================== ================= ============ ============ ======
   Attempt ``[[retimed]]`` setting                               Registers failing RTL without  Netlist      Result
                                                                                   partner      without
                                                                                                partner
   ======= ===================================================== ================= ============ ============ ======
   A0      none                                                  1,515 of 14,731   276          38           open
   A1      the 202 RTL registers without a partner, 14 entries   1,410 of 14,748   256          33           open
   A2a     A1 and the registers that synthesis kept              error             n/a          n/a          error
   A2      A2a without names the RTL lacks, 344 names            258 of 14,875     46           25           open
   A3      A2 and the readers of deint's state and eq's tables   1,001 of 14,752   251          161          open
   A4      A2 less four entries, recent_valid whole, 318 names   138 of 14,882     44           23           open
   A5      A4 with every ACS unit's metric_step, 315 names       0 of 15,083       12           0            pass
   Final   A5 with its reasons reworded, 10 entries              0 of 15,083       12           0            pass
   ======= ===================================================== ================= ============ ============ ======

A2a stopped with ``[[retimed]] registers: 'u_eq.match_value[15]' matches
no register of the RTL``: names must be the RTL's. A1 showed that listing
only the registers that lost their partner does not help, because the check
still pairs the kept register by name. A3 listed the registers behind
deint's recoded state and eq's re-registered tables; the check then paired
far fewer registers. A4 dropped four entries that had no effect or made
things worse (deint's state, row and column, the constant registers, acq's
product low bits, eq's table indices) and listed fe_rx's recent_valid whole.

A5 passed with these lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 779 s
           note: not a full proof: 4 of 48025 compare points rest on 20000 random cycles
                 (u_eq.acc_origin[0], u_eq.acc_origin[15], u_eq.acc_origin[1] and 1 more)
           note: always X in the RTL's random cycles, so not compared there:
                 u_vit.u_trace.u_low.u_macro/A_ADDR[0], ... and 75 more
           note: nothing fails under the pending row bbrx_core:rtl in signoff 1.6d:
                 remove the row if its fault is mended

Its items are 15,079 of 15,083 next states proved, 15,028 clocks and resets
proved, 2,872 macro inputs proved and no difference in 64 random runs of
20,000 cycles. The 12 RTL registers still without a partner are acq's
``wk_product_low[5:0]`` and ``dk_product[5:0]``, which synthesis removed
and which no compared point reads.

3 Causes
========

Synthesis merged registers that always hold equal values, and replaced a
few that never leave their reset value by constants. The check did not pair
the merged registers, let the lost ones start anywhere, and failed every
register that reads them, directly or through other failing registers. The
causes were found by reading the RTL with Yosys and by repeating the flow's
generic synthesis without purging names, which shows the register that each
lost name joined (scripts and lists in build/h_rtl/probe, not part of the
flow).

The table gives, for A0, the RTL registers without a partner in each group
and the failing registers whose nearest cause is that group alone. The
nearest cause was found by walking back from each failing register through
its fan-in and through other failing registers until an unpaired register
was met. 395 failing registers reach several groups at the same depth.

.. table:: Causes in A0

   ================================================================================ =========== =============
   Cause                                                                            RTL without Failing, this
                                                                                    partner     cause alone
   ================================================================================ =========== =============
   fe_rx request write and mask bits set together; recent_valid[0] equal to aligned 4           22
   acq request data, high half equal to the low half                                64          0
   hub write selects of requestors 0 and 2 (write_low_q kept as write_high_q)       8           256
   FIFO binary pointer top bits, equal to the Gray top bits                         2           4
   copied sign and carry bits in wider registers                                    22          96
   Viterbi ACS units of mirrored butterflies                                        70          108
   registers that never leave reset, and the rest of the lane select                15          75
   acq tag_line array, written as one 15-bit register                               12          129
   eq pilot table, multiplier constants and copy counts                             26          100
   other equal registers (chunk fields, address bits, step lengths, totals)         30          310
   acq product low bits, removed as unread                                          12          0
   deint state machine recoded (state, row, column)                                 11          0
   eq sine and pilot-sequence tables registered at their outputs                    0           20
   several groups                                                                   n/a         395
   total                                                                            276         1,515
   ================================================================================ =========== =============

Every one of the 1,515 reaches an unpaired register. In A0 the check also
left registers of the same name unpaired on both sides: ``write_high_q``,
deint's ``row`` and ``column`` and six bits of vit's ``lane_source``. Once
the merged sets were listed (A5), these and the recoded deint state, the
constant registers and eq's re-registered tables were no longer reported
and their readers were proved, so they followed from the merged registers
and were no separate cause. The other
equal registers are host_tx's chunk fields, request address top bits,
vit's step lengths, deint's job and block bits, sched's totals and acq's
theta and lag bits. Apart from eq's two tables no register was moved: the
flow does not retime, and scan is held off (scan_en = 0) as
``[[inserted]]`` states.

4 Setting
=========

Ten ``[[retimed]]`` entries in signoff/bbrx_core.toml list 315 RTL
register names. Each entry lists a set of equal registers whole, the one
that synthesis keeps too, with the reason in the entry. The final attempt
ran the committed file (build/h_rtl/final.log) and passed as A5 did:
7 of 7 items in 800 s, the same four points on random cycles and the same
notes, with the 12 acq product bits again the only registers without a
partner.

With the entries in place nothing fails under the row ``bbrx_core:rtl``
of signoff/pending, and the check itself asks for the row to be removed.
The row's reason does not hold: signoff can serve the design with the
documented setting, although its help says that merged registers need none.

5 Not checked
=============

- The entries were not reduced one by one, so some names may not be
  needed. A3 shows that listing more registers than the merged sets can
  lose pairs elsewhere.
- The four ``u_eq.acc_origin`` points rest on random cycles, and 80 input
  pins of the survivor memory are always X in the RTL's random cycles, as
  the check's notes say.
- The RTL was not changed. Removing the duplicates of section 3 from the
  RTL (one register for fe_rx's write and mask bits, ``aligned`` taken
  from ``recent_valid[0]``, acq's request data registered once and driven
  to both halves, and so on) would let the check pass without the entries
  for those sets, but this was not tried.
- The chip's rtl check passes with the current signoff (3 of 3 items,
  build/h_rtl/chip_rtl): the chip adds no register, and the core is a
  macro there.

6 Run R12's netlist
===================

The complete core sign-off of run R12 (build/signoff/bbrx_core, same
signoff 1.6d, same ``[[retimed]]`` entries) failed the check: 63 of
14,896 registers, 62 of them unmatched (deint's ``block_start``,
``row_start``, ``source``, ``row`` and ``column``; eq's ``pilot_signs``,
``sine_low_held`` and ``copy_final``), ``u_eq.issue_done`` reported as
different, and 64 more undecided (acq's ``theta_fine`` and others). The
check names deint's ``row`` and ``column`` and eq's ``sine_low`` both as
RTL registers without a partner and as netlist registers without a
partner. These are the groups that A0 showed as recoded or re-registered
(section 3) and that paired without entries from A5 on.

Runs on this machine, one check at a time, ``signoff run ... --only rtl
-j 1``:

.. table:: rtl check on the two layouts of the same synthesis netlist

   ====================== ================================= ============ ==========================================
   Netlist                Run folder                        Time         Result
   ====================== ================================= ============ ==========================================
   R12 final.odb          build/signoff/rtl_r12             637 s        63 fail, 64 undecided; points.txt equal
                                                                         to the complete run's
   R9b final.odb          build/signoff/rtl_r9b_again       803 s        pass, 7 of 7 items, as in section 4
   ====================== ================================= ============ ==========================================

Both layouts come from the same synthesis netlist (build/r12/synth.v and
build/r9b_core/synth.v are byte for byte equal), and sign-off's equiv
check passes on both. A probe (build/h_rtl/probe_r12, Python, not part of
the flow) compared the two final netlists register by register: for each
of the 14,682 registers of both, the cells of its D input's cone, back to
registers and ports, with buffers and delay cells passed through and drive
strengths ignored, and the registers and ports that the cone starts from.
The cones are equal for all 14,682 registers (r9b_vs_r12.out), and every
register's clock traces through buffers to the same gate or port in both.
The probe was seen to fail once: with one ``sg13g2_nor2`` in deint's
next-state logic of R12 changed to ``sg13g2_nand2`` it lists the 26
registers whose cones read that gate (r12_vs_spoiled.out).

The layouts differ in buffers, delay cells, drive strengths, swapped
inputs of symmetric gates, scan chain order and clock tree, none of which
changes a register's next state with ``scan_en`` low. The check's verdict
therefore changes with the layout while the function does not: on R12 it
reports a difference at ``u_eq.issue_done`` that equiv and the R9b run
rule out. This is the reason of the pending row ``bbrx_core:rtl``, which
starts with 'tool:'. Standing in: ``make synth-match`` (the flow's
synthesis of the RTL equals the layout's synthesis netlist) with equiv
passing on the final layout.

Not done: the check was not run on R12's netlist with the registers of
these groups added to ``[[retimed]]``; A3 showed that listing deint's state
loses pairs elsewhere, and the entries would only name registers that
synthesis did not merge.

7 Run again on R12I and R12J
============================

The check was run again on R12I's netlist with the committed settings
(``signoff run ... --only rtl -j 4``, build/signoff/rtl_retry_1226,
688 s). It fails as before: 63 of 14,896 registers, that is
``u_eq.issue_done`` reported different and 62 registers of deint and eq
left without a partner (``block_start[7:3]``, ``row_start``, ``source``,
``copy_final``, ``pilot_signs``, ``sine_low_held``), with 64 points
undecided in acq and the FFT.

A trial then listed those 62 registers under one more ``[[retimed]]``
entry, in an uncommitted copy of the settings
(build/signoff/rtl_exp_retimed, 806 s). The check passed, 7 of 7 items,
with 4 of 48,025 compare points resting on its 20,000 random cycles
(``u_eq.acc_origin``) and no point different::

   PASS  rtl          7 of 7 items passed, 806 s
           note: not a full proof: 4 of 48025 compare points rest on 20000 random cycles

The check's whole miss on this layout is therefore the pairing of those
62 registers. Once they are taken as moved, their fan-out passes the
random runs and ``u_eq.issue_done`` is no longer reported. The entry is
not committed, because synthesis did not move these registers (they keep
their names in the synthesis netlist and pair on R9b's layout of it), so
its reason would be false. The row ``bbrx_core:rtl`` stays with 'tool:'.

8 Synthesis without state recoding, and constant registers
==========================================================

Two more attempts at the 63 registers of section 7, each with the
check alone (``signoff run ... --only rtl``, signoff 1.6d) in trial
folders that are not part of the flow.

Synthesis. The flow's Yosys run recodes three state registers to one-hot
(its log: ``u_deint.state`` 2 to 3 bits, ``u_deint.columns`` 4 to 3 bits,
``u_eq.copies_log`` 2 to 3 bits), and merges the output registers of eq's
sine and pilot tables into the tables, which then name their registers
``u_eq.sine_low`` and ``u_eq.pn_bit``. These are the registers behind the
62 of section 7: the netlist registers without a partner were
``_127295_``, ``_127296_``, deint's ``row`` and ``column``, ``u_eq.pn_bit``
and ``u_eq.sine_low``. Two copies of flow/bbrx_core/synth.tcl were run on
the same RTL:

.. table:: Synthesis trials, the check on each trial's own databases

   ====================== =================== ============================= ==========================================
   Synthesis              Cell area, outline  Database checked              rtl check
   ====================== =================== ============================= ==========================================
   flow (R12J)            1,341,011 um2,      R12's placed.odb (control)    63 of 14,896 fail, the same registers
                          2,329.44 x 2,075.22                               as R12J's final database
   ``-nofsm``             1,343,847 um2,      floorplan.odb                 14,129 of 14,482 fail
                          2,329.44 x 2,079.00
                          (over the goal)
   ``-nofsm -nordff``     1,340,017 um2,      floorplan.odb                 14,135 of 14,488 fail
                          2,329.44 x 2,075.22
   ``-nofsm -nordff``     as above            placed.odb (placement 7       28 of 14,913 fail: ``u_eq.cursor`` (5),
                                              threads, PLACE PASS,          ``issue_done`` and ``tag_slot`` (4)
                                              setup -0.911 ns)              differ; the request mask bits of every
                                                                            bank port (16) and ``stage_state[2:1]``
                                                                            unmatched
   ====================== =================== ============================= ==========================================

Without recoding, deint's and eq's registers pair, but other registers of
eq, the bank ports and the decoder now fail, on a netlist whose next-state
logic is Yosys' own mapping of the same RTL. The floorplan databases
(no scan chains, no buffers) fail nearly everything; the cause was not
traced. The synthesis change was not taken into the flow: it does not
close the check, it would change every later stage of the run of record,
and ``-nofsm`` alone grows the outline past its goal.

Constant registers. The check's notes on R12J name as RTL registers without
a partner, besides those of section 7, ``u_xbar.g_request[2].request_q[64]``
and ``[65]``, ``u_xbar.g_request[4].request_q[64]`` and bits 4, 8, 10
and 11 of ``u_vit.u_best.pair_lane_q``. Synthesis replaced these by
constants (its log: ``Setting constant 1-bit`` on the mask bits of
requestors that always write whole words, and on the fixed lane bits of
the pairwise compare); none is in a ``[[retimed]]`` entry. Two entries
listing them, in uncommitted copies of the settings:

- R12J's final database (build/signoff/rtl_extra_r12j): 59 of 14,889
  registers fail, against 63: ``u_eq.issue_done`` differs, 58 unmatched
  (deint's and eq's as before), 63 undecided.
- the ``-nofsm -nordff`` placed database: 28 fail, unchanged.

Neither closes the check, so neither was committed. The row
``bbrx_core:rtl`` stays, with its best figure 63 of 14,896 on the run of
record (59 with the two entries above).

9 Another draw of the random runs
=================================

The check was run once more on R12J's final database, the same as the
release's, with the committed settings (an uncommitted copy of
signoff/bbrx_core.toml that names R12J's files) and another draw of its
sampled points and random runs (``--only rtl -j 4 --seed 2``, signoff
1.6d, build/signoff/rtl_seed2, 691 s). It fails as
with the default draw, on the same 63 of 14,896 registers
(``u_eq.issue_done`` different, deint's ``block_start[7:3]`` first among
the others), with 29 RTL registers and 23 netlist registers without a
partner. The verdict therefore does not rest on the draw. The row
``bbrx_core:rtl`` stays as it is.

10 Run R15, the mended RTL
==========================

The check was run on run R15's final database as part of the core's
complete sign-off (build/signoff/bbrx_core, 5,250 s into the run, signoff
1.6d). It fails 187 of 14,878 registers::

   OPEN  rtl          5 of 6 items passed, 5250 s
           fail registers: 187 of 14878 registers' next states differ from the RTL: u_eq.issue_done, u_fe_rx.accept, u_fe_rx.pack_low[40], ...
           note: 37 registers of the RTL have no partner: u_deint.block_start[7], u_deint.row[4], u_eq.copies_last[1], ...
           note: 28 registers of the final netlist have no partner: _128620_, _128621_, u_deint.block_start[3], ...

The points file lists 128 ``differs`` entries in ``u_fe_rx`` and one in
``u_eq`` (``issue_done``, as on R12J), 37 and 28 registers without a
partner in deint, eq, acq and the crossbar, and undecided points in fft,
acq, eq and the Viterbi unit. The fe_rx entries are the guard's window
bit ``recent_valid[1]`` and every register that its accept decision feeds
(``accept``, ``advance``, ``step``, ``write``, ``slot``, ``word``,
``pack_low``, ``pack_mid``, ``load_low``, ``load_mid``).

In the mended RTL, ``recent_valid[0]`` and ``aligned`` have the same
reset, clear and set, and synthesis keeps one flop for both (the
synthesis and final netlists hold ``u_fe_rx.aligned`` and
``recent_valid[1]`` to ``[4]``, and no ``recent_valid[0]``). The committed
``[[retimed]]`` entry names ``recent_valid[0]`` as merged. The check then
compares ``recent_valid[1]`` and the guard's decision with the RTL's
``recent_valid[0]`` free and the netlist's ``aligned`` in its place, which
differ only in start states that no input sequence reaches from reset.
Release 1.0's settings listed the whole ``recent_valid`` bus, which took
these registers out of the register proof, so the release's failures were
deint's and eq's alone. equiv passes on R15 (6 of 6 items, the same complete run), and ``make
synth-match`` passes on it (runs/route_r15.rst section 5).

A trial with ``recent_valid[0]`` and ``aligned`` left out of the entry (an
uncommitted copy of the settings, ``--only rtl -j 2``,
build/signoff/rtl_trial, 1,360 s) fails 210 of 14,885 registers, 147 of
them in ``u_fe_rx``, so the check does not find the merge by itself
either, although its help counts merged registers among those it handles.
The committed entry, which names only the merged register, stays. The row
``bbrx_core:rtl`` stays open, its reason updated with R15's figures; no
entry was added to take fe_rx's registers out of the proof.
