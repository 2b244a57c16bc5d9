# Skagit-LPH

Skagit-LPH is the LED print-bar uniformity and emission-time driver of a 2,400 dpi, 520 mm print head.
The hard macro `lph` corrects 16,384 elements a line for luminous efficiency and ageing, turns each
density into an 8-bit on-time code and sends the codes out grouped into strobe slots under a
programmable peak-current limit. It runs at 114 MHz on IHP SG13G2 with 16 lanes and ten 1024x64 SRAMs,
and the chip places it three times, abutted, on the head-interface spine (`lph_array`). Release 2.0 is
a 120 MHz grade of the same macro, a drop-in on release 1.1's outline and pins (`lph_120`), and release
2.1 is that grade with its core reset made safe against crosstalk (`lph_120_eco1`).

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

**Release 2.0 is a 120 MHz grade of release 1.1** (run records "Release 1.1 at the grade's period" and
"The 120 MHz grade, first implementation"): the same function and register map at 8.333 ns, a drop-in
on release 1.1's outline, pins and pin order, with a new placement, clock tree and routing. Its RTL
differs from release 1.1's by one patch, which splits the lane's last multiplier into two partial
products that the next stage adds, and the core reset is spread by a planned buffer tree. **Release
2.0 is signed off at both levels** (run record "Release 2.0 build"). From a clean checkout of commit
f899b47, `make signoff SIGNOFF_FLAGS=--release` rebuilt all three releases with the checksums of their
release notes, passed every own check of all three and gave SIGNOFF PASS with `--release` for `lph`,
`lph_array`, `lph_120` (31 checks) and `lph_array_120` (32 checks), in 194.5 minutes on eight threads.
Release 1.1's two levels failed there on their record alone, whose power figure had not been renewed
after release 1.1's power check took the sustained window. The release commit 295c0e7 renews those
two rows, and on the same build at that commit `lph_eco1` (31 checks) and `lph_array_eco1` (32 checks)
gave SIGNOFF PASS with `--release`. All six levels of the three releases are therefore signed off.
The open items are listed below, and the release notes are in
`doc/release_notes_2_0.rst`.

![lph_120, the 120 MHz grade, after routing](runs/lph_120.png)

**Release 2.1 replaces the grade's core reset tree, as an ECO on release 2.0's routed block** (run
record "Release 2.1, the core reset against crosstalk"). In release 2.0 switching neighbours could pull
the tree's root net to 0.77 of the supply by the router's own estimate, and a glitch of that size on an
asynchronous reset would reset the core in operation. Release 2.1 plans a new distribution on the sites
that release 2.0 leaves free (a root at the bypass, five arms of ten repeaters along the lane band, nine
box buffers and 31 leaves of at most eight pins, every reset pin 13 buffers below the synchroniser),
repeats the test-mode port's net and one scan-enable net, and routes only those nets with every other net
held. It added 100 cells, removed the old tree's 33, moved none, and changed the wiring of 10 other nets
that the route let go. The array's own reset and test nets take 70 repeaters in the same way. Function,
register map, outline, pins and budgets are release 2.0's. SIGNOFF_STATUS_2_1

![lph_120_eco1, release 2.1, the distribution's cells in red](runs/lph_120_eco1.png)

**Crosstalk on the resets and test controls.** `make crosstalk` lists, for every release at both
levels, each net that drives an asynchronous reset, scan enable or test-mode pin with the router's
estimate of how far switching neighbours could move it, and fails on a flagged net (0.6 of the supply or
more) or a net without a figure. It fails on every release. On releases 1.0, 1.1 and 2.0 it flags
nets that those releases keep: the test-mode port's net (0.73 in each block), a scan-enable net (0.69,
0.71 and 0.84), release 2.0's five reset-tree nets (0.62 to 0.77), and the arrays' `test_mode` and
`scan_en` nets (1.39 and 1.28). On release 2.1 it flags none, with 0.53 the worst in the block. What
stays open on every release is the nets that the estimate gives no figure: 1,633 to 1,675 scan-enable
nets of each block, because they end at data pins, and the arrays' reset and test nets, because the
blocks' pins are plain inputs of their timing views. Clock nets are not estimated, so crosstalk on them is
not checked. `signoff/crosstalk.open` lists every open item with its reason.

