=============================
Skagit-LPH integration notes
=============================

The chip places three ``lph`` macros side by side on the head-interface spine, each driving 16,384
elements of the print bar with its own LED supply. The project's array top ``lph_array`` holds them as
``u_lph0`` to ``u_lph2`` from west to east, abutted, above a strip of port buffers, and we use it as the
chip's stand-in for every figure at the top level. The port behaviour is specified in the Skagit-LPH
interface document.

All figures below are for the layout of the 62% outline at commit f7247ee, whose whole sign-off runs
are recorded in the run record "Sign-off on the 62% outline". Each table names the run that gave it.


Placement and abutment
======================

The macro is 3,112.7 × 1,556.4 µm (4.845 mm²), with its origin at the south-west corner. It is placed
in R0 only, so that the spine pins face south and every east chain pin faces the west chain pin of the
next instance. Instances abut west to east at a pitch of exactly one macro width. The chain pins of
two neighbours then touch, and each chain net between them is a joint from pin to pin on Metal3.

In ``lph_array`` the instances stand at x = 9.6, 3,122.3 and 6,235.0 µm, all at y = 61.44 µm.

.. list-table:: Outline of ``lph_array``
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Derivation
     - Value (µm)
   * - Width
     - 3 × 3,112.7 + 2 × 9.6 side margins
     - 9,357.3
   * - Port strip
     - 16 rows of 3.78 µm
     - 60.48
   * - Gap under the macros
     - Keeps the top row's Metal1 rail clear of the macro's Metal1 blockage
     - 0.96
   * - Height
     - 60.48 + 0.96 + 1,556.4
     - 1,617.84

The LEF blocks Metal1 to TopMetal1 over the whole outline except at the pins, so the chip may route
over the macro on TopMetal2 only. The west and east edges abut the neighbouring instances, and the
outer edges of the row carry the chain to the rest of the chip. Standard cells may stand right below
the south edge, provided their Metal1 rail stays clear of the macro's Metal1 blockage. The array's side
margins carry only the chain wires to its edge pins and one pair of TopMetal1 supply straps, and have
no rows.

Inside the macro the lowest SRAM row (``LBB0``, ``AGE1``, ``LBB1``, flipped MX) stands against the
south edge. No wire passes under it, so the spine pins stand in four clusters, one in each gap of that
row.


Pins
====

.. list-table:: Pin sides and layers (LEF of the routed macro)
   :header-rows: 1
   :widths: 12 14 44 30

   * - Side
     - Layer
     - Pins
     - Shape
   * - South
     - Metal4
     - The 380 spine pins, in four clusters
     - 0.20 µm wide, 0.72 µm deep from the edge
   * - West
     - Metal3
     - ``chain_w_*`` (8 pins)
     - 0.72 µm deep, 0.20 µm tall
   * - East
     - Metal3
     - ``chain_e_*`` (8 pins)
     - 0.72 µm deep, 0.20 µm tall
   * - Top face
     - TopMetal1
     - ``VDD`` and ``VSS`` straps (see Power)
     - 2.2 µm wide, vertical

The south pins follow the spine's order from west to east, every bus with its lowest bit first:

#. For lanes *l* = 0 to 15, ``pix_data[8l]`` to ``pix_data[8l+7]``, then ``code_data[8l]`` to
   ``code_data[8l+7]`` (256 pins).
#. ``pix_valid``, ``pix_ready``, ``pix_sol``, ``code_valid``, ``code_ready``, ``code_sol``,
   ``code_block[0]`` to ``[6]``, ``code_slot[0]`` to ``[2]``.
#. ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``,
   ``reg_err``, ``reg_rdata[0]`` to ``[31]``.
#. ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``.
#. ``rst_n``, ``cfg_rst_n``, ``cfg_clk``, ``clk``.

Pin *n* of this order (*n* = 0 to 379) lies in cluster *c* = ⌊*n* / 112⌋, with its centre at
x = x\ :sub:`c` + 1.44 (*n* − 112 *c*) µm, where x\ :sub:`c` is the centre of the cluster's first
pin. For example ``clk`` is pin 379, in cluster 3, at 2,926.08 + 1.44 × 43 = 2,988.00 µm. Every south
pin of the LEF lies exactly on this rule.

