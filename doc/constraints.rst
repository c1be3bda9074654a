==================================
Drohobych-BBRX timing constraints
==================================

1 Design
========

The constraints come in four files, one for each level and mode. The chip
files hold the budgets at the package pins. The core files hold the same
budgets moved to the core partition's pins through the pads, so that the
core can be closed on its own and the chip then timed with the core's views.

.. table:: Constraint files

   ============================== ======== ======================================
   File                           Level    Mode
   ============================== ======== ======================================
   constraints/bbrx_core.func.sdc core     functional, ``scan_en`` held at 0
   constraints/bbrx_core.scan.sdc core     scan shift, ``scan_en`` held at 1
   constraints/bbrx_chip.func.sdc chip     functional, ``scan_en`` held at 0
   constraints/bbrx_chip.scan.sdc chip     scan shift, ``scan_en`` held at 1
   ============================== ======== ======================================

Every file sets 5% early and late derates on cell and net delays and a
fanout limit of 8. Port delays count from the mean clock arrival at the
registers, through ``at_mean_arrival`` of the sign-off package, except on the
host port, whose data counts from the forwarded ``host_clk`` pin.

2 Clocks
========

The clocks of the functional mode are listed below. Each has 250 ps of setup
and 50 ps of hold uncertainty.

.. table:: Functional clocks

   ========== ========== ====================================================
   Clock      Period     Source
   ========== ========== ====================================================
   clk        7.50 ns    port ``clk``
   host_clk   30.0 ns    generated on port ``host_clk``, ``clk`` divided by 4
   fe_clk     93.75 ns   port ``fe_clk``, asynchronous to ``clk``
   spi_sck    100.0 ns   port ``spi_sck``, asynchronous to ``clk``
   ========== ========== ====================================================

``host_clk`` is a ``clk`` register driven out on its port. Its generated
clock is defined on that port at both levels, so the timer carries the
register's clock-to-output and the output path into the clock's latency.

In scan shift the tester drives every clock pin from one 25 MHz source.
``clk``, ``fe_clk`` and ``spi_sck`` then have a period of 40 ns and are timed
as one synchronous group, and ``host_clk`` is again ``clk`` divided by 4.

2.1 Clock tree targets
----------------------

The clock trees of the core are held to the targets below, measured by
scripts/clock_tree_report.tcl on the routed core with extracted
parasitics at the slow corner. Skew is the spread of late arrivals over
the register clock pins of one clock. The SRAM clock pins are left out of
it, because each macro is clocked deliberately ahead of its request and
read registers (the lead below), which the read hop of 5.46 ns gains.

.. table:: Clock tree targets, slow corner, extracted

   ========== ============== ============== =======================================
   Clock      Register skew  Insertion      Notes
   ========== ============== ============== =======================================
   clk        0.40 ns        3.0 ns         macro lead 0 ns to 0.8 ns over its
                                            request and read registers
   fe_clk     0.25 ns        1.0 ns         230 sinks
   spi_sck    0.10 ns        1.5 ns         54 sinks, root buffer at the pin
   ========== ============== ============== =======================================

The report on the finished core fails when the ``clk`` spread exceeds
1.50 ns (release 1.0's figure for the missed 0.40 ns target), when
``fe_clk`` or ``spi_sck`` exceed their targets, or when a macro clock pin
is not 0 ns to 0.8 ns ahead of the mean of its request registers and of
its read registers (doc/flow.rst section 3.9).

The input pin of each clock drives one buffer beside the pin, so that the
pin's load stays that of a single cell.

3 Port budgets
==============

3.1 Pads
--------

The pad delays that separate the two levels were read from the kit's I/O
Liberty with OpenSTA, with the board driver (``sg13g2_buf_8``) and loads of
the chip constraints. They are given below.

.. table:: Pad delays, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C)

   ======================= ========== ========== ========== ==========
   Pad, load               Slow rise  Slow fall  Fast rise  Fast fall
   ======================= ========== ========== ========== ==========
   IOPadIn, board driver   0.27 ns    0.82 ns    0.19 ns    0.47 ns
   IOPadOut16mA, 10 pF     4.32 ns    4.09 ns    1.90 ns    1.55 ns
   IOPadOut4mA, 5 pF       5.37 ns    5.34 ns    2.31 ns    2.11 ns
   ======================= ========== ========== ========== ==========

With the 5% late derate the input pad takes at most 0.86 ns. The core
budgets allow 1.2 ns for it and the route across the 50 um ring channel, so
a board edge somewhat slower than the driver's still fits. For hold the
input pad is taken as 0 ns, which is pessimistic by its 0.2 ns minimum.

