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
     - Size, pins, obstructions and supply straps are release 2.0's; only the ``test_mode`` pin's antenna
       figures differ, since the pin now feeds a repeater
   * - Liberty
     - Timing moved by at most 24 ps: the clock-to-output arc of ``code_data[91]`` at slow, 3.116 to
       3.141 ns at the table's largest load (14 ps at typical, 10 ps at fast), and every transition by
       under 1.1 ps (``make grade-eco-compare-views``). The array top should be timed again with the new
       views.
   * - SDC
     - Unchanged

Sign-off
========

The release commit is a9005db. A clean clone with an empty build folder built every layout of releases
1.0, 1.1, 2.0 and 2.1 (``make signoff-layouts``, 49.8 minutes on eight threads, at commit 01e516e, whose
successors up to the release commit change no layout input), passed every own check of all four
releases, and ran the sign-off of each level with ``--release`` at the release commit, all eight of the four
releases giving SIGNOFF PASS (run record
"Release 2.1, the core reset against crosstalk", section Release build). The build gave the 1.0, 1.1
and 2.0 files of their release notes, and release 2.1's files equal those of its development build.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Level
     - Verdict with ``--release``
     - Figures
   * - ``lph_120_eco1``
     - SIGNOFF PASS, 31 checks
     - setup +0.065 ns at slow, hold +0.092 ns at fast, recovery +4.73 ns at slow, 212.92 mW, IR drop
       0.237%; 100 cells added, 33 removed, none moved, 146 nets rerouted
   * - ``lph_array_120_eco1``
     - SIGNOFF PASS, 32 checks
     - setup +0.084 ns at slow, hold +0.058 ns at fast, IR drop 0.097% with 212.9 mW in each block; 70
       repeaters added on the array's reset and test nets, none moved

The project's own checks of release 2.1 passed on the same build: clock tree at three corners (insertion
2.20, 1.47 and 1.06 ns, skew 0.565, 0.377 and 0.287 ns, SRAM lead 0.230 to 0.316 ns at slow after
derate, all equal to release 2.0's), the lane band (0.821 on the routed layout), scan flush of the block
and of the 2.1 array, equivalence of the routed netlist and of release 2.0's synthesized netlist with
the grade's RTL, TopMetal2 spacing, flat timing of the 2.1 array (setup +0.189 ns, hold +0.072 ns,
chain hops included), the Liberty views within 35.1 ps of the routed block, and the four-state reset
checks (461 at each level, on the grade's RTL). The frozen check's list equals the ECO's record of
removed cells, and no other net of the array changed its wiring. DRC with the kit's extra rules gave 0
errors on the final GDS (``make grade-eco-drc-extra``, on a later build with the same checksum). At the
fast corner the logic takes 118.77 mW in a power run of the sustained workload and the SRAMs about
146.30 mW by the access count, about 265.1 mW or 200.8 mA at 1.32 V (``make grade-eco-power-fast``), as
for release 2.0.

.. list-table:: Files of the release build
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Content
     - SHA-256
   * - ``lph.gds``
     - Layout with fill cells and fill shapes
     - ``1068693701fa6fefbd83d7fff3ba7a859daa02e83714c96895668d0abfa2af3d``
   * - ``lph.lef``
     - Abstract
     - ``a07a4ff9955b5360feac2db3662d60ca3343f786145ccdaa6e0c297f99eafda4``
   * - ``lph.v``
     - Routed netlist without fill cells, antenna diodes kept
     - ``2a173526439687b652e9e6e197676b9c624f3136c4416c4d73ad6499eeb9fdd1``
   * - ``lph.def``
     - Routed layout
     - ``1a1e683ec258a2fb4ac7c2f2108c92029b10315568de1f1c800487356e6cf07d``
   * - ``lph_slow.lib``
     - Timing model, slow 1.08 V 125 C
     - ``fac57ed6cf92b85efeb7a7f3cc847b2ba55c2b81245718225d62706a4b26da06``
   * - ``lph_typ.lib``
     - Timing model, typical 1.20 V 25 C
     - ``fcebf8813867d6eaebc16461b1c0cefc6a662aedec523bf108bf5ae6fc5319e4``
   * - ``lph_fast.lib``
     - Timing model, fast 1.32 V -40 C
     - ``725916bde43ea7222faa00e1cce4a86c050e329ba2d8d8f1af39460ded6cbc2b``
   * - ``lph_array.gds``
     - Array with release 2.1's block merged in
     - ``fedf95a89e4d777dd3324e6b6adc253b107356cf66ad4b929a7819d6a88e0d50``
   * - ``lph_array.def``
     - Routed array with its repeaters
     - ``a5bf4991098358621faac085857e2d559d55fc7d5f2d9002371ce3be92e7e285``
   * - ``lph_array.v``
     - Routed array netlist
     - ``75523ce4c9d5ce1cbb03416b6a8c6fd996a2755abf48004ef8279953fa8fecce``

``make handoff-120-eco1`` collects the block's package in ``build/handoff/lph_120_eco1/``, with the
parasitics of its sign-off run and the stand-alone SDC files, and lists every checksum in its manifest.
On the release build ``make handoff-120-eco1-check`` read it back with every setup and hold figure
equal to the sign-off run's (two modes, three corners, within 0.01 ps) and the netlist tied to the
equivalence proof.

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
- The density rules pass on release 2.1's filled GDS but TM2.c (``make grade-eco-density``), which the
  chip's fill must meet, as for releases 1.1 and 2.0.
