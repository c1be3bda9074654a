# Drohobych-BBRX

Drohobych-BBRX is an eight-channel IEEE 802.15.4g MR-OFDM option 1 baseband
receiver (MCS0 to MCS3) for smart-meter mesh collectors, built as a full chip on
IHP SG13G2: a 133.33 MHz shared datapath, ten SRAM macros and 64 pads. The core
partition `bbrx_core` holds the logic and the macros; the chip top `bbrx_chip`
holds the pad ring around it.

![Routed core, run R5](runs/routed.png)

**Status: not signed off.** The RTL is frozen at commit 83bddc5 and the chip
testbench passes all five runs, including the 6,400 kb/s workload and a new
backlog run that found two front-end defects, fixed before the freeze. At
52% starting utilization the frozen RTL gives a core of 2,319.84 x
2,067.66 um and a chip die of 3,070 x 2,816 um (runs/README.rst section 4).
Run R5 took the frozen RTL to a core GDS with views and a filled chip GDS
with seal ring, and the sign-off command ran on both levels in both modes:
the chip run ended with 23 checks passed and gatesim, crossings, lvs,
slack and levels failed; the core run had not ended at this commit, with
lock, design, bench, coverage, size, equiv, placement, grid, routing, lvs,
parasitics and corners passed and structure, antenna, crossings,
electrical and slack failed so far. Each failure is a row of
signoff/pending with its figure; timing is not closed (core setup -3.60 ns
at sign-off) and no ECO has run yet. Figures come from the runs named in
the table, on the flow of commit e57ad23 and the RTL of 83bddc5
(runs/route_second.rst sections 4 and 5).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained PSDU throughput, 8 channels at MCS3 | at least 6,400 kb/s | 6,400 kb/s, 16 of 16 frames intact, with six sample backlogs | chip bench run workload, RTL 83bddc5 |
| Every MCS, both depths, resets, back-pressure, FIFO overflow | frames intact or ended as specified | 5 of 5 bench runs pass | `signoff run --only bench` (build/tb_bench) |
| Bench time | under 40 s | 35.8 s (30.2 to 37.5 s idle); 49 s under CI load with four runs | build/tb_bench, CI rehearsal |
| Coverage | 90% of lines and branches | 98.95% lines, 98.11% branches, no exclusion | build/tb_cov_chip, build/tb_cov_core |
| Mutants caught | 26 of 30 and 14 of 20 | 21 of 30 and 15 of 20 (chip), 20 of 30 and 14 of 20 (core) | signoff/pending |
| Bank read, grant to data | at most 4 cycles, every bank | exactly 4 cycles from the crossbar's grant, every bank and requestor | tb/unit/xbar_tb.sv, 6 runs |
| Setup, slow corner, 5% OCV | not negative | core -3.60 ns at sign-off (345 endpoints, acq CORDIC); chip -5.15 ns (irq and scan_out budgets) | run R5, `signoff run` |
| Hold, slow and fast | not negative | core -0.46 ns (func), -3.02 ns (scan, crossings into synchronizers); chip scan_in -2.87 ns | run R5, `signoff run` |
| Clock tree | a planned tree from the clk pin | 14,401 sinks, 4.18 ns mean insertion, 1.52 ns spread extracted (0.66 ns at placement); bank macros 0.58 to 1.15 ns ahead of their registers | run R5, scripts/clock_tree_report.tcl |
| Global route | no overflow | no overflow on Metal2 to Metal5 | run R5 |
| Detailed route | no DRC marker, no antenna violation | 0 markers, 0 antenna nets after two rounds (route.odb); the GDS was made from the first result with 93 antenna nets | run R5 |
| Starting utilization | 52% | 52.0% at floorplan | run R5 |
| Scan | four chains | 4 chains of 3,670 and 3,671 flops, lockup latches at clock changes; shift and capture simulation clean on the routed netlist | run R5, `make check-floorplan`, `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | every output known after reset, routed netlist | `make reset-sim` on run R5 |
| Per-bank request and return slack | not negative | extracted: return -0.825 ns at bank 2, request -0.416 ns at bank 4 | run R5, `make bank-slack` |
| Static IR drop | 2% core, 1% chip | chip pass; core not finished at this commit (run G2's core passed) | run R5, `signoff run` |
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
| `make cts groute route eco finish gds views` | core partition after placement, in build/bbrx_core (`FINISH_FROM=route` finishes without the ECO) |
| `make chip` | chip top from its floorplan to a filled GDS with seal ring, in build/bbrx_chip |
| `make own-checks` | scan and reset simulations, per-bank slack, flat timing, electromigration |
| `signoff run signoff/bbrx_core.toml`, then `signoff/bbrx_chip.toml` | the sign-off of each level |

## Open items

- Timing is not closed: the ECO stage has not completed a run (its trial on
  run G2 was stopped by the machine's memory limit), and run R5 carries the
  setup, hold, slew, capacitance and per-bank return misses of
  signoff/pending. The finished core was taken from the first detailed
  route with 93 antenna nets; the clean route.odb is not yet finished.
- Sign-off: the core's run had not ended at this commit (gatesim, rtl,
  mutants, clocks, power, ir and drc outstanding) and the chip's DRC and
  mutant checks were not run on the routed chip. Crossings and the lockup
  latches are not yet listed in the configurations.
- At the chip, scan_in hold and the setup of irq and functional scan_out
  miss because the core's 4 ns of clock insertion is not in the chip's port
  budgets; gatesim fails from random starts on an equalizer assertion.
- Mutants: 21 of 30 (chip) and 20 of 30 (core) against 26; the survivors and
  their causes are in doc/verification.rst section 6.2.
- Bench time exceeds 40 s under CI load.
- Size: about 2.7 times the planned cell count; the core is 2,068 um tall at
  52% instead of the planned 1,310 um, and the chip die grows with it.
- The option-1 rules listed as assumed in doc/model.rst section 7 have not been
  checked against the standard's text.

signoff/pending lists each miss that a sign-off check reports, with its figure,
and the state of the project's own checks.
