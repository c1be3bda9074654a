===============================================
Core and chip to GDS on the frozen RTL (run R5)
===============================================

1 RTL changes before the freeze
===============================

Two defects were found by a chip testbench run that builds a sample backlog
in the front end's FIFO (``+test=backlog``). Both were fixed in the RTL, and
the run passes since commit 6889070.

.. table:: Defects found by the backlog run

   ===================================== ============================================ ==========================================
   Case                                  Failure                                      Fix (commit)
   ===================================== ============================================ ==========================================
   clk slowed for four fe_clk periods,   the FIFO drained at one sample in 8 cycles,  acq holds the FIFO back while its queue
   no FIFO overflow                      acq takes 11, so acq's four-place queue      is full (``smp_room``, 15ac41d)
                                         overflowed (assertion ``queue_room``);
                                         channel 0 lost its first frame with no
                                         FIFO_OVERFLOW set
   clk slowed for 40 fe_clk periods,     around the overflow's gap two samples of     fe_rx drops a sample whose channel is
   FIFO overflow                         one channel reached acq back to back         among the last five accepted (6889070)
                                         (assertion ``slot_channel_free``)
   ===================================== ============================================ ==========================================

The message of commit 15ac41d says that the first fault closed a frame with
wrong bytes. A probe of the decoder's PHR results showed instead that the
frame was lost and that the testbench had compared the next, intact frame
with the lost one. Each fix has a check in the fe_rx unit testbench (a model of acq's queue, and
the spacing of samples of one channel), and each check was seen to fail on a
copy of fe_rx without the fix. The host port's multicycle paths gained two
RTL assertions (83bddc5), seen to fail on a copy of host_tx with the phase
decodes swapped.

2 Flow changes
==============

Run G2 (the previous route) and a sign-off trial on it showed the causes
below. Every fix went into run R5.

.. table:: Flow changes from run G2

   ======================================== =================================================== ===========================================
   Finding                                  Figure                                              Change
   ======================================== =================================================== ===========================================
   clock-gate enables far from their gate   3.2 ns slew on a 0.17 pF enable net, gating check   slew and capacitance repaired after the
                                            -1.06 ns (run CTS2)                                 tree, 20% margin
   full reroute after hold repair makes     two acq nets of 0.2 pF with 2.6 ns slew, setup      slew and capacitance repaired again on the
   its own detours                          -3.36 ns (run G2)                                   final route, incremental route after it
   a tree net above the fanout limit        16 loads under a decoder clock gate (run R5's       loads split by position behind buffers
                                            first tree)
   sign-off derates the nominal RC rules    max and min RC are the capacitance times 1.12 and   flow SPEF scaled by the same factors
                                            0.88 (sign-off's corners note)
   extraction in the ECO session            router stopped on bent wires (DRT-1010)             extraction in a session of its own
   timing views with a generated host_clk   model arcs from host_clk to itself (-15 ns), chip   views written without that clock
                                            host outputs -7.9 ns
   output pads at board loads               18 pad pins over the pads' Liberty limits           listed under timing.macro_pin
   crossings inside the core at chip level  4 exceptions matched no path                        moved to bbrx_chip.flat.sdc
   the kit's SRAM GDS holds empty cells     the chip stream called 8 edge cells missing         empty library cells accepted
   ======================================== =================================================== ===========================================

The ECO stage (flow/bbrx_core/eco.tcl: extraction, sizing and hold repair,
reroute of the changed nets) was tried on run G2's route. Sizing took the
extracted setup WNS from -7.25 to -5.88 ns, and 2,962 nets were routed
again, but the trial was stopped by the machine's memory limit during
detailed routing, while sign-off trials ran beside it. It has not completed
a run.

3 Sign-off trials on run G2
===========================

Run G2's detailed route (the previous RTL, P9's placement with the tree and
repair of that time) was finished with 0 DRC markers and 0 antenna nets
after two antenna rounds (100 minutes at 8 threads), then filled, streamed,
given its three views and set into the chip (``make chip``, die 3,070 x
2,816 um). The sign-off command was run on both, with configurations under
build/ that point at these files, for the layout, deck and timing checks.
The DRC runs were stopped after 45 minutes, when the machine ran out of
memory with both levels' decks and an ECO trial running together. The
results are listed below.

