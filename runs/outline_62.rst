Outline at 62% starting utilization
===================================

The outline is derived from the measured cell area, and at 62% the measured area gives a core that the
planned arrangement does not fit. The first two attempts redesigned the arrangement by turning one SRAM
and could not be routed. The third was chosen from a track budget, flips the lowest row to face the
lane band, and fences two lanes into the pocket that the turned SRAM leaves. It routed, and the block
now has the 62% outline of 3,112.7 × 1,556.4 µm.

The rule
--------

After the scan swap the netlist holds 1,280,203 µm² of cells, and the ten SRAMs take 2,639,461 µm².
At 62% the core less the SRAMs is 2,064,844 µm², so with the 15 µm inset the die is 3,112.4 ×
1,556.2 µm (4.84 mm²) and the core 3,082 µm wide. The SRAMs fill 56% of that core. The ``LUM`` row
of four needs 3,138 µm even with the SRAMs abutted, and a row of three leaves 729 µm. Ten SRAMs facing
south need four rows, which leave 180 µm of the 1,526 µm core height for the lane band and channels.
At least one SRAM must therefore be turned.

First two attempts
------------------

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

Track budget
------------

Before the third attempt, ``scripts/track_budget.tcl`` counts the nets that each arrangement makes
cross an SRAM row. It reads the synthesized netlist, places the SRAMs of a candidate
(``flow/lph/candidates/``) and gives every cell a home: pin and capture registers 20 µm out from the SRAM
pin that they serve, each lane at its column in the lane band, and everything else at the mean of its
neighbours. A net with points on both sides of a row must pass one of the row's gaps on Metal2 or
Metal4, since the SRAMs block Metal1 to Metal4 and Metal5 runs east to west. The report sets these nets
beside the gap's tracks, less six per layer under each TopMetal1 strap. It also gives, for each side of
the row, the area of the cells homed there against the free area. A side that is much emptier than the
other is filled by the placer with cells from the other side, and their nets cross the row too.

Run with ``BUDGET_CANDIDATE``, ``BUDGET_NETLIST`` and ``BUDGET_REPORT`` set, through the router's shell,
on the frozen netlist::

    candidate              worst gap      fill north / south of the middle row
    routed 52.6% outline   52.0% (AGE1|LBB1, 572 nets)    4% / 56%
    attempt 1              61.2% (AGE1|LBB1, 524 nets)    4% / 69%
    facing band            31.9% (AGE0|LBA1, 113 nets)    5% / 66%
    facing band, pocket    44.6% (AGE0|LBA1, 158 nets)   36% / 58%

The facing band halves the worst gap of both earlier arrangements, because the lowest row faces the
lane band and only the 380 port nets cross it. A first version of the script also homed every flop at
the first SRAM that it read, through the clock net, which hid the area imbalance. It now leaves nets of
more than 64 pins out of the homing, as it already did for the crossing counts.

Third attempt
-------------

The lowest row (``LBB0``, ``AGE1``, ``LBB1``) is flipped (MX) against the south edge and faces north
into the lane band, with four gaps of 182 µm. The 380 spine pins fill those gaps in order at a
1.44 µm pitch, since no wire passes under the SRAMs. ``LUM0`` to ``LUM2`` stand against the north edge
and ``LUM3`` is turned R270 into the north-east corner facing west, as in the first attempts. The
middle row faces south at the top of the lane band, with gaps of 88 µm, of which the two inner ones are
kept free of cells for the LUM buses. The lane band is 452 µm high. The power grid gains Metal5 straps
over the flipped SRAMs (the macro grid for R0 and MX) and Metal4 to TopMetal1 via stacks on ``LUM3``,
and all shapes of both nets are connected at the floorplan. Starting utilization is 62.31%.

a. With the LUM row spread over the north edge (117 µm gaps) and a 60 µm channel under it, at
   densities of 0.75 and 0.80, global routing left 10% and 9% of the die over 115%, with 10,463 and
   6,318 gcell edges short. The congestion map put nearly all of the overflow on vertical tracks
   across the middle row (10,452 of 10,464 at 0.75). After placement 1,598 nets crossed it, against
   the 321 that the budget counts. North of it stood 4,100 cells of lanes 2, 3 and 5, 450 of the
   scheduler and 4,100 unnamed logic and repair cells. At 85.6% row utilization the placer had filled the area north of the
   middle row, where the budget homes 5% of its fill.
b. The LUM row is packed to the west with 20 µm gaps, the channel under it is 40 µm, and the pocket
   between ``LUM2`` and ``LUM3`` (312 × 368 µm) is an exclusive fence for all 7,982 cells of lanes 12
   and 13, whose ``LUM3`` is beside it. Global routing then left 5% of the die over 115% with no gcell
   edge short, at a density of 0.80.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Run
     - WNS placed (ns)
     - WNS at global route (ns)
     - TNS at global route (ns)
     - Overflow
   * - 3a, facing band, density 0.75
     - -0.299
     - -2.339
     - -79.6
     - 10%, 10,463 edges short
   * - 3a, facing band, density 0.80
     - -0.939
     - -2.450
     - -85.3
     - 9%, 6,318 edges short
   * - 3b, facing band with the pocket fence
     - -2.189
     - -1.168
     - -8.7
     - 5%, 0 edges short
   * - 52.6% outline, same netlist
     - -0.680
     - -0.849
     - -18.0
     - 9%, 0 edges short

The worst paths of 3b at placement run from ``code_ready`` into the output FIFO through weak gates on
long wires, and the clock tree stage's repair closes them (+0.054 ns setup, +0.100 ns hold at the
flow's slow corner). A trial on six threads then routed with no router violation and no antenna
violation, and the ECO stage ended at +0.194 ns setup and +0.041 ns hold.

c. A review of 3b found the pocket too full: 82.8% of its rows at the start, 87.2% after placement
   (GPL-0302, the target density too low for the region). The fence now also takes the middle row's
   east gap below the pocket, 69% after placement, and global routing reports no overflow at all.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Run
     - WNS placed (ns)
     - WNS at global route (ns)
     - TNS at global route (ns)
     - Overflow
   * - 3c, pocket and east gap fenced
     - -0.980
     - -0.493
     - -4.3
     - none reported

The block's flow then took 3c with three more changes that the first whole sign-off run of 3b asked
for (run record "Sign-off on the 62% outline"): output registers fixed at their pins, scan chains that
start at the flop nearest their ``scan_in`` pin, and slew, capacitance and hold margins in the ECO.

Decision
--------

The block takes the arrangement of attempt 3c and the outline of 3,112.7 × 1,556.4 µm (4.845 mm²) at
62.00% starting utilization by the floorplan check (62.31% in the floorplan stage, which counts the core
as snapped to the site grid). The records of the whole sign-off runs on it follow in "Sign-off on the
62% outline".
