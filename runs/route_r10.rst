=========================================================
Runs R10 and R11: bank registers at the pins, clock tree
=========================================================

1 Causes found in run R9b
=========================

Run R9b's sign-off missed setup on bank 5's read hop (-0.256 ns), hold on
acquisition registers (-0.719 ns at slow) and the chip's SPI checks. Its
layout was read again with scratch scripts in openroad sessions on
build/bbrx_core/final.odb and final_slow.spef:

- Clock tree depth. The ``clk`` tree had 29 levels and 3.89 ns of mean
  insertion. The trunk was rebuffered every 100 um, so a path from the pin
  to a register passed 17 ``clkbuf`` stages, six delay buffers that the
  builder adds to balance gated subtrees, and the two wire buffers between
  the pin and the root (0.44 ns).
- Gated subtrees across their units. Each of the 71 clock gates stayed
  where global placement left it, beside its enable logic. Acquisition's
  settle clock, for example, got a tree of seven levels below its gate and
  launched the failing hold paths about 0.5 ns ahead of their capture
  registers on the ungated tree.
- The largest clock nets after extraction were subtree nets of the bank 5
  and bank 6 clocks (0.50 pF to 0.57 pF), whose registers placement had
  spread across the channel, away from their macros.
- ``spi_sck`` drove about 1 mm of wire from its pin at (0, 1445) to the
  tree's first buffer at (366, 847): 0.534 pF at the pin, which the chip's
  pad then missed its slew and load limits on.
- The scan enable tree was repaired only at placement, with its case
  analysis removed; later stages repaired with ``scan_en`` held at 0, so
  the tree that repair grew there was never judged again (36 pins at up
  to 4.35 ns at sign-off).

2 Changes
=========

In the flow of commit ea221e8 (doc/flow.rst section 2, doc/floorplan.rst
section 3.1):

- Each bank's request and read registers are placed at the macro pins they
  serve and fixed during global placement (``BANK_PIN_REGISTERS``).
- The ``irq`` and ``spi_miso`` registers join the host port registers
  beside their pins.
- Every clock gate moves to the centre of its sinks before the tree.
- The trunk is rebuffered every 300 um with ``sg13g2_buf_16`` in the list.
- A clock pin whose first load lies more than 120 um away gets an
  ``sg13g2_buf_16`` beside it.
