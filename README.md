# Drohobych-BBRX

Drohobych-BBRX is an eight-channel IEEE 802.15.4g MR-OFDM option 1 baseband
receiver (MCS0 to MCS3) for smart-meter mesh collectors, built as a full chip on
IHP SG13G2: a 133.33 MHz shared datapath, ten SRAM macros and 64 pads. The core
partition `bbrx_core` holds the logic and the macros; the chip top `bbrx_chip`
holds the pad ring around it.

![bbrx_chip, run R12J: pad ring, the ten SRAM macros and the core's cells by unit](runs/chip_units_r12j.png)

The picture shows run R12J's chip (3,070 x 2,816 um) with the core's cells
coloured by unit (`make chip-picture`, scripts/chip_units_png.py). Only
registers and macros carry their unit in their names; every other cell
takes the unit most common among the cells it connects to, so the unit
areas are an estimate from connectivity.

**RTL mended after release 1.0; its new layout is not signed off.** The RTL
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
synthesis merges. Placement now starts from a seed, the named cells of
the release RTL's placed core (doc/floorplan.rst section 3.3): run R14,
the same RTL placed afresh, moved whole units by a millimetre and its
global route did not end, while run R15, seeded, passed global route in
58 minutes without overflow and detailed route with no DRC marker or
antenna net. Its timing ECO passed too (674 nets routed again, no DRC
marker or antenna net), but on the extraction after it setup still reads
-0.506 ns on three `u_sched` paths into `eq_job_channel`, through a
chain of six long-wire buffers, beside the host outputs at -0.257 ns,
which the flow's two-corner session reads low; hold reads +0.025 ns at
fast before the hold pass. The hold pass was still routing when this
commit was made; finish, views and the chip had not started
(runs/route_r15.rst). Neither level has a
complete sign-off run on it, so the new layout is not signed off; `make
signoff` on this commit builds and signs it off from the start. The
flow's ECO stage (flow/bbrx_core/eco.tcl) is generic, so no ECO script
or patch is tied to release 1.0's layout. Every sign-off figure below is release 1.0's, for the
RTL of commit 83bddc5, unless a row names another run.

**Release 1.0, not signed off.** Release 1.0 is the commit that adds
runs/release_1_0.rst; its flow, RTL (frozen at 83bddc5), constraints and
sign-off settings are those of commit 8bae7a8. `make signoff
SIGNOFF_JOBS=6` on a clean checkout of 8bae7a8, with an empty build folder,
rebuilt both levels to GDS in 2 h 23 min and ran both sign-offs and the own
checks in 2 h 20 min more, 282 minutes in all (runs/release_1_0.rst). It repeats the run of
record, R12J, byte for byte: placement, routes, the ECO and its hold pass,
the final databases of the core and the chip, and every sign-off figure.
The target ends with SIGNOFF TARGET FAIL because neither level says
SIGNOFF PASS:

- bbrx_core: **SIGNOFF OPEN**, 28 checks passed, open only on rtl: setup
  +0.024 ns, hold +0.050 ns, clocks, electrical, antenna, DRC (862 rules,
  0 markers), LVS, equiv, gatesim (14 runs), power 93.41 mW at typical
  with the workload's activity (50.81 mW of it clock), IR 0.056% VDD and
  0.045% VSS, mutants 27 of 30 and 15 of 20 pass.
- bbrx_chip: **SIGNOFF OPEN**, 28 checks passed, open on mutants (25 of
  30 against 26) and levels (the core says OPEN): setup +0.426 ns, hold
  +0.104 ns, DRC (863 rules with density, 0 markers), LVS, power
  97.67 mW, IR 0.837% VDD and 0.736% VSS pass.
- Own checks: scan-sim, reset-sim, bank-slack (worst return +0.004 ns,
  bank 4; runs/bank_slack.csv), flat-timing (all six sessions, setup
  +0.004 ns, hold +0.051 ns), em-check (0.195 of the Metal1 limit),
  em-check-chip (0.097 of TopMetal2) and synth-match pass. `make handoff`
  then built the 21 hand-off files in the same clone.

The core's rtl check fails 63 registers of u_deint and u_eq on this
layout while it passes on run R9b's layout of the same synthesis netlist,
whose registers have the same next-state logic. It stays open on a
pending row whose reason starts with 'tool:', with `make synth-match` and
equiv standing in; a synthesis that keeps the RTL's state encodings and
two more entries for constant registers were tried and did not close it,
and another draw of its random runs fails the same 63 registers
(runs/rtl_check.rst sections 6 to 9). The chip's five surviving mutants
change nothing at the pins that the interface defines
(doc/verification.rst section 6.2). The clock tree's spread (1.50 ns
against the 0.40 ns aim) is the largest open design finding;
runs/clock_trial.rst traces it to the long-leaf detours added after the
build. Its trial 5, with three opt-in tree settings (a copy of each clock
gate for each side of a bank pair, leaves split only for slew, padding of
the built tree), was routed as run R13B on R12's placement through the
ECO, its hold pass and the finished database (flow of commit 8a7aba7 with
the three settings on): the extracted `clk`
spread falls from 1.50 ns to 0.61 ns (14,389 of the 14,401 registers
within 0.47 ns), with no DRC marker or antenna net and the flow's final
hold at +0.050 ns (runs/clock_trial.rst section 8). It is not the run of
record: the sign-off command's slack, clocks and electrical groups pass
on it (setup +0.038 ns, hold +0.066 ns, clock skew 0.589 ns against R12J's
1.418 ns), and so do equiv, structure, crossings, antenna, routing and
power (96.64 mW, 3.2 mW over R12J's, mostly clock);
its rtl check fails the same 63 registers as R12J's and also the clock
pins of banks 4 and 5, which the trial feeds from gate copies
(runs/clock_trial.rst section 8.7). Its other checks were not run, the
chip was not rebuilt on it, and the settings are off by default, so
`make signoff` still builds R12J's tree.

Run R12J was first built stage by stage (R12's placement, tree and route,
the ECO stage of commit e37e84e as run R12I, and the ECO's hold pass of
commit c388310); runs/route_r12.rst sections 8 to 10 record it, and the
release run now repeats it from one commit. Figures in this README come
from the release run unless a row names another run. The records are
runs/release_1_0.rst (release run), runs/route_r12.rst (R12, R12E to
R12J), runs/rtl_check.rst (rtl check), runs/clock_trial.rst (clock tree
trials), runs/route_r10.rst (R10, R11), runs/route_r9.rst (R9),
runs/signoff_first.rst and runs/route_second.rst (R5), and
runs/route_r6.rst to runs/route_r8.rst (floorplan trials).

## Targets and measured results

Rows that name run R12J hold for release 1.0 as they stand: the release
run repeated R12J's databases and sign-off figures exactly
(runs/release_1_0.rst section 4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained PSDU throughput, 8 channels at MCS3 | at least 6,400 kb/s | 6,400 kb/s, 16 of 16 frames intact, with six sample backlogs | chip bench run workload, RTL 83bddc5 |
| Every MCS, both depths, resets, back-pressure, FIFO overflow, misframed slots, a reset inside a sample slot | frames intact or ended as specified | 9 of 9 bench runs pass at the chip level, the recovery and reset_on_air runs included; the longest (2,047-byte MCS3 PSDU) and drop_mcs runs pass when run by hand (doc/verification.rst section 6.4) | `signoff run --only bench` (build/signoff/bench_9), commit 87f81dc; CI rehearsal of 8086bd3 |
| Bench time | under 40 s | chip 98 s for the nine runs beside the core's global route, 103 s in a CI rehearsal (not met; 66 to 79 s for the seven runs of release 1.0 on this machine) | build/signoff/bench_9, CI rehearsal of commit 8086bd3 |
| Coverage | 90% of lines and branches | 98.95% of lines (3,764 of 3,804), 98.31% of branches (1,508 of 1,534) | CI rehearsal of commit 8086bd3 (`make test`) |
| Mutants caught | 26 of 30 and 14 of 20 | chip 24 of 30 and 15 of 20 on the mended RTL (survivors without an effect at the pins, and arbiter mutant 3, proved equivalent on the earlier RTL and undecided now; doc/verification.rst section 6.2); core 27 of 30 and 15 of 20 on release 1.0 | CI rehearsal of commit 8086bd3; core: R12J complete core run |
| Bank read, grant to data | at most 4 cycles, every bank | exactly 4 cycles from the crossbar's grant, every bank and requestor | tb/unit/xbar_tb.sv, 6 runs |
| Setup, slow corner, 5% OCV | not negative | R12J: core +0.024 ns, chip +0.426 ns, both modes. R12 (before the ECO): core -0.342 ns (24 endpoints, bank read hops), irq -0.010 ns | R12J `signoff run --only slack,clocks,electrical` (build/signoff/r12j_core_t, r12j_chip_t2) and its complete core run; R12 |
| Hold, slow and fast | not negative | R12J: core +0.050 ns, chip +0.104 ns, both modes (R12I: +0.042 ns, +0.093 ns). R12: core -0.175 ns at slow, -0.051 ns at fast | R12J, as above; R12I; R12 |
| Clock tree | skew 0.40 ns, insertion 3.0 ns (doc/constraints.rst 2.1) | R12J: clk 28 levels, 3.19 ns mean insertion, 1.50 ns spread extracted (not met), every bank macro 0.02 to 0.47 ns ahead of its registers; fe_clk 0.18 ns, spi_sck 0.05 ns spread; sign-off clocks check passes (port skew within 0.5 ns). R12: host port skew 0.525 ns. Trial run R13B (opt-in tree settings, not the run of record): clk 27 levels, 3.45 ns mean insertion, 0.61 ns spread extracted, macros 0.26 to 0.58 ns ahead | run R12J, scripts/clock_tree_report.tcl (build/r12j/final_clock.rpt); R13B (build/r13b/final_clock.rpt, runs/clock_trial.rst section 8) |
| Global route | no overflow | R15 (mended RTL, placement seed): no overflow, 58 min; R12: no overflow, clock nets routed first; R10 (bank registers at the pins): 16 to 68 gcells over in four attempts | runs R15, R12, R10 |
| Detailed route | no DRC marker, no antenna violation | R15 (before its ECO): 0 markers, 0 antenna nets, 8.61 m; R12J: 0 markers, 0 antenna nets after the hold pass's 12-net reroute (R12I: the same after the ECO's 528-net reroute); R12: 1 antenna net (219.9 against 200), 8.55 m | runs R15, R12J, R12I (ECO router), R12 |
| Starting utilization | 52% | 52.0% at floorplan (60.9% of cells and macros at GDS) | run R12 |
| Scan | four chains | 4 chains of 3,670 and 3,671 flops, lockup latches at clock changes; shift and capture simulation clean on the routed netlist | run R12J, `make check-floorplan`, `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | every output known after reset, routed netlist | `make reset-sim` on run R12J |
| Per-bank request and return slack | not negative | chip and core timed flat with their own extractions, R12J: every bank non-negative, worst return setup +0.004 ns (bank 4), worst request hold +0.052 ns (bank 7), both modes (runs/bank_slack.csv); R12: return -0.363 ns, request hold -0.073 ns | run R12J, `make bank-slack` |
| Static IR drop | 3% in all, 2% core and 1% chip | R12J: VDD core 0.671 mV (0.056%), chip 10.047 mV (0.837%) with the core's 93.41 mW, 10.72 mV (0.893%) in all; VSS 0.534 mV, 8.830 mV, 0.780% in all (doc/integration.rst section 7.2) | R12J complete runs (build/signoff/bbrx_core, then build/signoff/bbrx_chip) |
| DRC and LVS | no violation | R12J: core DRC (862 rules, 0 markers) and LVS (315,310 instances) pass; chip DRC (863 rules with density, 0 markers) and LVS pass | R12J complete runs |
| Clock pin slew | at most 150 ps at typical | R12J passes (clocks check, 22 of 22 items, worst 79.1 ps); R9b 152.6 ps on one pin | R12J complete core run |
| Electromigration | within the LEF's limits | R12J core: worst 0.195 of the Metal1 limit; chip: 0.097 of the TopMetal2 limit, all 83,162 segments judged | `make em-check` and `make em-check-chip` with the currents of R12J's complete runs (build/signoff/r12j_em.out, r12j_em_chip.out) |
| Cells | about 32,000 planned | 85,918 flat (1.34 mm2) | run R5, synth_stat.txt |
| Power, workload, typical corner | none given | R12J: core 93.41 mW (50.81 mW clock, 0.98 mW macros), pads 4.26 mW, chip 97.67 mW. R9b: core 81.74 mW, chip 86.0 mW | R12J complete runs; activity of the chip bench's workload run |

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
| `make cts groute route finish gds views` | core partition after placement, in build/bbrx_core (`make eco eco-hold` and `FINISH_FROM=eco_hold` finish from the timing ECO and its hold pass instead) |
| `make chip` | chip top from its floorplan to a filled GDS with seal ring, in build/bbrx_chip |
| `BANK_PIN_REGISTERS=1 make place OUT=build/r10` | placement with each bank's request and read registers fixed at their macro pins (run R10; its global route overflowed) |
| `make own-checks` | scan and reset simulations, per-bank slack (chip and core timed flat), flat timing, electromigration of the core and the chip, synthesis match |
| `make chip-picture` | the chip picture above, from the chip's and the core's final DEF |
| `make handoff` | hand-off views of both levels in the build folders: GDS, netlists with and without supply pins, LEF, Liberty and SPEF at three corners, SDC of each mode, pad and bond table (doc/integration.rst) |
| `make pad-table`, `make pad-table-selftest` | the pad and bond table with TSSOP leads, checked against the board order of the north row |
| `make signoff` | both levels from a clean checkout to GDS with the ECO stage and its hold pass, then `signoff run` on the core and the chip and the own checks; fails when any of them fails (282 minutes for release 1.0, runs/release_1_0.rst) |
| `signoff run signoff/bbrx_core.toml`, then `signoff/bbrx_chip.toml` | the sign-off of each level |

## Open items

- The layout of the mended RTL, run R15 (runs/route_r15.rst), is not
  finished or signed off. Seeded with the release placement, it passed
  placement, the tree, global route (no overflow) and detailed route (no
  DRC marker, no antenna net) and its ECO, after which the extraction
  reads -0.506 ns of setup on three `u_sched` paths (runs/route_r15.rst
  section 3). Still to do on it: the hold pass, finish and views, a repair
  of those paths or of their placement, the chip, then
  `signoff run` of the core and the chip, the own checks, and the README,
  integration notes and run records on its figures. Until then the
  sign-off figures of this README are release 1.0's. Run R14, the same
  RTL placed without the seed, moved acquisition and the host
  transmitter about 1 and 1.5 mm from their release places and did not
  end its global route (runs/route_r14.rst).
- The core's rtl check fails 63 registers of u_deint and u_eq on the
  layouts of R12, R12I and R12J while it passes on R9b's layout of the same
  synthesis netlist, whose registers have the same next-state logic. With
  the 62 registers that it leaves unpaired listed as retimed it passes on
  R12I, but synthesis did not move them; synthesis without state recoding
  and entries for the registers that synthesis made constant leave 28 and
  59 failing, and another draw of its random runs (`--seed 2`) fails the
  same 63 (runs/rtl_check.rst sections 6 to 9). It stays open on the
  row `bbrx_core:rtl`, whose reason starts with 'tool:'; `make synth-match` with equiv passing stands in. Because of it
  the core's complete run cannot say SIGNOFF PASS, and the chip's levels
  check stays open.
- The run of record's clock structure is still the stock tree builder's,
  with long leaves and fanout split after it, led round the macros. Its
  extracted register spread is 1.50 ns against the 0.40 ns target of
  doc/constraints.rst section 2.1; the sign-off clocks check passes.
  runs/clock_trial.rst finds every register above 3.42 ns behind a
  long-leaf detour added after the build. Trial 3 (branches moved up,
  leaves padded) reached 0.57 ns at the tree stage but cost 1.1 ns of
  setup and overflowed at global route (section 6). Trial 4 let clock
  wires cross the banks on TopMetal1 (0.41 ns at the tree stage, 0.50 ns
  at global route), which the layer limit (signals and clocks on Metal5
  and below) does not allow (section 7). Trial 5 (section 8, opt-in
  settings `CLOCK_GATE_SIDES=1 CLOCK_SPLIT=slow CLOCK_BALANCE=1`, run
  R13B) keeps the clock on Metal2 to Metal5: 0.60 ns at the tree stage,
  0.70 ns at global route (R12: 1.28 ns) and 0.61 ns on R13B's finished
  database, extracted. The rest are 12 late bank and FIFO registers far
  from their gates and the early traceback registers. Before the settings
  go into the flow, the macro clock pins must stay on the RTL's gates (the
  rtl check fails banks 4 and 5's clock pins on the gate copies); a full
  sign-off, the chip and a release run with the settings on are still to
  be made.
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
