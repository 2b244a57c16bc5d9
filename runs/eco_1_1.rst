Release 1.1, a functional ECO
=============================

Release 1.1 adds the read-only register ``OVERFLOW_LINES`` (0x0009, the lines that set
``STATUS.OVERFLOW`` since the core's reset, carried in the same snapshot as ``LINE_COUNT``) and reads
``ID.VERSION`` = 0x02. It is made as an ECO on the routed release 1.0 database, so the signed-off
layout stays wherever the change does not reach. The 1.0 RTL, constraints and flow scripts are
unchanged and ``make`` still rebuilds release 1.0 exactly.

The patch
---------

The RTL and register description change is ``eco/01_overflow_lines.patch`` (25 lines added, 7 removed
in four files), the bench change ``eco/02_overflow_lines_bench.patch`` and the four-state check's
version literal ``eco/03_xprop_version.patch``. Make applies them to a copy under
``build/lph_eco1/src``, regenerates the register package, model map and table there, and synthesizes
the copy with the release's script and constraints: 81,029 cells, 48 registers more than 1.0.

Synthesis of a slightly changed RTL maps unchanged logic differently (the first comparison by
structure alone flagged 4,358 registers), so ``scripts/eco_patch.py`` compares the new netlist with the
release's routed netlist by function. Registers pair by name. Every net gets a value on 4,096
simulated patterns from the register outputs and ports, and each pair of equal values is then proved
by SAT in Yosys (``equiv_simple``), repeated without the unproven pairs until every proof in a chunk
stands, because the miter takes the other pairs of its chunk as given. From ``build/lph_eco1/patch.log``::

    points 29977: 2 differ in simulation, 25738 alike in structure, 4220 proved equal, 17 not proved
    registers changed 19, added 48, removed 0
    cone nets 609: 180 alike in structure, 79 of 158 candidates proved equal to old nets
    patch cells 305 with 1285 signal pins (scan pins of the added flops counted); release cells in the
    replaced cones 185, antenna diodes on their nets 0

The 19 changed registers are ``reg_err`` and ``reg_rdata`` bits 0 to 15, 24 and 25; the 48 added ones
are ``u_core_ctrl.overflow_count[15:0]``, ``u_core_ctrl.count_snapshot[47:32]`` and
``u_cfg_regs.overflow_lines[15:0]``. Random simulation alone found only the two version bits, since the
new read decode differs at one address of 65,536: the proofs found the other 17.

An early version reused release gates by their synthesis names, on the synthesized 1.0 netlist. That
failed the sign-off's equivalence check on four ``reg_rdata`` bits, because the release's repair had
rewired some of those gates. The patch is now taken against the routed netlist itself.

The ECO stage
-------------

``flow/lph_eco1/eco.tcl`` runs on a copy of the routed 1.0 database:

#. Fill comes out, and the 257 cone cells and 48 scan flops are created and wired. A new load on a
   release output register's ``Q`` reads ``Q_N`` through an inverter of its own, so no output pin gets
   a load.
#. The changed registers' inputs move to the new cones, and the release cells that fed only the old
   ones are swept with their antenna diodes (106 cells).
#. Each new cell starts at the mean place of its connected cells, wide nets left out, and is legalized
   with every release cell locked. 64 cells whose mean place fell inside an SRAM moved up to 380 µm to
   the nearest free site.
#. New loads of wide release nets (resets, decoded selects) move to the nearest buffered copy with room
   under the fanout limit of 8 (57 pins).
#. The added flops go onto the nearest leaf net of their own clock with room, or onto one of eight new
   leaf buffers (``eco1_clkbuf_*``) hung on a release branch with room. They join chain 5 (32 ``clk`` flops) and chain 8
   (16 ``cfg_clk`` flops) right after the nearest release flop of that clock, in nearest-neighbour
   order, and take the nearest scan enable with room.
#. Repair of the new logic alone, with release cells and untouched nets held: 42 buffers on 31 nets
   for fanout, 13 of the new tie cells merged, setup repair of the 16-bit overflow incrementer (which
   missed by 0.43 ns without it) and one delay cell for hold.
#. Incremental global and detailed routing of the touched nets: no router violation after the second
   pass and no antenna violation.

The release's own finish, GDS and view scripts then run on the result, and ``scripts/scan_chains.tcl``
traces the chains (on the 1.0 layout it reproduces the placement report line for line).

.. list-table:: Size of the ECO (``build/lph_eco1/eco/eco.rpt`` and the sign-off's frozen check)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Measured
     - Goal in ``signoff/lph_eco1.toml``
   * - Cells added
     - 375
     - 610, twice the patch's 305 synthesized cells
   * - Cells removed
     - 106
     - 185, the release cells in the replaced cones
   * - Cells moved or resized
     - 0 and 0
     - 0 and 0
   * - Nets rerouted
     - 1,143
     - 1,285, the signal pins of the patch's cells

The 375 added cells are the 257 cone cells (some resized by the repair), the 48 flops, 8 clock leaf
buffers, 19 tie cells, the repair's 42 buffers and its delay cell. The ECO stage itself reconnected
691 nets; the sign-off counts 1,143 with wiring changed, because the detailed router also moved
neighbouring wires. The nets-rerouted goal is a budget rather than a bound that follows from the netlist:
one net for each signal pin of the patch's cells.

Whole runs of lph_eco1
----------------------

The first whole run, on an ECO stage that still took its patch against the synthesized 1.0 netlist,
failed the equivalence check on four ``reg_rdata`` bits (see The patch), its frozen check on the swept
cells and the new clock sinks, which had no exceptions yet, and the bench, which read the release's
vectors. The bench now takes ``+cases`` to read the patched copy's own vectors, and the frozen table
lists the 106 swept cells and the 48 new sinks (names from ``build/lph_eco1/eco/eco.rpt``) and the new
leaf buffers (``eco1_*``). The second run passed every check but the record, and the third, with
``--record``, wrote the record::

    PASS  equiv        6 of 6 items passed, 191 s
    PASS  frozen       6 of 6 items passed, 578 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1032 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=81.783 period_ns=8.771 setup_slack_ns=0.18424 hold_slack_ns=0.061423 ...

The third run had the density rules on and failed on them alone (next section).

Density
-------

The kit's density rules ran once on the ECO'd block's GDS (``--only drc``, its own ``--out``)::

    Activ      Density % = 33.54%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.59%  [Min = 15.00%]
    Metal1     Density % = 34.35%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 27.07%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 30.32%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 34.40%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 11.46%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.69%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    FAIL  drc          3 of 14 items passed, 1231 s

Eleven rules fail: the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the
800 µm window minimum of Metal2 (14 windows), Metal3 (1) and Metal5 (21). The cause is that the block's
GDS carries filler cells but no Activ, poly or metal fill shapes. The SRAMs are not the cause: the
density deck's input holds their layouts (the bit cells are in it), and only the DRC decks take them
as black boxes. TopMetal2 is the array top's supply layer over the blocks, so the block draws none and
only the chip's fill can meet TM2.c. The fix for the others is a fill step in the block's GDS, which
this release does not have. The rules are listed in ``signoff/pending`` with these figures and run on
their own in ``signoff/lph_eco1_density.toml`` (``make eco-density``), as the kit's extra rules do for
both releases, so that they stay open under their own name while the whole run of ``lph_eco1`` judges
the rest. Release 1.0 was never checked for
density; its GDS has the same fill cells and no fill shapes.

The release build of commit 02bda95 stopped here. Since then a fill step writes Activ, GatPoly, Metal1
to Metal5 and TopMetal1 fill into the block's GDS, and every density rule but TM2.c passes on it (run
record "Density fill of the release 1.1 block"). TM2.c alone stays in ``signoff/pending``. The release
commit moved to e3a57e1 with it (section Release 1.1 build).

The array on the ECO'd block
----------------------------

``lph_array_eco1`` keeps the release 1.0 array's netlist and DEF and takes the ECO'd block's LEF,
Liberty and GDS; only its GDS is merged again. The sign-off refuses a frozen start equal to the final
layout, so its frozen check starts from the release netlist (ports, netlist and clock tree kept), and
``make eco-array-def`` checks that the DEF is the release's byte for byte (a copy with one line added
failed it). The whole run with ``--record`` on the ECO build::

    PASS  frozen       3 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 136 s
    PASS  ir           2 of 2 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 1121 s
    ERROR lvs          10 of 11 items passed, 676 s
            error inside/lph: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    ERROR drc          2 of 3 items passed, 4213 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log
    FAIL  levels       0 of 1 items passed, 0 s
            fail lph: build/signoff/lph_eco1/report.json says FAIL
    figures: ... power_mw=248.71 period_ns=8.771 setup_slack_ns=0.6582 hold_slack_ns=0.096244 ...

