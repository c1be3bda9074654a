# Drohobych-BBRX

Drohobych-BBRX is an eight-channel IEEE 802.15.4g MR-OFDM option 1 baseband
receiver (MCS0 to MCS3) for smart-meter mesh collectors, built as a full chip on
IHP SG13G2: a 133.33 MHz shared datapath, ten SRAM macros and 64 pads. The core
partition `bbrx_core` holds the logic and the macros; the chip top `bbrx_chip`
holds the pad ring around it.

![Routed core, run R9b](runs/routed_r9b.png)

**Status: not signed off.** The RTL is frozen at commit 83bddc5. Run R9b is
the layout of record: the flow of commit 1e1747b took the frozen RTL to a
core GDS with views and a filled chip GDS with seal ring, and the sign-off
command has run in full on both levels, in both modes, at the three
corners (build/signoff/bbrx_core and build/signoff/bbrx_chip, recorded in
runs/signoff.csv). Against run R5, R9b repairs with wire loads scaled to
match extraction and a 1.0 ns data slew limit, splits long clock leaves,
gives the SRAMs' BIST tie-offs their own tie cells and lowers banks 3 and
5 by 200 um (runs/route_r9.rst). The core's setup miss went from -3.62 ns
(348 endpoints) to -0.256 ns (7 endpoints, bank 5's read hop), clock pin
slew from 120 pins up to 687 ps to one pin at 152.6 ps, and the per-bank
return slack from -1.946 ns to -0.276 ns. Hold is now the largest core
miss: -0.719 ns on acq registers behind two long nets of the clk tree
(131 endpoints at slow). The core passes bench, coverage, equiv, gatesim, LVS, antenna, routing,
crossings, IR (0.06%), power and mutants (26 of 30, control 15 of 20), and
the rtl check stays open as a tool limitation; its DRC passes (complete run
build/signoff/bbrx_core, SIGNOFF OPEN with 24 checks passed; open: slack,
clocks, electrical, rtl). The chip's timing through the
new core views misses hold at ``spi_cs_n`` (-0.336 ns) and the scan-mode
``spi_miso`` output (-0.469 ns), and the ``spi_sck`` pad misses its slew
and load limits (1.362 ns against 1.2 ns, 540.6 fF against 511.9 fF),
most likely because the core's ``spi_sck`` input now presents 0.534 pF (0.419 pF in
R5). The chip's LVS items all pass in a second run made after the core's
(build/signoff/chip_lvs); its DRC result is not known: klayout was killed for
lack of memory in the recorded run, and a second DRC run
(build/signoff/chip_drc) was still running when this commit was made. The timing ECO (run R9E, build/r9e) routed clean for the first time
and fixes every hold miss at sign-off's slack check, but moves setup to
-0.840 ns (25 endpoints in acq); it has not had a full sign-off run. Each
miss is a row of signoff/pending with its figure. Figures come from the
runs named in the table. R9b's layout is from the flow of commit 1e1747b;
later commits change only opt-in trials and the ECO's defaults, so this
README's commit rebuilds R9b with `make` (its CI rehearsal placed the core
with R9b's exact figures, -0.211 ns and -7.087 ns); the records are runs/route_r9.rst (R9),
runs/signoff_first.rst and runs/route_second.rst (R5), and
runs/route_r6.rst to runs/route_r8.rst (floorplan trials).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained PSDU throughput, 8 channels at MCS3 | at least 6,400 kb/s | 6,400 kb/s, 16 of 16 frames intact, with six sample backlogs | chip bench run workload, RTL 83bddc5 |
| Every MCS, both depths, resets, back-pressure, FIFO overflow | frames intact or ended as specified | 5 of 5 bench runs pass | `signoff run --only bench` (build/tb_bench) |
| Bench time | under 40 s | 37.9 s (load average about 3), 4.6 s more than before the 16 dropped frames; earlier benches 36.9 to 47.9 s as load varied | `signoff run --only bench` (build/mut3_bench), benches of this README's commit |
| Coverage | 90% of lines and branches | pass (98.95% lines, 98.10% branches in run R5, same RTL and benches) | `signoff run`, run R9b |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 and 15 of 20 (chip, 2 more proved equivalent), 26 of 30 and 15 of 20 (core) | `signoff run`, run R9b, RTL 83bddc5, benches of this README's commit |
| Bank read, grant to data | at most 4 cycles, every bank | exactly 4 cycles from the crossbar's grant, every bank and requestor | tb/unit/xbar_tb.sv, 6 runs |
| Setup, slow corner, 5% OCV | not negative | core -0.256 ns (7 endpoints, bank 5 read hop), irq output -0.014 ns; chip: scan-mode spi_miso output -0.469 ns | run R9b, `signoff run` (R5: core -3.62 ns) |
| Hold, slow and fast | not negative | core -0.719 ns at slow, -0.547 ns at fast (acq, behind two long clk tree nets), both modes; chip -0.336 ns at the core's spi_cs_n pin; ECO run R9E meets core hold (slack check only) | run R9b, `signoff run`; R9E `signoff run --only slack,clocks,electrical` |
| Clock tree | a planned tree from the clk pin | 14,401 sinks, 3.89 ns mean insertion, 1.88 ns spread extracted; macros -0.07 to 0.97 ns ahead of their registers (bank 1 behind) | run R9b, scripts/clock_tree_report.tcl |
| Global route | no overflow | no overflow on Metal2 to Metal5, 10.72 m | run R9b |
| Detailed route | no DRC marker, no antenna violation | 0 markers, 0 antenna nets, 8.50 m | run R9b (router); sign-off DRC and antenna below |
| Starting utilization | 52% | 52.0% at floorplan (59.7% of cells and macros at GDS) | run R9b |
| Scan | four chains | 4 chains of 3,670 and 3,671 flops, lockup latches at clock changes; shift and capture simulation clean on the routed netlist | run R9b, `make check-floorplan`, `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | every output known after reset, routed netlist | `make reset-sim` on run R9b |
| Per-bank request and return slack | not negative | extracted: return -0.276 ns at bank 5, +0.238 ns or more elsewhere; request +0.067 ns or more | run R9b, `make bank-slack` |
| Static IR drop | 2% core, 1% chip | core 0.06% (VDD), 0.04% (VSS); chip pass | run R9b, `signoff run` |
| DRC and LVS | no violation | core DRC and LVS pass; chip LVS pass once the core had run (build/signoff/chip_lvs); chip DRC not known: klayout was killed for lack of memory in the recorded run, and the second DRC run was still running at this commit | run R9b, `signoff run` |
| Clock pin slew | at most 150 ps at typical | 152.6 ps on one pin (R5: 687 ps on 120 pins) | run R9b, `signoff run` |
| Electromigration | within the LEF's limits | worst 0.197 of the Metal1 limit | run R9b, `make em-check` |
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

- Timing is not closed (run R9b, runs/route_r9.rst section 6). Core: hold
  -0.719 ns on acq registers behind two long nets of the clk tree, setup
  -0.256 ns on bank 5's read hop, irq -0.014 ns, one clock pin at 152.6 ps,
  36 slew pins on the scan enable tree into host_tx and one SRAM output
  over its load limit; per-bank return slack -0.276 ns at bank 5; flat
  timing fails with the same core paths and 114 chip-level drivers without
  parasitics. Chip: hold at the core's spi_cs_n pin, the scan-mode
  spi_miso output and the spi_sck pad's slew and load, all following the
  core's spi_sck input load (0.534 pF). The ECO (run R9E) meets hold but
  moves setup to -0.840 ns in acq and has had only the timing checks of
  sign-off. The equalizer still lies on both sides of bank 1 (four
  crossings on its worst path at global route). The next steps are in
  runs/route_r9.rst section 7; buffering setup repair at global route
  (run R9c, opt-in) has no routed result yet.
- The chip's DRC on R9b is not known (klayout killed for lack of memory in
  the recorded run; a second run had not ended at this commit).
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
  (47.9 s for an intermediate version at a load average of 10 to 13; 49 s
  in this README's CI rehearsal, which shared the machine with two
  sign-off runs and a detailed route).
- Size: about 2.7 times the planned cell count; the core is 2,068 um tall at
  52% instead of the planned 1,310 um, and the chip die grows with it.
- The option-1 rules listed as assumed in doc/model.rst section 7 have not been
  checked against the standard's text.

signoff/pending lists each miss that a sign-off check reports, with its figure,
and the state of the project's own checks.
