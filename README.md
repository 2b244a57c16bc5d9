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
register map, outline, pins and budgets are release 2.0's. From a clean clone with an empty build folder,
release 2.1's block `lph_120_eco1` gave SIGNOFF PASS with `--release` (31 checks) at its release commit
a9005db, and its array `lph_array_120_eco1` SIGNOFF PASS with `--release` (32 checks); the same build
gave SIGNOFF PASS with `--release` to the six levels of releases 1.0, 1.1 and 2.0 as well. **Both
levels of release 2.1 are signed off** (run record "Release 2.1, the core reset
against crosstalk", section Release build).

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
build gave the checksums of their release notes (run record "Release 2.0 build"). Release 2.1 changes no
RTL, patch or released flow script: its ECO stages and their scripts are new files, and the release build
of commit a9005db gave the checksums of every earlier release's notes.

## Targets and results

The release 2.1 figures come from its development build at commit 01e516e: the whole sign-off runs of
`lph_120_eco1` and `lph_array_120_eco1` with `--record` (run record "Release 2.1, the core reset against
crosstalk"), `make grade-eco-checks` and `make crosstalk`, and the release build of commit a9005db gave
the same figures and files. The release 2.0 figures come
from the release build of commit f899b47 (run record "Release 2.0 build"), and release 1.1's, given where
they differ, from the release build of commit e3a57e1 (run record "Release 1.1, a functional ECO"), but for
power and IR drop, which come from the release 2.0 build's whole runs. Release 1.0's figures are in its
release notes and run records.

| Target | Specification | Release 2.1 | Release 2.0, where different | Release 1.1, where different | Run |
|---|---|---|---|---|---|
| Sign-off of the block | SIGNOFF PASS | `lph_120_eco1`: SIGNOFF PASS, 31 checks, with `--release` | `lph_120`: SIGNOFF PASS, 31 checks, with `--release` | `lph_eco1`: SIGNOFF PASS, 31 checks, with `--release` | whole `signoff run` |
| Sign-off of the array | SIGNOFF PASS | `lph_array_120_eco1`: SIGNOFF PASS, 32 checks, with `--release` | `lph_array_120`: SIGNOFF PASS, 32 checks, with `--release` | `lph_array_eco1`: SIGNOFF PASS, 32 checks, with `--release` | whole `signoff run` |
| Core clock | 8.333 ns for the grade, 8.771 ns for release 1.x | 8.333 ns (120 MHz) | | 8.771 ns (114 MHz) | SDC, limits |
| Setup at slow, 1.08 V, 125 C | 0.26 ns uncertainty, 5% OCV | +0.065 ns (chain outputs) | +0.071 ns | +0.184 ns | signoff slack, extracted |
| Hold at slow, typical and fast | 0.05 ns uncertainty | +0.092 ns (fast, both modes) | | +0.061 ns (fast, shift mode) | signoff slack |
| Recovery and removal | met at every corner in both modes | recovery +4.73 ns at slow on the core reset; removal +0.28 ns at fast (register-side reset), the core reset's own +0.83 ns at fast by the flow's extraction | recovery +4.52 ns | | signoff slack; `scripts/reset_tree_report.tcl` |
| Setup and hold of the array | as for the block | +0.084 ns slow, +0.058 ns fast | +0.064 ns slow, +0.056 ns fast | +0.658 ns slow, +0.096 ns fast | signoff slack, whole run |
| Flat timing of the array | met | setup +0.189 ns, hold +0.072 ns | setup +0.175 ns, hold +0.071 ns | setup +0.342 ns, hold +0.101 ns | `make grade-eco-checks` (flat timing) |
| Chain hops between the copies | met at slow and fast | worst setup +2.372 ns at slow (array west into `u_lph0`), worst hold +0.262 ns at fast; the array's east chain outputs +0.189 ns | +2.393, +0.247 and +0.175 ns | | `make grade-eco-checks` (flat timing) |
| Crosstalk on resets and test controls | no net flagged, every net with a figure (0.6 of the supply, the router's threshold) | none flagged, worst 0.53 in the block (reset distribution 0.52, test mode 0.47); no figure for 1,675 scan-enable nets and the array's 89 reset and test nets (open) | flagged: 5 reset-tree nets 0.62 to 0.77, `test_mode` 0.73, a scan-enable net 0.84; at the array `test_mode` 1.39 and `scan_en` 1.28 | flagged: `test_mode` 0.73, a scan-enable net 0.71; the array as for 2.0 | `make crosstalk` |
| Core reset distribution | every pin at one depth, leaves of at most 8 pins | 222 pins at depth 13 (root, 10 repeaters an arm, box buffer, leaf), leaves of 2 to 8 pins, release spread 0.49 ns at slow | 3 levels of 33 buffers, spread 0.80 ns | | ECO plan report, `scripts/reset_tree_report.tcl` |
| Size of the ECO | | block: 100 cells added, 33 removed, none moved or resized, 146 nets rerouted by the sign-off's count, 10 other nets' wiring changed; array: 70 added, 84 nets | | 375 added, 106 removed, 1,143 nets | signoff goals, `make grade-eco-wiring` |
| Clock insertion delay | 3.0 ns at most | 2.20 ns slow, 1.47 ns typical, 1.06 ns fast | | 2.17, 1.41 and 0.97 ns | `make grade-eco-checks` (clock tree) |
| Clock skew | 0.6 ns | 0.565 ns slow, 0.377 ns typical, 0.287 ns fast; 0.757 ns at slow with the derates, and the sign-off's `clock_skew_ns` 0.609 ns (specification, section Clock tree) | | 0.552, 0.335 and 0.210 ns | `make grade-eco-checks` (clock tree), signoff clocks |
| SRAM clock lead over its capture registers | 0.2 to 0.4 ns at slow after derate, positive at typical and fast (0.1 to 0.3 ns for release 1.x) | 0.230 to 0.316 ns slow, 0.145 to 0.203 ns typical, 0.099 to 0.140 ns fast | | 0.243 to 0.296 ns slow | `make grade-eco-checks` (clock tree) |
| Port registers from the mean arrival | 0.3 ns | -0.164 to +0.191 ns slow | -0.163 to +0.192 ns | -0.135 to +0.060 ns slow | `make grade-eco-checks` (clock tree) |
| Die | 4.845 mm², twice as wide as tall | 3,112.7 × 1,556.4 µm, release 1.1's outline, pins and pin order | | | signoff goals and frozen |
| Starting utilization and lane band | 62% for release 1.x; the grade keeps the outline | the lane band packed to 0.821 on the routed layout (bound 0.825; release 2.0's routed layout 0.820), the pocket fence's boxes 0.742 and 0.766 | 64.75% (0.777 lane-band packing at placement, at most 0.80; the pocket fence 0.729 and 0.732) | 62.00% (pocket fence 0.676 and 0.719) | `make grade-eco-checks` (floorplan) |
| Size | about 105,000 placed cells, 1.9 mm² of cells | 82,965 cells after synthesis, 1.485 mm² placed | 97,827 placed, 1.483 mm² | 81,029 and 95,325 cells, 1.425 mm² | signoff size and placement |
| Power at typical, sustained workload | | 212.92 mW (115.08 mW in the SRAMs, 29.79 mW in the clock tree) | 212.91 mW | 197.74 mW | signoff power |
| Power at fast, sustained workload | | about 265.1 mW (118.77 mW in the logic from a power run, 146.30 mW in the SRAMs by the access count) | about 265.1 mW | | `make grade-eco-power-fast`, `make grade-power-fast` |
| Static IR drop in the block | 2% | 0.237% | | 0.176% | signoff ir |
| Static IR drop at the array top | 1% | 0.097% (1.17 mV), with 212.9 mW in each block | 0.097% | 0.096% | signoff ir, whole run of the array |
| DRC, LVS, antennas, router checks of the block | none | none | | | signoff drc, lvs, antenna, routing |
| DRC with the kit's extra rules | none | 0 errors (`10686937...`) | 0 errors (`222ffe55...`) | 0 errors | `make grade-eco-drc-extra`, `make grade-drc-extra` |
| Density of the block after fill | the kit's rules | every rule but TM2.c, which stands in `signoff/pending` as for release 2.0 | every rule but TM2.c (pending) | every rule but TM2.c | `make grade-eco-density` |
| Liberty against the routed macro in the array | 50 ps | 35.1 ps | 34.9 ps | 33.3 ps | `make grade-eco-checks` (Liberty) |
| TopMetal2 spacing at the array top | 5 µm beside wide lines | passed (TM2.bR) | | | `make grade-eco-checks` (TopMetal2) |
| Testbench coverage | 90% of lines and branches | 99.7% and 98.9% (98.6% and 98.2% by its own bench), release 2.0's bench | | | signoff coverage |
| Mutants caught | 85% overall, 70% in control | 27 of 30 and 19 of 20 | | | signoff mutants |
| Equivalence with the RTL | proved | the routed 2.1 netlist and release 2.0's synthesized netlist proved against the grade's RTL | | | signoff equiv, `make grade-eco-checks` |
| Scan | nine chains | 8 on `clk` (1,141 to 1,142 flops), 1 on `cfg_clk` (306), all flushed, and all 27 at the 2.1 array's pins | | 1,074 to 1,108 and 306 | `make grade-eco-checks` (scan flush) |
| Four-state reset | no control output unknown after reset | 461 checks passed at each level (the grade's RTL, unchanged) | | | `make grade-eco-checks` (four-state) |

Release 1.1's other figures (ECO size, `OVERFLOW_LINES` bounds and wrap) are in its release notes and
run record; the grade keeps its function, so its bench runs release 1.1's tests at 8.333 ns.

## Open items and known weaknesses

- The grade's registers among themselves spread 0.53 ns at slow. The specification first derived 0.2 to
  0.4 ns for them on the assumption that the SRAM clock pins lead the whole register population. In the
  grade a delay buffer ahead of each SRAM branch moves the SRAM pins and their capture registers later
  together, so the target over both kinds of sink holds (0.565 ns against 0.6 ns) with 0.035 ns in
  hand. The sign-off reports 0.609 ns by its own measure, which is not a limit.
- The crosstalk check fails on every release (`make crosstalk`). On release 2.1 no net is flagged, but the
  router's estimate gives no figure to 1,675 scan-enable nets of the block, which end at the scan flops'
  data pins, or to any of the 89 reset and test nets of the array's own netlist, since the blocks' pins
  are plain inputs of their timing views. These stand in `signoff/crosstalk.open` with reasons that start
  with "tool:". Clock nets are not estimated at all, so crosstalk on them is not checked. Releases 1.0,
  1.1 and 2.0 keep their flagged nets (release 2.0's reset tree at up to 0.77 of the supply, the
  `test_mode` port net at 0.73 in every block, a scan-enable net at 0.69 to 0.84, the arrays' `test_mode`
  and `scan_en` at 1.39 and 1.28), which stand in the same list as open items of those releases.
- The threshold of 0.6 is read from the router's behaviour, not from its documentation: its warning
  counts exactly the nets at or over it (`tools/README.rst`).
- Release 2.1's frozen check lists the 33 removed cells but not the 100 added ones, because the sign-off
  counts an added cell as a change only on the clock tree and refuses an exception that matches no
  change; `make grade-eco-except` compares the list with the ECO's record instead.
- The ECO let 12 held signal nets move beside the route's last violations, and 10 of them changed their
  wiring; no clock net moved. Five of the distribution's upper nets gave up their wide rule there.
- Release 2.1's lane band is judged on the routed layout, since the ECO has no placement stage, against
  a bound of 0.825 that follows release 2.0's routed figure (0.820), not the placement's 0.80.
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
- Mutants on releases 2.0 and 2.1, whose RTL is the same: at the block 2, 9, 13 and 102 survive (as in
  release 1.1), and at the array 14, 25, 30 and 99. 14 and 99 are release 1.x's array 14 and 99, and 25
  (a bit of the core's settle count inverted) is its array 26. 30 (the scheduler's `count_valid` left
  without its reset) is 0 from the first `clk` edge of a reset on, and the registers it could load
  before that are written again before they are read. None changes an output from reset on; run
  record "Surviving mutants of releases 1.0 and 1.1", section The grade's array, gives the reasoning,
  without port comparisons for 25 and 30.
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

Release 2.1 is an ECO on release 2.0's routed block: `make grade-eco` plans the new core reset
distribution on release 2.0's free sites (`scripts/reset_plan.py`), runs the ECO stage
(`flow/lph_120_eco1/eco.tcl`), compares every other net's wiring with release 2.0's (`make
grade-eco-wiring`), and then runs release 2.0's finish, GDS, fill and view scripts on `build/lph_120_eco1`.
`make grade-eco-array-layout grade-eco-array-gds` repeat the array's own reset and test nets in
`build/lph_array_120_eco1` in the same way. `make grade-eco-checks` runs the own checks on release 2.1,
`make grade-eco-except` compares the frozen check's list with the ECO's record, and `make
handoff-120-eco1 handoff-120-eco1-check` packages it in `build/handoff/lph_120_eco1/`. `make
grade-eco-density`, `make grade-eco-drc-extra` and `make grade-eco-power-fast` stand outside `make
signoff`, as for release 2.0. `make crosstalk`
runs the crosstalk check on all eight levels and gives each its verdict against `signoff/crosstalk.open`
(`make crosstalk-LEVEL` for one).

`make signoff` builds every layout first and then runs the sign-off of releases 1.x and of releases 2.x in
two streams side by side, each stream with its own checks and crosstalk checks beside it (seven jobs a
run, `SIGNOFF_JOBS`). Each run's output is in `build/signoff_LEVEL.log` and each stream's own checks in
`build/own_checks_1.log` (releases 1.0 and 1.1) and `build/own_checks_2.log` (releases 2.0 and 2.1).

CI (`.ci/run`) runs four lanes side by side, each pinned to its own share of the cores, with a log for
each lane in `build/ci/`. A first step checks the generated register files and makes the patched source
copies of releases 1.1 and 2.0, which the lanes then share. The first lane runs `make check` and the
grade's function groups (`make grade-check`), and once the grade lane has its layout, release 2.1's ECO
through detailed routing, its wiring comparison and its crosstalk check. The second runs the release 1.0 flow with its layout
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
whole script, apt install included). The release 2.1 steps (the ECO through detailed routing, its wiring
comparison and its crosstalk check, 29 steps in all) were added later. With them, the project's CI run
of commit f4a70fc passed in 2,470 s, and from a fresh clone of commit 59bc8fb with an empty home folder,
with nothing else running, `.ci/run` passed all 29 steps in 1,810 s (lanes of 1,262 to 1,798 s).

Which tool runs each step, with its version, is in `tools/README.rst`.

## Limitations

- `LANES` takes 8 or 16. With 12 lanes a 128-element block would end inside a beat, so the RTL stops at
  elaboration.
- Timing rests on the kit's Liberty models of the SRAM at three corners. No figure rests on silicon.
