=====================================
Drohobych-BBRX own sign-off scripts
=====================================

1 Design
========

The sign-off command judges most of the design. Six short scripts of the
project cover what it does not measure: the scan chains in shift and
capture, the chip's outputs after a four-state reset, the per-bank request
and return slack, timing flat across the chip and the core, DC
electromigration of the supply grid, and whether the layout's netlist is
the synthesis of the current RTL. Each script ends with one verdict line,
and a script that cannot run (missing tool or file, unread line, crash,
time-out) fails. Each has a self-test that feeds it a bad input and must see
it fail for the expected reason.

The scripts are listed below with their make targets.

.. table:: Scripts

   ====================== ============================= =================== ==========================
   Target                 Script                        Tool                Input
   ====================== ============================= =================== ==========================
   ``scan-sim``           scripts/scan_sim.py           Verilator           placed netlist, chain list
   ``reset-sim``          scripts/reset_sim.py          Icarus Verilog      chip RTL, core netlist
   ``bank-slack``         scripts/bank_slack.tcl        OpenSTA             core netlist and SPEF
   ``flat-timing``        scripts/flat_timing.tcl       OpenSTA             both levels' netlists, SPEF
   ``em-check``           scripts/em_check.py           Python, OpenROAD    sign-off currents, LEF
   ``synth-match``        Makefile, flow synthesis      Yosys, cmp          RTL, the layout's netlist
   ====================== ============================= =================== ==========================

Every check has a ``-selftest`` target, and ``own-checks`` runs the six
checks. The build folders are build/own_scan, build/own_reset,
build/own_bank, build/own_flat, build/own_em and build/own_synth. The placed netlist is
written from build/bbrx_core/placed.odb by scripts/write_netlist.tcl.

2 Scan shift and capture
========================

2.1 Method
----------

The testbench (tb/scan/scan_tb.sv) drives the core netlist as the tester
does in scan mode. Every clock pin runs from one 25 MHz source, ``rst_n`` is
high and ``scan_en`` is high in shift. ``scan_in`` changes a quarter period
after the rising edge. The script reads the chain order and each flop's
clock and edge from scan_chains.txt, checks them against the netlist's clock
tree, and writes a model of every chain. The model shifts on the same edges
as the netlist, so a falling-edge flop at the head of a chain and the
lockup latches need no special rule.

The cells are Yosys models of the kit's Liberty functions. The clock gate,
which Liberty gives as a state table, and the two SRAM macros are replaced by
tb/scan/scan_models.v. The macros read as zero, since they are outside the
chains and are tested by their BIST.

The test has these steps:

1. A flush with zeros, then one marker bit on each ``scan_in``. The marker
   must reach ``scan_out`` in the cycle that the chain model gives.
2. A random pattern is loaded. The flops named by the pattern rules get fixed
   values. By default these are the stages of the reset synchronizers, which
   get ones, as the interface description requires for capture.
3. ``scan_en`` falls with every clock low, one ``clk`` pulse captures, and
   ``scan_en`` rises again. ``fe_clk`` and ``spi_sck`` stay low, and the
   tester holds ``spi_cs_n`` low, because a high ``spi_cs_n`` clears the SPI
   frame logic by specification.
4. The pattern is shifted out and compared at ``scan_out``.
5. Steps 2 to 4 run again with the complement of the first pattern, so a
   register that clears others asynchronously is loaded active in one of the
   two rounds.

After each step every flop's Q is also compared with the model, which names
the first flops that differ.

2.2 Expected captured values
----------------------------

A flop on ``clk`` behind an open clock gate takes the value that its D pin
had just before the capture edge. A flop behind a closed gate, and every flop
on ``fe_clk`` or ``spi_sck``, keeps its loaded value. Gate enables are read
from each gate's ``GATE`` pin before the edge, and ``SCE`` is not counted,
because it must be low in capture.

The D values come from the same simulation, so the combinational logic is
not tested here; equivalence covers it. What is tested is the capture
itself. A flop cleared when ``scan_en`` falls, held in reset at the capture
edge, given an extra edge by a ``scan_en`` change, or missing its edge,
differs from the model.

2.3 Pass rule and negative test
-------------------------------

