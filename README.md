# Drohobych-BBRX

Drohobych-BBRX is an eight-channel IEEE 802.15.4g MR-OFDM option 1 baseband
receiver (MCS0 to MCS3) for smart-meter mesh collectors, built as a full chip on
IHP SG13G2: a 133.33 MHz shared datapath, ten SRAM macros and 64 pads. The core
partition `bbrx_core` holds the logic and the macros; the chip top `bbrx_chip`
holds the pad ring around it.

![bbrx_chip, run R15: pad ring, the ten SRAM macros and the core's cells by unit](runs/chip_units_r15.png)

The picture shows run R15's chip (3,070 x 2,816 um) with the core's cells
coloured by unit (`make chip-picture`, scripts/chip_units_png.py). Only
registers and macros carry their unit in their names; every other cell
takes the unit most common among the cells it connects to, so the unit
areas are an estimate from connectivity.

**Layout of record: run R15, the mended RTL, not signed off.** The RTL
of this commit (last changed in commit 54668a1) mends four faults of
release 1.0's RTL: the front-end guard could settle into taking every
other sample after misframed or lost samples, PSDUs of 2,044 to 2,047
bytes were lost, a reset inside an acquisition slot could make a channel
detect a false STF, and `CH_STATE` kept the MCS of the last received
frame when a frame was dropped. Each has a test that fails on the
earlier RTL and passes now: the chip bench's recovery and reset_on_air
runs, the scheduler unit bench's phr_length, max_length and ch_state
runs, and the chip runs longest and drop_mcs, run by hand
(doc/verification.rst sections 3.8 to 3.11 and 6.4, doc/unit_ctrl.rst
section 7). The sign-off settings name only the registers that
synthesis merges.

Run R15 lays this RTL out from a placement seed, the named cells of the
release RTL's placed core (doc/floorplan.rst section 3.3), with release
1.0's thread counts: placement to the ECO's full pass with the flow of
commit f7fa135, and the ECO's hold pass, finish, views, chip, both
sign-off runs, the own checks and `make handoff` with the flow of commit
55f4105, whose hold pass first mends setup on its own extraction (moves
buffers that lie off their way, sizes, and sizes up the clock buffers of
macros that start missing paths; doc/flow.rst section 3.6). The record
is runs/route_r15.rst. The flow's ECO stage is generic, so no ECO script
or patch is tied to either layout; R15 is finished from the first hold
pass (`FINISH_FROM=eco_hold`), which this commit's flow still runs
unchanged. Every figure below is run R15's, made with the flow of commit
55f4105, unless a row names another run. Its verdicts:

- bbrx_core: **SIGNOFF OPEN**, 28 checks passed, open only on rtl:
  setup +0.050 ns (bank 5 read hop), hold +0.031 ns (bank 7 scan hop at
  fast), clocks, electrical, antenna, DRC (0 markers), LVS, equiv,
  gatesim (14 runs), power 93.51 mW at typical with the workload's
  activity (50.80 mW of it clock), IR 0.062% VDD and 0.052% VSS,
  mutants 27 of 30 and 15 of 20 pass (build/signoff/bbrx_core, 2 h 18 min
  at `-j 8`).
- bbrx_chip: **SIGNOFF OPEN**, 28 checks passed, open on mutants (24 of
  30 against 26) and levels (the core says OPEN): setup +0.317 ns, hold
  +0.111 ns, DRC (0 markers), LVS, power 97.77 mW, IR 0.838% VDD pass
  (build/signoff/bbrx_chip, 1 h 1 min at `-j 8`).
- Own checks: scan-sim, reset-sim, bank-slack (worst return +0.022 ns,
  bank 5; runs/bank_slack.csv), flat-timing (all six sessions, setup
  +0.022 ns, hold +0.027 ns), em-check (0.248 of the Metal1 limit),
  em-check-chip (0.098 of TopMetal2) and synth-match pass. `make handoff`
  then built the 21 hand-off files (3 min).

The core's rtl check fails 187 of 14,878 registers on R15: 128 of them
are fe_rx registers fed by `recent_valid[1]` and the guard's decision,
which read `recent_valid[0]`, a flop that synthesis merges into
`aligned`, and the rest are the u_deint and u_eq registers that it
already failed on release 1.0's layout, while it passes on run R9b's
layout of the same synthesis netlist. With `recent_valid[0]` left out
of the settings it fails 210. It stays open on a pending row whose
reason starts with 'tool:', with `make synth-match` and equiv standing
in (runs/rtl_check.rst sections 6 to 10). The chip's six surviving
mutants are listed under open items. The clock tree's spread (2.18 ns
extracted on R15, 1.50 ns on release 1.0, against the 0.40 ns aim) is the
largest open design finding.