3.2 Core budgets
----------------

A core input budget is the chip budget plus the input pad at its latest
(setup) or earliest (hold). A core output budget is the chip budget plus the
output pad at its latest (setup) or earliest (hold). The results are listed
below, in ns, against the clock edge that each file names.

.. table:: Chip and core port budgets (min, max)

   ======================== ========== ============= =============== ===============
   Ports                    Clock      Chip          Pad allowance   Core
   ======================== ========== ============= =============== ===============
   fe_data, both edges      fe_clk     2.0, 20.0     0, 1.2          2.0, 21.2
   fe_tag, fe_frame         fe_clk     2.0, 20.0     0, 1.2          2.0, 21.2
   spi_cs_n, spi_mosi       spi_sck v  0.0, 20.0     0, 1.2          0.0, 21.2
   spi_miso                 spi_sck ^  0.0, 28.0     2.0, 5.7        2.0, 33.7
   host_ready               host_clk   0.0, 14.0     0, 5.7          0.0, 19.7
   host data outputs        host_clk   -2.0, 12.0    see 3.3         -2.7, 12.5
   irq                      none       15.0 bound    0, 5.7          0.0, 5.7 (clk)
   scan_in                  none       7.5 bound     none            0.5, 2.0 (clk)
   scan_out                 none       15.0 bound    0, 5.7          0.0, 5.7 (clk)
   ======================== ========== ============= =============== ===============

The SPI target works in mode 0, so the host changes ``spi_mosi`` and
``spi_cs_n`` at the falling edge of ``spi_sck`` (v) and samples ``spi_miso``
at the rising edge (^). ``spi_miso`` must be valid 22 ns after the falling
edge, which at 10 MHz is 28 ns before the rising edge. The 4 mA output pad
adds 5.34 ns late, 5.7 ns with derate, and 2.11 ns early, 2.0 ns with derate.

``host_ready`` is timed against ``host_clk``, which the chip defines after
its output pad and the core before it. The host launches ``host_ready`` from
the clock it receives, so the core budget adds the clock's output pad
(4.54 ns late at 10 pF) to the input pad. Its minimum stays at 0 ns, below
the 1.8 ns that the fast pads give, which only makes the hold check harder.

The interface gives ``irq`` and the functional-mode scan ports no timing:
``irq`` is a level that software reads through its own synchronizer,
``scan_out`` carries only the chain ends outside scan, and ``scan_in``
reaches only scan data pins, which ``scan_en = 0`` deselects, and is held
steady by the board. At the chip they are therefore asynchronous ports with
a bound (``set_max_delay`` and ``set_false_path -hold``): ``irq`` and
``scan_out`` settle at the pin within two ``clk`` periods (15 ns) of the
``clk`` pad's edge, and ``scan_in`` within one period. Earlier budgets of
0 ns against the next edge missed by 5.15 ns in run R5's chip run: the
core's 4 ns of clock insertion, its output path and the 4 mA pad into 5 pF
(5.7 ns) exceed one period. The core keeps its tighter clocked budgets of
the table, which its own run meets.

In scan shift the tester changes every chip input, ``scan_in`` included, at
a fixed offset of 10 ns in each 40 ns cycle, so the chip's scan-mode input
budgets are 10 ns at the earliest and the latest. With 1 ns at the
earliest, ``scan_in`` and ``host_ready`` missed hold by up to 2.37 ns
against the core's registers, which are clocked about 4 ns after the
core's ``clk`` pin (run R5).

Core inputs are driven by ``sg13g2_buf_4``, like the pads' ``p2c`` drivers.
Core outputs carry 60 fF, which is the 37 fF of an output pad's ``c2p`` pin
and about 150 um of wire.

3.3 Host port
-------------

``host_clk`` and the host outputs leave through the same pad type into the
same 10 pF, so the pad delays largely cancel. What remains is the spread
between a data edge and the rising clock edge through two pads of one corner.
For setup the data pad is late (4.32 ns x 1.05 = 4.54 ns) and the clock pad
early (4.32 ns x 0.95 = 4.10 ns), 0.44 ns apart, which gives 12.5 ns at the
core. For hold the clock pad is late (4.54 ns) and the data pad early on its
falling edge (4.09 ns x 0.95 = 3.89 ns), 0.65 ns apart, which gives -2.7 ns.
The fast corner spreads less (0.19 ns and 0.52 ns).

4 Exceptions
============

4.1 Host port multicycle paths
------------------------------

Host outputs change only at the ``clk`` edge where ``host_clk`` falls, and the
host captures them at the next rising edge of ``host_clk``, 15 ns later. The
relations that the two multicycle paths give were checked in OpenSTA on a
three-register netlist and are listed below.