The check passes when every marker arrives in its model cycle, every flop
equals the model after each step, no flop has its reset pin low at the
capture edge, and every ``scan_out`` bit matches in both rounds. The verdict
is ``SCAN SIMULATION PASS``.

The self-test (``make scan-sim-selftest``) bypasses the middle flop of
chain 2 in a copy of the netlist (scripts/spoil_netlist.py). It must fail
with ``SCAN FAIL chain 2 marker after``.

Pattern rules beyond the reset synchronizers are given as
``SCAN_RULES='FLOPS=VALUE'``, where FLOPS is a glob on the netlist's flop
names. VALUE is the level at the flop's Q pin. A register that resets to one
is built from a flop with its output inverted, so its Q pin is the register's
complement.

2.4 Results
-----------

Runs SC1 to SC3 used the placed core of run P7 (runs/README.rst), rebuilt in
build/bbrx_core with the same setup figures (WNS -3.318 ns, TNS
-4,580.083 ns). Its netlist has 81,607 cells and 12,328 scan flops in four
chains of 3,082, with three lockup latches in chain 0 and 62 clock gates on
chain flops. Synthesis had merged the reset synchronizers of the units into
``u_reset_acq``, so six synchronizer stages were loaded with ones
(``u_core_reset``, ``u_reset_acq`` and ``u_fe_rx.u_fe_reset``). Run SC4 used
placement run FX1, whose netlist keeps one synchronizer per unit (a keep
attribute in rtl/reset_sync.sv) and whose chains end on flops with a reset
(doc/floorplan.rst section 6). Its netlist has 85,980 cells and 14,661 scan
flops in chains of 3,665, 3,665, 3,665 and 3,666, with 71 clock gates on
chain flops, and 26 synchronizer stages were loaded with ones.

The results are listed below.

.. table:: Scan runs

   ===== =============================== =============================================== ========
   Run   Rules                           Result                                          Verdict
   ===== =============================== =============================================== ========
   SC1   synchronizers only              shift clean; round 0 clean, 2,041 flops         FAIL
                                         changed at capture, 4,684 held by closed gates;
                                         round 1: 29 flops in reset at the capture edge,
                                         14 cleared when ``scan_en`` fell
   SC2   and ``u_spi_regs.blocked*=1``   both rounds clean, 2,041 and 2,113 flops        PASS
                                         changed at capture
   SC3   self-test, chain 2 cut          ``SCAN FAIL chain 2 marker after 3081 cycles,   FAIL as
                                         expected 3082``                                 required
   SC4   as SC2, run FX1                 both rounds clean, 3,669 and 2,579 flops        PASS
                                         changed at capture
   SC5   self-test on run FX1            ``SCAN FAIL chain 2 marker after 3664 cycles,   FAIL as
                                         expected 3665``                                 required
   ===== =============================== =============================================== ========

The markers reached ``scan_out`` after 3,081 shift cycles on chain 0, whose
head flops capture on the falling edge, and after 3,082 on chains 1 to 3,
each as the model gives. In run SC4 they took 3,664 cycles on chain 0 and
3,665, 3,665 and 3,666 on chains 1 to 3, again as the model gives.

Run SC1 fails on the SPI frame logic. Its clear, ``frame_rst_n``, is
``(~spi_cs_n & ~blocked) | scan_en``, and ``blocked`` is a scanned
register. When a pattern loads ``blocked`` with one, the frame registers and
``spi_miso`` are cleared asynchronously as ``scan_en`` falls and stay in
reset through capture. This is the case of review finding R5 for a
register-driven reset that is not a synchronous clear. Run SC2 shows it is
the only one: with ``blocked`` loaded with zero (Q pin one) both rounds pass.
Either the RTL or the capture rule of the interface description must change;
until then the check fails.

A build takes about 3 minutes (Verilator at four threads) and the
simulation 25 to 31 s. The simulation is zero-delay, so clock skew and hold
on the shift paths are left to the scan mode's timing.

3 Four-state reset
==================

3.1 Method
----------