.. table:: Sign-off trials on run G2

   ============ ============================ ===================================================================
   Check        Core (build/so_g2)           Chip (build/so_chip_g2, after the fixes of section 2)
   ============ ============================ ===================================================================
   placement    pass                         pass
   macros       pass                         pass
   grid         pass                         pass
   routing      pass                         pass
   antenna      pass                         pass (the output pads' LEF has no gate area)
   power        pass                         pass (the block's power only as its Liberty gives it)
   ir           pass                         pass
   lvs          pass (SRAMs as black boxes)  error: the block has no passing sign-off of its own yet
   drc          stopped                      stopped
   parasitics   pass                         pass
   corners      pass                         pass
   slack        fail                         fail: scan_in hold -2.04 ns, irq and scan_out setup -4.73 ns
   clocks       fail: 825 ps pin slew        pass
   electrical   fail: 775 slew pins          pass
   constrained  pass                         pass
   sdc          pass                         pass
   exceptions   pass                         pass
   ============ ============================ ===================================================================

The core's worst figures on run G2 were setup -8.51 ns (an acq path with two
unrepaired 0.2 pF nets, the cause fixed in section 2), recovery -0.77 ns in
the fe_rx reset tree, hold -0.50 ns at the bank request registers at the
fast corner, hold in scan mode -3.19 ns on functional crossings into
synchronizers (the Liberty's hold check on a scan flop's D pin ignores the
scan enable), and a clock-pin slew of 825 ps at typical under the bank clock
gates, whose leaf nets carry up to 0.43 pF.

At the chip, scan_in hold and the setup of irq and functional scan_out miss
because the core's clock insertion of about 4 ns is not in the chip's port
budgets, which count from the chip's clk pin: the chain inputs need that
much delay inside the core, and irq and scan_out cannot settle at the pin
within the clk period that launched them through the 4 mA pads. Both are
to be re-derived before the chip is signed off.

4 Run R5: the frozen RTL through global route
=============================================

Run R5 synthesized the RTL of commit 6889070 (logic equal to the frozen
83bddc5, whose last change added assertions only), placed it on the 52%
floorplan and built its clock tree with the flow of section 2, at 8 threads.
Its first global-route stage spent over 40 minutes in hold repair with
global-route parasitics and was stopped; the stage now repairs hold with
placement parasitics, and the second attempt (build/r5b) took 35 minutes.
The figures of each stage are listed below (slow corner setup, hold at the
slow and fast corners, ns; estimates from the flow's own timer).

.. table:: Run R5 by stage

   ======================== ========= ========= ========= ========= ========================================================
   Stage                    Setup WNS Setup TNS Hold slow Hold fast Note
   ======================== ========= ========= ========= ========= ========================================================
   placement                -0.733    -6.76     n/a       n/a       acq CORDIC direction fan-out
   tree, before repair      -2.007    -71.3     -0.282    -0.293
   tree, repaired           -0.570    -7.2      +0.104    +0.017    clk -0.384; host outputs -0.57 in the two-corner session
   global route, unrepaired -4.644    -753.6    -0.533    -0.558    0 overflow, 10.7 minutes
   after the full reroute   -2.368    -34.0     -0.561    -0.728
   global route, final      -2.359    -55.3     -0.561    -0.728    57.2% utilization, 0 antenna nets
   ======================== ========= ========= ========= ========= ========================================================

The clock tree report (scripts/clock_tree_report.tcl, placement parasitics)
gives 14,401 ``clk`` sinks, a mean insertion of 4.11 ns with 0.66 ns of
spread, and the bank macros clocked 0.58 to 1.15 ns ahead of their
registers. One tree net under a decoder clock gate was split for fanout.

The worst setup paths at global route are inside the acquisition CORDICs,
from the step register through the direction decision (-2.36 ns), and the
equalizer's pilot bit (-1.41 ns). The worst hold paths (-0.73 ns at the fast
corner) are register to register between neighbouring crossbar and
equalizer flops on different clock branches. Both are left to the
detailed route and the ECO stage. The global route has no overflowing gcell,
shown below over the die and macro outlines.

.. image:: congestion_r5.png

5 Run R5: detailed route, finish, chip and sign-off
===================================================

The detailed route (14 threads) took 58 minutes to its first result, with
no DRC marker, 8.24 m of wire and 93 nets over the antenna ratio
(route_first.odb). Two antenna rounds then ended with no DRC marker and no
antenna net (route.odb), 20 minutes later. To leave time for sign-off, the
finish stage had already taken the first result (``FINISH_FROM=route_first``),
so the GDS, views and chip below carry the 93 antenna nets. The extracted
figures of the finish stage (scaled nominal rules, ns)::

   final timing: setup slow WNS -3.814 TNS -247.7, hold slow WNS -0.523 TNS -12.67, hold fast WNS -0.373 TNS -17.66 (ns)

With extracted wires the ``clk`` tree spreads more than the placement
estimate showed (scripts/clock_tree_report.tcl)::

   clock        sinks  macros levels fanout      min     mean      max     skew repeaters
   clk          14401      12     28      8    3.723    4.184    5.246    1.523      6541

The chip was built around the core's views and GDS (``make chip``, die
3,070 x 2,816 um, chip check pass: pads in order, 44 routed nets). Both are
shown below.

