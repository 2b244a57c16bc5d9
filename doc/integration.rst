=============================
Skagit-LPH integration notes
=============================

The chip places three ``lph`` macros side by side on the head-interface spine, each driving 16,384
elements of the print bar with its own LED supply. The array top ``lph_array`` holds them as
``u_lph0`` to ``u_lph2`` from west to east, abutted, with a strip of port buffers along the south
edge. These notes give what the chip needs to place, power, clock and time the macro. The port
behaviour is specified in the Skagit-LPH interface document.


Placement and abutment
======================

All three instances are placed in the same orientation (R0), edge to edge with no gap, ``u_lph0`` at
the west end. Each macro is an estimated 3,423 × 1,711 µm, so the row of three is about 10,270 µm
wide. The final outline is fixed at RTL freeze from the measured cell area and stays within 7 mm² a
macro at a 2:1 aspect ratio.

The chain ports line up across the joint. Every ``chain_e_*`` pin of an instance sits at the same
height as the matching ``chain_w_*`` pin of its east neighbour, so an abutted pair is joined by a
short straight Metal3 wire. The array's own ``chain_w_*`` inputs enter ``u_lph0`` from the west and
its ``chain_e_*`` outputs leave ``u_lph2`` to the east.

.. list-table:: Pins and layers
   :header-rows: 1
   :widths: 16 14 70

   * - Side
     - Layer
     - Pins
   * - South
     - Metal4
     - From west to east, for lanes 0 to 15, ``pix_data[8l+7:8l]`` then ``code_data[8l+7:8l]``, then
       the handshakes, tags, register port, scan and clock groups
   * - West
     - Metal3
     - ``chain_w_strobe``, ``chain_w_slot``, ``chain_w_index``, ``chain_w_overflow``
   * - East
     - Metal3
     - ``chain_e_*``, each at the offset of its west partner
   * - Top face
     - TopMetal1
     - Vertical ``VDD`` and ``VSS`` straps over the full height

The macro uses Metal1 to TopMetal1 and blocks all of them in its LEF. The chip routes nothing over the
macro below TopMetal2.


Power
=====

The supply pins are the TopMetal1 straps. The chip joins them from its own horizontal TopMetal2 straps
with vias at every crossing. Inside the macro the SRAM array supply is tied to ``VDD``, so there are
two nets, ``VDD`` and ``VSS``.

The chip's TopMetal2 straps over the macros must keep the kit's rule TM2.bR. Where a TopMetal2 line is
wider than 5 µm and runs beside another for more than 50 µm, the two must be at least 5 µm apart, and
that includes straps and rings.

The specification's static IR-drop limit of 3% per rail is split between the levels, because their
drops add. The macro is closed to 2% from its TopMetal1 pins inward, so the array top's grid, from its
supply pins to the macro's pins, may drop at most 1%.


Antenna protection
==================

The macro's LEF abstract carries no antenna values, so a long wire in the top can break the antenna
rule at a gate behind a macro pin while the router's antenna check passes. The array top therefore
places an ``sg13g2_antennanp`` diode beside every macro input and beside every gate that a macro output
drives, before global routing. The routed array has 1,156 such diodes, and a stricter copy of the kit's
antenna deck, run on its GDS, found no marker.


Clock
=====

``clk`` and ``cfg_clk`` enter at the south-east corner, at the east end of the south edge, which is
where the spine's pin order puts the clock group. Inside the macro, ``clk`` has an insertion delay of
at most 3.0 ns and a skew within 0.6 ns at every corner. The Liberty views carry this delay in their
port timing.

The chain decides how closely the chip's tree must match the three ``clk`` pins. A hop from one
instance's chain register to the next uses at most 2.11 ns in the sending macro and 4.01 ns in the
receiving one, 6.12 ns in all, against 8.51 ns of usable cycle. The remaining 2.39 ns covers the
difference between the two instances' clock arrivals, including the derate on both macro trees. Hold
on the hop has a smaller reserve (0.56 ns at fast in the routed array), so the chip should still feed
neighbouring ``clk`` pins within about 0.2 ns of each other.


Port budgets at the array top
=============================

