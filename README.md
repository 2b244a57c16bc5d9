# Skagit-LPH

Skagit-LPH is the LED print-bar uniformity and emission-time driver of a 2,400 dpi, 520 mm print head.
The hard macro `lph` corrects 16,384 elements a line for luminous efficiency and ageing, turns each
density into an 8-bit on-time code and sends the codes out grouped into strobe slots under a
programmable peak-current limit. It runs at 114 MHz on IHP SG13G2 with 16 lanes and ten 1024x64 SRAMs,
and the chip places it three times, abutted, on the head-interface spine (`lph_array`).

![lph after routing](runs/lph.png)

**Both levels pass sign-off.** The routed block `lph` gave SIGNOFF PASS in its sixth and seventh whole
`signoff run`s (run record "Sign-off of the first routed block"), and the array top `lph_array` in its
second and third whole runs, DRC with the kit's extra rules on its own cells and LVS included (run record "Array
top: first whole sign-off run"). The starting utilization target is missed and listed, because no
arrangement of the SRAMs at 62% routes (run record "Outline at 62% starting utilization"), so the
design is not signed off as a whole. The open items are listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit f03dfe6, the last change to `rtl/`. Synthesized against the current
constraints, the netlist holds 80,860 cells, and 1,280,865 µm² of cells at the floorplan after the scan
swap. The 62% rule gives a die of 3,112.7 × 1,556.4 µm from that area, which no arrangement of the ten
SRAMs routes, so the outline stays at 3,230 × 1,615 µm (run record "Outline at 62% starting utilization"). From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of `lph` come from the block built at commit 4292a4d and its sixth whole sign-off run,
figures of `lph_array` from the array built on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of `lph` | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record compared | whole `signoff run`, sixth and seventh runs (run record "Sign-off of the first routed block") |
| Sign-off of `lph_array` | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared | second and third whole `signoff run`s (run record "Array top: first whole sign-off run") |
| Setup and hold of `lph_array` | as for `lph` | +0.576 ns slow, +0.062 ns fast, both modes | signoff slack, whole run |
| Setup at slow, 1.08 V, 125 C | 8.771 ns (114 MHz), 0.26 ns uncertainty, 5% OCV | +0.332 ns | signoff slack, extracted, after the ECO (run record "Array outputs: closing the block's outputs for the array") |
| Hold at slow and fast | 0.05 ns uncertainty | +0.087 ns (fast) | signoff slack |
| Shift mode, 20 MHz | met | met | signoff slack, mode `shift` |
| Line period | 1,056 cycles at most | 1,035 cycles | `lph_tb +test=workload`, `lph_array_tb +test=array_workload` |
| Last pixel to first code | 16 cycles at most | 14 cycles | `lph_tb +test=workload` |
| Clock insertion delay | 3.0 ns at most | 2.12 ns slow, 1.39 ns typical, 0.97 ns fast | `make check_clock` |
| Clock skew | 0.6 ns | 0.41 ns slow | `make check_clock` |
| SRAM clock lead over its capture registers | 0.1 to 0.3 ns | 0.248 to 0.270 ns slow, 0.106 to 0.120 ns fast | `make check_clock` |
| Port registers from the mean arrival | 0.3 ns | 0.10 ns | `make check_clock` |
| Die | under 7 mm², twice as wide as tall | 3,230 × 1,615 µm, 5.22 mm² | signoff goals |
| Starting utilization | 62% | 52.7% (open, the 62% outline overflows global routing) | `make check_floorplan`, run record "Outline at 62% starting utilization" |
| Size | about 105,000 placed cells, 1.9 mm² of cells | 80,860 cells after synthesis, 96,026 placed, 1.43 mm² | signoff size and placement, sixth run |
| Static IR drop in `lph` | 2% | 0.077% | signoff ir |
| Static IR drop at the array top | 1% | 0.071%, with 83.84 mW in each block | signoff ir, whole run |
| DRC, LVS, antennas, router checks of `lph` | none | none (DRC without the kit's extra rules since the third run, with them on an earlier layout in the first two) | signoff drc, lvs, antenna, routing |
| Power | | 83.8 mW on the workload | signoff power |
| Liberty against the routed macro in the array | 50 ps | 30.3 ps, resets included | `make check_liberty` |
| Flat timing of the array | met | setup +0.568 ns, hold +0.080 ns, chain hops +3.90 ns setup and +0.56 ns hold | `make flat_timing` |
| TopMetal2 spacing at the array top | 5 µm beside wide lines | 20 µm least | `make check_tm2` |
| Testbench coverage | 90% of lines and branches | `lph` 99.7% and 98.6%, `lph_array` 98.6% and 97.9% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | `lph` 27 of 30 and 19 of 20, `lph_array` 27 of 30 and 19 of 20 | signoff mutants |
| Equivalence with the RTL | proved | synthesized and routed netlists proved | `make equiv` |
| Scan | nine chains | 8 on `clk` (1,072 to 1,080 flops), 1 on `cfg_clk` (290), all flushed | `make scan-flush` |

The cell count is well below the plan's estimate of about 105,000 placed cells and 1.9 mm² of
cells, and the design was neither padded nor cut to reach it. The SRAMs then fill 56% of a 62% core,
which leaves too few tracks between them.

## Open items

- Starting utilization 52.7% against 62%, listed in `signoff/pending`. The 62% die cannot hold the LUM
  row of four, and with one SRAM turned global routing overflowed on a fifth of the die in both
  attempts (run record "Outline at 62% starting utilization").
- DRC of `lph` runs without the kit's extra rules, which passed on an earlier layout of the block in its
  first two whole runs. At the array they ran on the top's own cells, with the blocks counted as checked
  by their own run.
- Three mutants survive at each level. At the array two of them change nothing that reaches an output,
  by reasoning only, and one needs `scan_en` high.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lph_regs_pkg.sv` is generated |
| `regs/`, `scripts/regmap.py` | the register description and its generator |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/`, `tests/` | testbenches, vectors (`tests/cases/`), four-state, scan and lane-count checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, GDS and view scripts by level |
| `mk/` | make includes for the array, equivalence and the timing checks |
| `scripts/` | the project's own checks of floorplan, clock tree, flat timing, Liberty and TopMetal2 spacing |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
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
`equiv`, `check_tm2`, `flat_timing`, `check_liberty`, `xprop`). `make early` runs signoff's early
checks of the constraints on the placed block and on the array netlist. A stage redoes only when the
content of its inputs changes.

## Limitations

- `LANES` takes 8 or 16. With 12 lanes a 128-element block would end inside a beat, so the RTL stops at
  elaboration.
- Timing rests on the kit's Liberty models of the SRAM at three corners. No figure rests on silicon.
