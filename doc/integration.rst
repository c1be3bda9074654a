=====================================
Drohobych-BBRX integration notes
=====================================

1 Design
========

Drohobych-BBRX is delivered as one die, ``bbrx_chip``, on IHP SG13G2. It
holds the hardened core partition ``bbrx_core`` (all logic and the ten SRAM
macros) inside a ring of 64 pads with 70 um bond pads, the chip's supply ring
and grid, the kit's seal ring and density fill. The die is 3,070 um by
2,816 um. The core runs from a 1.2 V supply (VDD, VSS) and the pads from a
3.3 V supply (IOVDD, IOVSS).

Figures in this document come from run R15, the routed layout of record,
unless another run is named. Run R15 lays out the RTL of commit 54668a1,
which mends four faults of release 1.0's RTL in ``fe_rx``, ``sched``,
``sched_chan`` and ``acq`` (runs/route_r14.rst section 1), and its global
placement starts from the placement seed of doc/floorplan.rst section 3.3.
Placement, clock tree, routing and the ECO's full pass ran with the flow of
commit f7fa135. The ECO's hold pass, which mends setup in three steps before
it adds delay cells (doc/flow.rst section 3.6), and finish, views, chip,
sign-off, the project's own checks and the hand-off ran in a clean checkout
of commit 55f4105 (runs/route_r15.rst). Both checkouts ran the first of
the commands below, and the later one ran the rest. ::

   make FINISH_FROM=eco_hold PLACE_THREADS=7 CTS_THREADS=8 ROUTE_THREADS=12 ECO_THREADS=8 views
   make FINISH_FROM=eco_hold chip check-chip
   signoff run signoff/bbrx_core.toml -j 8 --record
   signoff run signoff/bbrx_chip.toml -j 8 --record
   make -k FINISH_FROM=eco_hold THREADS=4 scan-sim reset-sim bank-slack flat-timing synth-match
   make -k FINISH_FROM=eco_hold em-check
   make -k FINISH_FROM=eco_hold em-check-chip
   make FINISH_FROM=eco_hold THREADS=2 PAD_RUN=R15 handoff

The databases of run R15 are build/bbrx_core (core) and build/bbrx_chip
(chip), and its complete sign-off runs are build/signoff/bbrx_core and
build/signoff/bbrx_chip. Run R15 is not signed off (section 9).

Release 1.0 is run R12J rebuilt by one ``make signoff`` from a clean
checkout of commit 8bae7a8, with the RTL of commit 83bddc5
(runs/release_1_0.rst). It does not contain the four mends. Its pins,
registers and timing budgets are the same as run R15's.

``make handoff`` builds every view of section 8 from the committed files into
the core folder (``OUT``, build/bbrx_core by default) and the chip folder
(``CHIP``, build/bbrx_chip), and lists them with their SHA-256 sums in
``$(CHIP)/handoff.sha256``. It reuses the flow's targets (``views``,
``chip``) and adds the chip's parasitics, the netlists with supply pins,
the resolved constraints of each mode and the pad table.

2 Package and pads
==================

2.1 Lead numbering
------------------

The chip is packaged in a 64-lead TSSOP with 32 leads on each side. Leads
are numbered counterclockwise seen from the top, starting at pin 1, as is
usual for the package. The die is bonded with its north edge facing leads 1
to 32 and its south edge facing leads 33 to 64, so its east edge faces the
end of the package that holds leads 1 and 64.

Bond wires must not cross, so the leads follow the pads counterclockwise
round the die. The north row carries the previous board's buses and must
stay whole on one row of leads, which holds 32 leads for its 30 pads. The
rule is therefore: the north row's east end (``host_ready``) is lead 3, and
every further pad counterclockwise takes the next lead. The north row then
takes leads 3 to 32 in the board's order, ``fe_clk`` on lead 32 and
``host_ready`` on lead 3, and the two pads ahead of it counterclockwise, the
east row's northern supply pair, take leads 1 and 2. The west row follows on
leads 33 to 40, the south row on 41 to 59 and the rest of the east row on 60
to 64.

2.2 Pad table
-------------

The pads of run R15 are listed below by lead, as ``scripts/pad_table.tcl``
wrote them to build/bbrx_chip/pads.csv from the routed chip database
(build/bbrx_chip/final.odb) during the hand-off. The pad position is the
pad cell's centre measured from the die's northwest corner (x to the east,
y to the south). The bond pad centre is given in the layout's own
coordinates, whose origin is the die's southwest corner. All values are in
um. Cell names are the kit's I/O cells without the ``sg13g2_`` prefix.

