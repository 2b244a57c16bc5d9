# Skagit-LPH

Skagit-LPH is the LED print-bar uniformity and emission-time driver of a 2,400 dpi, 520 mm print head.
The hard macro `lph` corrects 16,384 elements a line for luminous efficiency and ageing, turns each
density into an 8-bit on-time code and sends the codes out grouped into strobe slots under a
programmable peak-current limit. It runs at 114 MHz on IHP SG13G2 with 16 lanes and ten 1024x64 SRAMs,
and the chip places it three times, abutted, on the head-interface spine (`lph_array`).

![lph after routing](runs/lph.png)

**Release 1.0 is signed off.** The routed block `lph` (3,112.7 × 1,556.4 µm, 62.00% starting
utilization) and the array top `lph_array` gave SIGNOFF PASS, and `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of the release commit 150e95d gave SIGNOFF PASS at both levels with every own
check passing (run record "Release 1.0 build").

**Release 1.1 adds the register `OVERFLOW_LINES` and design version 2, as a functional ECO on the
routed release 1.0 block** (run record "Release 1.1, a functional ECO"). The ECO added 375 cells,
removed 106, moved none and rerouted 1,143 nets. `lph_eco1` and `lph_array_eco1` are its sign-off
configurations. A fill step adds Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill to the ECO'd
block's GDS (run record "Density fill of the release 1.1 block"). From a clean checkout of the release
commit e3a57e1, `make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0 and the ECO with the same
netlists, DEFs and GDS files as the development build, passed every own check of both releases, and
gave SIGNOFF PASS with `--release` for `lph`, `lph_array`, `lph_eco1` and `lph_array_eco1`
(122.5 minutes on eight threads with the wrap run among the own checks, run record "Release 1.1, a
functional ECO"). **Release 1.1 is signed off at both levels with one item open:** of the kit's density rules, which the whole runs leave
out and `make eco-density` runs, TM2.c fails on the block, because TopMetal2 over the blocks belongs
to the array top's supply grid. It stands in `signoff/pending`.

![lph of release 1.1, the ECO's cells in red](runs/lph_eco1.png)

The ECO's cells sit beside the register side and the core's count sender, in the gap between the
lowest row's middle and east SRAMs and the band above it.

The chip team's reference is in `doc/integration.rst`, and the releases in `doc/release_notes.rst`
(1.0) and `doc/release_notes_1_1.rst` (1.1).

## RTL freeze

The RTL is frozen at commit f03dfe6, the last change to `rtl/`. Synthesized against the current
constraints, the netlist holds 80,860 cells, and 1,280,865 µm² of cells at the floorplan after the scan
swap. The 62% rule gives a die of 3,112.7 × 1,556.4 µm from that area, which the specification's
limits now hold as the outline goal. The first two arrangements of the SRAMs on that die overflowed
global routing, and the third, chosen from a track budget, routed (run record "Outline at 62% starting
utilization"). From here on an RTL change needs a reason from a report, a review or a failing test.
Release 1.1 leaves `rtl/` as it is: its change stands as patches in `eco/`, which make applies to a
copy of the sources.

## Targets and results

The release 1.1 figures come from the release build of commit e3a57e1: its whole sign-off runs of
`lph_eco1` and `lph_array_eco1` with `--release` and the project's own checks on it (`make
eco-checks`), which gave the same figures as the runs on the development build of the same files. The
release 1.0 figures, given where they differ, come from the layout of commit f7247ee, the whole runs
of `lph` and `lph_array` on it and the own checks on that build, which the release 1.0 build of commit
150e95d reproduced.

| Target | Specification | Release 1.1 | Release 1.0, where different | Run |
|---|---|---|---|---|
| Sign-off of the block | SIGNOFF PASS | `lph_eco1`: SIGNOFF PASS, 31 checks, with `--release` | `lph`: SIGNOFF PASS, 29 checks | whole `signoff run` |
| Sign-off of the array | SIGNOFF PASS | `lph_array_eco1`: SIGNOFF PASS, 32 checks, with `--release` | `lph_array`: SIGNOFF PASS, 30 checks | whole `signoff run` |
| ECO size | | 375 cells added, 106 removed, 0 moved, 0 resized, 1,143 nets rerouted | | signoff frozen |
| Setup at slow, 1.08 V, 125 C | 8.771 ns (114 MHz), 0.26 ns uncertainty, 5% OCV | +0.184 ns | +0.228 ns | signoff slack, extracted |
| Hold at slow, typical and fast | 0.05 ns uncertainty | +0.061 ns (fast, shift mode), +0.084 ns (fast, func) | +0.059 ns (fast, shift mode) | signoff slack |
| Shift mode, 20 MHz on both clocks | met | met | | signoff slack, mode `shift` |
| Setup and hold of the array | as for the block | +0.658 ns slow, +0.096 ns fast, both modes | +0.665 ns slow, +0.102 ns fast | signoff slack, whole run |
| Line period | 1,056 cycles at most | 1,035 cycles | | `lph_tb +test=workload` |
| Last pixel to first code | 16 cycles at most | 14 cycles | | `lph_tb +test=workload` |
| `LINE_COUNT`, `OVERFLOW_LINES` and `STATUS` behind the core | 16 `cfg_clk` cycles | at most 10.6 cycles, measured from the earliest port event | not measured | `lph_reset_tb +test=bounds` |
| Wrap of `OVERFLOW_LINES` | at 2<sup>16</sup> | wrapped after 65,536 overflowing lines, 68.6 million cycles | | `make eco-wrap` |
| Clock insertion delay | 3.0 ns at most | 2.17 ns slow, 1.41 ns typical, 0.97 ns fast | 2.16, 1.40 and 0.96 ns | `make check_clock`, `make eco-checks` |
| Clock skew | 0.6 ns | 0.552 ns slow, 0.335 ns typical, 0.210 ns fast | 0.554, 0.336 and 0.211 ns | `make check_clock`, `make eco-checks` |
| SRAM clock lead over its capture registers | 0.1 to 0.3 ns | 0.243 to 0.296 ns slow | | `make check_clock`, `make eco-checks` |
| Port registers from the mean arrival | 0.3 ns | -0.135 to +0.060 ns slow | -0.136 to +0.061 ns | `make check_clock`, `make eco-checks` |
| Die | 4.845 mm², twice as wide as tall | 3,112.7 × 1,556.4 µm, 4.8446 mm², aspect 1.9999 | | signoff goals |
| Starting utilization | 62% | 62.00% (the outline and placement of release 1.0 are kept) | | `make check_floorplan` |
| Size | about 105,000 placed cells, 1.9 mm² of cells | 81,029 cells after synthesis, 95,325 placed, 1.425 mm² | 80,860, 95,056 and 1.419 mm² | signoff size and placement |
| Static IR drop in the block | 2% | 0.131% | | signoff ir |
| Static IR drop at the array top | 1% | 0.096%, with 81.78 mW in each block | 0.096% | signoff ir, whole run of the array |
| DRC, LVS, antennas, router checks of the block | none | none | | signoff drc, lvs, antenna, routing |
| DRC with the kit's extra rules | none | 0 errors (on the filled GDS `c1d4a6c7...`, 7,529 s on one core) | 0 errors | `make eco-drc-extra`, `make drc-extra` |
| Density of the block after fill | the kit's rules | every rule but TM2.c passes: Activ 36.50%, Metal1 to Metal5 40.57, 36.07, 39.26, 44.10 and 52.46%, TopMetal1 36.08%; TopMetal2 0% (open items) | not checked, no fill | `make eco-density` |
| Power | | 81.78 mW on the workload at typical (20.0 mW of it in the clock tree) | 81.47 mW | signoff power |
| Liberty against the routed macro in the array | 50 ps | 33.3 ps | | `make check_liberty`, `make eco-checks` |
| Flat timing of the array | met | setup +0.342 ns, hold +0.101 ns | setup +0.375 ns | `make flat_timing`, `make eco-checks` |
| TopMetal2 spacing at the array top | 5 µm beside wide lines | passed (TM2.bR) | | `make check_tm2`, `make eco-checks` |
| Testbench coverage | 90% of lines and branches | `lph_eco1` 99.7% and 98.9% (98.6% and 98.2% by its own bench), `lph_array_eco1` 98.6% and 97.9% | | signoff coverage |
| Mutants caught | 85% overall, 70% in control | `lph_eco1` 27 of 30 and 19 of 20, `lph_array_eco1` 27 of 30 and 19 of 20 | `lph_array` 27 of 30 | signoff mutants |
| Equivalence with the RTL | proved | synthesized and routed netlists of the ECO proved against the patched RTL | | signoff equiv, `make eco-checks` |
| Scan | nine chains | 8 on `clk` (1,074 to 1,108 flops), 1 on `cfg_clk` (306), all flushed, and all 27 at the array's pins | 1,074 to 1,077 and 290 | `make scan-flush`, `make scan-flush-array`, `make eco-checks` |
| Four-state reset | no control output unknown after reset | 461 checks passed at each level | | `make xprop`, `make eco-checks` |

The cell count is well below the plan's estimate of about 105,000 placed cells and 1.9 mm² of
cells, and the design was neither padded nor cut to reach it. The SRAMs fill 56% of the 62% core, so
the floorplan keeps every bus out of the gaps between SRAMs that it can (see the specification,
section Floorplan).

## Open items and known weaknesses

- Density of release 1.1: TM2.c fails on the block (`signoff/pending`). TopMetal2 (0% against 25%)
  belongs to the array top's supply grid over the blocks, so the fill step draws none and only the
  chip's fill can meet that rule. Every other density rule passes on the filled GDS. The kit's own fill
  scripts fill only inside a seal ring, so the block's fill step is a script of its own with the kit's
  patterns and keep-outs (run record "Density fill of the release 1.1 block"). Release 1.0's GDS has no
  fill and was not checked for density.
- Mutants on release 1.1: at the block three of the 30 drawn at large and one of the 20 drawn in
  control logic survive (2, 9, 13 and 102), and at the array three and one (14, 15, 26 and 99), the
  same as in release 1.0. None of them can be caught at the ports. 2 and 102 make the core resend an
  unchanged line count, which delays `LINE_COUNT` but keeps it within the interface's 16 cycles. 9, 13
  and 14 only add or remove clock gate edges in cycles whose enable is low, and a bench may not look
  inside the design. 15, 26 and 99 change no output from reset on. Run record "Surviving mutants of
  releases 1.0 and 1.1" gives the reasoning and the port comparisons.
- The wrap run of `OVERFLOW_LINES` takes 32 minutes on one core, so it stays outside the bench and CI.
  `make signoff` runs it (`make eco-wrap`) among the own checks.
- The whole runs check DRC without the kit's extra rules above 10,000 cells. `make drc-extra` and `make
  eco-drc-extra` run them on their own (about 100 minutes on one core each).
- The SRAMs are black boxes in DRC and LVS.
- The array's frozen check starts from its release netlist, because the sign-off refuses a start
  equal to the final layout; its placement, wiring, pins and outline rest on `make eco-array-def`,
  which compares the DEF with the release's byte for byte.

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
mutant groups for `lph` and `lph_eco1` and its lock, design and bench groups for `lph_array` and
`lph_array_eco1`.

The layout stages are make targets: `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`finish`, `gds` and `views` for the block, `array` for the top. `make signoff` rebuilds both levels
to GDS and runs signoff and the project's own checks (`check_floorplan`, `check_clock`, `scan-flush`,
`scan-flush-array`, `equiv`, `check_tm2`, `flat_timing`, `check_liberty`, `xprop`); a release build
runs it as `make signoff SIGNOFF_FLAGS=--release`. `make handoff` then collects the chip team's package
of `lph` in `build/handoff/lph/`, `make handoff-check` reads it back against the sign-off run, and
`make drc-extra` runs DRC with the kit's extra rules on the block's GDS. `make early` runs signoff's
early checks of the constraints on the placed block and on the array netlist. A stage redoes only when
the content of its inputs changes.

Release 1.1 is built from the same files: `make eco-src` applies the patches in `eco/` to a copy under
`build/lph_eco1/src`, `eco-synth` synthesizes it, `eco-patch` finds the changed registers' cones,
`eco-layout` runs the ECO stage on the routed release 1.0 database, `eco-gds` streams and fills the
GDS, and `eco-views`, `eco-chains` and `eco-array-gds` follow. `make signoff` builds and signs off both releases and runs the
own checks of both (`make eco-checks` and `make eco-array-def` for 1.1). `make eco-handoff
eco-handoff-check` packages release 1.1 in `build/handoff/lph_eco1/`. The own checks of `make
signoff` include `make eco-wrap`, the wrap of `OVERFLOW_LINES` (32 minutes on one core). Two runs stand
outside `make signoff` for their length or their open items: `make eco-density` (the density rules,
open) and `make eco-drc-extra` (the kit's extra rules, about 100 minutes).

CI (`.ci/run`) runs `make check`, the release 1.0 flow with its layout groups and own checks, the ECO
flow, the ECO block's gate-level, layout, timing, equivalence and frozen groups, and its floorplan,
clock, scan, equivalence and four-state checks and the identity of the array's DEF. It leaves to
`make signoff` the whole runs, DRC, LVS, IR drop and power, the array's runs on the ECO block (flat
timing, Liberty, TopMetal2 spacing, scan flush of the array, four-state check of the array), the wrap
run and the two runs above. From a fresh clone with an empty home folder, `.ci/run` passed its 20 steps in
3,981 s on commit e3a57e1.

Which tool runs each step, with its version, is in `tools/README.rst`.

## Limitations

- `LANES` takes 8 or 16. With 12 lanes a 128-element block would end inside a beat, so the RTL stops at
  elaboration.
- Timing rests on the kit's Liberty models of the SRAM at three corners. No figure rests on silicon.