.. list-table:: South pin clusters (LEF of the routed macro)
   :header-rows: 1
   :widths: 9 21 11 9 13 13 24

   * - Cluster
     - Gap
     - Pins *n*
     - Count
     - First centre (µm)
     - Last centre (µm)
     - First and last pin
   * - 0
     - West edge to ``LBB0``
     - 0 to 111
     - 112
     - 25.92
     - 185.76
     - ``pix_data[0]``, ``code_data[55]``
   * - 1
     - ``LBB0`` to ``AGE1``
     - 112 to 223
     - 112
     - 992.64
     - 1,152.48
     - ``pix_data[56]``, ``code_data[111]``
   * - 2
     - ``AGE1`` to ``LBB1``
     - 224 to 335
     - 112
     - 1,959.36
     - 2,119.20
     - ``pix_data[112]``, ``reg_rdata[11]``
   * - 3
     - ``LBB1`` to east edge
     - 336 to 379
     - 44
     - 2,926.08
     - 2,988.00
     - ``reg_rdata[12]``, ``clk``

Each west chain pin and its east partner are at the same height, y = 581.28 + 1.68 *k* µm at the
centre.

.. list-table:: Chain pins (LEF of the routed macro)
   :header-rows: 1
   :widths: 10 34 34 22

   * - *k*
     - West, input
     - East, output
     - y (µm)
   * - 0
     - ``chain_w_strobe``
     - ``chain_e_strobe``
     - 581.28
   * - 1
     - ``chain_w_slot[0]``
     - ``chain_e_slot[0]``
     - 582.96
   * - 2
     - ``chain_w_slot[1]``
     - ``chain_e_slot[1]``
     - 584.64
   * - 3
     - ``chain_w_slot[2]``
     - ``chain_e_slot[2]``
     - 586.32
   * - 4
     - ``chain_w_index[0]``
     - ``chain_e_index[0]``
     - 588.00
   * - 5
     - ``chain_w_index[1]``
     - ``chain_e_index[1]``
     - 589.68
   * - 6
     - ``chain_w_index[2]``
     - ``chain_e_index[2]``
     - 591.36
   * - 7
     - ``chain_w_overflow``
     - ``chain_e_overflow``
     - 593.04

The array places each of its own ports under the macro pin that its net reaches, and a port shared by
all three instances under ``u_lph1``. Its chain ports stand on its west and east edges at the height of
the macro's chain pins plus 61.44 µm.


Power
=====

The supply pins are vertical TopMetal1 straps over the core, 2.2 µm wide, from about y = 14.5 µm to
1,539 µm. Inside the macro the SRAMs' array supply is tied to ``VDD``, so there are two nets.

.. list-table:: Supply pins (LEF of the routed macro)
   :header-rows: 1
   :widths: 12 24 40 24

   * - Net
     - Straps
     - West edges (µm)
     - Pitch (µm)
   * - ``VSS``
     - 41
     - 27.86 + 75.6 *k*, *k* = 0 to 40
     - 75.6
   * - ``VSS``
     - 1, short
     - 1,785.78, from y = 808.29 to 1,172.43 µm
     -
   * - ``VDD``
     - 41
     - 65.66 + 75.6 *k*, *k* = 0 to 40
     - 75.6

The chip joins the straps from horizontal TopMetal2 straps, with vias at every crossing. In the array
these are 10 µm wide, ``VDD`` and ``VSS`` alternate 30 µm apart from centre to centre (20 µm
spacing), and each net repeats every 60 µm over the whole width.

Every TopMetal2 line of the chip must keep the kit's rule TM2.bR, in straps and rings too. Where a
TopMetal2 line wider than 5 µm runs beside another for more than 50 µm, the two must be at least 5 µm
apart. ``make check_tm2`` measured at least 20.000 µm beside each of the 54 TopMetal2 lines of the
array's GDS, all of them wider than 5 µm.