.. image:: routed.png

.. image:: chip.png

``signoff run`` was started on both levels, the chip without its DRC and
mutant checks to fit the time. The chip run ended (23 checks passed; failed
gatesim, crossings, lvs, slack and levels). The core run had not ended when
these records were written; its results so far are listed below with the
chip's, and every failure is a row of signoff/pending.

.. table:: Sign-off of run R5

   ============ ============================================= ============================================
   Check        Core (build/signoff/bbrx_core, partial)       Chip (build/signoff/bbrx_chip)
   ============ ============================================= ============================================
   lock         pass                                          pass
   design       pass                                          pass
   bench        pass, 46 s                                    pass
   coverage     pass                                          pass
   size         pass                                          pass
   structure    fail: 3 lockup latches not allowed            pass
   equiv        pass                                          pass
   rtl          not finished                                  pass
   crossings    fail: 711 crossings without an entry          fail: 3 (func) and 17 (scan) port crossings
   gatesim      not finished                                  fail: eq assertion from random starts 1, 3
   placement    pass                                          pass
   grid         pass                                          pass
   routing      pass                                          pass
   antenna      fail: 93 nets (first route result)            pass
   lvs          pass (SRAMs as black boxes)                   error: the block is not signed off
   parasitics   pass                                          pass
   corners      pass                                          pass
   slack        fail: setup -3.60, hold -0.46, scan -3.02     fail: scan_in hold -2.87, scan_out -5.15
   electrical   fail: 230 slew and 100 capacitance pins       pass
   clocks       not finished                                  pass
   power, ir    not finished                                  pass
   drc          not finished                                  not run
   mutants      not finished (20 of 30 in build/tb_mut_core)  not run (21 of 30 in the CI run)
   levels       n/a                                           fail: the block's run has not passed
   ============ ============================================= ============================================

The project's own checks on run R5 are listed below.

.. table:: Own checks on run R5

   ================== ======= =====================================================================
   Check              Result  Figure
   ================== ======= =====================================================================
   scan-sim           pass    routed netlist, chains of 3,670 and 3,671 flops, two capture rounds
   reset-sim          pass    routed netlist, no control output unknown after reset
   bank-slack         fail    return -0.825 ns at bank 2, request -0.416 ns at bank 4 (6 of 16 edges)
   flat-timing        fail    setup -3.814 ns, hold -0.523 ns at slow; no chip SPEF (115 drivers)
   check-floorplan    pass    52.0% at floorplan, pins clear of macros
   check-chip         pass    pads in board order, 44 routed nets
   em-check           no run  no current files from the core's sign-off run yet
   ================== ======= =====================================================================

What to fix first: finish from the clean route.odb; run the ECO stage for
the slew, capacitance, setup and bank return misses; list the lockup
latches and the crossings; re-derive the chip's scan_in, irq and scan_out
budgets against the core's clock insertion; and find why the equalizer's
staging assertion fires from random starts.