**Run R16: R15's clock tree mended by ECO, checked but not signed off in
full.** R15's late `clk` registers hung behind tree wires that the builder
drew straight across the bank 3 and bank 5 pair and that the router led
round it (bank 5's gate north of the pair with its macro pin and 41 sinks
south of it, bank 7's subtree crossing the pair three times, and an
ungated leaf led round bank 6; runs/route_r16.rst section 2). The flow of
this commit adds an ECO clock pass (doc/flow.rst section 3.7) that gives
those groups a copy of their gate and a tree on their own side, with each
macro kept on the gate of the RTL, and retaps the ungated leaves, then a
last hold pass on its own extraction (section 3.8). Run R16 is that flow
on R15's hold pass database. On its finished database, extracted at slow,
the `clk` register spread is 1.354 ns (2.744 to 4.098 ns; R15 2.178 ns,
release 1.0 1.496 ns), every macro clock pin is 0.018 ns to 0.758 ns
ahead of its request and read registers (R15: bank 5's -0.039 ns), and the
finished core's clock report, which now fails over those limits and
fails on R15's database, passes. The flow's own timer reads hold
+0.051 ns at fast and +0.107 ns at slow and setup +0.050 ns outside the
host outputs (-0.247 ns on them, read low by the flow's two-corner
session as on R15). The sign-off command's groups that end within an
hour were run on R16 (runs/route_r16.rst section 6): on the core 20 pass,
among them slack (setup +0.083 ns, hold +0.070 ns), clocks (clock skew
1.287 ns, R15 2.066 ns), equiv, structure, lvs and routing, and rtl stays
open on its tool row with the same 187 registers as R15; on the chip,
with R16's core views, slack (setup +0.329 ns, hold +0.117 ns), clocks,
electrical, equiv and structure pass; bank-slack, flat-timing,
scan-sim, reset-sim and synth-match pass.
The core's DRC, power, IR, gate-level simulation and mutants, the chip's
DRC, LVS, power, IR and levels, and em-check and em-check-chip have not
run on R16, so R15 stays the layout of record until both complete runs give
R15's verdicts on it.

**Release 1.0, not signed off.** Release 1.0 is the commit that adds
runs/release_1_0.rst; its flow, RTL (frozen at 83bddc5), constraints and
sign-off settings are those of commit 8bae7a8. `make signoff
SIGNOFF_JOBS=6` on a clean checkout of 8bae7a8 rebuilt both levels and
ran both sign-offs and the own checks in 282 minutes and repeated the
run of record of that RTL, R12J, byte for byte (runs/release_1_0.rst):
bbrx_core SIGNOFF OPEN on rtl (setup +0.024 ns, hold +0.050 ns),
bbrx_chip SIGNOFF OPEN on mutants and levels (setup +0.426 ns, hold
+0.104 ns), every own check passing. Its run records are
runs/route_r12.rst (R12, R12E to R12J); runs/clock_trial.rst holds the
clock tree trials (trial 5, run R13B, reached a 0.61 ns spread with
opt-in settings that are off by default), and runs/route_r10.rst,
runs/route_r9.rst, runs/signoff_first.rst, runs/route_second.rst and
runs/route_r6.rst to runs/route_r8.rst the earlier runs.

## Targets and measured results

Rows name the run that gave each figure; R15 is the layout of record and
R12J release 1.0's, which the release run repeated exactly
(runs/release_1_0.rst section 4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained PSDU throughput, 8 channels at MCS3 | at least 6,400 kb/s | 6,400 kb/s, 16 of 16 frames intact, with six sample backlogs | chip bench run workload, RTL 83bddc5 |
| Every MCS, both depths, resets, back-pressure, FIFO overflow, misframed slots, a reset inside a sample slot | frames intact or ended as specified | 9 of 9 bench runs pass at the chip level, the recovery and reset_on_air runs included; the longest (2,047-byte MCS3 PSDU) and drop_mcs runs pass when run by hand (doc/verification.rst section 6.4) | `signoff run --only bench` (build/signoff/bench_9), commit 87f81dc; CI rehearsal of 8086bd3 |
| Bench time | under 40 s | chip 98 s for the nine runs beside the core's global route, 103 s in a CI rehearsal (not met; 66 to 79 s for the seven runs of release 1.0 on this machine) | build/signoff/bench_9, CI rehearsal of commit 8086bd3 |
| Coverage | 90% of lines and branches | 98.95% of lines (3,764 of 3,804), 98.31% of branches (1,508 of 1,534) | CI rehearsal of commit 8086bd3 (`make test`) |
| Mutants caught | 26 of 30 and 14 of 20 | chip 24 of 30 and 15 of 20 on the mended RTL (survivors without an effect at the pins, and arbiter mutant 3, proved equivalent on the earlier RTL and undecided now; doc/verification.rst section 6.2); core 27 of 30 and 15 of 20 | R15 complete runs (build/signoff/bbrx_chip, build/signoff/bbrx_core) |
| Bank read, grant to data | at most 4 cycles, every bank | exactly 4 cycles from the crossbar's grant, every bank and requestor | tb/unit/xbar_tb.sv, 6 runs |
| Setup, slow corner, 5% OCV | not negative | R15: core +0.050 ns (bank 5 read hop into `u_xbar.bank_rdata[382]`), chip +0.317 ns (scan mode at slow), both modes. R12J (release 1.0): core +0.024 ns, chip +0.426 ns | R15 complete runs; R12J |
| Hold, slow and fast | not negative | R15: core +0.031 ns (bank 7 scan hop at fast), chip +0.111 ns (functional mode at fast). R12J: core +0.050 ns, chip +0.104 ns | R15 complete runs; R12J |
| Clock tree | skew 0.40 ns, insertion 3.0 ns (doc/constraints.rst 2.1) | R16 (ECO clock pass on R15, this commit's flow): clk 26 levels, 3.20 ns mean insertion, 1.354 ns spread extracted (2.744 to 4.098 ns; not met, better than release 1.0), every macro 0.018 to 0.758 ns ahead of its request and read registers, clock report with its limits passes. R15: clk 28 levels, 3.20 ns mean insertion, 2.18 ns spread extracted (not met; sign-off clock skew 2.066 ns), bank macros -0.04 (bank 5's readers) to 0.74 ns ahead of their registers; fe_clk 0.19 ns, spi_sck 0.05 ns spread; sign-off clocks check passes (port skew 0.392 ns). R12J: 1.50 ns spread. Trial run R13B (opt-in tree settings, not the run of record): 0.61 ns spread extracted | R15 (build/bbrx_core/final_clock.rpt, scripts/clock_tree_report.tcl; core complete run); R12J; R13B (runs/clock_trial.rst section 8); R16 (build/bbrx_core/final_clock.rpt, runs/route_r16.rst) |
| Global route | no overflow | R15 (mended RTL, placement seed): no overflow, 58 min; R12: no overflow, clock nets routed first; R10 (bank registers at the pins): 16 to 68 gcells over in four attempts | runs R15, R12, R10 |
| Detailed route | no DRC marker, no antenna violation | R15: 0 markers, 0 antenna nets after its detailed route (8.61 m), its ECO (674 nets routed again) and its hold pass (46 nets); R12J: the same | runs R15, R12J |
| Starting utilization | 52% | 52.0% at floorplan (61.0% of cells and macros at GDS) | run R15 |
| Scan | four chains | 4 chains of 3,670 and 3,671 flops, lockup latches at clock changes; shift and capture simulation clean on the routed netlist | run R15, `make check-floorplan`, `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | every output known after reset, routed netlist | `make reset-sim` on run R15 |
| Per-bank request and return slack | not negative | chip and core timed flat with their own extractions, R15: every bank non-negative, worst return setup +0.022 ns (bank 5), worst request hold +0.052 ns (bank 0), both modes (runs/bank_slack.csv); R12J: +0.004 ns (bank 4), +0.052 ns (bank 7) | run R15, `make bank-slack` |
| Static IR drop | 3% in all, 2% core and 1% chip | R15: VDD core 0.743 mV (0.062%), chip 10.1 mV (0.84%) with the core's 93.51 mW; VSS core 0.628 mV (0.052%), chip 8.84 mV (0.74%) | R15 complete runs (build/signoff/bbrx_core, then build/signoff/bbrx_chip) |
| DRC and LVS | no violation | R15: core DRC (0 markers) and LVS pass; chip DRC (with density, 0 markers) and LVS pass | R15 complete runs |
| Clock pin slew | at most 150 ps at typical | R15 passes (clocks check, 22 of 22 items, worst 71.6 ps) | R15 complete core run |
| Electromigration | within the LEF's limits | R15 core: worst 0.248 of the Metal1 limit; chip: 0.098 of the TopMetal2 limit | `make em-check` and `make em-check-chip` with the currents of R15's complete runs |
| Cells | about 32,000 planned | 85,918 flat (1.34 mm2) | run R5, synth_stat.txt |
| Power, workload, typical corner | none given | R15: core 93.51 mW (50.80 mW clock, 0.98 mW macros), pads 4.26 mW, chip 97.77 mW. R12J: core 93.41 mW, chip 97.67 mW | R15 complete runs; activity of the chip bench's workload run |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | chip testbench (tb/bbrx_tb.sv) and unit benches (tb/unit/) |
| model/ | Python reference model, case generator, fixed-point receiver chain |
| tests/cases/ | generated bench cases (model/gen_cases.py) and unit vectors |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow: synthesis, floorplan, grid, placement, by level |
| signoff/ | sign-off settings, locked limits and open items (signoff/pending) |
| doc/ | datasheet, interface, review findings, unit and flow notes |
| runs/ | run table, run records, layout pictures |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, KLayout and Python 3 with NumPy. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test, two halves side by side: `signoff run` of the chip for lock, design, bench, mutants and coverage and of the core for lock, design and bench; and synthesis, floorplan, placement, the floorplan check and its self-test, and `signoff run --early` on both levels |
| `make model` | regenerates tests/cases and checks them with the ideal and the fixed-point receivers (outside CI) |
| `python3 model/fe_guard_check.py` | searches every window state of the front-end spacing guard and checks that the spacing of five holds and that entries in the round order are all taken from the eighth on (outside CI) |
| `make synth floorplan place` | core partition through placement, in build/bbrx_core |
| `make check-floorplan` | holds the placed core to its floorplan and scan targets |
| `PLACE_REGIONS=1 make place OUT=build/r7` | placement with the bank strips and the unit regions of `unit_regions` in flow/bbrx_core/setup.tcl, in a folder of its own |
| `EAST_PAIR_DROP=280 make place OUT=build/r8a` | the floorplan of run R8a, banks 3 and 5 lowered by 280 um, in a folder of its own |
| `make trial-route OUT=build/r8a` | ten rounds of global route on a placed core to compare placements (`TRIAL_REPAIR=1` adds slew, capacitance and setup repair) |
| `make cts groute route finish gds views` | core partition after placement, in build/bbrx_core (`make eco eco-hold eco-clock eco-clock-hold` and `FINISH_FROM=eco_clock_hold` finish from the timing ECO, its hold pass, its clock pass and the last hold pass instead; `FINISH_FROM=eco_hold` from the first hold pass, as run R15 did); the finished core's clock report fails over the limits of doc/flow.rst section 3.9 |
| `make chip` | chip top from its floorplan to a filled GDS with seal ring, in build/bbrx_chip |
| `BANK_PIN_REGISTERS=1 make place OUT=build/r10` | placement with each bank's request and read registers fixed at their macro pins (run R10; its global route overflowed) |
| `make own-checks` | scan and reset simulations, per-bank slack (chip and core timed flat), flat timing, electromigration of the core and the chip, synthesis match |
| `make chip-picture` | the chip picture above, from the chip's and the core's final DEF |
| `make handoff` | hand-off views of both levels in the build folders: GDS, netlists with and without supply pins, LEF, Liberty and SPEF at three corners, SDC of each mode, pad and bond table (doc/integration.rst) |
| `make pad-table`, `make pad-table-selftest` | the pad and bond table with TSSOP leads, checked against the board order of the north row |
| `make signoff` | both levels from a clean checkout to GDS with the ECO stage, its hold pass, its clock pass and the last hold pass, then `signoff run` on the core and the chip and the own checks; fails when any of them fails (282 minutes for release 1.0, runs/release_1_0.rst) |
| `signoff run signoff/bbrx_core.toml`, then `signoff/bbrx_chip.toml` | the sign-off of each level |

## Open items

- Neither level says SIGNOFF PASS on run R15: the core is open on its
  rtl check alone, the chip on mutants and on levels, which waits for the
  core (signoff/pending).
- The core's rtl check fails 187 of 14,878 registers on R15 and 63 of
  14,896 on release 1.0's layout (R12J), while it passes on R9b's layout
  of release 1.0's synthesis netlist, whose registers have the same
  next-state logic. On R15, 128 of the failures are fe_rx registers whose
  next state reads `recent_valid[0]`, which synthesis merges into
  `aligned`; the check does not pair the two, whether the merged
  register is named in `[[retimed]]` or not (210 fail without it). The
  rest are deint's and eq's as on R12J. Synthesis without state recoding,
  entries for constant registers and another draw of the random runs
  did not close it (runs/rtl_check.rst sections 6 to 10). It stays open
  on the row `bbrx_core:rtl`, whose reason starts with 'tool:'; `make
  synth-match` with equiv passing stands in. Because of it the core's
  complete run cannot say SIGNOFF PASS, and the chip's levels check stays
  open.
- R15's hold pass left little margin: core hold +0.031 ns at fast and
  setup +0.050 ns at sign-off, and the flow's own hold +0.027 ns on a scan
  hop into bank 5's request registers, where the pass's larger clock
  buffers of bank 5 made its gate's register tree a little later
  (runs/route_r15.rst section 3). Bank 5's read registers lie across the
  bank pair from the macro's pins.
- Run R14, the mended RTL placed without the seed, moved acquisition and
  the host transmitter about 1 and 1.5 mm from their release places and
  did not end its global route (runs/route_r14.rst), so the layout
  depends on the seed.
- Clock tree spread, against the 0.40 ns target of doc/constraints.rst
  section 2.1. The run of record R15 keeps the stock tree builder's tree,
  with long leaves and fanout split after it and led round the macros:
  2.18 ns extracted (1.50 ns on R12J). Run R16 mends its late end by the
  ECO's clock pass: 1.354 ns (2.744 to 4.098 ns), every macro 0 to 0.8 ns
  ahead of its registers. What is left: the early end is the `u_eq`
  gate's subtree (2.744 ns, mean 2.90 ns, as on release 1.0), which the
  pass does not pad; the late end is a few registers of ungated leaves
  and of groups under four sinks still led round a pair (two ungated
  leaves in the north band found no tap on their side). R16's last hold
  pass needed 35 delay cells, up to six on one scan hop into
  `u_xbar.bank_rdata[394]`, where a bank 6 read register moved onto its
  gate's copy launches earlier than before. Run R16 is not yet signed off
  in full (see above), so R15 stays the layout of record, and the
  README's other rows are R15's. runs/clock_trial.rst holds the tree
  trials before the pass: trial 5 (opt-in settings `CLOCK_GATE_SIDES=1
  CLOCK_SPLIT=slow CLOCK_BALANCE=1`, run R13B) reached 0.61 ns at the
  tree stage on R12's placement, but puts macro clock pins on gate copies,
  which the rtl check fails.
- Bank registers at their macro pins (`BANK_PIN_REGISTERS=1`) overflow at
  global route at the inner corner of the east bank pair (run R10); the
  read hops are closed by the ECO's sizing instead (worst return slack
  +0.004 ns).
- Chip mutants: 24 of 30 against 26 on the mended RTL. Five survivors have
  no effect at the pins that the specification defines (doc/verification.rst
  section 6.2), so no bench check can catch them; the sixth, arbiter mutant
  3, was proved equivalent on the earlier RTL and is undecided now.
- Bench time: the nine listed runs take 98 to 103 s, against the 40 s
  that the sign-off advises for gate-level simulation and mutants; the
  recovery and reset_on_air runs added about 30 s, and the longest and
  drop_mcs runs (about 100 s together) are run by hand only.
- Size: about 2.7 times the planned cell count; the core is 2,068 um tall
  at 52% instead of the planned 1,310 um, and the chip die grows with it.
- The option-1 rules listed as assumed in doc/model.rst section 7 have not
  been checked against the standard's text.

signoff/pending lists each miss that a sign-off check reports, with its figure,
and the state of the project's own checks.
