===============================
Skagit-LPH 2.1 release notes
===============================

Release 2.1 is release 2.0, the 120 MHz grade, with its core reset made safe against crosstalk. In
release 2.0 switching neighbours could pull the core reset tree's root net to 0.77 of the supply, by the
router's own estimate, and a glitch of that size on an asynchronous reset would reset the core in
operation. Release 2.1 replaces that tree with a distribution planned from the floorplan, repeats the
test-mode port's net and one scan-enable net, and repeats the array's own reset and test nets. It is an
ECO on release 2.0's routed block and on release 1.0's routed array: every other cell keeps its place and
size, and every other net its wiring, but for 10 signal nets of the block that the route let go.

The change
==========

- Function, register map and ``ID.VERSION`` (2) are exactly release 2.0's, and so are the clocks, the
  modes and every budget.
- The core reset reaches its 222 flops through 13 levels of buffers (specification, section Core
  reset): a root at the bypass, five arms of ten repeaters along the lane band, nine box buffers and
  31 leaves of at most eight pins. The release reaches the reset pins within 0.49 ns of each other at
  slow (release 2.0: 0.80 ns).
- The test-mode port's net takes three repeaters, and one scan-enable net two repeater chains.
- The array's ``rst_n``, ``cfg_rst_n``, ``scan_en`` and ``test_mode`` nets take 70 repeaters along the
  strip. The array's clock tree and its other cells and nets are release 1.0's.
- The chip's top must repeat its own wiring to those four pins (integration notes, section Crosstalk on
  the resets and test controls).

What the chip team must take again
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - What changed
   * - Netlist, DEF, GDS, SPEF of the block
     - 100 cells added and 33 removed, the distribution's nets routed again
   * - Array netlist, DEF, GDS, SPEF
     - 70 repeaters added on the array's own reset and test nets
   * - LEF
     - Unchanged: size, pins, obstructions and supply straps are release 2.0's
   * - Liberty
     - TBD
   * - SDC
     - Unchanged

Sign-off
========

TBD

Crosstalk
=========

The crosstalk check (``make crosstalk``) lists every net that drives an asynchronous reset, scan enable
or test-mode pin with the router's estimate. On release 2.1 it flags no net in the block or at the
array's own nets: the worst figure in the block is 0.53 of the supply against the threshold of 0.6 (the
reset distribution 0.52, the test-mode nets 0.47). It still fails, because the estimate gives no figure
to 1,675 scan-enable nets of the block and to any of the array's 89 reset and test nets. Those stand as
open items whose reason is the tool's. Clock nets are not estimated.

Open items
==========

- The crosstalk check fails on nets without a figure, as above.
- The density rules pass but TM2.c, as for releases 1.1 and 2.0.