The testbench (tb/reset/reset_tb.sv) simulates the chip, rtl/bbrx_chip.sv
with the kit's pad models, around a gate-level core netlist in Icarus
Verilog. Every register and memory starts unknown. The clocks run from
time zero (``clk`` 7.5 ns, ``fe_clk`` 93.75 ns), ``rst_n`` is low for its
minimum of 200 ns and then rises, and ``spi_cs_n`` is high until 100 ns
after that. ``scan_en`` is low.

From 16 ``clk`` periods after ``rst_n`` rises, when the host port must have
started, until 3 us after it, every control output is sampled every 0.25 ns:
``host_clk``, ``host_valid``, ``host_last``, ``host_error``, ``irq``, the four
``scan_out`` bits, and ``spi_miso`` while the chip is selected. An SPI read
of ``ID`` is made after the required 100 ns, and it must return 0xB8.

The script uses run-time copies of the kit's models in its build folder.
The standard cells get 100 ps on every storage cell's output, since with
zero delay a flop behind a clock gate takes its neighbour's new value. Their
specify blocks are dropped, because Icarus refuses some of their paths, and
the timing checks' delayed inputs are wired to the pins. The input and
output pads get their real pin direction, because Icarus drives no variable
through an inout. The SRAMs use the kit's functional models.

3.2 Pass rule and negative test
-------------------------------

The check passes when no watched output is ever X or Z in the window and
the ID read is right. The verdict is ``RESET SIMULATION PASS``.

The self-test (``make reset-sim-selftest``) ties high the reset of the
``spi_miso`` register in a copy of the netlist. It must fail with
``RESET FAIL spi_miso is x``.

3.3 Results
-----------

The runs are listed below. Each took about 10 s.

.. table:: Reset runs

   ===== ================================== ======================================================= =======
   Run   Core netlist                       Result                                                  Verdict
   ===== ================================== ======================================================= =======
   RS1   synthesized (synth.v of run P7)    ``host_clk``, ``host_valid``, ``host_last``,            FAIL
                                            ``host_error`` unknown through the window; ``irq``,
                                            ``spi_miso`` and ``scan_out`` (tied low) known; ID 0xB8
   RS2   placed, scan-stitched (run P7)     as RS1, and ``scan_out[0]``, ``[2]`` and ``[3]``         FAIL
                                            unknown; ``scan_out[1]`` known
   RS3   self-test, RS2 without the         ``spi_miso`` unknown for 150 ns after selection         FAIL as
         ``spi_miso`` reset                                                                         required
   RS4   synthesized (synth.v of run FX1)   every output known from 26.5 ns after time zero (the    PASS
                                            host port) or earlier; ID 0xB8
   RS5   placed, scan-stitched (run FX1)    as RS4, ``scan_out`` known from 0.5 ns                  PASS
   RS6   self-test, RS5 without the         ``RESET FAIL spi_miso is x``                            FAIL as
         ``spi_miso`` reset                                                                         required
   ===== ================================== ======================================================= =======

Runs RS1 and RS2 failed for two reasons. The host port's registers have no
reset of their own (review finding R6). In reset they cleared ``host_clk``
through a condition on ``host_clk`` and ``phase_second`` themselves, and
``phase_second`` toggles after reset, so an unknown start stayed unknown in
a four-state simulation, although any real start settles within two ``clk``
periods. Chains 0, 2 and 3 ended on data registers without a reset
(``u_vit.u_acs.buffer_y[213]``, ``u_acq.ch_scratch[1084]`` and
``u_acq.ch_scratch[548]``), so ``scan_out`` was unknown in functional mode
until those were written.

The host port now clears its registers unconditionally from the second
cycle of its synchronized reset, when no high phase of ``host_clk`` can be
left (doc/unit_ctrl.rst section 4.3), so the pulse width and data hold of
review finding R6 are kept. The stitch step now ends every chain on a flop
with an asynchronous reset (doc/floorplan.rst section 6). Runs RS4 and RS5
pass with both changes. In both, ``rst_n`` is low from time zero and the
host outputs are known 26.5 ns later, within the 200 ns minimum reset.

4 Per-bank request and return slack
===================================

4.1 Method
----------