.. table:: Host port edge relations

   ============================ ================== ======================== =============
   Paths                        Exception          Check                    Relation
   ============================ ================== ======================== =============
   clk to host_clk (outputs)    setup 2, -start    launch to capture        15 ns
   clk to host_clk (outputs)    hold 3, -start     next launch to capture   +15 ns
   host_clk to clk (host_ready) setup 4, -end      launch to capture        30 ns
   host_clk to clk (host_ready) hold 3, -end       launch to capture        0 ns
   ============================ ================== ======================== =============

Without the output hold exception the timer checks a launch at the rising
edge of ``host_clk`` itself (a relation of 0 ns), which the phase enable
never produces. With ``-hold 1`` the same false check remains, and it failed
by 1.66 ns in that test, so the file uses ``-hold 3``. ``host_ready`` is
sampled at the ``clk`` edge where ``host_clk`` rises, one host period after
the host launched it, and that same ``clk`` edge must not see the value
launched at the new rising edge, hence the 0 ns hold relation.

Both relations are asserted in ``host_tx`` and hold in every run of the chip
testbench: ``outputs_at_fall`` (outputs change only where ``host_clk``
falls) and ``ready_at_rise`` (``host_ready`` is taken only where
``host_clk`` rises). The testbench's host model checks the first at the
pins as well. With the two phase decodes swapped in a copy of ``host_tx``,
both assertions and the host model's check failed in the workload run.

4.2 Asynchronous inputs and crossings
-------------------------------------

Each crossing keeps an upper bound, written as ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold`` on the same paths. The
bounds are listed below.

.. table:: Crossing bounds

   ============================ ========== ==================================================
   Paths                        Bound      Reason
   ============================ ========== ==================================================
   fe_clk to clk, clk to fe_clk 7.5 ns     Gray pointer bits must not overtake each other
   spi_sck to clk, clk to spi   7.5 ns     request toggles and held data settle in one cycle
   rst_n to every register      7.5 ns     released through synchronizers
   spi_cs_n to clk              28.7 ns    the 21.2 ns input budget plus one clk period
   ============================ ========== ==================================================

``rst_n`` gets a ``clk`` input delay of 0 ns so that its paths have a launch
clock. Without it the timer leaves the D pin of the host port's reset
synchronizer unconstrained. ``spi_cs_n`` reaches a ``clk`` synchronizer as
well as the SPI frame logic, and its arrival there already holds its input
budget, hence the larger bound.

In the scan-mode file, the functional crossings end on D pins of the
receiving domain's registers, which a shift does not use: scan flops select
SCD while ``scan_en`` is 1, and the synchronizer stages are in no chain. As
the tester drives every clock from one source, their hold checks would
compare unrelated trees (up to -3.02 ns in run R5); the file cuts hold from
registers of one of ``clk``, ``fe_clk`` and ``spi_sck`` to the D pins of
registers of another. The chains cross clocks only through lockup latches
into SCD pins, whose checks stay, and the functional inputs keep theirs.

The crossings themselves are listed in signoff/bbrx_core.toml by scheme:
the reset synchronizers, the two-flop synchronizers (single-bit levels and
toggles, and the front-end FIFO's Gray pointers), FIFO words and SPI
address and data qualified by a synchronized toggle, and three entries
taken on their reason: the SPI read data (written within six ``clk``
cycles of its toggle and loaded on ``spi_sck`` eight cycles later), the
SPI block flag (released only while ``spi_cs_n`` is high) and the reset of
the SPI request registers (released while ``spi_sck`` is idle).

At the chip level the core is timed through its Liberty views, in which the
``fe_clk`` to ``clk`` and ``clk`` to ``spi_sck`` crossings lie wholly inside
the block. Those two bounds are therefore kept in bbrx_chip.flat.sdc, which
only the flat timing check reads after the chip file.

5 Flow use
==========

The placement flow reads the functional core file. It frees ``scan_en`` from
its case analysis while ``repair_design`` runs, because a net held constant
is not repaired and the unbuffered enable tree otherwise showed 190 ns slews
at the SCE pins, which also spoiled every path through gates that
``scan_en`` enters. Setup repair runs with ``scan_en`` held at 0.

The core's timing views are written with the generated ``host_clk`` removed.
On the block's own output port it had made the model time ``host_clk``
against itself and leave no arc from ``clk``, so the chip could not trace its
forwarded clock (run G2's views). The chip defines ``host_clk`` at its own
pin from the model's ``clk`` arcs.