.. table:: Pads and bond pads by lead (run R15)

   ==== ============ ===== ============ ========== ========== ======= =======
   Lead Signal       Side  Cell         From NW, x From NW, y Bond x  Bond y
   ==== ============ ===== ============ ========== ========== ======= =======
   1    VSS          east  IOPadVss     2840.00    786.00     2965.00 2030.00
   2    VDD          east  IOPadVdd     2840.00    475.00     2965.00 2341.00
   3    host_ready   north IOPadIn      2710.00    230.00     2710.00 2711.00
   4    host_error   north IOPadOut16mA 2630.00    230.00     2630.00 2711.00
   5    host_last    north IOPadOut16mA 2550.00    230.00     2550.00 2711.00
   6    host_valid   north IOPadOut16mA 2470.00    230.00     2470.00 2711.00
   7    host_data[0] north IOPadOut16mA 2390.00    230.00     2390.00 2711.00
   8    host_data[1] north IOPadOut16mA 2310.00    230.00     2310.00 2711.00
   9    host_data[2] north IOPadOut16mA 2230.00    230.00     2230.00 2711.00
   10   host_data[3] north IOPadOut16mA 2150.00    230.00     2150.00 2711.00
   11   host_data[4] north IOPadOut16mA 2070.00    230.00     2070.00 2711.00
   12   host_data[5] north IOPadOut16mA 1990.00    230.00     1990.00 2711.00
   13   host_data[6] north IOPadOut16mA 1910.00    230.00     1910.00 2711.00
   14   host_data[7] north IOPadOut16mA 1830.00    230.00     1830.00 2711.00
   15   host_clk     north IOPadOut16mA 1750.00    230.00     1750.00 2711.00
   16   IOVSS        north IOPadIOVss   1660.00    230.00     1660.00 2711.00
   17   IOVDD        north IOPadIOVdd   1570.00    230.00     1570.00 2711.00
   18   fe_data[0]   north IOPadIn      1480.00    230.00     1480.00 2711.00
   19   fe_data[1]   north IOPadIn      1400.00    230.00     1400.00 2711.00
   20   fe_data[2]   north IOPadIn      1320.00    230.00     1320.00 2711.00
   21   fe_data[3]   north IOPadIn      1240.00    230.00     1240.00 2711.00
   22   fe_data[4]   north IOPadIn      1160.00    230.00     1160.00 2711.00
   23   fe_data[5]   north IOPadIn      1080.00    230.00     1080.00 2711.00
   24   fe_data[6]   north IOPadIn      1000.00    230.00     1000.00 2711.00
   25   fe_data[7]   north IOPadIn      920.00     230.00     920.00  2711.00
   26   fe_data[8]   north IOPadIn      840.00     230.00     840.00  2711.00
   27   fe_data[9]   north IOPadIn      760.00     230.00     760.00  2711.00
   28   fe_tag[0]    north IOPadIn      680.00     230.00     680.00  2711.00
   29   fe_tag[1]    north IOPadIn      600.00     230.00     600.00  2711.00
   30   fe_tag[2]    north IOPadIn      520.00     230.00     520.00  2711.00
   31   fe_frame     north IOPadIn      440.00     230.00     440.00  2711.00
   32   fe_clk       north IOPadIn      360.00     230.00     360.00  2711.00
   33   VDD          west  IOPadVdd     230.00     456.00     105.00  2360.00
   34   VSS          west  IOPadVss     230.00     728.00     105.00  2088.00
   35   spi_sck      west  IOPadIn      230.00     1000.00    105.00  1816.00
   36   spi_cs_n     west  IOPadIn      230.00     1272.00    105.00  1544.00
   37   spi_mosi     west  IOPadIn      230.00     1544.00    105.00  1272.00
   38   spi_miso     west  IOPadOut4mA  230.00     1816.00    105.00  1000.00
   39   IOVDD        west  IOPadIOVdd   230.00     2088.00    105.00  728.00
   40   IOVSS        west  IOPadIOVss   230.00     2360.00    105.00  456.00
   41   VDD          south IOPadVdd     384.00     2586.00    384.00  105.00
   42   VSS          south IOPadVss     512.00     2586.00    512.00  105.00
   43   rst_n        south IOPadIn      640.00     2586.00    640.00  105.00
   44   clk          south IOPadIn      768.00     2586.00    768.00  105.00
   45   scan_in[0]   south IOPadIn      896.00     2586.00    896.00  105.00
   46   scan_in[1]   south IOPadIn      1023.00    2586.00    1023.00 105.00
   47   scan_in[2]   south IOPadIn      1151.00    2586.00    1151.00 105.00
   48   scan_in[3]   south IOPadIn      1279.00    2586.00    1279.00 105.00
   49   scan_en      south IOPadIn      1407.00    2586.00    1407.00 105.00
   50   IOVDD        south IOPadIOVdd   1535.00    2586.00    1535.00 105.00
   51   IOVSS        south IOPadIOVss   1663.00    2586.00    1663.00 105.00
   52   VDD          south IOPadVdd     1791.00    2586.00    1791.00 105.00
   53   VSS          south IOPadVss     1919.00    2586.00    1919.00 105.00
   54   VDD          south IOPadVdd     2047.00    2586.00    2047.00 105.00
   55   VSS          south IOPadVss     2174.00    2586.00    2174.00 105.00
   56   scan_out[0]  south IOPadOut4mA  2302.00    2586.00    2302.00 105.00
   57   scan_out[1]  south IOPadOut4mA  2430.00    2586.00    2430.00 105.00
   58   scan_out[2]  south IOPadOut4mA  2558.00    2586.00    2558.00 105.00
   59   scan_out[3]  south IOPadOut4mA  2686.00    2586.00    2686.00 105.00
   60   VSS          east  IOPadVss     2840.00    2341.00    2965.00 475.00
   61   VDD          east  IOPadVdd     2840.00    2030.00    2965.00 786.00
   62   IOVSS        east  IOPadIOVss   2840.00    1719.00    2965.00 1097.00
   63   IOVDD        east  IOPadIOVdd   2840.00    1408.00    2965.00 1408.00
   64   irq          east  IOPadOut4mA  2840.00    1097.00    2965.00 1719.00
   ==== ============ ===== ============ ========== ========== ======= =======