The OpenSTA script times the core netlist at the slow corner with its SPEF
and the functional SDC, with clocks propagated. For each bank it finds the
pipeline registers of the crossbar (doc/unit_xbar.rst section 3) and reports
the worst setup slack of four segments:

- edge 0 to 1: the hub registers (every requestor's ``request_q``,
  ``grant_q``, ``write_low_q`` and ``write_high_q``, and the bank's ``hit_q``
  and ``launch_valid_q``) to the bank request register and the bank's clock
  gate,
- edge 1 to 2: the bank request register to the macro's input pins,
- edge 2 to 3: the macro to the bank read register,
- edge 3 to 4: the read register and the bank's return selects
  (``ret_sel_q[r][b]``) to the requestors' return registers.

The hub registers, the selects, the macro and the clock gate are found by
name. Synthesis renames the read and return registers and one request bit
after the nets they drive, so the request registers are found as the start
points of the paths into the macro's inputs, the read registers as the end
points of the paths from its outputs, and the return registers as the end
points of the paths from the read registers. Paths into a scan input
(``SCD``) are left out, since functional mode holds the chains idle. The
request slack is the worse of the first two segments and the return slack
the worse of the last two. The table is written to bank_slack.txt.

4.2 Pass rule and negative test
-------------------------------

The check fails on a negative segment, a segment with no path, a requestor
without request or grant registers, a bank without its macro, clock gate or
any group of registers, a bank whose hub, request, read, select or return
register count differs from the other banks', a loaded driver without
parasitics, or a missing input. The verdict is ``BANK SLACK PASS``. With
``PLACED=1`` (target ``bank-slack-estimate``) it times the placed netlist
with ideal clocks and, if given, placement-estimated parasitics, and says
``BANK SLACK ESTIMATE`` instead.

The self-test (``make bank-slack-selftest``) runs the placed netlist with a
0.5 ns clock, which must fail with negative slack at bank 0, and a copy with
bank 3's ``hit_q`` renamed, which must fail on bank 3's hub register count.

4.3 Results
-----------

The table has not been made from a routed core. The runs on run P8's
placement are listed below. They were made from a copy of its database
(netlist written by scripts/write_netlist.tcl, parasitics by
scripts/estimate_spef.tcl), at the slow corner with ideal clocks.

.. table:: Bank slack runs on run P8

   ===== ====================================== ========================================== ==========
   Run   Input                                  Result                                     Verdict
   ===== ====================================== ========================================== ==========
   BK3   placed netlist, no wires               request 4.846 ns, return 0.864 ns at worst ESTIMATE
                                                                                           PASS
   BK4   placed netlist, estimated wires        table below                                ESTIMATE
                                                                                           PASS
   BK5   self-test, 0.5 ns clock                bank 0 edges 0-1 at -1.742 ns              FAIL as
                                                                                           required
   BK6   self-test, bank 3 ``hit_q`` renamed    ``bank 3: 1 hub registers, the other       FAIL as
                                                banks 7``                                  required
   ===== ====================================== ========================================== ==========

Every bank has 7 hub, 76 request, 64 read, 5 select and 320 return
registers. The estimate with wires (run BK4) is given below.

.. table:: Per-bank slack estimate, run BK4 (ns)

   ==== ======== ======== ======== ======== ======== ========
   Bank Edge 0-1 Edge 1-2 Request  Edge 2-3 Edge 3-4 Return
   ==== ======== ======== ======== ======== ======== ========
   0    2.037    5.874    2.037    0.230    1.504    0.230
   1    1.673    6.001    1.673    0.535    1.990    0.535
   2    2.248    5.826    2.248    0.656    2.460    0.656
   3    1.525    5.398    1.525    0.820    2.163    0.820
   4    1.730    6.018    1.730    0.343    1.337    0.343
   5    1.925    5.746    1.925    0.544    1.575    0.544
   6    1.446    5.796    1.446    0.011    1.824    0.011
   7    1.730    5.346    1.730    0.139    1.409    0.139
   ==== ======== ======== ======== ======== ======== ========

The return slack is bound by the macro's clock-to-data into the read
register (edge 2 to 3), which leaves 11 ps at bank 6. The request slack is
bound by the launch select and the hop to the pin edge (edge 0 to 1), and
the path to the bank's clock gate is not the worst one in any bank. With
ideal clocks and no hold padding yet, these figures rest on the macros'
Liberty and the placement only.

