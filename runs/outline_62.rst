Outline at 62% starting utilization
===================================

The outline is derived from the measured cell area, and at 62% the measured area gives a core that the
planned arrangement does not fit. These runs tried to redesign the arrangement for that outline. None
of them could be routed, so the block keeps the outline of the first placements.

The rule
--------

After the scan swap the netlist holds 1,280,203 µm² of cells, and the ten SRAMs take 2,639,461 µm².
At 62% the core less the SRAMs is 2,064,844 µm², so with the 15 µm inset the die is 3,112.4 ×
1,556.2 µm (4.84 mm²) and the core 3,082 µm wide. The SRAMs fill 56% of that core. The ``LUM`` row
of four needs 3,138 µm even with the SRAMs abutted, and a row of three leaves 729 µm. Ten SRAMs facing
south need four rows, which leave 180 µm of the 1,526 µm core height for the lane band and channels.
At least one SRAM must therefore be turned.

Attempts
--------

The flow changes of the trials are kept in ``runs/outline_62.patch`` (``patch -p1`` on the flow of
the same commit, with ``GAP_DENSITY`` set in the environment of the placement). Each run went from
the floorplan to the global route of the placement stage, with the committed synthesis and
constraints of that time, on four threads.

1. ``LUM3`` turned R270 into the north-east corner, facing west, across the ``LUM`` row and the
   middle row. The other three ``LUM`` SRAMs stand against the north edge, the middle row (``LBA0``,
   ``AGE0``, ``LBA1``) has gaps of 110.6 µm and a 60 µm channel for the turned SRAM's capture
   registers, and the lowest row keeps 150 µm side gaps and 214 µm inner gaps. The lane band is
   322.6 µm high. The gaps of both rows of three were kept free of cells, as in the routed block.
   The power grid joins the turned SRAM's Metal4 pins to the TopMetal1 straps by via stacks, and the
   floorplan puts a VDD strap across its ``VDD!`` pin. Starting utilization was 62.30%.
2. The same arrangement with the gaps of both rows of three open to cells at half density.
3. ``LUM3`` and ``LBA0`` turned into the two north corners, facing each other, with ``AGE0`` and
   ``LBA1`` as the middle row. The floorplan left 1.3 µm between the SRAMs of the ``LUM`` row, and the
   upper 336 µm of each turned SRAM's pin edge faced a ``LUM`` SRAM. Two turned SRAMs beside the
   ``LUM`` row need a core of 3,146 µm with room at their pins, so this arrangement does not fit at
   all and was not placed.

The global router's verdict on the first two, with the routed block's placement for comparison::

    attempt 1  22% of the die asks for more than detailed routing can fill, up to 321% near
               (1972.8, 777.6) um. With 48765 tracks over 115% and 19992 gcell edges short of free
               tracks (2.4 tracks a crowded gcell), it is unlikely to close
    attempt 2  21% of the die asks for more than detailed routing can fill, up to 322% near
               (2030.4, 777.6) um. With 47331 tracks over 115% and 18635 gcell edges short of free
               tracks (2.4 tracks a crowded gcell), it is unlikely to close
    52.6%      8% of the die asks for more than detailed routing can fill, up to 131% near
               (921.6, 748.8) um. With 2734 tracks over 115% and 0 gcell edges short of free tracks

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Run
     - WNS placed (ns)
     - WNS at global route (ns)
     - TNS at global route (ns)
     - Overflow
   * - Attempt 1, gaps free of cells
     - -0.773
     - -2.399
     - -93.7
     - 22%, 19,992 edges short
   * - Attempt 2, gaps at half density
     - -0.704
     - -2.294
     - -42.3
     - 21%, 18,635 edges short
   * - 52.6% outline, same netlist
     - -0.749
     - -0.862
     - -10.2
     - 8%, 0 edges short

Cause
-----

Vertical wires cross an SRAM row only in its gaps, because Metal1 to Metal4 are blocked over the SRAMs
and Metal5 runs east to west. The turned SRAM takes 397 µm of the middle row, so that row keeps 392 µm
of gaps in place of 846 µm, and the buses of ``LUM3`` and ``LBA1`` meet the lane band's traffic in
the channel under the middle row. The congestion map of both attempts shows the overflow there and
over the east half of the middle row. Opening the gaps to cells did not help, because the cells then
take the same tracks. With 3,400 nets crossing the top of the lane band, the 62% outline lacks the
vertical tracks for them, whichever SRAM is turned.

Decision
--------

The block keeps 3,230 × 1,615 µm, the smallest 2:1 die that holds the planned arrangement, at 52.6%
starting utilization. The target stays listed as missed in signoff/pending with these figures.
