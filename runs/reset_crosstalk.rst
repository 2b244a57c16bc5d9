Crosstalk on the grade's core reset tree
========================================

The router's electrical repair on the grade warns that switching neighbours could flip up to five nets
ahead of reset pins, the worst being the reset tree's root net at 0.76 to 0.81 of the supply
(RSZ-9971). A glitch of that size on the core reset would reset the core in operation. No target of
the specification and no check of the sign-off judges crosstalk, so the warning stands as a weakness
of the grade. This record covers the fixes that were tried on the grade's flow, three of them in a full
layout from the grade's netlist in the development build. None was kept, and the release keeps the
tree of the first implementation (run record "The 120 MHz grade, first implementation").

The planned tree
----------------

The tree is built after placement with ``sg13g2_buf_16`` at the bypass, ``sg13g2_buf_8`` inside and
``sg13g2_buf_4`` at the leaves, and its nets are held from repair. Its cells are not held, and the
timing repairs resize them: in the released layout the first buffer is ``sg13g2_buf_4``, and two of the
four branch buffers and 23 of the 28 leaves are ``sg13g2_buf_1``. The root net runs from the
bypass at (2622, 543) µm to branch buffers at x = 139, 1062, 1733 and 2357 µm, with 0.33 pF of wire.

A probe on that global-routed database put the cells back to their planned sizes. The repair's figure
for the root net fell only from 0.76 to 0.73 of the supply, with four nets still flagged. A stronger
driver alone therefore does not cure it.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Flagged after the ECO
     - Reset tree
     - Timing
   * - Tree at double width and spacing (non-default rule)
     - not measured
     - planned
     - other nets detoured, dropped at the route stage
   * - Tree nets left to the electrical repair on the global routes and the extracted wires, cells
       held
     - none
     - 103 buffers, sinks 4 to 25 buffers deep
     - recovery at slow +2.67 ns (from +4.5), setup +0.005 ns at sign-off (``--only slack``)
   * - Planned repeaters (``sg13g2_buf_8``) every 400 µm along each tree wire, cells held at planned
       sizes
     - 2 nets, worst 0.65
     - 34 repeaters
     - setup +0.034 ns in the flow after the ECO
   * - Repeaters every 400 µm on the upper nets only, with each wire's long leg in the lane band
     - 1 net after global route (a leaf, 0.66); the ECO was not run
     - 52 repeaters
     - not timed
   * - The same on every tree wire, leaves included
     - global route overflowed
     - 344 repeaters
     -

Leaving the nets to the repair cures the warning but rebuilds the tree into the chains that the planned
tree replaced. The repair buffers each flagged net on its own, and the deepest sinks sat 25 buffers
below the synchroniser.

The repeaters halved the flagged nets, but both nets left were long. Legalization had put
``reset_repeat_24`` at (182, 153) µm, far from the path that it was spaced along, and the wire to it from
``reset_repeat_25`` at (565, 365) µm came out 1,069 µm long. The other was a leaf whose group spread
over about 850 µm, from x = 180 to 1,030 µm.

Two more trials ran in a scratch copy of the flow, up to global route. Each repeater's spot now lay on a
path that leaves its driver vertically to the lane band, runs along it and drops to the load, so that
no repeater stood on an SRAM. With repeaters on the root and branch nets only (52), the upper nets were
no longer flagged, and only the leaf ``reset_tree_2_9_net``, whose group spreads over 850 µm, was left at
0.66 of the supply. Repeaters on the leaves' far sinks as well took 344 cells and overflowed global
routing, because many leaf groups reach across SRAM gaps. Grouping the leaves by distance rather than by
count is the next step, with repeaters on the upper nets along the band. The release build was not held
for it.

Left open: the warning on the released layout, worst 0.77 of the supply on the root net after the ECO.
The root and branch cells of the released tree stand at the sizes that the repairs gave them.
