============
Run records
============

1 Run table
===========

The runs that decided something are listed below. WNS and TNS are setup
figures at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
uncertainty, hold the worst hold slack at either corner, each with the
parasitics of its stage: placement estimates and ideal clocks up to
placement, the built tree after it, global-route estimates at global route
and extraction after detailed route. Each figure is from the flow's own
timer, not a sign-off figure.

.. table:: Runs

   ==== ========================================= ============ ======= ========= ======= ======== === =========================
   Run  What                                      Stage        WNS ns  TNS ns    Hold ns Overflow DRC Area
   ==== ========================================= ============ ======= ========= ======= ======== === =========================
   S1   first synthesis of the full RTL           synthesis    n/a     n/a       n/a     n/a      n/a 79,153 cells
   P1   first placement (place_repair 1)          placement    -14.41  -27,906.5 -0.67   not run  n/a 2,368,396 um2
   P5   one reset stage per unit                  placement    -3.36   -4,716.3  -0.68   not run  n/a not kept
   P7   timing-pipelined RTL, scan                placement    -3.32   -4,580.1  -0.70   not run  n/a 52.6% of the core
   P8   requests from flops, RTL pipelined        placement    -0.128  -1.953    -0.695  not run  n/a 2,500,544 um2, 52%
   P9   X-clean host port, chain ends             placement    -0.157  -3.657    -0.690  not run  n/a 2,503,072 um2, 52%
   CTS1 clock tree and hold repair on P9          clock tree   -3.865  -27.6     +0.017  not run  n/a 2,714,818 um2, 56.6%
   P10  host port registers at pins               placement    -0.157  -3.672    -0.690  not run  n/a 52% at floorplan
   CTS2 clock tree on P10, port budgets           clock tree   -1.061  -8.5      +0.023  not run  n/a 2,712,858 um2, 56.6%
   G1   global route of CTS2, no repair           global route -6.711  -887.1    -1.381  0        n/a 2,714,589 um2, 56.6%
   R1   detailed route of G1                      detail route not run not run   not run 0        0   2,715,471 um2, 57%
   F1   fill, extraction and GDS of R1            GDS          -49.296 -51,771.0 -4.544  0        0   2,715,471 um2, 56.6%
   C1   chip pad ring to GDS, core abstract       chip GDS     n/a     n/a       n/a     0        185 3,070 x 2,676 um die
   G2   repair at global route on P9              global route -3.359  -111.3    -0.994  0        n/a 57.4%
   G2D  detailed route of G2, finish, views, chip GDS, chip    -7.205  -293.3    -0.668  0        0   chip die 3,070 x 2,816 um
   R5   frozen RTL, placement                     placement    -0.733  -6.761    -0.703  not run  n/a 52.0% at floorplan
   R5   clock tree and hold repair                clock tree   -0.570  -7.2      +0.017  not run  n/a 56.9%
   R5   global route and repair                   global route -2.359  -55.3     -0.728  0        n/a 57.2%
   R5   detailed route, antenna rounds, finish    GDS          -3.832  -250.8    -0.520  0        0   57.3%
   R5E  ECO on R5's route, stopped                ECO route    -2.611  -26.3     +0.050  0        64k 57.6%, estimate before routing
   R5E2 ECO on R5, freed tracks, stopped          ECO route    -2.611  -26.3     +0.050  0        87  57.6%, estimate before routing
   R6   placement regions, south band 380 um      placement    -0.305  -6.553    -0.703  not run  n/a 52.0% at floorplan
   R6   clock tree and hold repair                clock tree   -0.872  -18.4     +0.018  not run  n/a 56.5%
   R6   global route and repair                   global route -1.696  -119.6    -1.340  0        n/a 56.9%
   R6   detailed route (before antennas), finish  extracted    -2.341  -1,036.9  -1.590  0        0   56.9%, not kept
   R7b  regions for every unit                    placement    -0.312  -6.395    -0.707  not run  n/a 52% at floorplan
   R7b  clock tree, global route                  global route not run not run   not run 51,027   n/a stopped on overflow
   R7d  regions for acq and the bank strips       trial route  -5.553  -1,254.3  not run 996      n/a no repair
   R7e  regions for all units but the hub         trial route  -12.708 -2,805.2  not run 17,146   n/a no repair
   R8a  banks 3 and 5 lowered 280 um              placement    -0.289  -4.065    -0.690  not run  n/a 52.3% after placement
   R8a  trial route with repair                   trial route  -0.478  -2.915    not run 254      n/a R5 on the same terms: -1.703, -12.345
   R8a  clock tree, global route                  global route not run not run   not run 2,769    n/a stopped on overflow
   R8b  banks 3 and 5 lowered 200 um              placement    -0.112  -2.061    -0.700  not run  n/a 52% at floorplan
   R8b  clock tree, global route and repair       global route -2.721  -77.0     -0.783  0        n/a 57.4%
   R8c  lowered 280 um, south band 400 um         global route not run not run   not run 55       n/a stopped on overflow
   R9a  R5 floorplan, flow of 1e1747b             placement    -0.257  -10.862   -0.690  not run  n/a 54% after placement
   R9a  clock tree, global route and repair       global route -1.365  -71.4     -0.859  0        n/a 59.5%
   R9b  lowered 200 um, flow of 1e1747b           placement    -0.211  -7.087    -0.686  not run  n/a 54% after placement
   R9b  clock tree and hold repair                clock tree   -0.847  -11.7     -0.042  not run  n/a 59.0%
   R9b  global route and repair                   global route -1.553  -57.3     -0.632  0        n/a 59.6%
   R9b  detailed route, antenna rounds, finish    GDS          -0.669  -9.9      -0.795  0        0   59.7%
   R9E  ECO on R9b's route                        ECO route    -0.669  -6.8      +0.050  0        0   estimate before routing
   R9c  R9b's tree, GRT_BUFFER_REPAIR=1           global route -1.120  -36.3     -0.758  0        n/a
   R10a bank registers moved after placement      placement    -1.399  -23.934   -0.678  not run  n/a stopped, see route_r10.rst
   R10  bank registers fixed first, flow ea221e8  placement    -0.288  -8.771    -0.690  not run  n/a 54% after placement
   R10  gates at loads, 300 um trunk, pin buffers clock tree   -0.571  -8.6      +0.002  not run  n/a 60.0%
   R10  global route, four capacity settings      global route not run not run   not run 16 to 68 n/a stopped on overflow
   R11  R10's flow, R9b's placement, flow 50d3d50 placement    -0.211  -7.087    -0.686  not run  n/a R9b's placed.odb
   R11  clock tree and hold repair                clock tree   -0.436  -7.0      -0.116  not run  n/a 60.0%
   R11  global route, buffering repair            global route -0.904  -32.8     -1.029  0        n/a 60.8%
   R11  detailed route and finish                 GDS          -0.660  -14.5     -0.790  0        0   60.8%, 8.52 m of wire
   R12  clock routes round macros, flow 1c184d4   clock tree   -0.769  -11.6     -0.116  not run  n/a R11's placement, 60.1%
   R12  global route, clock nets first            global route -1.000  -25.3     -0.231  0        n/a 60.8%
   R12  detailed route and finish                 GDS          -0.456  -8.2      -0.196  0        0   60.9%, 8.55 m, 1 antenna
   R12E ECO on R12, flow cfcc151                  GDS          -0.778  -17.5     +0.050  0        0   60.9%, 24 slew pins
   R12F ECO, estimates under the extraction       GDS          -0.374  -3.9      -0.005  0        0   60.9%, no slew pin
   R12G R12F, margin, long wires                  GDS          -0.355  -3.7      -0.005  0        0   60.9%, no slew pin
   R12I ECO, sizing on the extraction, e37e84e    GDS          -0.355  -3.6      -0.006  0        0   60.9%, no slew pin
   R12J hold pass on R12I's ECO, c388310          GDS          -0.355  -3.6      +0.051  0        0   60.9%, 6 delay cells
   C3b  clock trial 3b on R12's placement         clock tree   -1.895  -25.5     +0.070  not run  n/a 62.0%, clk spread 0.571 ns
   REL  release 1.0: make signoff, clean clone    GDS          -0.355  -3.6      +0.051  0        0   R12J repeated byte for byte
   C3b  the same, all nets routed together        global route not run not run   not run 88       n/a failed after 50 rounds
   R13  trial 4, clocks over banks (TopMetal1)    clock tree   -0.439  -11.0     -0.112  not run  n/a R12's placement, 60.2%, spread 0.414 ns
   R13  global route, then stopped                global route -1.190  -29.6     -0.110  0        n/a TopMetal1 not allowed for clocks
   R13D R12's tree padded (CLOCK_BALANCE=1)       clock tree   -0.759  -19.2     -0.063  not run  n/a 61.3%, spread 1.025 ns
   R13B trial 5, gates by side, padded            clock tree   -0.418  -10.2     +0.037  not run  n/a 60.2%, spread 0.601 ns
   R13B global route, clock nets first            global route -1.056  -23.2     -0.248  0        n/a spread 0.696 ns (R12: 1.277 ns)
   R13B detailed route, ECO, hold pass, finish    final db     -0.167  -1.6      +0.050  0        0   61.0%, 8.48 m, clk spread 0.606 ns
   R14  RTL of 54668a1, release flow              placement    -0.254  -4.708    -0.679  not run  n/a 54% after placement
   R14  clock tree and hold repair                clock tree   -1.281  -49.1     -0.047  not run  n/a 60.5%
   R14  global route, data nets after clocks      global route not run not run   not run stopped  n/a over 3 h 30 min in overflow rounds
   R14P probe on R14's tree, 3 rounds             global route not run not run   not run 10,087   n/a over the bank macros
   RELP probe on the release tree, 3 rounds       global route not run not run   not run 11,580   n/a over the bank macros
   R15  RTL of 54668a1, placement seed            placement    -0.274  -6.854    -0.685  not run  n/a 54%, 14,744 cells seeded
   R15  clock tree and hold repair                clock tree   -0.681  -10.1     -0.082  not run  n/a 60.1%
   R15  global route, data nets after clocks      global route -0.871  -24.9     -1.074  0        n/a 60.9%, 58 min
   R15  detailed route                            detailed     -0.666  -9.1      -0.481  0        0   8.61 m, 0 antenna nets
   R15  timing ECO and its route                  detailed     -0.506  -4.7      +0.025  0        0   61.0%, 674 nets rerouted
   R15  hold pass (setup steps), 55f4105, finish  GDS          -0.257  -2.4      +0.027  0        0   61.0%, 46 nets, 14 delay cells
   R16F first clock pass, 9d65e61 (set aside)     final db     -0.257  -2.4      -0.446  0        0   clock loop at two leaves
   R16  clock pass on R15, bdbdf07                ECO route    -0.257  -2.4      +0.050  0        0   229 nets, 4 gates by side
   R16  last hold pass, finish                    GDS          -0.247  -2.2      +0.051  0        0   60.9%, clk spread 1.354 ns
   ==== ========================================= ============ ======= ========= ======= ======== === =========================

