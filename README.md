# Skagit-LPH

Skagit-LPH is the LED print-bar uniformity and emission-time driver of a 2,400 dpi, 520 mm print head.
The hard macro `lph` corrects 16,384 elements a line for luminous efficiency and ageing, turns each
density into an 8-bit on-time code and sends the codes out grouped into strobe slots under a
programmable peak-current limit. It runs at 114 MHz on IHP SG13G2 with 16 lanes and ten 1024x64 SRAMs,
and the chip places it three times, abutted, on the head-interface spine (`lph_array`).

![lph after routing](runs/lph.png)

**Both levels pass sign-off on the 62% outline, and no item is open in `signoff/pending`.** The routed
block `lph` (3,112.7 × 1,556.4 µm, 62.00% starting utilization) gave SIGNOFF PASS in its third whole
`signoff run` on that outline, the array top `lph_array` gave SIGNOFF PASS in its whole run on the
block's new views (run record "Sign-off on the 62% outline"), and the project's own checks passed on
the same build. **The design is signed off:** `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of the release commit 150e95d gave SIGNOFF PASS at both levels, with every own check passing
and the same GDS, so nothing is open (run record "Release 1.0 build"). The chip team's reference is
in `doc/integration.rst`, and the release in `doc/release_notes.rst`.

## RTL freeze

The RTL is frozen at commit f03dfe6, the last change to `rtl/`. Synthesized against the current
constraints, the netlist holds 80,860 cells, and 1,280,865 µm² of cells at the floorplan after the scan
swap. The 62% rule gives a die of 3,112.7 × 1,556.4 µm from that area, which the specification's
limits now hold as the outline goal. The first two arrangements of the SRAMs on that die overflowed
global routing, and the third, chosen from a track budget, routed (run record "Outline at 62% starting
utilization"). From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Every figure below comes from one build, the layout of commit f7247ee (flow and constraints as
committed there), and from the runs on it: the third whole sign-off run of `lph` on the 62% outline,
the whole sign-off run of `lph_array` on it, and the project's own checks (`make check_floorplan
check_clock scan-flush scan-flush-array equiv check_tm2 flat_timing check_liberty xprop`) on that
build. The release build of commit 150e95d rebuilt the same netlist, DEF and GDS and reproduced every
sign-off figure (its record comparison passed at both levels) and every own check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of `lph` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | whole `signoff run`, run record "Sign-off on the 62% outline" |
| Sign-off of `lph_array` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | whole `signoff run`, run record "Sign-off on the 62% outline" |
| Setup at slow, 1.08 V, 125 C | 8.771 ns (114 MHz), 0.26 ns uncertainty, 5% OCV | +0.228 ns | signoff slack, extracted |
| Hold at slow, typical and fast | 0.05 ns uncertainty | +0.059 ns (fast, shift mode), +0.084 ns (fast, func) | signoff slack |
| Shift mode, 20 MHz on both clocks | met | met | signoff slack, mode `shift` |
| Setup and hold of `lph_array` | as for `lph` | +0.665 ns slow, +0.102 ns fast, both modes | signoff slack, whole run |
| Line period | 1,056 cycles at most | 1,035 cycles | `lph_tb +test=workload` |
| Last pixel to first code | 16 cycles at most | 14 cycles | `lph_tb +test=workload` |
| Clock insertion delay | 3.0 ns at most | 2.16 ns slow, 1.40 ns typical, 0.96 ns fast | `make check_clock` |
| Clock skew | 0.6 ns | 0.554 ns slow, 0.336 ns typical, 0.211 ns fast | `make check_clock` |
| SRAM clock lead over its capture registers | 0.1 to 0.3 ns | 0.243 to 0.296 ns slow, 0.154 to 0.190 ns typical | `make check_clock` |
| Port registers from the mean arrival | 0.3 ns | -0.136 to +0.061 ns slow | `make check_clock` |
| Die | 4.845 mm², twice as wide as tall | 3,112.7 × 1,556.4 µm, 4.8446 mm², aspect 1.9999 | signoff goals |
| Starting utilization | 62% | 62.00% | `make check_floorplan` |
| Size | about 105,000 placed cells, 1.9 mm² of cells | 80,860 cells after synthesis, 95,056 placed, 1.419 mm² | signoff size and placement |
| Static IR drop in `lph` | 2% | 0.131% (VDD), 0.085% (VSS) | signoff ir |
| Static IR drop at the array top | 1% | 0.096%, with 81.47 mW in each block | signoff ir, whole run of `lph_array` |
| DRC, LVS, antennas, router checks of `lph` | none | none; the kit's extra rules, which the whole runs leave out, gave 0 errors in `make drc-extra` on the same GDS | signoff drc, lvs, antenna, routing; run record "Release 1.0 build" |
| Power | | 81.47 mW on the workload at typical (19.9 mW of it in the clock tree) | signoff power |
| Liberty against the routed macro in the array | 50 ps | 33.3 ps | `make check_liberty` |
| Flat timing of the array | met | setup +0.375 ns, hold +0.101 ns, chain hops at least +1.002 ns setup and +0.220 ns hold | `make flat_timing` |
| TopMetal2 spacing at the array top | 5 µm beside wide lines | passed (TM2.bR) | `make check_tm2` |
| Testbench coverage | 90% of lines and branches | `lph` 99.7% and 98.9% (98.6% and 98.2% by its own bench), `lph_array` 98.6% and 97.9% | signoff coverage |
| Mutants caught | 85% overall, 70% in control | `lph` 27 of 30 and 19 of 20, `lph_array` 27 of 30 and 19 of 20 | signoff mutants |
| Equivalence with the RTL | proved | synthesized and routed netlists proved | `make equiv` |
| Scan | nine chains | 8 on `clk` (1,074 to 1,077 flops), 1 on `cfg_clk` (290), all flushed, and all 27 at the array's pins | `make scan-flush`, `make scan-flush-array` |
| Four-state reset | no control output unknown after reset | 461 checks passed at each level | `make xprop` |

The cell count is well below the plan's estimate of about 105,000 placed cells and 1.9 mm² of
cells, and the design was neither padded nor cut to reach it. The SRAMs fill 56% of the 62% core, so
the floorplan keeps every bus out of the gaps between SRAMs that it can (see the specification,
section Floorplan).

## Open items and known weaknesses

- Four mutants survive at the block and four at the array. No test catches them. The clock-gate
  survivors (block 9 and 13, array 14) only change whether a gate opens in an idle cycle, which no
  port shows, and a bench may not look inside the design. The `LINE_COUNT` survivors (block 1 and
  102) change only the latency of the count, which stays inside the interface document's bound of 16
  `cfg_clk` cycles (8.4 against 4.7 measured). The array's product bit and settle-counter survivors
  (15 and 26) and its control survivor 99 (a scheduler register that reloads the same block number)
  reach no output. The reasoning is in run record "Sign-off on the 62% outline"; no test covers them.
- No bench run checks the 16-cycle bounds of `LINE_COUNT` and `STATUS` themselves.
- The whole runs check DRC without the kit's extra rules above 10,000 cells. `make drc-extra` runs
  them on their own (about 100 minutes on one core), and they passed on the release GDS.
- Density was checked at neither level, and the SRAMs are black boxes in DRC and LVS.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lph_regs_pkg.sv` is generated |
| `regs/`, `scripts/regmap.py` | the register description and its generator |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/`, `tests/` | testbenches, vectors (`tests/cases/`), four-state, scan and lane-count checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, GDS and view scripts by level |
| `mk/` | make includes for the array, equivalence, the timing checks and the hand-off package |
| `scripts/` | the project's own checks of floorplan, clock tree, flat timing, Liberty and TopMetal2 spacing, the track budget and the hand-off package |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | run table, run records, recorded figures and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

Required tools: GNU make, Python 3 with docutils, Verilator, OpenROAD, KLayout, ImageMagick, the IHP
SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2` and the platform files of OpenROAD-flow-scripts at `$FLOW_HOME`,
the four tools listed in `tools/README.rst`, and the installed `signoff` command, which is the
project's sign-off.