The specification's static IR-drop limit of 3% per rail is shared between the levels, because their
drops add. The macro is closed to 2% from its TopMetal1 pins inward, so the chip's grid, from its
supply to the macro's pins, may drop at most 1% (12 mV of 1.2 V).

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 26 12 34 28

   * - Level
     - Share
     - Worst drop
     - Run
   * - Macro of release 1.1, from its TopMetal1 pins
     - 2%
     - ``VDD`` 0.176% (2.11 mV), ``VSS`` 0.154% (1.85 mV)
     - Whole sign-off run of ``lph_eco1`` on the release 2.0 build, with the sustained window (run
       records "SRAM power of the block" and "Release 2.0 build")
   * - Macro of release 2.0, from its TopMetal1 pins
     - 2%
     - 0.237% (2.85 mV), the worse of ``VDD`` and ``VSS``
     - Whole sign-off run of ``lph_120``
   * - Array grid of release 1.1, from its TopMetal2 pins to the macro pins
     - 1%
     - ``VDD`` 0.092% (1.11 mV), ``VSS`` 0.096% (1.15 mV), with 197.7 mW in each block
     - Whole sign-off run of ``lph_array_eco1`` on the release 2.0 build (run record "Release 2.0
       build")
   * - Array grid of release 2.0
     - 1%
     - ``VDD`` and ``VSS`` at most 0.097% (1.17 mV), with 212.9 mW in each block
     - Whole sign-off run of ``lph_array_120``

The figures below are at the typical corner (1.20 V, 25 °C) on the testbench's sustained workload,
counted over the part of the run in which both line-buffer banks are busy, with the SRAMs apart. The
sign-off's power run weighs each SRAM's read and write states by its enables' duty cycles taken one by
one, which loses about 9% of the SRAM accesses, so each SRAM carries an added share that makes the
SRAM figure equal the count of the accesses priced at the kit's energy (91.83 pJ a read and 110.92 pJ a
write at typical). Release 1.0's 81.47 mW, with 25.0 mW in the SRAMs, counted the whole run, fill and
set-up included, and the SRAM figure lost the same share; it is too low for the sustained workload.