- ``scan_en`` is freed for every slew and capacitance repair.
- Setup repair at global route buffers too (run R9c's setting).
- The ECO sizes setup once more after its hold repair.

A first placement, R10a (build/r10a), moved the bank registers to their
pins after global placement instead. They landed on placed cells, and
legalization pushed repair buffers aside: placement WNS went from R9b's
-0.211 ns to -1.399 ns (``u_acq.cordic_y[3]`` to ``u_acq.point_q[10]``, a
``sg13g2_nand2_1`` driving 0.101 pF), so the registers are fixed before
global placement instead.

3 Run R10
=========

The figures of run R10 (build/r10) up to the clock tree are listed below
against run R9b's, from the flow's own timer at the slow corner.

.. table:: Run R10 against run R9b

   ============================ ================ ================
   Figure                       R9b              R10
   ============================ ================ ================
   Placement WNS, TNS           -0.211, -7.087   -0.288, -8.771
   Bank read hop at placement   -0.027 ns        no violation
   Clock tree WNS, TNS          -0.847, -11.7    -0.571, -8.6
   Clock tree hold, fast        -0.042 ns        +0.002 ns
   ``clk`` levels               29               27
   ``clk`` mean insertion       3.906 ns         3.534 ns
   ``clk`` spread               0.788 ns         0.862 ns
   Macro lead over registers    -0.07 to 0.97 ns 0.429 to 0.436 ns
   ============================ ================ ================

Every bank's macro is now clocked the same 0.43 ns ahead of its request
and read registers (scripts/clock_tree_report.tcl, cts_clock.rpt,
placement estimates), against a spread of over 1 ns in R9b.

Global route did not finish without overflow in four attempts, each of
50 congestion rounds unless noted:

.. table:: Global route of run R10

   ============================================ ================= =================
   Capacity reduction Metal2, Metal3, Metal5    Overflowing gcells Wire
   ============================================ ================= =================
   0.30, 0.25, 0.10 (as R9b)                    68                 10.84 m
   0.25, 0.20, 0.10                             16                 10.74 m
   0.25, 0.10, 0.05                             22                 10.68 m
   0.25, 0.15, 0.10, 100 rounds (build/r10b)    20                 10.73 m
   ============================================ ================= =================

The last attempt stopped after round 75 with the router's own limit::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow,
    reached the maximum number of times the total overflow can be increased.

After the second attempt the overflow sat in one spot (runs/congestion_r10.png):
the inner, north-west corner of bank 3, where the east bank pair (banks 3
and 5, back to back) meets the central column, including gcells of zero
capacity over the macro's edge. The nets there run from bank 5's pin edge
in channel B to logic in channel A, for example
``u_xbar.bank_rdata[369]`` from its read register at (2164, 870) to a
buffer at (2005, 1162), and ``_006518_`` from (1861, 791) to (1834, 1170).
With the registers at bank 5's south-facing pins, every such net must pass
round the west end of the east pair, and they meet at its corner. The
first attempt also overflowed along the central column between the
middle bank rows.

4 Run R11
=========

Run R11 (build/r11) is run R10's flow with the bank registers left to
global placement again, the ``irq`` and ``spi_miso`` registers where
placement puts them, and R9b's global route capacity, so its placement is
run R9b's (build/bbrx_core/placed.odb, copied). The clock tree, pin
buffers, ``scan_en`` repair, buffering setup repair at global route and the
ECO changes are kept.

4.1 Up to global route
----------------------

The figures of run R11 up to global route are listed below against run
R9b's, from the flow's own timer at the slow corner with the estimates of
each stage.

.. table:: Run R11 against run R9b

   ============================ ================ ================
   Figure                       R9b              R11
   ============================ ================ ================
   Clock tree WNS, TNS          -0.847, -11.7    -0.436, -7.0
   Clock tree hold, slow, fast  +0.071, -0.042   +0.024, -0.116
   ``clk`` levels               29               25
   ``clk`` mean insertion       3.906 ns         3.398 ns
   ``clk`` spread               0.788 ns         0.873 ns
   ``fe_clk`` spread            0.231 ns         0.194 ns
   Macro lead over registers    -0.07 to 0.97 ns -0.05 to 0.57 ns
   Global route WNS, TNS        -1.553, -57.3    -0.904, -32.8
   Global route hold, fast      -0.632 ns        -1.029 ns
   Cells and macros             59.6%            60.8%
   ============================ ================ ================

The setup repair at global route, with buffering, took WNS from -3.133 ns
to -0.630 ns (889 endpoints to 45), and 317 hold buffers followed. The
full route after them cost hold again: -1.029 ns at the fast corner on
bank 5's request registers, launched from acquisition registers
(``u_acq.g_engine[1].u_cordic.y_shift[8]`` to
``u_xbar.g_bank[5].u_bank_port.bank_req_q[54]``). With the registers
left to placement, bank 5's gate moved to the centre of registers spread
over the channel, and its subtree reaches them late.

4.2 Detailed route and extraction
---------------------------------

Detailed route (12 threads, 54 minutes) ended with no DRC marker and no
antenna violation after one repair round, on 8.52 m of wire (R9b 8.50 m).
The finish stage's extracted timing and clock report are listed below.

.. table:: Run R11 after extraction, flow's timer

   ============================ ================ ================
   Figure                       R9b              R11
   ============================ ================ ================
   Setup WNS, TNS, slow         -0.669, -9.9     -0.660, -14.5
   Hold, slow and fast          -0.795, -0.539   -0.790, -0.588
   ``clk`` mean insertion       3.893 ns         3.236 ns
   ``clk`` spread, extracted    1.882 ns         2.184 ns
   ``fe_clk`` spread            0.232 ns         0.183 ns
   ``spi_sck`` insertion        1.759 ns         1.363 ns
   Cells and macros             59.7%            60.8%
   ============================ ================ ================

R9b's worst setup figure is on the host outputs, which the flow's
two-corner session reads low; R11's is on bank 5 itself. Bank 5's macro
clock arrives at 4.236 ns, 0.53 ns after its read registers (the other
banks from 0.57 ns ahead to 0.23 ns behind), and sets both the worst
setup path (``A_DOUT`` into ``u_xbar.bank_rdata[370]``, -0.660 ns) and the
worst hold paths (request registers into the macro and acquisition into
the request registers, -0.790 ns). The bank's gate moved to the centre of
its registers, which placement spread over the channel, and the macro's
clock buffer stands beside the gate, so the buffer drives the long wire
to the macro pin. It is also the latest sink of ``clk`` (4.912 ns) and
most of the extracted spread. The next tree should keep the macro's
buffer at the macro pin, or place the gate between the macro and its
registers.

4.3 Sign-off timing checks
--------------------------

Only the slack, clocks, electrical, power and IR checks of sign-off have
run on R11 (runs/signoff_r11.txt, build/signoff/r11_core_ir for power and
IR). Their results are listed below against run R9b's
complete runs.

.. table:: Run R11 against run R9b, sign-off

   ================================ ================================ ================================
   Check                            R9b                              R11
   ================================ ================================ ================================
   Core setup, slow                 -0.256 ns, 7 endpoints, bank 5   -0.640 ns, 66 endpoints, bank 5
   Core ``irq`` output              -0.014 ns                        -0.165 ns
   Core hold, slow and fast         -0.719 ns, -0.547 ns (acq)       -0.736 ns, -0.643 ns (bank 5)
   Core clock pin slew, typical     1 pin at 152.6 ps                pass
   Core electrical                  36 slew pins (scan enable tree), 2 SRAM input pins at 0.69 ns
                                    1 SRAM output at 75.4 fF         and 0.63 ns against 0.60 ns
   Chip hold at ``spi_cs_n``        -0.336 ns                        +0.645 ns slow, +0.032 ns fast
   Chip scan ``spi_miso`` output    -0.469 ns                        +0.290 ns
   Chip electrical                  ``spi_sck`` pad slew and load    pass
   Per-bank slack, flat             worst -0.276 ns                  worst -0.660 ns (bank 5)
   Core power, workload, typical    81.74 mW                         93.19 mW
   Core IR drop, VDD and VSS        0.062%, 0.044%                   0.060%, 0.044%
   Electromigration (em-check)      0.197 of the Metal1 limit        0.208 of the Metal1 limit
   ================================ ================================ ================================

The root buffer at the ``spi_sck`` pin closed every chip miss, and the
scan enable tree, repaired with ``scan_en`` free at every stage, no longer
misses its slew limit. The core draws 11.4 mW more at the typical corner,
not analysed yet; the ``sg13g2_buf_16`` trunk and root buffers and the
extra repair buffers are the likely share. The clock pin slew check passes. Setup and hold are
worse, and both now sit at bank 5, whose macro clock is late (section
4.2). The per-bank table (runs/bank_slack.csv) shows the macro leads
spread over 1.1 ns, against 0.43 ns everywhere in run R10, whose
registers stood at the pins.

5 Not done
==========

- The clock structure asked for (a balanced trunk to placed taps with
  leaf trees built and balanced under each, nothing split afterwards) was
  not built. The stock builder still makes the tree, and long leaves and
  fanout are still split after it (R10: 328 long nets with 938 buffers and
  41 nets over the fanout limit).
- Bank registers at the pins need a route round the inner corner of the
  east pair before they can be used: a keep-out for cells at that corner,
  or the request and return logic of banks 5 and 7 kept in channel B.
- The ECO stage was not run on R11, nor the sign-off checks other than
  slack, clocks and electrical. The next run should place each macro's
  clock buffer at the macro's clock pin, or keep bank gates beside their
  macros, before any ECO.
