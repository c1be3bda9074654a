# Drohobych-BBRX

Drohobych-BBRX is an eight-channel IEEE 802.15.4g MR-OFDM option 1 baseband
receiver (MCS0 to MCS3) for smart-meter mesh collectors, built as a full chip on
IHP SG13G2: a 133.33 MHz shared datapath, ten SRAM macros and 64 pads. The core
partition `bbrx_core` holds the logic and the macros; the chip top `bbrx_chip`
holds the pad ring around it.

![Placed core](runs/placed.png)

**Status: not signed off.** The RTL is frozen at commit 83bddc5 and the chip
testbench passes all five runs, including the 6,400 kb/s workload and a new
backlog run that found two front-end defects, fixed before the freeze. At
52% starting utilization the frozen RTL gives a core of 2,319.84 x
2,067.66 um and a chip die of 3,070 x 2,816 um (runs/README.rst section 4).
The core of the frozen RTL is placed, its clock tree built and its global
route repaired (run R5, runs/route_second.rst); its detailed route, GDS,
views, the chip around it and the sign-off runs of both levels are still to
run. The whole chain from detailed route to a filled chip GDS with seal
ring ran on the previous route (run G2, RTL before the freeze), with layout,
LVS, power and IR drop trials of the sign-off command on it. Figures come
from the commits and runs named in the table; the README's own text is of
commit 4354e42 and later.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained PSDU throughput, 8 channels at MCS3 | at least 6,400 kb/s | 6,400 kb/s, 16 of 16 frames intact, with six sample backlogs | chip bench run workload, RTL 83bddc5 |
| Every MCS, both depths, resets, back-pressure, FIFO overflow | frames intact or ended as specified | 5 of 5 bench runs pass | `signoff run --only bench` (build/tb_bench) |
| Bench time | under 40 s | 35.8 s (30.2 to 37.5 s idle); 49 s under CI load with four runs | build/tb_bench, CI rehearsal |
| Coverage | 90% of lines and branches | 98.95% lines, 98.11% branches, no exclusion | build/tb_cov_chip, build/tb_cov_core |
| Mutants caught | 26 of 30 and 14 of 20 | 21 of 30 and 15 of 20 (chip), 20 of 30 and 14 of 20 (core) | signoff/pending |
| Bank read, grant to data | at most 4 cycles, every bank | exactly 4 cycles from the crossbar's grant, every bank and requestor | tb/unit/xbar_tb.sv, 6 runs |
| Setup, slow corner, 5% OCV | not negative | placement -0.733 ns; after the tree -0.384 ns in clk (host outputs -0.57 ns, two-corner session); -2.36 ns at global route after repair | run R5 (estimates) |
| Hold, slow and fast | not negative | +0.104 / +0.017 ns after the tree; -0.56 / -0.73 ns at global route | run R5 (estimates) |
| Clock tree | a planned tree from the clk pin | 14,401 sinks, 4.11 ns mean insertion, 0.66 ns spread; bank macros clocked 0.58 to 1.15 ns ahead of their registers | run R5, scripts/clock_tree_report.tcl |
| Global route | no overflow | no overflow on Metal2 to Metal5 | run R5 |
| Detailed route | no DRC marker, no antenna violation | not yet run on the frozen RTL; run G2: 0 markers, 0 antenna nets | run G2 |
| Starting utilization | 52% | 52.0% at floorplan | run R5 |
| Scan | four chains | 4 chains of 3,670 and 3,671 flops, lockup latches at clock changes; shift and capture simulation clean | run R5, `make check-floorplan`, `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | every output known after reset | `make reset-sim` on run R5 |
| Per-bank request and return slack | not negative | placement estimate: request at least 1.54 ns, return 0.041 ns at bank 6 | run R5, `make bank-slack-estimate` |
| Static IR drop | 2% core, 1% chip | not run on the frozen RTL; run G2's core passed the check | sign-off trial on run G2 |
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

- The core of the frozen RTL has not been detailed routed; its GDS, views,
  the chip around it and the full sign-off runs of both levels in both
  modes have not run, so no miss of those checks is listed yet.
- The ECO stage has not completed a run (its trial on run G2 was stopped by
  the machine's memory limit).
- Trials of the sign-off command on run G2 (RTL before the freeze) showed
  misses to expect: setup and slew in the core, clock-pin slew of 825 ps at
  typical under the bank clock gates (limit 150 ps), recovery of the fe_rx
  reset tree (-0.77 ns), hold in scan mode on functional crossings into
  synchronizers, and at the chip scan_in hold (-2.0 ns) and irq and
  functional scan_out setup (-4.7 ns), where the core's 4 ns of clock
  insertion is not in the chip's port budgets (runs/route_second.rst).
- Mutants: 21 of 30 (chip) and 20 of 30 (core) against 26; the survivors and
  their causes are in doc/verification.rst section 6.2.
- Bench time exceeds 40 s under CI load.
- Size: about 2.7 times the planned cell count; the core is 2,068 um tall at
  52% instead of the planned 1,310 um, and the chip die grows with it.
- The option-1 rules listed as assumed in doc/model.rst section 7 have not been
  checked against the standard's text.

signoff/pending lists each miss that a sign-off check reports, with its figure,
and the state of the project's own checks.