2.3 Pad table check
-------------------

``make pad-table`` reads the routed chip database and writes the table
(``PAD_TABLE``, by default ``$(CHIP)/pads.csv``). It writes nothing and
fails when the north row, read from the northwest corner, differs from the
board order (``fe_clk``, ``fe_frame``, ``fe_tag[2]`` to ``fe_tag[0]``,
``fe_data[9]`` to ``fe_data[0]``, ``IOVDD``, ``IOVSS``, ``host_clk``,
``host_data[7]`` to ``host_data[0]``, ``host_valid``, ``host_last``,
``host_error``, ``host_ready``). It also fails when the die has other than 64
pads, a pad has no bond pad in front of it, a chip port is on no pad or on
two, or the supply pads are not 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS. The board
order is written into the script from the specification, not taken from the
flow's pad order (flow/common/padring.tcl), so the check also catches a
fault in that list.

``make pad-table-selftest`` swaps ``host_data[3]`` and ``host_data[4]``,
each with its bond pad, in a copy of the database (``scripts/spoil_pads.tcl``)
and passes only when the check fails at the 22nd pad from the northwest
corner. It was last run on run R12I, whose pads are those of run R15, and
failed there as required with the line below. It was not run on run R15. ::

   PAD TABLE FAIL north row differs from the board order at pad 22 from the
   northwest corner: host_data[3] where the board has host_data[4]

The hand-off of run R15 ran the check on build/bbrx_chip/final.odb, and it
passed (64 pads, north row in board order on leads 3 to 32,
build/bbrx_chip/pad_table.log). The 64 rows of its table equal those of
runs/pads.csv field by field (lead, signal, side, pad instance, cell, pad
position and bond pad centre), so no pad or bond pad has moved since
release 1.0. The die is 3,070 um by 2,816 um (build/bbrx_chip/die_um.txt).

3 Ports and timing budgets
==========================

3.1 Functional mode
-------------------

The budgets at the chip's pins are listed below, with the core's budgets
behind the pads. Times are in ns against the reference edge, as the
constraint files state them (constraints/bbrx_chip.func.sdc and
constraints/bbrx_core.func.sdc). The bars that sign-off holds them to are
the ``[[timing.port]]`` entries of signoff/bbrx_chip.limits.toml and
signoff/bbrx_core.toml. The derivation of the core budgets from the pad
delays is in doc/constraints.rst section 3.

.. table:: Port budgets, functional mode (min, max in ns)

   ======================================================= ======================== ============ ==============
   Ports                                                   Reference                Chip         Core
   ======================================================= ======================== ============ ==============
   fe_data[9:0]                                            fe_clk, both edges       2.0, 20.0    2.0, 21.2
   fe_tag[2:0], fe_frame                                   fe_clk rising            2.0, 20.0    2.0, 21.2
   host_data[7:0], host_valid, host_last, host_error (out) host_clk rising, at pin  -2.0, 12.0   -2.7, 12.5
   host_ready                                              host_clk rising          0.0, 14.0    0.0, 19.7
   spi_cs_n, spi_mosi                                      spi_sck falling          0.0, 20.0    0.0, 21.2
   spi_miso (out)                                          spi_sck rising           0.0, 28.0    2.0, 33.7
   irq (out)                                               none at the chip         15.0 bound   clk, 0.0, 5.7
   scan_in[3:0]                                            none at the chip         7.5 bound    clk, 0.5, 2.0
   scan_out[3:0] (out)                                     none at the chip         15.0 bound   clk, 0.0, 5.7
   rst_n                                                   none                     7.5 bound    7.5 bound
   ======================================================= ======================== ============ ==============

A bound is a ``set_max_delay`` with no hold check, for a port that the
specification gives no timing. The host outputs change only at the ``clk``
edge where ``host_clk`` falls and ``host_ready`` is sampled where it rises,
which the constraints state as two multicycle paths (doc/constraints.rst
section 4.1). ``spi_miso`` at 28 ns before the rising edge is the
specification's 22 ns after the falling edge at 10 MHz. ``spi_cs_n`` also
reaches a ``clk`` synchronizer, bounded to 27.5 ns at the chip and 28.7 ns
at the core.

The board is modelled by ``sg13g2_buf_8`` drivers on every chip input,
10 pF on the host port outputs and ``host_clk`` and 5 pF on every other
output. The core's budgets assume ``sg13g2_buf_4`` drivers, like the pads'
``p2c`` outputs, and 60 fF on every core output. Every file sets 5% early
and late derates on cell and net delays, and 250 ps of setup and 50 ps of
hold uncertainty on every clock.

3.2 Scan shift mode
-------------------

In scan shift (``scan_en`` held at 1) the tester drives every clock pin from
one 25 MHz source. The budgets, against the ``clk`` shift edge, are listed
below.

.. table:: Port budgets, scan shift mode (min, max in ns)

   ============================================= ============ ============
   Ports                                         Chip         Core
   ============================================= ============ ============
   every input but the clocks and ``scan_en``    10.0, 10.0   1.0, 10.0
   every output but ``host_clk``                 0.0, 10.0    0.0, 10.0
   ============================================= ============ ============

The chip's inputs change at a fixed 10 ns offset in every 40 ns shift cycle,
so their earliest and latest times are equal.

3.3 Core pin loads
------------------