The test command is

    make check

It diffs every generated file against its generator, elaborates `lph` at 8 and 16 lanes and expects
an elaboration error at 12, parses the documents and runs signoff's lock, design, bench, coverage and
mutant groups for `lph` and its lock, design and bench groups for `lph_array`.

The layout stages are make targets: `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`finish`, `gds` and `views` for the block, `array` for the top. `make signoff` rebuilds both levels
to GDS and runs signoff and the project's own checks (`check_floorplan`, `check_clock`, `scan-flush`,
`scan-flush-array`, `equiv`, `check_tm2`, `flat_timing`, `check_liberty`, `xprop`); a release build
runs it as `make signoff SIGNOFF_FLAGS=--release`. `make handoff` then collects the chip team's package
of `lph` in `build/handoff/lph/`, `make handoff-check` reads it back against the sign-off run, and
`make drc-extra` runs DRC with the kit's extra rules on the block's GDS. `make early` runs signoff's
early checks of the constraints on the placed block and on the array netlist. A stage redoes only when
the content of its inputs changes.

Which tool runs each step, with its version, is in `tools/README.rst`.

## Limitations

- `LANES` takes 8 or 16. With 12 lanes a 128-element block would end inside a beat, so the RTL stops at
  elaboration.
- Timing rests on the kit's Liberty models of the SRAM at three corners. No figure rests on silicon.