The specification's limits apply at the array's ports. The macro's own budgets count from the mean
clock arrival at its registers, but the array top has no registers, so its sign-off counts its port
budgets from its ``clk`` port. The macro's insertion delay (2.05 ns at slow) and the array's clock trunk
(0.84 ns) then come before every output, and the macro's outputs are closed against a budget that leaves
them 1.31 ns from their registers' clock to the pin. Inputs are the other way round. The late clock
inside the macro gives their setup room and takes it from their hold, so the array pads its inputs with
delay cells.

.. list-table:: Budgets seen from the top, ``func`` at the slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - At the array's ports (ns)
     - Outside the macro's pins (ns)
     - Inside the macro (ns)
   * - Pixel and code inputs
     - 3.5
     - 3.75
     - 4.76
   * - Pixel, code and scan outputs
     - 3.9
     - 7.2
     - 1.31
   * - Chain in at the west edge
     - 3.1
     - 4.5
     - 4.01
   * - Chain out at the east edge
     - 3.1
     - 6.4
     - 2.11
   * - Register port, ``cfg_clk``
     - 20
     - 20
     - 19.74

The register port was not tightened, because its paths inside the macro are far shorter than the
19.74 ns they may use. In ``shift`` every port has 10 ns each way. The scan chains end on the flop
nearest their ``scan_out`` pin, since ``scan_out`` is timed in ``func`` too.

The project's flat timing of the array counts from the array's ``clk`` port as well, and agrees with the
timing on the macros' views within 2 ps (run record "Array top: hold in both modes, flat timing on the sign-off's reference"). A chip that balances its tree to the
registers inside the macros, and so feeds the array's ``clk`` port early by the array's insertion
delay, sees the outputs with 2.6 ns more room, while the inputs' hold padding then costs as much setup.


Reset sequencing
================

Both resets are asserted asynchronously and released through synchronisers inside the macro. Each must
be held low for at least eight ``cfg_clk`` periods (320 ns) with both clocks running, and the two may
be released in either order. The three instances share ``rst_n`` and ``cfg_rst_n`` in the array top.

After power-up, each instance is brought up through its own register port.

#. Hold both resets low for the minimum time, then release them.
#. Wait until ``INFO.CORE_IN_RESET`` and ``INFO.UPDATE_BUSY`` read 0.
#. Load the coefficients, for example a ``COEF_FILL`` with a default word followed by ``COEF`` writes
   for the elements that differ. The writes wait for the fill by themselves.
#. Write ``PEAK_LIMIT``, ``USAGE``, ``EXPOSURE`` and ``CTRL`` with ``ENABLE`` = 1, and wait for
   ``UPDATE_BUSY`` = 0.
#. Clear ``STATUS``, in which ``CORE_RESET`` may be set.
#. Start each pixel stream with a start-of-line beat.

A later reset of the core alone keeps the coefficients and registers, and the macro restores the
parameters by itself. The spine must start again with a start-of-line beat and discard code words
until the next ``code_sol``. A reset of the register side alone returns the registers to their reset
values and so clears ``ENABLE`` after the open line, after which steps 4 and 5 are repeated.

The chain outputs are 0 while the core is in reset. An instance's ``INFO.INDEX`` is valid once the
instances to its west are out of reset, one ``clk`` cycle a hop. In ``test_mode`` the reset pins act on
the flops directly.

The Liberty views hold each reset as a setup arc to the macro's clock pin, and the arc includes the
insertion delay to the reset synchronisers (1.85 ns at slow). A reset bound that ignores clock latency
therefore counts that delay as margin when it is timed on the views.


Hand-off views
==============

The views below are built by make from the routed database. Until the macro is signed off they come
from the best routed database, and the README says which.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - Full layout of the macro, cells and SRAMs merged
     -
   * - LEF
     - Outline, pins with their layers, antenna areas, blockages from Metal1 to TopMetal1
     -
   * - Netlist
     - Verilog of the routed macro, scan chains stitched
     -
   * - SPEF
     - Parasitics of the routed macro, for flat timing of the array top
     -
   * - SDC
     - The block's constraints
     - ``func``, ``shift``
   * - Liberty
     - Timing model of the macro's ports
     - Slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V, −40 °C)

The Liberty port timing must stay within 50 ps of the routed macro's on a three-instance abutted top.
This is checked by timing the array top twice, once with the Liberty views and once flat with every
instance's netlist and SPEF, and comparing each port path.