The core's largest input pin capacitances, read from its Liberty views of
run R15 (build/bbrx_core/views/bbrx_core_CORNER.lib), are listed below.
Every other input presents at most 4.9 fF and every output at most 1.5 fF
at every corner. The ``spi_sck`` pin presents 0.1 fF to 0.2 fF less than
in release 1.0's views, and the other three pins read the same.

.. table:: Core input pin capacitance (run R15, pF)

   =========== ======== ======== ========
   Pin         Slow     Typical  Fast
   =========== ======== ======== ========
   fe_clk      0.0228   0.0235   0.0240
   clk         0.0192   0.0202   0.0214
   spi_sck     0.0191   0.0201   0.0214
   spi_cs_n    0.0048   0.0049   0.0050
   =========== ======== ======== ========

No pin of the chip is over its slew or capacitance limit in run R15, and
the chip's electrical check passes (build/signoff/bbrx_chip, 19 of 19
items).

3.4 Timing of run R15
---------------------

The worst slack that the complete sign-off runs of run R15 found at each
level is listed below (report.json and timing/MODE/CORNER/sta.tsv,
setup.rpt and hold.rpt of build/signoff/bbrx_core and
build/signoff/bbrx_chip). Both runs passed their slack, clocks and
electrical checks (core 42, 22 and 19 items, chip 24, 2 and 19). The chip
is timed through the core's Liberty views, so its figures leave out paths
inside the core (doc/own_checks.rst covers flat timing).

.. table:: Worst slack by level, mode and corner (run R15, ns)

   ======= ====== ============ ======== ======== ========================================================
   Level   Mode   Corner       Setup    Hold     Worst paths
   ======= ====== ============ ======== ======== ========================================================
   core    func   slow         0.050    0.133    setup: bank 5 read, hold: bank 6 request
   core    func   typical      0.605    0.098    setup: irq output, hold: bank 6 request
   core    func   fast         0.867    0.031    setup: irq output, hold: bank 7 scan hop
   core    scan   slow         5.137    0.133    setup: scan_in[0] into fe_rx, hold: bank 6 request
   core    scan   typical      6.761    0.098    setup: scan_in[0] into fe_rx, hold: bank 6 request
   core    scan   fast         7.665    0.031    setup: scan_in[0] into fe_rx, hold: bank 7 scan hop
   chip    func   slow         2.150    0.600    setup: host_data[2] output, hold: spi_cs_n into the core
   chip    func   typical      2.369    0.290    setup: host_data[2] output, hold: spi_cs_n into the core
   chip    func   fast         2.480    0.111    setup: host_data[2] output, hold: spi_cs_n into the core
   chip    scan   slow         0.317    7.477    setup: spi_miso output, hold: scan_in[2] into the core
   chip    scan   typical      3.854    4.568    setup: spi_miso output, hold: host_data[4] output
   chip    scan   fast         5.778    3.039    setup: spi_miso output, hold: host_data[4] output
   ======= ====== ============ ======== ======== ========================================================

The bank 5 path runs from the macro's data output ``A_DOUT[62]`` to the
read register ``u_xbar.bank_rdata[382]``, which lies across the bank 3 and
bank 5 pair from the macro's pins (doc/flow.rst section 3.6). The bank 6
request path runs from a request register
(``u_xbar.g_bank[6].u_bank_port.bank_req_q[25]``) to the macro's data pin
``A_DIN[25]``, and the bank 7 scan hop from ``bank_req_q[30]`` to the
``SCD`` pin of ``bank_req_q[70]``. The functional mode reports that hop
too, because holding ``scan_en`` low does not remove the hold check at a
scan flop's ``SCD`` pin.

Against release 1.0 (run R12J), the core's worst setup rose from 0.024 ns
to 0.050 ns and its worst hold fell from 0.050 ns to 0.031 ns. The chip's
worst setup, on ``spi_miso`` in scan mode at slow, fell from 0.426 ns to
0.317 ns, and its worst hold rose from 0.104 ns to 0.111 ns.

4 Clocks
========

The chip's clocks are listed below. Each enters on its own input pad, and
``host_clk`` leaves on an output pad of the same type as the host data.

.. table:: Clocks

   ========== ============ ============ ===============================================
   Clock      Functional   Scan shift   Source
   ========== ============ ============ ===============================================
   clk        7.5 ns       40 ns        pin ``clk``
   host_clk   30 ns        160 ns       ``clk`` divided by 4 in a ``clk`` register
   fe_clk     93.75 ns     40 ns        pin ``fe_clk``, asynchronous to ``clk``
   spi_sck    100 ns       40 ns        pin ``spi_sck``, asynchronous to ``clk``
   ========== ============ ============ ===============================================

The core's clock trees of run R15 are listed below. The figures are late
arrivals at the slow corner with extracted parasitics, counted from the
core's clock pins (``scripts/clock_tree_report.tcl``,
build/bbrx_core/final_clock.rpt).

.. table:: Core clock trees (run R15, slow corner, ns)

   ======== ====== ======= ======= ====== ====== ====== ====== ===========
   Clock    Sinks  Macros  Levels  Min    Mean   Max    Skew   Repeaters
   ======== ====== ======= ======= ====== ====== ====== ====== ===========
   clk      14402  12      28      2.744  3.199  4.922  2.178  6747
   fe_clk   230    0       5       0.578  0.714  0.767  0.189  85
   spi_sck  54     0       9       1.336  1.341  1.384  0.048  23
   ======== ====== ======= ======= ====== ====== ====== ====== ===========