5 Flat timing
=============

The OpenSTA script reads the chip's and the core's final netlists, links the
chip, reads the core's SPEF under ``u_core`` and the chip's SPEF at the top,
then the chip SDC of one mode with clocks propagated. It is run once for each
corner (``CORNER=slow``, ``CORNER=fast``) and reports WNS, TNS and the number
of violating endpoints for setup and hold, with the five worst paths of each.
The inputs default to build/bbrx_core/final.v, final_CORNER.spef and the same
names in build/bbrx_chip.

The check fails on negative setup or hold slack, a missing input, or a loaded
driver without parasitics. The verdict is ``FLAT TIMING PASS``. With
``PLACED=1`` a level may lack its SPEF and clocks stay ideal; the verdict is
then always ``FLAT TIMING ESTIMATE FAIL``, since such figures sign nothing
off.

The self-test (``make flat-timing-selftest``) times run P7's placed core
inside the synthesized chip. It must fail on setup slack, which it does at
-4.380 ns (TNS -4,624.459 ns, 3,900 endpoints; hold -0.698 ns; an estimate
with ideal clocks, estimated core wires and no chip wires, run FT1). A second
run without the chip's SPEF must fail on the missing input. No routed level
exists yet, so the check itself has not run.

6 DC electromigration
=====================

6.1 Method
----------

The sign-off command's IR check leaves the current of every grid segment
in ir/NET.current.csv (amperes). scripts/em_shapes.tcl writes the supply
wires, vias with their cut counts, and macro supply pins of the final
database, and scripts/em_check.py divides each segment's current by the
width of the narrowest shape that holds both its ends, or a via segment's
current by the cut count of the nearest via of that layer pair. The limits
are the technology LEF's ``DCCURRENTDENSITY AVERAGE`` values, in mA per um
of width for routing layers and mA per cut for cut layers. The worst ratio
of each layer is reported.

Segments that leave the grid into a standard cell's supply pin belong to the
cell's own layout. They are counted with their largest current and not
judged.

6.2 Pass rule and negative test
-------------------------------

The check fails when a ratio exceeds 1.0, when a segment with current lies
on no known shape, when a layer has no limit or a limit in a form other than
a single average, and when a file is missing or has a line it cannot read.
The verdict is ``EM CHECK PASS``.

The self-test (``make em-check-selftest``) multiplies the currents by 1,000,
which must fail on the limit, and appends a short line, which must fail as
not understood.

6.3 Results
-----------

On run R5's routed core, with the currents of its complete sign-off run
(build/signoff/r5_core/ir, copied to build/own_em/r5_ir), the check passes:
the worst ratio is 0.246 on Metal1 (at 1790.41, 627.48 um on VDD), 0.019 on
Via1 to Via4, 0.014 on TopVia1 and below 0.001 on Metal4, Metal5 and
TopMetal1. 111,033 segments inside cell pins carry 0.063 mA at most.

7 Synthesis match
=================

The sign-off rtl check compares the final netlist with the RTL register by
register. It does not pair registers that synthesis merged into one of
another name (run R5: ``u_fe_rx.recent_valid[0]`` is kept as
``u_fe_rx.aligned``, two of fe_rx's request bits as ``req[64]``), and then
reports every register that reads them as different. Until that is
settled, ``make synth-match`` stands in: it synthesizes the current RTL with
the flow's script into build/own_synth and requires the result to equal the
layout's synthesized netlist byte for byte. With the sign-off equiv check
(final netlist against that synthesis) passing, the layout then carries
the current RTL as far as the flow's synthesis is correct. The verdict is
``SYNTH MATCH PASS``.

The self-test (``make synth-match-selftest``) changes the first
``sg13g2_nand2_1`` of the netlist into ``sg13g2_nor2_1``, which must fail.

On run R5 the check passes (build/r5b/synth.v) and its self-test fails the
changed netlist as required. An induction proof of fe_rx alone, its RTL read
as the rtl check reads it against the flow's synthesis, proved all 844
points (build/rtl_probe, outside the flow).
