===============================
Skagit-LPH 2.0 release notes
===============================

Release 2.0 is the 120 MHz grade of the macro, for the engine's faster model: release 1.1's function
and register map at a core clock of 8.333 ns, with a line time of 8.63 µs at 1,035 cycles. It is a
drop-in for release 1.1. The outline, the pins, their order and the supply straps are release 1.1's,
so the chip team swaps the macro's views and keeps its array top, whose own netlist and layout stay
those of release 1.0. Placement, clock tree and routing are new.

The change
==========

- ``clk`` runs at up to 120 MHz (8.333 ns). ``cfg_clk``, the ``shift`` mode and every other target stay.
- The lane's last multiplier is split into two partial products, which the next stage adds before the
  rounding. Codes, latency (14 cycles) and line period (1,035 cycles) are unchanged.
- The core reset is spread by a planned buffer tree of equal depth from its synchroniser.
- Function and register map are exactly release 1.1's. ``ID.VERSION`` reads 2, as in release 1.1, so
  the grade is told apart by its views and these notes, not by a register.

The specification describes the grade and derives its budgets (section Speed grade: 120 MHz).

What the chip team must read again
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - What changed
   * - Liberty (slow, typical, fast)
     - New timing at the grade's period. The array top must be timed again with them, and its SDC at
       8.333 ns (``clk_period`` only; the outside delays are unchanged).
   * - SDC of the package
     - The block's constraints at 8.333 ns, with the port budgets derived again (spine outputs 1.0 ns
       and chain outputs 1.8 ns from the register's clock, chain inputs 4.0 ns, pixel inputs 4.32 ns).
   * - SPEF, netlist, DEF, GDS
     - A new layout inside the unchanged outline, with release 1.1's fill step.
   * - LEF
     - Size, pins, obstructions and supply straps unchanged; only the pins' antenna figures differ.
   * - Scan
     - Nine chains at the same ports; their lengths follow the new placement (integration notes,
       section Scan chains).
   * - Power
     - Higher current at the faster clock (section Power below).

Sign-off
========

The release commit is 295c0e7. From a clean checkout of commit f899b47, which differs from it only in
documents, release 1.1's rows of the sign-off record and a new power configuration, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0, 1.1 and 2.0 and passed every own check of all three
(run record "Release 2.0 build"). Both levels of the grade gave SIGNOFF PASS with ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Level
     - Verdict with ``--release``
     - Figures
   * - ``lph_120``
     - SIGNOFF PASS, 31 checks
     - setup +0.071 ns at slow, hold +0.092 ns at fast, 97,827 placed cells, 1.483 mm² of cells
   * - ``lph_array_120``
     - SIGNOFF PASS, 32 checks
     - setup +0.064 ns at slow, hold +0.056 ns at fast, IR drop 0.097% with 212.9 mW in each block;
       frozen to the release netlist, and the DEF is release 1.0's byte for byte

The project's own checks of the grade passed on the same build: clock tree at three corners (insertion
2.20, 1.47 and 1.06 ns, skew 0.565, 0.377 and 0.287 ns, SRAM lead 0.230 to 0.316 ns at slow after
derate), scan flush of the block and of the array, equivalence of the synthesized and routed netlists
with the grade's RTL, TopMetal2 spacing, flat timing of the array (setup +0.175 ns, hold +0.071 ns,
chain hops included), the Liberty views within 34.9 ps of the routed block, and the four-state reset
checks. DRC with the kit's extra rules gave 0 errors on the final GDS.

The same build gave releases 1.0 and 1.1 the checksums of their release notes. Release 1.1's two levels
failed there on their record alone, whose power figure dated from before release 1.1's power check took
the sustained window. Commit 295c0e7 renews those two rows, and on the same build at that commit
``lph_eco1`` (31 checks) and ``lph_array_eco1`` (32 checks) gave SIGNOFF PASS with ``--release``.

.. list-table:: Files of the release build
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Content
     - SHA-256
   * - ``lph.gds``
     - Layout with fill cells and fill shapes
     - ``222ffe550c364de55f2926f425a5c272f0ff624686c1aa1de677a129857c023d``
   * - ``lph.lef``
     - Abstract
     - ``4c74ec597efc61735aeb7f63125bd596ad1109a0ccc54c0c335d82d6fc86b463``
   * - ``lph.v``
     - Routed netlist without fill cells, antenna diodes kept
     - ``7c01dabb50d7f48009f635fd72e9b65f95b30bef1636a732ea5026762e84724d``
   * - ``lph.def``
     - Routed layout
     - ``f41d65c1467423e67030d320ef0acade23756875db1837ce76763a6015b62777``
   * - ``lph_slow.lib``
     - Timing model, slow 1.08 V 125 C
     - ``b126ea63887aefef1672858620ede47e5014fcd75f95e6173b81c26b696781e8``
   * - ``lph_typ.lib``
     - Timing model, typical 1.20 V 25 C
     - ``cb7c8ccfa5f158ea64bcbdea04d1ba452f18ffcd061a345b45ea2608824134b5``
   * - ``lph_fast.lib``
     - Timing model, fast 1.32 V -40 C
     - ``7b7bc90c059641128d50a7c527c4b1b264a854567771627e19ca9b9043db8981``
   * - ``lph_array.gds``
     - Array with the grade merged in
     - ``7b64128286f5d4e4f836e553fd15ecb33fb070dfecb6e5cb578676bc8a7e929c``

``make handoff-120`` collects the grade's package in ``build/handoff/lph_120/``, with the parasitics of
its sign-off run and the stand-alone SDC files, and lists every checksum in its manifest. On the
release build ``make handoff-120-check`` read it back with every setup and hold figure within 5 ps of
the sign-off run's (two modes, three corners) and the netlist tied to the equivalence proof.

Power
=====

At the typical corner on the sustained workload at 8.333 ns, one instance draws 212.91 mW:
115.08 mW in the SRAMs and 97.83 mW in the logic, 177.4 mA at 1.20 V. The SRAM figure equals the
workload's accesses priced at the kit's energy (integration notes, section Power). At the fast corner
the logic takes 118.76 mW in a power run of the same workload, and the SRAMs about 146.30 mW by the
same count, about 265.1 mW or 200.8 mA at 1.32 V. The block's static drop is 0.237% of its 2% share;
the array's is in the integration notes.

Open items
==========

- The router's crosstalk warning on the reset tree's nets. Five fixes were tried and none was kept (run
  record "Crosstalk on the grade's core reset tree"). The crosstalk check (``make crosstalk``), written
  for release 2.1, flags five of the tree's nets at 0.62 to 0.77 of the supply, the ``test_mode`` port
  net at 0.73 and one scan-enable net at 0.84, and the array's ``test_mode`` and ``scan_en`` nets at 1.39
  and 1.28; it gives no figure to 1,669 scan-enable nets of the block or to the array's reset and test
  nets. The release keeps them; release 2.1 replaces the tree and repeats the other nets.
- The density rules on the grade's filled GDS pass but TM2.c (``make grade-density``), which the chip's
  fill must meet, as for release 1.1.