Every SRAM clock pin but one is clocked ahead of the mean arrival at the
registers that request from it and read from it, by 0.018 ns (bank 0's
requestors) to 0.735 ns (bank 7's readers). Bank 5's ``A_CLK``, whose three
clock buffers round the bank pair the hold pass sized up (doc/flow.rst
section 3.6), arrives 0.223 ns ahead of its requestors' mean and 0.039 ns
after its readers' mean. The mean arrival of ``clk`` at the core's
registers, against which its port budgets count, is 3.015 ns at the slow,
1.948 ns at the typical and 1.353 ns at the fast corner (sign-off figures
``clock_arrival_clk_*`` of build/signoff/bbrx_core). ``fe_clk`` arrives at
0.669 ns, 0.431 ns and 0.295 ns, and ``spi_sck`` at 1.266 ns, 0.809 ns and
0.553 ns. The chip adds no clock buffer of its own. Besides the core, its
netlist holds only the pad ring (pads, bond pads, corner cells and I/O
fillers) and 44 antenna diodes (build/bbrx_chip/final.v).

5 Resets
========

The resets and their minimum lengths are given in doc/interface.rst section
7, which binds. They are repeated below for the board designer.

.. table:: Resets

   =============== ========== ==============================================
   Reset           Minimum    Effect
   =============== ========== ==============================================
   rst_n low       200 ns     whole chip, registers to their reset values
   CTRL.FE_RESET   500 ns     front end, all eight channels restarted
   CH_RESTART[c]   self-timed channel c restarted
   spi_cs_n high   100 ns     SPI transfer state
   =============== ========== ==============================================

The board must apply the chip reset in this sequence:

1. ``rst_n`` is pulled low, and the core's registers are reset at once.
   The host port takes ``rst_n`` through a ``clk`` synchronizer and follows
   two ``clk`` periods later. A ``host_clk`` high phase that has already
   started finishes at full width.
2. ``rst_n`` stays low for at least 200 ns. ``spi_cs_n`` must be high from
   100 ns before ``rst_n`` rises until at least 100 ns after it.
3. ``rst_n`` rises. The release is synchronized to ``clk`` and ``fe_clk``,
   so both clocks must run. The host port starts within 16 ``clk`` periods.
   The front end and the channels leave reset only once ``fe_clk`` runs, and
   ``STATUS.FE_BUSY`` reads 1 until then.

A front-end reset (``CTRL.FE_RESET`` written 1, then 0 at least 500 ns
later) empties both sides of the sample FIFO and restarts every channel, so
open frames end at the host with ``host_error``. A transfer in the first
``clk`` cycle after any reset ends is handled normally.

The four-state reset simulation (``make reset-sim``, doc/own_checks.rst
section 3) passed on the routed netlist of run R15 (build/bbrx_core/final.v,
log build/own.log). With ``rst_n`` low for 200 ns from time zero, every
control output was known 26.5 ns after time zero or earlier, none was
unknown from 16 ``clk`` periods after ``rst_n`` rose, and the SPI read of
``ID`` returned 0xB8.

6 Test
======

The core has full scan in four chains, from ``scan_in[n]`` to
``scan_out[n]``, stitched by placement. In run R15 they hold 3,670,
3,671, 3,671 and 3,671 flops (14,683 in all, one more than in release
1.0), with three lockup latches where a chain changes clock
(build/bbrx_core/scan_chains.txt). With ``scan_en`` high every clock pin
shifts at up to 25 MHz, every synchronized reset is released, the
register-driven resets are held inactive and every clock gate is open.

Patterns must follow these rules, which ``make scan-sim`` applies
(doc/own_checks.rst section 2):

- The 26 stages of the reset synchronizers load 1, so that the core reset
  does not clear a captured pattern.
- The SPI block flag loads clear. Its flop (``u_spi_regs.blocked*``) stores
  it inverted, so its Q pin loads 1.
- The tester holds ``spi_cs_n`` low through capture, because a high
  ``spi_cs_n`` clears the SPI frame logic.
- A capture is one ``clk`` pulse with ``scan_en`` low and ``rst_n`` high.
  ``scan_en`` falls and rises with every clock low, and ``fe_clk`` and
  ``spi_sck`` stay low.

On the routed netlist of run R15 (build/bbrx_core/final.v, with
build/bbrx_core/scan_chains.txt) the shift and capture simulation passed
(``SCAN SIMULATION PASS``, log build/own.log). All 14,683 flops matched the
chain model at every step of both rounds, and no ``scan_out`` bit differed
from it on any chain. The SRAM macros lie outside the chains and their BIST
ports are held off in the core, so the pins give no direct test of the
memories.

7 Supplies and power
====================

7.1 Supplies and grid connection
--------------------------------

The supply pins are listed below.

.. table:: Supplies

   ====== ======= ===================================================
   Net    Pads    Use
   ====== ======= ===================================================
   VDD    6       core supply, 1.2 V (1.08 V to 1.32 V at the corners)
   VSS    6       core ground
   IOVDD  4       pad supply, 3.3 V (3.0 V to 3.6 V at the corners)
   IOVSS  4       pad ground
   ====== ======= ===================================================

The pad cells carry VDD, VSS, IOVDD and IOVSS round the die on abutted
rails. The chip's VDD and VSS ring, 10 um wide on TopMetal1 and TopMetal2,
is strapped to those rails on TopMetal2 at every pad but the six VDD pads,
whose own TopMetal2 covers their rail. TopMetal2 straps, 10 um wide at
75 um pitch (26 a net), cross the core from one side of the ring to the
other and land by TopVia2 on the core's supply pins, which are its own
TopMetal1 straps, 4 um wide at 50 um pitch (138 VDD and 141 VSS pin
shapes in run R15, build/bbrx_core/views/bbrx_core.lef, as in release 1.0).
doc/chip.rst sections 3 and 4 and doc/floorplan.rst section 5 give the
grids in full.

7.2 Static IR drop
------------------

The specification allows 3% of the supply per rail, divided as 2% for the
core and 1% for the chip, since the drops of the two levels add. The drops
that sign-off found at the workload's power (section 7.4) are listed below.
They come from the complete runs of run R15, the core's first and the
chip's after it, so that the chip counts the core with its own run's
93.51 mW (build/signoff/bbrx_core and build/signoff/bbrx_chip).

.. table:: Static IR drop by level (run R15)

   ====== =================== =================== =================== ===========
   Net    Core                Chip                Sum                 Limit
   ====== =================== =================== =================== ===========
   VDD    0.743 mV (0.062%)   10.058 mV (0.838%)  10.801 mV (0.900%)  36 mV (3%)
   VSS    0.628 mV (0.052%)   8.840 mV (0.737%)   9.468 mV (0.789%)   36 mV (3%)
   ====== =================== =================== =================== ===========

Each level is also within its own share (24 mV for the core, 12 mV for the
chip). The chip's worst point is reported at the core instance (1535.08 um,
1408 um, the die's centre). Its drop is about seven times the hand figure of
doc/chip.rst section 4, which took the core's current as drawn evenly along
the straps. IOVDD and IOVSS feed no logic cell and were not analysed.

7.3 Electromigration
--------------------

``make em-check`` compares sign-off's DC currents with the limits of the
kit's technology LEF. On the core's currents of run R15
(build/signoff/bbrx_core/ir, log build/em.log) it passes with the figures
listed below.

.. table:: DC current against the LEF limits (run R15, core)

   ========== ============= ============ ======== =======================
   Layer      Limit         Worst        Ratio    Where
   ========== ============= ============ ======== =======================
   Metal1     1.0 mA/um     0.2477       0.248    VDD (587.28, 1073.52)
   Via1       0.4 mA/cut    0.0073       0.018    VDD (539.73, 1073.52)
   Via2-Via4  0.4 mA/cut    0.0073       0.018    VDD (539.80, 1073.52)
   TopVia1    1.4 mA/cut    0.0184       0.013    VDD (539.80, 1073.52)
   Metal4     2.0 mA/um     0.0004       0.000    VSS (16.09, 1148.03)
   Metal5     2.0 mA/um     0.0004       0.000    VDD (1539.80, 1843.96)
   TopMetal1  15.0 mA/um    0.0000       0.000    VDD (1839.80, 965.00)
   ========== ============= ============ ======== =======================

``make em-check-chip`` runs the check on the chip's database. There it also
judges the pads' supply rails, the bond pads, the chip's own supply pins
(which the IR run turns into stripes) and the metal of the via arrays. A
segment that spans two abutting shapes takes the narrower width. The check
fails when the database is not among the inputs of the sign-off run that
made the currents. On run R15's chip (build/bbrx_chip/final.odb, with the
currents of its complete run in build/signoff/bbrx_chip, log
build/em_chip.log) all 83,162 segments are judged, and none lies on an
unknown shape. The chip passes with the figures listed below.