The lvs and levels failures came from the block's last whole run then, the one with the density rules
on, which had failed. The DRC process was killed for memory while two other DRC runs of the block ran
beside it. Setup (+0.658 ns against +0.665 ns), hold (+0.096 ns against +0.102 ns) and IR drop (0.096%)
are within a few picoseconds of release 1.0. The release build below runs the block's sign-off first
and the array's DRC without the other two beside it.

Own checks on the ECO build
---------------------------

``make eco-checks`` runs the release's own checks on the ECO build, and ``make eco-wrap`` the wrap run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on the ECO build
   * - Floorplan
     - Passed on the final DEF: 62.00% from the release floorplan, orientations, pins, fence, SRAM vias
   * - Clock tree, ``clk``
     - Insertion 2.166, 1.409 and 0.965 ns and skew 0.552, 0.335 and 0.210 ns at slow, typical and fast;
       SRAM lead 0.243 to 0.296 ns at slow; 703 port registers within -0.135 to +0.060 ns of the mean
   * - Clock tree, ``cfg_clk``
     - Insertion 0.670 ns and skew 0.030 ns at slow
   * - Equivalence
     - Synthesized and routed netlists of the ECO proved equal to the patched RTL
   * - Scan flush
     - All 9 chains of the block and all 27 of the array passed; the cut copies failed on chain 4 and
       array chain 13 as they must
   * - TopMetal2 spacing
     - Passed on the array's merged GDS (least space 20.0 µm)
   * - Flat timing of the array
     - Setup +0.342 ns at slow, hold +0.101 ns at fast
   * - Liberty against the routed macro
     - 33.3 ps at most, against 50 ps
   * - Four-state reset
     - 461 checks passed at each level, once ``eco/03_xprop_version.patch`` set the expected version
   * - Wrap of ``OVERFLOW_LINES``
     - 66,578 lines, 65,538 of them overflowing, 68.6 million cycles, BENCH PASS in 32 minutes

