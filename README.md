# Drohobych-BBRX

Drohobych-BBRX is an eight-channel IEEE 802.15.4g MR-OFDM option 1 baseband
receiver (MCS0 to MCS3) for smart-meter mesh collectors, built as a full chip on
IHP SG13G2: a 133.33 MHz shared datapath, ten SRAM macros and 64 pads. The core
partition `bbrx_core` holds the logic and the macros; the chip top `bbrx_chip`
holds the pad ring around it.

![Routed core, run R5](runs/routed.png)

**Status: not signed off.** The RTL is frozen at commit 83bddc5. Run R5
took it to a core GDS with views and a filled chip GDS with seal ring, and
the sign-off command has run in full on both levels, in both modes, at the
three corners. The chip passes 28 checks, DRC and LVS included, with the
Metal2 fill of commit 689cc7d, and its timing through the core's views
(setup +0.093 ns, hold +0.055 ns); only mutants and levels stay open. The
core passes bench, coverage, gatesim, equiv, DRC, LVS, antenna, crossings,
IR and power, and its mutant bars are met in the check run on this README's
benches (build/mut3_core); setup (-3.62 ns at slow), hold (-0.46 ns on shift
paths), clock pin slew, slew and capacitance are open, and the rtl check is
open as a tool limitation. Most timing misses come from logic that the
placer spread across the bank macros, which can only be crossed around
their ends (runs/signoff_first.rst section 3). Placement regions that hold
each unit on one side of the bank rows improve placed timing but route
worse, because all traffic between the two bank channels then shares the
731 um gap between the middle bank rows (runs R6 and R7b to R7g,
runs/route_r6.rst and runs/route_r7.rst). Lowering the east pair of middle
banks opens a second way, and the acq paths no longer lead, but no such
run has yet routed better than R5 (runs R8a to R8c, runs/route_r8.rst). The ECO stage no longer reroutes
untouched nets, but has not yet converged on R5 (87 violations after 12
passes). Each miss is a row of
signoff/pending with its figure. Figures come from the runs named in the
table: run R5's layout (flow of commit e57ad23, RTL of 83bddc5), the core's
sign-off settings and constraints of commit 34fd1a1, the chip's sign-off
run recorded at commit f6fa438, and the benches of the commit named in each
row. The records are runs/signoff_first.rst, runs/route_second.rst,
runs/route_r6.rst, runs/route_r7.rst and runs/route_r8.rst.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained PSDU throughput, 8 channels at MCS3 | at least 6,400 kb/s | 6,400 kb/s, 16 of 16 frames intact, with six sample backlogs | chip bench run workload, RTL 83bddc5 |
| Every MCS, both depths, resets, back-pressure, FIFO overflow | frames intact or ended as specified | 5 of 5 bench runs pass | `signoff run --only bench` (build/tb_bench) |
| Bench time | under 40 s | 37.9 s (load average about 3), 4.6 s more than before the 16 dropped frames; earlier benches 36.9 to 47.9 s as load varied | `signoff run --only bench` (build/mut3_bench), benches of this README's commit |
| Coverage | 90% of lines and branches | 98.95% lines, 98.10% branches, no exclusion | `signoff run`, run R5 |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 and 15 of 20 (chip), 26 of 30 and 15 of 20 (core) | `signoff run --only mutants` (build/mut3_chip, build/mut3_core), RTL 83bddc5, benches of this README's commit |
| Bank read, grant to data | at most 4 cycles, every bank | exactly 4 cycles from the crossbar's grant, every bank and requestor | tb/unit/xbar_tb.sv, 6 runs |
| Setup, slow corner, 5% OCV | not negative | core -3.62 ns (348 endpoints, acq CORDIC across a bank macro); chip +0.093 ns | run R5, `signoff run` |
| Hold, slow and fast | not negative | core -0.46 ns in both modes (shift paths into SCD pins); chip +0.055 ns | run R5, `signoff run` |
| Clock tree | a planned tree from the clk pin | 14,401 sinks, 4.18 ns mean insertion, 1.53 ns spread extracted (0.66 ns at placement); macros 0.63 to 1.25 ns ahead of their registers | run R5, scripts/clock_tree_report.tcl |
| Global route | no overflow | no overflow on Metal2 to Metal5 | run R5 |
| Detailed route | no DRC marker, no antenna violation | 0 markers, 0 antenna nets; core DRC and antenna checks pass | run R5, `signoff run` |
| Starting utilization | 52% | 52.0% at floorplan | run R5 |
| Scan | four chains | 4 chains of 3,670 and 3,671 flops, lockup latches at clock changes; shift and capture simulation clean on the routed netlist | run R5, `make check-floorplan`, `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | every output known after reset, routed netlist | `make reset-sim` on run R5 |
| Per-bank request and return slack | not negative | extracted: return -1.946 ns at bank 4, request -0.420 ns at bank 4; bank 7 meets both | run R5, `make bank-slack` |
| Static IR drop | 2% core, 1% chip | core 0.067%, chip 0.71% | run R5, `signoff run` |
| DRC and LVS | no violation | core DRC 0, LVS pass; chip DRC 0 (Metal2 41.99% of the die), LVS pass | run R5, `signoff run` (chip with the fill of commit 689cc7d) |
| Clock pin slew | at most 150 ps at typical | 687 ps on 120 pins of bank clock leaves that span the east macros | run R5, `signoff run` |
| Electromigration | within the LEF's limits | worst 0.246 of the Metal1 limit | run R5, `make em-check` |
| Cells | about 32,000 planned | 85,918 flat (1.34 mm2) | run R5, synth_stat.txt |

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
| `make test` | the CI test: `signoff run` of both levels for lock, design, bench and mutants, then synthesis, floorplan, placement, the floorplan check and its self-test, and `signoff run --early` on both levels |
| `make model` | regenerates tests/cases and checks them with the ideal and the fixed-point receivers (outside CI) |
| `make synth floorplan place` | core partition through placement, in build/bbrx_core |
| `make check-floorplan` | holds the placed core to its floorplan and scan targets |
| `PLACE_REGIONS=1 make place OUT=build/r7` | placement with the bank strips and the unit regions of `unit_regions` in flow/bbrx_core/setup.tcl, in a folder of its own |
| `EAST_PAIR_DROP=280 make place OUT=build/r8a` | the floorplan of run R8a, banks 3 and 5 lowered by 280 um, in a folder of its own |
| `make trial-route OUT=build/r8a` | ten rounds of global route on a placed core to compare placements (`TRIAL_REPAIR=1` adds slew, capacitance and setup repair) |
| `make cts groute route finish gds views` | core partition after placement, in build/bbrx_core (`make eco` and `FINISH_FROM=eco` finish from the timing ECO instead) |
| `make chip` | chip top from its floorplan to a filled GDS with seal ring, in build/bbrx_chip |
| `make own-checks` | scan and reset simulations, per-bank slack, flat timing, electromigration, synthesis match |
| `signoff run signoff/bbrx_core.toml`, then `signoff/bbrx_chip.toml` | the sign-off of each level |

## Open items

- Timing is not closed at the core: setup -3.62 ns, hold -0.46 ns, clock
  pin slew, slew and capacitance, and per-bank return slack. The acq engines
  and the bank clocks straddle the east bank macros. Placement regions that
  keep every unit to one side of the bank rows (runs R7b to R7g) cut the
  placed setup miss to -0.15 ns but overflow the only gap between the two
  bank channels. Lowering banks 3 and 5 opens a second way between the
  channels (runs R8a to R8c): at 200 um (R8b) the acq paths no longer lead,
  but the global route stage still ends at -2.72 ns against R5's -2.36 ns,
  now on a long equalizer path, and at 280 um the narrowed channel
  overflows. The next floorplan needs both: a way between the channels
  beside the middle banks and units kept compact. The ECO stage keeps the
  untouched nets' wires and its incremental global route ends without
  overflow, but its detailed route on R5 was still at 87 violations after
  12 passes (build/eco_r5b) when the run was stopped; about 14 minutes a
  pass, mostly on one thread (doc/flow.rst section 3.5).
- The sign-off rtl check does not pair registers merged by synthesis and is
  open as a tool limitation (signoff/pending); `make synth-match` stands in.
- Mutants: 25 of 30 at the chip level against 26 (core 26 of 30, met); the
  survivors and their causes are in doc/verification.rst section 6.2. One
  chip catch (mutant 6) depends on the stall run's timing before its noisy
  frames. The chip's remaining candidate (mutant 15) differs only at a clk
  edge with scan_en high, where the specification defines no outcome.
- Two interface points found by reading the RTL are not covered by the
  bench: a sample lost to a full front-end FIFO never sets FE_FRAMING,
  although doc/interface.rst says every framing-error period does, and an
  SPI transfer in the first cycle after the SPI logic leaves reset, with a
  very slow clk, may be ignored, against "handled normally" in its section 7.
- Bench time is near the 40 s aim (37.9 s at a load average of about 3 with
  the 16 dropped frames, build/mut3_bench) and over it under heavier load
  (47.9 s for an intermediate version at a load average of 10 to 13).
- Size: about 2.7 times the planned cell count; the core is 2,068 um tall at
  52% instead of the planned 1,310 um, and the chip die grows with it.
- The option-1 rules listed as assumed in doc/model.rst section 7 have not been
  checked against the standard's text.

signoff/pending lists each miss that a sign-off check reports, with its figure,
and the state of the project's own checks.