.. table:: DC current against the LEF limits (run R15, chip)

   ========== ============= ============ ======== =======================
   Layer      Limit         Worst        Ratio    Where
   ========== ============= ============ ======== =======================
   TopMetal2  16.0 mA/um    1.5606       0.098    VDD (2738.88, 2443.49)
   TopMetal1  15.0 mA/um    1.3310       0.089    VDD (2738.88, 2374.78)
   Metal3     2.0 mA/um     0.1680       0.084    VDD (2761.00, 475.00)
   Metal4     2.0 mA/um     0.1681       0.084    VDD (2782.10, 475.00)
   Metal5     2.0 mA/um     0.1680       0.084    VDD (2781.00, 475.00)
   TopVia2    10.0 mA/cut   0.3351       0.034    VDD (2738.88, 2438.10)
   Metal1     1.0 mA/um     0.0082       0.008    VDD (333.87, 359.10)
   Metal2     2.0 mA/um     0.0141       0.007    VDD (2928.50, 2341.00)
   ========== ============= ============ ======== =======================

The cut layers Via1 to TopVia1 stay below 0.001 of their limits.

7.4 Power
---------

Power comes from the chip testbench's workload run (``+test=workload`` of
tb/bbrx_tb.sv, eight channels at MCS3, 5.05 ms simulated), whose activity the
sign-off command records on each level's final netlist. It is computed at
the typical corner (1.2 V, 25 C) in the functional mode with extracted
parasitics. The activity comes from a run without cell delays, so glitch
power is left out. The figures are listed below (report.json of each
sign-off run, ``power`` check).