.. list-table:: Power of one instance
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release, corner
     - SRAMs (mW)
     - Logic (mW)
     - Total (mW)
     - Current at 1.20 V (mA)
   * - 1.1, typical, 8.771 ns
     - 109.35
     - 88.39
     - 197.74
     - 164.8
   * - 2.0, typical, 8.333 ns
     - 115.08
     - 97.83
     - 212.91
     - 177.4
   * - 2.0, fast, 8.333 ns (SRAMs by the access count at the fast Liberty's energy)
     - 146.30
     - 118.76
     - 265.06
     - 200.8 at 1.32 V

The array's own cells draw 3.4 mW (whole sign-off run of ``lph_array`` at commit f7247ee). The whole
sign-off runs give power at the typical corner. The grade's logic at fast comes from the power check
alone at ``fast_1p32V_m40C`` (``make grade-power-fast``, run record "Release 2.0 build"). Its activity,
like every power run's, comes from a simulation without cell delays, so glitch power is left out.


Clock
=====

``clk`` and ``cfg_clk`` enter at the east end of the south edge (pins 379 and 378). One tree of
``clk`` feeds the registers and the SRAM clock pins, and each SRAM's ``A_CLK`` leads its capture
registers by 0.1 to 0.3 ns, so the earliest ``clk`` sinks are SRAM clock pins. The specification
limits the insertion delay to 3.0 ns and the skew to 0.6 ns at every corner.

.. list-table:: Insertion delay and skew, ``func``
   :header-rows: 1
   :widths: 10 10 18 18 12 16 16

   * - Clock
     - Corner
     - Liberty, earliest to latest sink (ns)
     - ``make check_clock``, earliest to latest sink (ns)
     - Skew, ``make check_clock`` (ns)
     - Mean register arrival, ``make check_clock`` (ns)
     - Mean arrival, sign-off (ns)
   * - ``clk``
     - slow
     - 1.534 to 2.088
     - 1.607 to 2.160
     - 0.554
     - 1.917
     - 2.068
   * - ``clk``
     - typ
     - 1.025 to 1.361
     - 1.068 to 1.404
     - 0.336
     - 1.250
     - 1.334
   * - ``clk``
     - fast
     - 0.724 to 0.935
     - 0.750 to 0.961
     - 0.211
     - 0.860
     - 0.913
   * - ``cfg_clk``
     - slow
     - 0.579 to 0.594
     - 0.638 to 0.654
     - 0.016
     - 0.649
     - 0.680
   * - ``cfg_clk``
     - typ
     - 0.383 to 0.389
     - 0.419 to 0.426
     - 0.006
     - 0.422
     - 0.442
   * - ``cfg_clk``
     - fast
     - 0.268 to 0.278
     - 0.289 to 0.300
     - 0.010
     - 0.293
     - 0.308

The Liberty columns are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
views at zero input transition. ``make check_clock`` (at commit f7247ee) drives the pin through the
``sg13g2_buf_4`` of the block's SDC and takes each arrival as the mean of its early and late value. Its
figures are 0.02 to 0.07 ns later than the Liberty's, with the same spread to within 1 ps. The last column is the
mean arrival against which the whole sign-off run of ``lph`` at commit f7247ee measured the skew of
its 718 ``clk`` and 77 ``cfg_clk`` port registers (at most 0.113 ns at slow).

A clock tree tool that reads the Liberty arcs takes each ``clk`` pin as a sink with that insertion
delay. Balanced that way, the chip's spine registers and the macro's port registers see the same edge,
and the block's port budgets apply as they stand. The array top is not balanced. It has no registers,
its sign-off counts every port from its own ``clk`` port, and its trunks are built short rather than
balanced, reaching ``u_lph1`` after 0.20 ns and ``u_lph0`` after 0.71 ns at slow (final timing of the
array, with the derate). The macro's outputs were closed tightly enough to meet the specification's
3.9 ns even so, and the array pads the macro inputs for hold (see Hold at the boundary). The chip may
clock the macros either way.

The three ``clk`` pins must also be fed so that every chain hop closes. The hop slacks under Hold at the
boundary already include the array's own difference between the pins. A receiving pin that the chip
feeds later than its west neighbour's takes the difference from the hop's hold slack, and an earlier
one from its setup slack.


Resets
======

Both resets are active low, asserted asynchronously and released through a synchroniser in their own
domain. Both clocks must run while either reset is low, and the two may be released in either order.
``cfg_clk`` may stop while both resets are high. Streaming goes on, and status events and counts are
reported once ``cfg_clk`` runs again. The three instances share ``rst_n`` and ``cfg_rst_n`` in the array
top.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Domain
     - Minimum time low
   * - ``rst_n``
     - core, ``clk``
     - 320 ns, which is 8 ``cfg_clk`` periods or 37 ``clk`` periods
   * - ``cfg_rst_n``
     - register side, ``cfg_clk``
     - 320 ns, which is 8 ``cfg_clk`` periods or 37 ``clk`` periods

The longest chain that a reset must clear is the register side noticing a core reset, 226 ns at the
worst phase of every wait (specification, section Resets). The other 94 ns keep the requirement at the
pins unchanged if a synchroniser is made one flop deeper.

.. list-table:: Either reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - What
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Pixel and code streams
     - ``pix_ready`` and ``code_valid`` drop and lines in flight are lost. After the release
       ``pix_ready`` rises once the core has received the parameter set sent again, at the latest 16
       ``cfg_clk`` cycles after ``rst_n`` rises (with ``ENABLE`` = 1). The spine restarts with a
       start-of-line beat.
     - Streaming goes on. After the release the register side sends its reset values, so ``ENABLE``
       becomes 0 and ``pix_ready`` stays low after the open line.
   * - Registers
     - Kept. ``CORE_RESET`` is set and ``INFO.CORE_IN_RESET`` reads 1.
     - Reset values, ``STATUS`` reads 0.
   * - Open register access
     - A coefficient access is answered with ``reg_err``.
     - Dropped without an acknowledge.
   * - Coefficients
     - Kept, except that a running fill stops (interface document, under Resets, Reset in
       mid-transfer).
     - Kept.
   * - Chain outputs
     - 0 during the reset, following their inputs again two ``clk`` cycles after the release.
     - Unchanged.

After power-up each instance is brought up through its own register port.

#. Hold both resets low for the minimum time, then release them.
#. Wait until ``INFO.CORE_IN_RESET`` and ``INFO.UPDATE_BUSY`` read 0.
#. Clear ``STATUS``, in which ``CORE_RESET`` may be set. Then load the coefficients, for example a
   ``COEF_FILL`` with a default word followed by ``COEF`` writes for the elements that differ. The
   writes wait for the fill by themselves.
#. Write ``PEAK_LIMIT``, ``USAGE``, ``EXPOSURE`` and ``CTRL`` with ``ENABLE`` = 1, and wait for
   ``UPDATE_BUSY`` = 0.
#. Wait until ``INFO.FILL_BUSY`` reads 0, then read ``STATUS``. If ``CORE_RESET`` is set, go back to
   step 2. Otherwise clear ``STATUS``.
#. Start each pixel stream with a start-of-line beat.

A core reset stops a running fill. Clear ``STATUS`` before every ``COEF_FILL``, and if ``CORE_RESET``
reads 1 once ``FILL_BUSY`` has read 0, load the coefficients again. The ``STATUS`` read may directly
follow that ``INFO`` read. A register-side reset clears ``STATUS`` as well, so if ``cfg_rst_n`` falls
between the ``COEF_FILL`` and the ``STATUS`` read and ``rst_n`` falls during the fill, load the
coefficients again whatever ``CORE_RESET`` reads. After a later ``rst_n`` alone, the spine starts again
with a start-of-line beat and discards code words until the next ``code_sol``. After a later
``cfg_rst_n`` alone, steps 4 and 5 are repeated. An instance's ``INFO.INDEX`` is valid from the read
that ends step 2 until the next reset of either side, and after a later reset from the first read after
its release that shows ``CORE_IN_RESET`` and ``UPDATE_BUSY`` 0. In ``test_mode`` the reset pins drive
the flops' resets directly.

The block's SDC bounds each reset pin by one ``clk`` period with the clock latency left out, and gives
the resets no hold check, because the release is synchronised in both domains.

Crosstalk on the resets and test controls
-----------------------------------------

``rst_n``, ``cfg_rst_n``, ``scan_en`` and ``test_mode`` are quiet in operation, so functional timing
shows no glitch on them, yet a glitch would assert a reset, bypass the resets or shift the scan chains.
Release 2.1 repeats these nets inside the macro and in its array (run record "Release 2.1, the core reset
against crosstalk"), and the chip's own wiring to the array's pins must be repeated in the same way. The
four pins lie within 31 µm of each other on the array's south edge (x = 6,077 to 6,108 µm, Metal4),
and each feeds one port buffer just inside it. Drive each pin from a cell no weaker than
``sg13g2_buf_4``, and place a repeater (``sg13g2_buf_8``, as inside the array) at least every 400 µm of
wire, the last run into the pin included. A net shorter than that needs no repeater.

The bound comes from the router's crosstalk estimate on the release 1.0 array at the grade's period,
which flags a net that switching neighbours could move by 0.6 of the supply or more. There, runs of 0.85
to 1.3 mm from ``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_inv_4`` cells came to 0.46 to 0.53 of the
supply, and the ``test_mode`` and ``scan_en`` nets, which run 3.1 mm each way along the strip from one
``sg13g2_buf_4``, to 1.39 and 1.28. With repeaters about 400 µm apart, the estimate lists none of the
89 reset and test nets of the release 2.1 array. The arrays of releases 1.0, 1.1 and 2.0 keep their
unrepeated nets.


Scan chains
===========

The macro has nine chains of ``sg13g2_sdfrbp`` flops, 8,897 flops in all in release 1.0 and 8,945 in
release 1.1. They shift at 20 MHz (50 ns) on both clocks with ``scan_en`` = 1 and ``test_mode`` = 1,
which also hold every clock gate open. No chain crosses between the clocks. Each chain starts at the
flop nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin, all in cluster 3.
The ECO of release 1.1 put its 32 new ``clk`` flops into chain 5 and its 16 new ``cfg_clk`` flops into
chain 8, each group right after the release flop nearest to it, so every chain keeps its ends.

.. list-table:: Scan chains (routed macro; release 1.1 as traced by ``scripts/scan_chains.tcl``)
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Chain
     - Clock
     - Flops, 1.0
     - Flops, 1.1
     - Ports
   * - 0 to 4
     - ``clk``
     - 1,076 each
     - 1,076 each
     - ``scan_in[k]``, ``scan_out[k]``
   * - 5
     - ``clk``
     - 1,076
     - 1,108
     - ``scan_in[5]``, ``scan_out[5]``
   * - 6
     - ``clk``
     - 1,077
     - 1,077
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk``
     - 1,074
     - 1,074
     - ``scan_in[7]``, ``scan_out[7]``
   * - 8
     - ``cfg_clk``
     - 290
     - 306
     - ``scan_in[8]``, ``scan_out[8]``

In ``lph_array`` instance *i* has ``scan_in[9i+8:9i]`` and ``scan_out[9i+8:9i]``, 27 chains in all. The
scan flush simulation passed through all 9 chains of the routed macro's netlist and all 27 of the
array's (``make scan-flush``, ``make scan-flush-array``), and the same on release 1.1 with the chain
lengths above (``make eco-checks``).


Port budgets
============

The macro was closed against the budgets below. They count from the mean clock arrival at the
registers, which the SDC takes through ``at_mean_arrival``. Drivers are ``sg13g2_buf_4``, and the
loads are 20 fF on the spine and the register port and 10 fF on the chain outputs.

.. list-table:: Port budgets in ``func``, external delay
   :header-rows: 1
   :widths: 34 20 20 26

   * - Group
     - Specification's limit (ns)
     - Block SDC (ns)
     - Left inside the macro at slow (ns)
   * - Pixel, code and scan inputs
     - 3.5
     - 3.75
     - 4.76
   * - Pixel, code and scan outputs
     - 3.9
     - 7.2
     - 1.31
   * - Chain inputs (``chain_w_*``)
     - 3.1
     - 4.5
     - 4.01
   * - Chain outputs (``chain_e_*``)
     - 3.1
     - 6.4
     - 2.11
   * - Register port (``reg_*``, ``cfg_clk``)
     - 20
     - 20
     - 19.74

The last column is the period (8.771 ns, or 40 ns on ``cfg_clk``) less 0.26 ns of uncertainty and the
external delay. In ``shift`` every port has 10 ns each way on the 50 ns clocks.

The block's SDC is tighter than the limits for three reasons. Every array port passes a buffer of its
own (0.18 to 0.24 ns at slow) before it reaches the macro, so the spine inputs take 0.25 ns more. The
array has no registers and counts its budgets from its ``clk`` port, so the trunk and the macro's
insertion delay come before every output, which leaves 1.31 ns from a register's clock to the pin.
Both halves of a chain hop are closed separately, and at 4.5 ns each half gets 4.01 ns, so a hop needs
at most 8.02 ns of the 8.51 ns cycle (6.12 ns with the chain outputs at 6.4 ns, which the last instance
needs because its chain outputs are the array's). In the whole sign-off run of ``lph`` at commit
f7247ee the worst output path uses 1.06 ns of its 1.31 ns (slack 0.251 ns at slow, ``code_data[40]``).

Paths between ``clk`` and ``cfg_clk`` are bounded by one period of the destination clock with the
clock latency left out, and have no hold check.

Constraints in the package
--------------------------

The project's SDC files take the procedure ``at_mean_arrival`` from the sign-off installation, which
picks, at each corner, the register whose clock arrival is nearest the mean of its clock's registers
and returns it as the ``-reference_pin`` of every port delay. We keep that procedure in the project,
because the reference must follow the tree whenever the layout changes. The package carries the same
constraints with the reference written out instead, one file for each mode and corner
(``lph_func_slow.sdc`` and so on). Each is written by OpenSTA's ``write_sdc`` after the project's SDC
has been read on the routed netlist with the sign-off parasitics of its corner, and it sources no file.
Every statement in it equals one of the constraints that the sign-off run timed in that mode and corner,
and loads are given in pF under the file's ``set_units`` line.

A port budget counts from the reference register's clock arrival, not from the clock pin. OpenSTA
takes the register's late arrival for an input's ``-max`` delay and its early arrival for ``-min``,
which is how the sign-off timed the block. A timer that reads ``-reference_pin`` otherwise, or none at
all, can add the late arrival below to each ``-max`` budget of the clock, the early one to each
``-min`` budget, and drop the option. The router's own timer, for one, takes the early arrival for
setup, so its ``write_sdc`` is not used for the package.

.. list-table:: Clock arrival at the registers, release 1.0 (whole sign-off run of ``lph``, release build of commit 150e95d)
   :header-rows: 1
   :widths: 10 8 12 12 12 46

   * - Clock
     - Corner
     - Mean (ns)
     - Reference, early (ns)
     - Reference, late (ns)
     - Reference register
   * - ``clk``
     - slow
     - 2.068
     - 1.965
     - 2.171
     - ``u_scheduler.slot_last[0][16]$_DFFE_PP_/CLK``
   * - ``clk``
     - typ
     - 1.334
     - 1.268
     - 1.401
     - ``u_pixel_in.bank_peak_limit[1][4]$_DFFE_PP_/CLK``
   * - ``clk``
     - fast
     - 0.913
     - 0.867
     - 0.959
     - ``u_core_ctrl.coef_read_word[10]$_DFFE_PP_/CLK``
   * - ``cfg_clk``
     - slow
     - 0.680
     - 0.646
     - 0.714
     - ``u_cfg_regs.peak_limit[15]$_DFFE_PP1P_/CLK``
   * - ``cfg_clk``
     - typ
     - 0.442
     - 0.420
     - 0.464
     - ``u_cfg_regs.usage[6]$_DFFE_PP0P_/CLK``
   * - ``cfg_clk``
     - fast
     - 0.308
     - 0.292
     - 0.323
     - ``u_cfg_regs.line_count[21]$_DFFE_PP0P_/CLK``

The figures are the same in ``func`` and ``shift``. The mean is taken midway between each register's early and late arrival, and the
early and late values include the 5% derate. A later build has its own figures, which the manifest of
its package lists in the same form.


Antenna diodes
==============

The LEF carries the antenna areas of the macro's pins, but a top's antenna check sees the macro only
through that abstract. The array therefore adds an ``sg13g2_antennanp`` diode to every net that it
routes to a macro pin, before global routing. A diode goes in the strip's top row under each macro
input, and one beside every gate that a macro output drives. The chain joints between abutted
instances have no wire at the top and get none.

The routed array has 1,156 diodes (final DEF of ``lph_array``). Of these, 596 sit on nets into macro
inputs, 196 per instance and the 8 chain inputs of ``u_lph0``, and 560 on nets from macro outputs, 184
per instance and the 8 chain outputs of ``u_lph2``. With them the whole sign-off run of ``lph_array``
at commit f7247ee found no net that breaks an antenna rule. A chip that reaches the pins over longer
wires should add them in the same way.


Hold at the boundary
====================

Every port's hold budget is zero external delay, counted like the setup budgets from the mean clock
arrival. The array counts from its own ``clk`` port instead, so an input there may change up to the
trunk and the macro's insertion delay before the macro's registers see the edge. The array therefore
pads its inputs with 2,408 hold buffers (final DEF of ``lph_array``). The slack that is left is the
hold margin at the boundary. A chip whose input paths are faster than the array's, or whose clock
reaches the macro's pin later than its own launching registers, takes the difference from it.

.. list-table:: Hold slack at the boundary (ns)
   :header-rows: 1
   :widths: 46 14 14 26

   * - Path
     - Slow
     - Fast
     - Run
   * - Array inputs into the macros, flat
     - 0.362
     - 0.121
     - ``make flat_timing``
   * - Array inputs into the macros, on the Liberty views
     - 0.362
     - 0.120
     - ``make flat_timing``
   * - Macro outputs to the array's outputs, flat
     - 1.400
     - 0.564
     - ``make flat_timing``
   * - Chain, array west edge to ``u_lph0``
     - 0.967
     - 0.220
     - ``make flat_timing``
   * - Chain, ``u_lph0`` to ``u_lph1``
     - 2.524
     - 1.075
     - ``make flat_timing``
   * - Chain, ``u_lph1`` to ``u_lph2``
     - 1.727
     - 0.562
     - ``make flat_timing``
   * - Chain, ``u_lph2`` to array east edge
     - 3.662
     - 1.610
     - ``make flat_timing``
   * - Worst hold of the array, inputs (``reg_wdata`` into ``u_lph1``)
     - 0.339
     - 0.102
     - Whole sign-off run of ``lph_array`` at commit f7247ee
   * - Worst hold of the array, outputs (``reg_rdata`` from ``u_lph1``)
     - 1.428
     - 0.577
     - Whole sign-off run of ``lph_array`` at commit f7247ee

The array's sign-off times the macros on their Liberty views and gives the same figures in ``func`` and
``shift``. At the typical corner its worst hold is 0.181 ns. Flat timing covers ``func`` only, at the
slow and fast corners. Its worst hold anywhere in the array, paths inside the macros included, is
0.300 ns at slow and 0.101 ns at fast, and its worst setup at slow is 0.375 ns.

On the chain the tightest hold is the array's own west input at fast (0.220 ns). Between two
instances it is 0.562 ns, from ``u_lph1`` to ``u_lph2``, and the setup slack of the same hops at slow
is 3.677 ns and 4.475 ns.


Hand-off views
==============

The views are built by make from the routed database.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - Full layout of the macro, cells, fill and SRAMs merged
     -
   * - LEF
     - Outline, pins with their layers and antenna areas, blockages from Metal1 to TopMetal1
     -
   * - Netlist
     - Verilog of the routed macro with its scan chains, fill left out and its 33 antenna diodes kept
     -
   * - SPEF
     - Parasitics of the routed macro from the sign-off's extraction, for flat timing of a top
     - Slow, typical, fast
   * - SDC
     - The block's constraints with the reference of each port budget written out (see Port budgets)
     - ``func`` and ``shift``, each at slow, typical and fast
   * - Liberty
     - Timing model of the macro's ports
     - Slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V, −40 °C)

The Liberty port timing must stay within 50 ps of the routed macro's on a three-instance abutted top.
``make check_liberty`` times the array both ways, on the Liberty views and flat with every instance's
netlist and SPEF, and compares each port path. Its largest difference was 33.3 ps, on a chain hop
into ``u_lph1`` at slow, and no figure was over the limit at any corner.

``make handoff`` writes the package to ``build/handoff/lph/`` with a manifest of checksums, sources and
clock arrivals. ``make handoff-check`` reads it back without the sign-off installation. It fails when
a package file names that installation or an SDC holds anything but SDC commands, or when a packaged
SDC differs from the constraints that the sign-off run timed. It then times the package's netlist,
SPEF and SDC in OpenROAD with the kit's Liberty, one session for each mode and corner, in a private
mount where the installation's folder is empty and ``source`` is refused. Every worst slack must come
within 5 ps of the sign-off run's, and the netlist must be the one proved equal to the RTL. On the
release 1.0 build every figure was equal to the picosecond.

.. list-table:: Read-back of the release 1.0 package, worst slack (ns)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, package
     - Hold, sign-off
     - Hold, package
   * - ``func``
     - slow
     - 0.228
     - 0.228
     - 0.300
     - 0.300
   * - ``func``
     - typ
     - 0.677
     - 0.677
     - 0.170
     - 0.170
   * - ``func``
     - fast
     - 0.909
     - 0.909
     - 0.084
     - 0.084
   * - ``shift``
     - slow
     - 35.546
     - 35.546
     - 0.249
     - 0.249
   * - ``shift``
     - typ
     - 37.215
     - 37.215
     - 0.130
     - 0.130
   * - ``shift``
     - fast
     - 38.119
     - 38.119
     - 0.059
     - 0.059

A later build is packaged by the same rules with its folders given on the command line, and the
package keeps its file names. For the ECO build of release 1.1 this is:

.. code-block:: sh

   make handoff handoff-check HANDOFF_LAYOUT=build/lph_eco1/final HANDOFF_VIEWS=build/lph_eco1/views \
     HANDOFF_SIGNOFF=build/signoff/lph_eco1 HANDOFF_EQUIV=FOLDER HANDOFF=build/handoff/lph_eco1

``FOLDER`` is that of the equivalence proof of the ECO netlist (``passed`` and the netlist that it
read). ``HANDOFF_SDC_func`` and ``HANDOFF_SDC_shift`` name other constraint files if that sign-off run
read them. Each package has a work folder beside it (``build/handoff/lph_eco1-work``) for the written
constraints and the read-back logs.


What was not checked
====================

* DRC of the macro with the kit's extra rules. The whole sign-off run leaves them out for a design of
  over 10,000 cells, and ``make drc-extra``, which runs them on a copy of the same GDS, is not part of
  these notes. Density was checked at neither level.
* The SRAMs inside DRC and LVS, which treat the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` as a black
  box. The array's DRC and LVS treat ``lph`` as a black box, which passed in its own run.
* Equivalence with ``scan_en`` and ``test_mode`` other than 0. The scan outputs were not compared. The
  scan path is covered by the scan flush simulation instead.
* Dynamic IR drop and electromigration. Both IR figures are static, with ideal supplies at the pins of
  their level.
* Power at the slow corner, power of release 1.x at the fast corner, and glitch power at any corner.
* A chip clock tree. Only the array's short trunks were timed, and the margins above assume a chip that
  feeds the macros no later, relative to its own registers, than the array does.
* Drivers and loads other than the ``sg13g2_buf_4`` and the 10 fF and 20 fF of the SDC.
* The fast corner with an SRAM model at −40 °C. The kit's fast SRAM model is characterised at −55 °C
  and is used with the fast cells at −40 °C.
