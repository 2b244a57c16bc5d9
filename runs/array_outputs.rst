Array outputs: closing the block's outputs for the array
========================================================

The array has no registers, so its sign-off counts its port budgets from its ``clk`` port. Its outputs
then carry the array's trunk (0.84 ns at slow), the block's insertion delay (2.05 ns) and the block's
path from register to pin, against 4.61 ns (8.771 ns less 0.26 ns uncertainty and 3.9 ns outside).
The worst output, ``code_block[2]`` of each block, leaves the block 4.65 ns after its ``clk`` pin, so
it misses by 1.03 ns (runs/array_second.rst, and 1.033 ns on the rebuilt array). The block's own constraints allowed that, because they
count from the mean arrival at its registers and leave 4.36 ns from the register to the pin.

Trial
-----

The block was rebuilt with its spine and scan outputs closed against 7.2 ns outside (1.31 ns from the
register's clock to the pin) and its chain outputs against 6.4 ns, and with each scan chain ending on
the single flop nearest its ``scan_out`` pin, since ``scan_out`` is timed in functional mode too. The
eight ``clk`` chains then ended 214 to 250 µm from their pins, the ``cfg_clk`` chain 1,162 µm. The
outputs met their new budget (``code_data[112]`` +0.10 ns in the flow), which would have left the array
about 0.2 ns.

The paths between registers lost what the outputs gained. After routing, the lane multipliers and the
broadcast of the line's usage tag to the lanes stood within 0.1 ns of the period in the flow's
extraction, and the ECO did not bring them to sign-off. Each variant below was timed by
``signoff run --only slack`` at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO variant
     - Flow WNS (ns)
     - Sign-off WNS (ns)
     - Worst end
   * - As committed: cells locked, 0.7 ns margin
     - +0.078
     - -0.051
     - lane 9 ``gain_product_4[31]``
   * - Cells free to be resized, the router's repair allowed 20 times the area per period
     - +0.121
     - -0.007
     - lane 5 ``age_product_2[23]``
   * - Cells locked, outputs left out of the margin
     - +0.107
     - -0.009
     - lane 3 ``age_product_2[23]``
   * - As above with a 0.25 ns margin (499 buffers)
     - +0.095
     - -0.041
     - lane 9 ``gain_product_4[31]``
   * - A 0.4 ns slew limit on every net (7,192 nets repaired)
     - -0.545
     - not run
     - extraction stopped (RCX-0577)
   * - Wires split at 500 µm (7,457 buffers)
     - not reached
     - not run
     - extraction stopped (RCX-0577)

The worst paths start at a heavily loaded register (``lum_3[4]``, 197 fF, 0.80 ns from clock to output)
or run through a chain of inverters that hops across five lanes (``tag_usage``, 3.2 ns from the
register to lane 3). Both come from the placement, which changed once the outputs became the critical
ends, and the ECO's repair would buffer neither without also breaking the routing.

Decision
--------

The block went back to the committed constraints and scan stitching, which rebuild the signed-off
layout. The array's output miss stays listed in signoff/pending. Closing it needs the block's outputs
and its register paths closed together from placement on, or an array that feeds its ``clk`` port
early by its insertion delay, as a chip that balances its tree to the blocks' registers would.