.. table:: Power by level (run R15, typical corner, mW)

   ================== ======== ========= ========== ========= ======= ======== ======
   Level              Total    Internal  Switching  Leakage   Clock   Macros   Pads
   ================== ======== ========= ========== ========= ======= ======== ======
   core (bbrx_core)   93.51    69.49     23.99      0.033     50.80   0.98     0
   chip cells         4.260    0.520     3.740      0.000     0       0        4.260
   chip total         97.77    70.01     27.73      0.033     50.80   0.98     4.260
   ================== ======== ========= ========== ========= ======= ======== ======

The core's row is the core's own complete run on its instance in the same
workload (349,785 pins annotated, build/signoff/bbrx_core). The chip cells
are the pads and antenna diodes (176 pins, build/signoff/bbrx_chip). The
chip's complete run counts the core with its own run's power and reports
the total, 97.77 mW.

8 Views
=======

The views that ``make handoff`` delivers are listed below. ``OUT`` and
``CHIP`` are the level folders of section 1, and ``views/`` lies in each.

.. table:: Hand-off views

   ==================================== ========================================== ======================================
   View                                 Made by                                    Use
   ==================================== ========================================== ======================================
   ``CHIP/final.gds``                   ``make chip``: routed DEF merged with the  tape-out, chip DRC and LVS
                                        cell layouts and the core GDS, the kit's
                                        seal ring, then fill (scripts/chip_gds.py,
                                        scripts/chip_fill.py)
   ``OUT/final.gds``                    ``make gds`` (scripts/stream_gds.py)       core DRC and LVS, merged into the chip
   ``OUT/views/bbrx_core.v``            the finish stage's netlist with the scan   gate-level simulation, equivalence,
                                        chains, fillers left out                   timing
   ``OUT/views/bbrx_core_pg.v``         scripts/power_netlist.tcl                  LVS, simulation with supplies
   ``CHIP/views/bbrx_chip.v``           the chip's finish stage                    chip simulation with the core netlist
   ``CHIP/views/bbrx_chip_pg.v``        scripts/power_netlist.tcl                  chip LVS, simulation with supplies
   ``OUT/views/bbrx_core.lef``          ``make views``, ``write_abstract_lef``     placing the core at the chip
                                        with each used layer blocked over the
                                        outline and the supply pins on TopMetal1
   ``OUT/views/bbrx_core_CORNER.lib``   ``make views``, ``write_timing_model``,    timing the chip
                                        one OpenROAD session a corner (slow,
                                        typ, fast), functional constraints
                                        without their driving cell
   ``OUT/views/bbrx_core_CORNER.spef``  the finish stage's extraction, scaled by   flat timing of both levels
                                        1.12 (slow) and 0.88 (fast)
   ``CHIP/views/bbrx_chip_CORNER.spef`` scripts/chip_spef.tcl, the same rules      chip timing, flat timing
                                        and scaling
   ``OUT/views/bbrx_core.MODE.sdc``     scripts/mode_sdc.tcl: each committed SDC   timing the core without the sign-off
                                        read on the routed database with slow      package
                                        parasitics and written out resolved
   ``CHIP/views/bbrx_chip.MODE.sdc``    the same, with the core's slow Liberty     timing the chip without the sign-off
                                        view                                       package
   ``CHIP/pads.csv``                    ``make pad-table`` (section 2.3)           bond diagram, board
   ``CHIP/handoff.sha256``              ``make handoff``                           identifies the delivered set
   ==================================== ========================================== ======================================

Each Liberty corner is written in an OpenROAD session of its own. With
several corners loaded in one session, the fast view would take the slow
corner's clock-to-output and hide hold misses at the chip. The views count
from the core's clock pins (source latency 0), and ``host_clk`` is removed
as a generated clock before they are written, since the chip defines it on
its own pin. Each session reads a copy of the functional constraints
without their driving cell (views_CORNER.sdc beside the views) and gives
every input a zero transition, because the chip times the pad in front of
each pin itself (doc/flow.rst section 5).

The committed constraints take their port budgets from the layout's mean
clock arrival through the sign-off command's ``sdc.tcl``. The resolved SDC
files hold those arrivals as reference pins of run R15's registers
instead, so they need no other file, but they hold only for that layout and
are rebuilt with it. The SDC that ``make views`` writes beside the core
views (``bbrx_core.sdc``) holds the slow session's constraints after its
model was written, without ``host_clk``, and is not for timing the core.

The Liberty views carry no power figures. The chip's power and IR checks
take the core's power from the core's own sign-off run, which must therefore
be made first (section 7.2). The chip's SPEF covers the 44 routed nets between
the pads and the core. The bond pad nets have no wire and are not in it.

``make handoff`` was run on run R15 in its own folders with two threads,
by the command of section 1. Every stage that the views come from was up
to date, so make rebuilt none of them, and the GDS files, the core's
abstract, Liberty views and SPEF are the ones that the finish and chip runs
wrote. The hand-off wrote the pad table, the two netlists with supplies,
the chip's parasitics and the four resolved SDC files, and listed 21 files
with their sums in build/bbrx_chip/handoff.sha256. It took 3 minutes
6 seconds (log build/handoff.log).