The clock margins that the release 1.0 review named (skew 0.554 ns and the ``LUM3`` lead 0.296 ns at
slow, against 0.6 and 0.3 ns) were kept: 0.552 and 0.296 ns.

Not checked
-----------

- TM2.c of the density rules fails on the filled block (section Density).
- Survivors of the mutants: block 2, 9, 13 and 102, array 14, 15, 26 and 99. No test was added for
  them. Run record "Surviving mutants of releases 1.0 and 1.1" shows that none changes an output.
- The wrap run is not part of the bench or CI. ``make signoff`` runs it among the own checks.

DRC with the kit's extra rules
------------------------------

``make eco-drc-extra`` ran the main and extra rule decks on one core on a copy of the release 1.1 GDS
before the fill step::

    7eb1e109683f91607583a149dd169e6adddd147ca265c083ffbca8105c8a6269  build/drc_extra_eco1/lph.gds
    PASS  drc          3 of 3 items passed, 6562 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked

and again on the filled GDS of the release commit e3a57e1 (run record "Density fill of the release
1.1 block")::

    c1d4a6c7e5fd96b1be8c356301602cb42c54dd135b867bc5ad2ab7baaa7c49a1  build/drc_extra_eco1/lph.gds
    PASS  drc          3 of 3 items passed, 7529 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked

The release build gave the same GDS (next section).

Release 1.1 build
-----------------

The first release commit, 02bda95, was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 and the ECO from the committed files,
ran the own checks of both releases beside the four sign-off runs, all with ``--release``, on eight
threads, in 95.5 minutes, with the results below. The fill step moved the release commit to e3a57e1,
and the same command on a clean clone of it took 122.5 minutes (with the wrap run among the own
checks, and a CI run beside it for the first hour). It gave the same verdicts, records and own
check results as below, and every file as in the development build::

    synthesized netlist 1.0   22b87e3e04ff4fb8...   equal
    routed DEF 1.0            54bb682f3c0c95f4...   equal
    GDS of lph 1.0            061efc051efb0169...   equal
    synthesized netlist 1.1   98090bdde8f1c839...   equal
    routed DEF 1.1            b9f558a959da34aa...   equal
    GDS of lph 1.1, unfilled  7eb1e109683f9160...   equal
    GDS of lph 1.1, filled    c1d4a6c7e5fd96b1...   equal (e3a57e1)
    GDS of lph_array 1.1      25b0af5fc5413dd7...   equal to the fill record's (e3a57e1)

The own checks gave the figures above for release 1.1 and those of the release 1.0 record for 1.0
(clock skew 0.554 ns at slow, flat timing +0.375 ns and +0.101 ns, Liberty within 33.3 ps), every
equivalence proof was accepted, both scan flushes passed with their broken copies failing as they
must, and the four-state check passed 461 checks at each level of each release::

    SIGNOFF PASS lph: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lph_array: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lph_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=248.71 period_ns=8.771 setup_slack_ns=0.6582 hold_slack_ns=0.096244 ...
    SIGNOFF PASS lph_array_eco1: 32 passed; not applicable: rebuilt, faults
    make signoff exit 0

With ``--release`` the records were compared at all four levels and matched. The array's run found the
block's clean run of the same build, so its lvs and levels checks passed, and its DRC, alone this time,
passed too. Release 1.1 is signed off at both levels with ``--release``; the density rules, which
these runs leave out, stay open (section Density).

Hand-off packages
-----------------

On the same release build, ``make handoff handoff-check`` packaged release 1.0 and ``make eco-handoff
eco-handoff-check`` release 1.1, each with the stand-alone SDC files. For both, every packaged SDC held
the 1,195 constraints that the sign-off run timed in its mode and corner, nothing in the package named
the sign-off installation, the read-back with the installation hidden gave every slack within 5 ps of
the sign-off run's, and the packaged netlist is the one that the equivalence proof accepted. Release 1.1::

    mode   corner           check    sign-off  read back difference
    func   slow_1p08V_125C  setup      0.1842     0.1842     0.00 ps
    func   fast_1p32V_m40C  hold       0.0844     0.0844     0.00 ps
    shift  fast_1p32V_m40C  hold       0.0614     0.0614     0.00 ps
    every slack within 5 ps of the sign-off run
    build/handoff/lph_eco1/lph.v is the netlist proved equal to the RTL in build/lph_eco1/equiv/final

The other nine figures were equal too.
