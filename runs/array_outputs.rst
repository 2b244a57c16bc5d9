Array outputs: closing the block's outputs for the array
========================================================

The array has no registers, so its sign-off counts its port budgets from its ``clk`` port. Its outputs
then carry the array's trunk (0.84 ns at slow), the block's insertion delay (2.05 ns) and the block's
path from register to pin, against 4.61 ns (8.771 ns less 0.26 ns uncertainty and 3.9 ns outside).
The worst output, ``code_block[2]`` of each block, leaves the block 4.65 ns after its ``clk`` pin, so
it misses by 1.03 ns (run record "Array top: hold in both modes, flat timing on the sign-off's reference", and 1.033 ns on the rebuilt array). The block's own constraints allowed that, because they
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
or run through a chain of inverters that hops across the lanes (``tag_usage``, 3.2 ns from the register
to lane 3; ``tag_exposure``, 4.2 ns through nine lanes' inverters to lane 2). The chains are the
router's timing repair at work: it rebuilds the inverters that each lane puts on a broadcast tag into
one string that runs from lane to lane, and the flow's extraction reads those long nets up to 0.27 ns
faster than sign-off. The ECO's repair would buffer neither without breaking the routing.

Fix
---

Three changes went in together, on top of the output budgets and chain ends above:

* The router's repair keeps the logic as synthesis wrote it and only sizes and buffers (an option of
  the router, set in the tools' make include). The broadcast tags then reach the lanes through buffer
  trees.
* The repair after the clock tree takes a 0.3 ns margin on the paths between registers, where cells
  can still move, instead of leaving all margin to the ECO.
* The outputs, which stand at their budget and cannot take a margin, are left out of the margin rounds
  of the tree stage and of the ECO, and are repaired to their budget on their own.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - Flow WNS (ns)
     - Sign-off WNS (ns)
     - Array output slack (ns)
   * - Committed block, 4.15 ns outputs
     - +0.735
     - +0.485
     - -1.033
   * - 7.2 ns outputs, tree margin 0.3 ns
     - +0.159 (outputs), +0.18 (registers)
     - -0.094
     - not run
   * - As above, logic kept as synthesized
     - +0.221 (outputs), +0.36 (registers)
     - +0.332
     - +0.576

With the last build the array's sign-off slack passed at every mode and corner (setup +0.576 ns,
hold +0.062 ns), flat timing gave +0.568 ns setup and +0.080 ns hold, and the Liberty check stayed
within 30.3 ps. The block kept its clock targets (insertion 2.12 ns, skew 0.41 ns at slow, SRAM lead
0.106 to 0.120 ns at fast).

Decision
--------

The block is built this way from here on, and the two pending rows of the array's output timing were
removed.
