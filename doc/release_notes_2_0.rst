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

Release 2.0 has no release commit yet. The figures below come from the development build of commit
65cb441 (the layout flow of commit 73b00d5), whose whole sign-off runs were made without ``--release`` (run record "The 120 MHz grade, first
implementation"). The release build from a clean checkout, which rebuilds and signs off all three
releases with ``make signoff SIGNOFF_FLAGS=--release``, is still to be made, so release 2.0 is not
signed off.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Level
     - Verdict (development build)
     - Figures
   * - ``lph_120``
     - SIGNOFF PASS, 30 checks
     - setup +0.071 ns at slow, hold +0.092 ns at fast, 97,827 placed cells, 1.483 mm² of cells
   * - ``lph_array_120``
     - SIGNOFF PASS, 31 checks
     - setup +0.064 ns at slow, hold +0.056 ns at fast, IR drop 0.097% with 212.9 mW in each block; frozen to the release netlist, and the DEF is release 1.0's byte for byte

The project's own checks of the grade (``make grade-checks``) passed on the same build: clock tree at
three corners (insertion 2.20, 1.47 and 1.06 ns, skew 0.565, 0.377 and 0.287 ns, SRAM lead 0.230 to
0.316 ns at slow after derate), scan flush of the block and of the array, equivalence of the synthesized
and routed netlists with the grade's RTL, TopMetal2 spacing, flat timing of the array (setup
+0.175 ns, hold +0.071 ns, chain hops included), the Liberty views within 34.9 ps of the routed block,
and the four-state reset checks.

Power
=====

At the typical corner on the sustained workload at 8.333 ns, one instance draws 212.91 mW:
115.08 mW in the SRAMs and 97.83 mW in the logic, 177.4 mA at 1.20 V. The SRAM figure equals the
workload's accesses priced at the kit's energy (integration notes, section Power). At the fast corner
the SRAMs alone take about 146.30 mW by the same count. The block's static drop is 0.237% of its 2%
share; the array's is in the integration notes.

Open items
==========

- The release build and the ``--release`` runs (above).
- The registers of the grade among themselves spread 0.53 ns at slow, more than the specification's
  0.2 to 0.4 ns; the whole tree keeps within 0.6 ns.
- The router's crosstalk warning on the reset tree's nets (up to 0.8 of the supply), which no check
  judges.
- DRC with the kit's extra rules on the grade's final GDS (``make grade-drc-extra``); it gave 0 errors
  on the layout before the input diodes were added. The density rules on the grade's filled GDS pass but
  TM2.c (``make grade-density``), which the chip's fill must meet, as for release 1.1.