The views were then read alone in OpenSTA at the slow and the fast corner,
one session for each level, mode and corner, with one thread each. Each
session read the kit's libraries of the corner, the level's netlist, its
SPEF of the corner and its resolved SDC, and the chip's sessions also read
the core's Liberty view of the same corner. The core's functional session
at the slow corner was::

   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog build/bbrx_core/views/bbrx_core.v
   link_design bbrx_core
   read_spef build/bbrx_core/views/bbrx_core_slow.spef
   read_sdc build/bbrx_core/views/bbrx_core.func.sdc
   report_worst_slack -max -digits 3
   report_worst_slack -min -digits 3
   report_checks -path_delay max -format end -group_path_count 3
   report_checks -path_delay min -format end -group_path_count 3

The chip's sessions read the standard cells, the I/O cells
(sg13g2_io_slow_1p08V_3p0V_125C or sg13g2_io_fast_1p32V_3p6V_m40C),
build/bbrx_core/views/bbrx_core_CORNER.lib,
build/bbrx_chip/views/bbrx_chip.v, its SPEF and its SDC in the same order.
The fast sessions take the SRAM libraries at fast_1p32V_m55C, as the flow
does. A core session took 64 s to 65 s and at most 0.9 GB, a chip session
under a second. The results are listed below beside those of the complete
sign-off runs (section 3.4).

.. table:: Slack from the hand-off views alone (run R15, ns)

   ============ ====== ============= ============= ================ ================
   Level, mode  Corner Views, setup  Views, hold   Sign-off, setup  Sign-off, hold
   ============ ====== ============= ============= ================ ================
   core, func   slow   0.022         0.108         0.050            0.133
   core, scan   slow   5.087         0.108         5.137            0.133
   chip, func   slow   2.143         0.597         2.150            0.600
   chip, scan   slow   0.309         7.475         0.317            7.477
   core, func   fast   0.927         0.027         0.867            0.031
   core, scan   fast   7.678         0.027         7.665            0.031
   chip, func   fast   2.477         0.110         2.480            0.111
   chip, scan   fast   5.777         3.038         5.778            3.039
   ============ ====== ============= ============= ================ ================

Every figure is positive. The core's views carry the flow's own
extraction, scaled for the corner, and give the same hold as the finish
stage's report on that extraction (0.108 ns at slow and 0.027 ns at fast,
build/bbrx_core/final_summary.rpt). Sign-off extracts again and finds
28 ps more setup and 25 ps more hold at the slow corner, and 60 ps less
setup and 4 ps more hold at the fast one. At the slow corner both put the
worst setup on bank 5's read register ``u_xbar.bank_rdata[382]`` and the
worst hold on bank 6's ``A_DIN[25]``. At the fast corner the views put the
worst hold at the ``SCD`` pin of
``u_xbar.g_bank[5].u_bank_port.bank_req_q[20]``, where sign-off finds the
bank 7 scan hop of section 3.4. The chip's views agree with sign-off
within 8 ps, because both time the chip through the same core Liberty view
and differ mainly in the extraction of the 44 nets between the pads and
the core.

The chip netlist also holds the bond pads, the corner cells and the I/O
fillers, which have no Liberty model and are read as black boxes.

9 Known limits
==============

- Run R15 is not signed off. Its complete runs say SIGNOFF OPEN at the
  core, with 28 checks passed and rtl open, and SIGNOFF OPEN at the chip,
  with 28 passed, DRC and LVS among them, and mutants and levels open
  (build/signoff/bbrx_core, build/signoff/bbrx_chip). Setup, hold, clocks
  and electrical pass at both levels, with worst slack of 0.050 ns (setup)
  and 0.031 ns (hold) at the core and 0.317 ns and 0.111 ns at the chip.
  signoff/pending lists each open item.
- The core's rtl check stays open on a ``tool:`` row of signoff/pending.
  The check passes on run R9b's layout and fails 63 of 14,896 registers on
  the layouts of runs R12, R12I and R12J, although they all come from the
  same synthesis netlist (runs/rtl_check.rst sections 6 and 7). On run
  R15 it fails 187 of 14,878 registers. Of these, 128 are ``u_fe_rx``
  registers fed by the guard's window, whose bit ``recent_valid[0]``
  synthesis merged into ``aligned``, and the rest are the ``u_deint`` and
  ``u_eq`` registers of release 1.0 (runs/rtl_check.rst section 10). ``make
  synth-match`` stands in and passes on run R15 (build/own.log), with
  equiv passing in the core's complete run.
- The chip's mutant check catches 24 of 30 mutants on the mended RTL,
  against the 26 that it requires. Five survivors have no effect at the
  pins that the specification defines (doc/verification.rst section 6.2).
  The sixth, crossbar arbiter mutant 3, was proved equivalent on the RTL
  of commit ce09a34, whose arbiter is unchanged, and is undecided on the
  mended RTL. The core's mutant check
  passes (27 of 30, and 15 of 20 control mutants).
- Flat timing of both levels (``make flat-timing``, build/own_flat) passes
  on run R15 in both modes at every corner, with setup of 0.022 ns at slow
  and hold of 0.027 ns at fast (build/own.log).
- The ``clk`` tree spreads 2.178 ns at slow (section 4), against the
  0.40 ns target of doc/constraints.rst section 2.1.
- IOVDD and IOVSS are not analysed for IR drop.
- The lead numbering of section 2.1 is this document's rule. No bond
  diagram was drawn, so wire lengths and angles are not checked.
- The pad table self-test of section 2.3 was not run on run R15.
- The SRAM macros have no test access from the pins (section 6).
- Power leaves out glitches, and the pads' power is what their Liberty
  views state.
- No supply sequence is specified or analysed.