Run REL, release 1.0 (``make signoff`` on a clean clone of commit 8bae7a8), is described in release_1_0.rst. Runs R14, R14P and RELP are described in route_r14.rst, run R15 in route_r15.rst and runs R16F and R16 in route_r16.rst (R15's detailed-route figures are the ECO stage's extracted timing of the routed database before any edit). Runs R10a, R10 and R11 are described in route_r10.rst, runs R12 and R12E to R12J in route_r12.rst, trials C3b, R13, R13D and R13B in clock_trial.rst (the WNS of R12F, R12G, R12I and R12J at GDS is on the host outputs, which the flow's two-corner session reads low; their worst other setup figure is a func-mode scan input path, -0.107 to -0.111 ns, that sign-off passes, and sign-off passes setup and hold on R12I and R12J). Run R6 is described in route_r6.rst, runs R7b to R7g in route_r7.rst,
runs R8a to R8c in route_r8.rst and runs R9a to R9E in route_r9.rst (R9b
is the layout of record; its WNS at GDS is on the host outputs, which the
flow's two-corner session reads about 1 ns low). Runs G2, G2D and R5 are described in route_second.rst (G2D's figures are the
flow's extracted timing before the corner scaling of the nominal rules, and
its DRC count is the router's). R5's complete sign-off runs and run R5E,
stopped as not converging, are described in signoff_first.rst, and run R5E2
(build/eco_r5b, the router's violations after its 13th pass) in
doc/flow.rst section 3.5 (R5E's DRC
count is the router's violations after its fourth pass). Runs P1 to P9 are described in place_repair.rst and run C1 in
chip_first.rst (its DRC count is the density rules only, with the core drawn
as its abstract). Run CTS1 is described in clock_first.rst, runs CTS2, G1 and R1 in
route_first.rst (R1 leaves 2 antenna nets). The CI test on a clean checkout of commit a521008
placed the core with exactly run P10's figures. The cell count by unit of
the current RTL is in cells_by_unit.txt (``make cells-by-unit``).

2 Size against the plan
=======================

The plan estimated about 32,000 cells and 650,000 um2 of cells. The RTL of
run P8 (commit 3131294) synthesizes flat to 85,937 cells and 1,338,523 um2
(build/bbrx_core/synth_stat.txt); counted by unit (cells_by_unit.txt, a
hierarchical run that does not merge equal registers across units) it is
95,309 cells, of which 13,236 are tie cells on the reset pins of flops
without a reset (every flop of the kit has a reset pin), 14,830 are flops
and 67,243 are logic, 1.42 mm2 in all. Flat synthesis merges equal
registers, so the placed core holds 14,640 scan flops (four chains of
3,660). The largest departures are the acquisition engine (22,709 cells
against 6,000, per-channel state, two CORDICs and their pipeline), the
crossbar (16,751 against 9,000, before hold padding) and the equalizer
(15,937 against 5,000, its complex multiplier and CORDIC). The pipelining
of run P8 added about 2,300 flops and 134,000 um2 to run P7's netlist. The
decoder keeps N = 8 ACS units: N = 16 would move the count further from the
plan. At the starting utilization of 52% this gives a core of 2,319.84 um by
2,063.88 um (run P8's floorplan), against the plan's 1,310 um.

3 Bench and coverage
====================

The chip testbench has five runs (workload, rates, stall, resets, backlog),
all passing on the RTL of commit 83bddc5 (``signoff run --only bench``,
build/tb_bench: 35.8 s in all, 30.2 to 37.5 s in earlier runs; 40.8 s once
for the core's configuration on a loaded machine). Coverage is 98.95% of
lines and 98.11% of branches at both levels, with no exclusion
(build/tb_cov_chip, build/tb_cov_core). The mutant check catches 21 of 30
and 15 of 20 at the chip level and 20 of 30 and 14 of 20 in the core's draw
(signoff/pending, doc/verification.rst section 6.2).

4 RTL freeze
============

The RTL is frozen at commit 83bddc5. The last changes were the two
front-end fixes that the backlog run called for (commits 15ac41d and
6889070, route_second.rst section 1) and two assertions in host_tx. Later
RTL changes need a reason from a report, a review or a failing test.

At the starting utilization of 52% the frozen RTL gives the figures below.

.. table:: Outline at the freeze

   ====================== ============================ =====================================
   Item                   Figure                       Run
   ====================== ============================ =====================================
   Cells, flat synthesis  85,918 (1,341,011 um2)       R5 (build/bbrx_core/synth_stat.txt)
   Core outline           2,319.84 x 2,067.66 um       R5 floorplan, 52.0% utilization
   Core die (block)       2,329.44 x 2,075.22 um       R5 floorplan
   Chip die               3,070 x 2,816 um             chip floorplan with a block of that
                                                       outline (run G2's chip)
   ====================== ============================ =====================================