The chip team's reference is in `doc/integration.rst`, and the releases in `doc/release_notes.rst`
(1.0), `doc/release_notes_1_1.rst` (1.1), `doc/release_notes_2_0.rst` (2.0) and
`doc/release_notes_2_1.rst` (2.1).

## RTL freeze

The RTL is frozen at commit f03dfe6, the last change to `rtl/`. Synthesized against the current
constraints, the netlist holds 80,860 cells, and 1,280,865 µm² of cells at the floorplan after the scan
swap. The 62% rule gives a die of 3,112.7 × 1,556.4 µm from that area, which the specification's
limits now hold as the outline goal. The first two arrangements of the SRAMs on that die overflowed
global routing, and the third, chosen from a track budget, routed (run record "Outline at 62% starting
utilization"). From here on an RTL change needs a reason from a report, a review or a failing test.
Release 1.1 leaves `rtl/` as it is: its change stands as patches in `eco/`, which make applies to a
copy of the sources. Release 2.0 adds one patch in `grade/` on top of release 1.1's copy, made for a
timing report (run record "Release 1.1 at the grade's period"). `rtl/`, `eco/` and release 1.x's flow
scripts and constraints are untouched, so the 1.0 and 1.1 builds do not change, and the release 2.0
build gave the checksums of their release notes (run record "Release 2.0 build").

## Targets and results

The release 2.0 figures come from the release build of commit f899b47 (run record "Release 2.0
build"): the `--release` runs of `lph_120` and `lph_array_120` and the project's own checks on that
build, which equal those of the development build of commit 65cb441. The fast-corner power and the DRC
with the kit's extra rules come from `make grade-power-fast` and `make grade-drc-extra` on the same
layout. The release 1.1 figures, given where they differ, come from the release build of commit e3a57e1
(run record "Release 1.1, a functional ECO"), but for power and IR drop, which come from the release
2.0 build's whole runs of `lph_eco1` and `lph_array_eco1`. Release 1.0's figures are in its release
notes and run records.

| Target | Specification | Release 2.0, 120 MHz grade | Release 1.1, where different | Run |
|---|---|---|---|---|
| Sign-off of the block | SIGNOFF PASS | `lph_120`: SIGNOFF PASS, 31 checks, with `--release` | `lph_eco1`: SIGNOFF PASS, 31 checks, with `--release` release 1.1 build; again on the release 2.0 build at commit 295c0e7 | whole `signoff run` |
| Sign-off of the array | SIGNOFF PASS | `lph_array_120`: SIGNOFF PASS, 32 checks, with `--release` | `lph_array_eco1`: SIGNOFF PASS, 32 checks, with `--release` release 1.1 build; again on the release 2.0 build at commit 295c0e7 | whole `signoff run` |
| Core clock | 8.333 ns for the grade, 8.771 ns for release 1.x | 8.333 ns (120 MHz) | 8.771 ns (114 MHz) | SDC, limits |
| Setup at slow, 1.08 V, 125 C | 0.26 ns uncertainty, 5% OCV | +0.071 ns (chain outputs; register paths +0.297 ns, the SRAM reads) | +0.184 ns | signoff slack, extracted |
| Hold at slow, typical and fast | 0.05 ns uncertainty | +0.092 ns (fast, both modes) | +0.061 ns (fast, shift mode) | signoff slack |
| Setup and hold of the array | as for the block | +0.064 ns slow, +0.056 ns fast | +0.658 ns slow, +0.096 ns fast | signoff slack, whole run |
| Flat timing of the array | met | setup +0.175 ns, hold +0.071 ns | setup +0.342 ns, hold +0.101 ns | `make grade-checks` (flat timing) |
| Chain hops between the copies | met at slow and fast | worst setup +2.393 ns at slow (array west into `u_lph0`), worst hold +0.247 ns at fast; the array's east chain outputs +0.175 ns | | `make grade-checks` (flat timing) |
| Line period | 1,056 cycles at most | 1,035 cycles (8.63 µs) | 1,035 cycles (9.08 µs) | `lph_tb +test=workload` at the grade's period |
| Last pixel to first code | 16 cycles at most | 14 cycles | | `lph_tb +test=workload` |
| Clock insertion delay | 3.0 ns at most | 2.20 ns slow, 1.47 ns typical, 1.06 ns fast | 2.17, 1.41 and 0.97 ns | `make grade-checks` (clock tree) |
| Clock skew | 0.6 ns | 0.565 ns slow, 0.377 ns typical, 0.287 ns fast; registers alone 0.53 ns at slow (see below) | 0.552, 0.335 and 0.210 ns | `make grade-checks` (clock tree) |
| SRAM clock lead over its capture registers | 0.2 to 0.4 ns at slow after derate, positive at typical and fast (0.1 to 0.3 ns for release 1.x) | 0.230 to 0.316 ns slow, 0.145 to 0.203 ns typical, 0.099 to 0.140 ns fast | 0.243 to 0.296 ns slow | `make grade-checks` (clock tree) |
| Port registers from the mean arrival | 0.3 ns | -0.163 to +0.192 ns slow | -0.135 to +0.060 ns slow | `make grade-checks` (clock tree) |
| Die | 4.845 mm², twice as wide as tall | 3,112.7 × 1,556.4 µm, release 1.1's outline, pins and pin order | | signoff goals and frozen |
| Starting utilization | 62% for release 1.x; the grade keeps the outline | 64.75% (0.777 lane-band packing at placement, at most 0.80; the pocket fence's two boxes 0.729 and 0.732) | 62.00% (pocket fence 0.676 and 0.719) | `make grade-checks` (floorplan) |
| Size | about 105,000 placed cells, 1.9 mm² of cells | 82,965 cells after synthesis, 97,827 placed, 1.483 mm² | 81,029 cells after synthesis, 95,325 placed, 1.425 mm² | signoff size and placement |
| Power at typical, sustained workload | | 212.91 mW (115.08 mW in the SRAMs, 97.83 mW logic, 29.78 mW of it in the clock tree) | 197.74 mW (109.35 mW in the SRAMs, 88.39 mW logic) | signoff power |
| Power at fast, sustained workload | | about 265.1 mW: 118.76 mW logic (36.85 mW clock tree) by the power run, 146.30 mW in the SRAMs by the access count | | `make grade-power-fast`, run record "SRAM power of the block" |
| Static IR drop in the block | 2% | 0.237% | 0.176% | signoff ir |
| Static IR drop at the array top | 1% | 0.097% (1.17 mV), with 212.9 mW in each block | 0.096% (1.15 mV), with 197.7 mW in each block | signoff ir, whole run of the array |
| DRC, LVS, antennas, router checks of the block | none | none | none | signoff drc, lvs, antenna, routing |
| DRC with the kit's extra rules | none | 0 errors on the final GDS (`222ffe55...`, 7,980 s on one core) | 0 errors | `make grade-drc-extra`, `make eco-drc-extra` |
| Density of the block after fill | the kit's rules | every rule but TM2.c passes (TopMetal2 0%, pending as for release 1.1) | every rule but TM2.c | `make grade-density`, `make eco-density` |
| Liberty against the routed macro in the array | 50 ps | 34.9 ps | 33.3 ps | `make grade-checks` (Liberty) |
| TopMetal2 spacing at the array top | 5 µm beside wide lines | passed (TM2.bR) | | `make grade-checks` (TopMetal2) |
| Testbench coverage | 90% of lines and branches | `lph_120` 99.7% and 98.9% (98.6% and 98.2% by its own bench) | | signoff coverage |
| Mutants caught | 85% overall, 70% in control | `lph_120` 27 of 30 and 19 of 20 | | signoff mutants |
| Equivalence with the RTL | proved | synthesized and routed netlists proved against the grade's RTL | | signoff equiv, `make grade-checks` |
| Scan | nine chains | 8 on `clk` (1,141 to 1,142 flops), 1 on `cfg_clk` (306), all flushed, and all 27 at the array's pins | 1,074 to 1,108 and 306 | `make grade-checks` (scan flush) |
| Four-state reset | no control output unknown after reset | 461 checks passed at each level | | `make grade-checks` (four-state) |

Release 1.1's other figures (ECO size, `OVERFLOW_LINES` bounds and wrap) are in its release notes and
run record; the grade keeps its function, so its bench runs release 1.1's tests at 8.333 ns.

## Open items and known weaknesses

- The grade's registers among themselves spread 0.53 ns at slow. The specification first derived 0.2 to
  0.4 ns for them on the assumption that the SRAM clock pins lead the whole register population. In the
  grade a delay buffer ahead of each SRAM branch moves the SRAM pins and their capture registers later
  together, so the target over both kinds of sink holds (0.565 ns against 0.6 ns) with 0.035 ns in
  hand. The sign-off reports 0.609 ns by its own measure, which is not a limit.
- The router warns that switching neighbours could move the grade's reset-tree nets by up to 0.8 of the
  supply (RSZ-9971), which no check judges. Five fixes were tried and none was kept (run record
  "Crosstalk on the grade's core reset tree"): a spacing rule made other nets detour, leaving the nets
  to the repair rebuilt the tree into chains up to 25 buffers deep, and planned repeaters cleared the
  upper nets in a scratch trial but left a leaf whose sinks spread over 850 µm. Grouping the leaves by
  distance is the next step.
- The density rules on the grade's filled GDS pass but TM2.c, which stands in `signoff/pending` for the
  grade as for release 1.1 (`make grade-density`).
- Power at the fast corner takes the logic from a power run and the SRAMs from the access count, since
  the run's SRAM share at fast holds the typical corner's added 1.05 mW an SRAM.
- Release 1.0's power figure (81.47 mW) still counts the whole run, fill and set-up included, which
  leaves the SRAMs short (run record "SRAM power of the block"); its configuration and record stay as
  released.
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
| `grade/` | the patch that makes release 2.0's RTL from release 1.1's |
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

Release 2.0, the 120 MHz grade, is built from the same files too: `make grade-src` applies the patches
in `grade/` to a copy of release 1.1's patched RTL under `build/lph_120/src`, and `grade-layout` runs
the release's stage rules on `build/lph_120` with the grade's stage scripts (`flow/lph_120`) and
constraints (`constraints/lph_120_func.sdc`), from synthesis to the final database. `grade-views`,
`grade-gds` (with release 1.1's fill step) and `grade-array-gds` follow, `make grade-checks` runs the
own checks on the grade, `make grade-check` and `make grade-early` its function groups and early
checks, and `make handoff-120 handoff-120-check` packages it in `build/handoff/lph_120/`. `make
signoff` builds and signs off all three releases. `make grade-density` and `make grade-drc-extra` stand
outside it, as for release 1.1, and so does `make grade-power-fast`, the power check at the fast corner.

CI (`.ci/run`) runs four lanes side by side, each pinned to its own share of the cores, with a log for
each lane in `build/ci/`. A first step checks the generated register files and makes the patched source
copies of releases 1.1 and 2.0, which the lanes then share. The first lane runs `make check` and the
grade's function groups (`make grade-check`). The second runs the release 1.0 flow with its layout
groups and own checks, the array with its layout groups and checks, the early checks of both levels and
the four-state check, and then release 1.1's gate-level group and its floorplan, clock, scan,
equivalence and four-state checks. The third runs the ECO flow through its views and scan chains, the
ECO block's layout, timing, equivalence, frozen and crossing groups, the identity of the array's DEF
and the early check of the grade's array. The fourth runs the 120 MHz grade through detailed routing and
its views, its early check, its floorplan and equivalence checks and its layout groups. CI leaves to
`make signoff` the whole runs, DRC, LVS, IR drop and power, the filled GDS of the ECO block and of the
grade and the array GDS on each, the array's runs on the ECO block and on the grade (flat timing,
Liberty, TopMetal2 spacing, scan flush of the array, four-state check of the array), the grade's clock
tree, scan flush and four-state checks, the wrap run and the runs above that stand outside it.

From a fresh clone of commit 65cb441 with an empty home folder, `.ci/run` passed its 27 steps in 1,666 s
(lanes of 1,422 to 1,660 s), while a whole sign-off run of the grade's array and its hand-off check ran
on the same machine; against 3,981 s for the 20 steps run in series on commit e3a57e1. From a fresh
clone of commit cad623e, with nothing else running, it passed all 27 steps in 1,899 s (wall time of the
whole script, apt install included).

Which tool runs each step, with its version, is in `tools/README.rst`.

## Limitations

- `LANES` takes 8 or 16. With 12 lanes a 128-element block would end inside a beat, so the RTL stops at
  elaboration.
- Timing rests on the kit's Liberty models of the SRAM at three corners. No figure rests on silicon.
