===============================
Skagit-LPH 1.1 release notes
===============================

Release 1.1 is the first functional change to the handed-off macro ``lph``. It is made as an ECO on
the routed release 1.0 database: the signed-off layout is kept wherever the change does not reach,
the outline, pins and pin order are unchanged, and no release cell has moved. The array top
``lph_array`` keeps its release 1.0 netlist and layout and takes the new block's views.

The change
==========

- A new read-only register ``OVERFLOW_LINES`` at 0x0009. ``COUNT`` in bits 15:0 counts the lines
  that set ``STATUS.OVERFLOW`` since the core's reset and wraps at 2\ :sup:`16`. It travels with
  ``LINE_COUNT`` in one transfer from the core, so it follows the core within the same 16 ``cfg_clk``
  cycles, the two read after the stream stops count the same lines, and it reads 0 wherever
  ``LINE_COUNT`` reads 0. Bits 31:16 read 0 and a write is ignored.
- ``ID.VERSION`` reads 0x02. In version 1 the address 0x0009 answers with ``reg_err``.

The interface document describes both versions (sections Register port, Registers and Resets).

What the chip team must read again
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - What changed
   * - GDS, DEF, netlist
     - New cells and wiring of the ECO, on Metal1 to Metal5 inside the block. Outline, pins and every
       release cell's place are unchanged.
   * - LEF
     - Antenna figures of some pins (``reg_rdata``), from the rerouted nets behind them. Pin shapes,
       obstructions and the outline are unchanged.
   * - Liberty, SPEF, SDC
     - New timing of the ECO'd block. The port budgets are the same; the package's SDCs now stand
       alone, with the reference register of each budget written out (integration notes, section
       Constraints in the package).
   * - Scan
     - Chain 5 holds 1,108 flops and chain 8 holds 306 (integration notes, section Scan chains). The
       scan ports are unchanged.
   * - Register map
     - ``OVERFLOW_LINES`` and ``VERSION`` = 0x02. Software must not treat a read of 0x0009 as an
       error on version 2.

The array's own netlist, placement, wiring, pins and outline are those of release 1.0; only the
block inside it changed.
