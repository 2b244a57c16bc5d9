The 120 MHz grade, first implementation
=======================================

The grade's netlist comes from release 1.1's patched RTL with the product stage split
(``grade/01_product_split.patch``), synthesized against ``constraints/lph_120_func.sdc``: 82,975
cells, 9,441 registers, and the synthesis estimate met 8.33 ns with 0.03 ns to spare. The layout uses
release 1.1's outline, SRAM arrangement and pin placement, with the stage scripts in ``flow/lph_120``.
The floorplan stage gives 65.08% on the snapped core (64.75% by the specification's count, against
62.00% for release 1.x).

Runs, in order
--------------

**Release 1.0's placement settings.** Placement timed at -2.69 ns and global route at -3.83 ns, on
paths from ``code_ready`` and in lane 11. The worst path at global route ran from a gate of lane 11's
age product in the lane band to the next gate, which the placer had put at the north mouth of the
middle row's gap between ``AGE0`` and ``LBA1``, 344 µm away, next to the ``LUM`` capture registers::

    1  0.19  2.42  1.82  6.53 ^ g_lane[11].u_lane._6921_/Y (sg13g2_a21oi_1)     at (1788.5, 820.3)
    2  0.01  0.45  0.84  7.37 ^ g_lane[11].u_lane._6922_/X (sg13g2_xor2_1)      at (1790.4, 1164.2)
                                  -1.30   slack (VIOLATED)

The first global route passed, but after repair the incremental route ended with three overflowing
gcell edges on Metal4 at the east end of the channel under the ``LUM`` row (GRT-0232), and the flow
stopped there.

**Trials at global route.** Each trial ran placement, the tree and the route stage up to the
incremental global route on a scratch copy of the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Placement WNS (ns)
     - Global route WNS (ns)
     - Global route overflow
     - Kept
   * - Release 1.0's settings
     - −2.69
     - −3.83
     - 3 edges after repair
     - no
   * - Gap blockages extended over the gaps' mouths
     - −1.08
     - −0.83
     - congestion in the lane band (GRT-0116)
     - no
   * - Channel under the ``LUM`` row held to 30% (soft blockage)
     - −0.26
     - −0.74
     - none
     - yes
   * - More rounds of the incremental route (100)
     - as release 1.0's
     - as release 1.0's
     - the same 3 edges
     - no

The soft blockage sends the lane logic that the ``LUM`` capture registers attract down to the lane band.
The DEF reader refuses a blockage that is both soft and partial, so placement removes it once the last
global placement has run.

**Planned core reset.** The core reset's 114 synthesis and repair buffers are replaced after placement
by a tree of 33 buffers on three levels over its 222 pins (specification, section Speed grade:
120 MHz, Core reset). Recovery at slow went from +0.556 ns on release 1.1's layout to +4.65 ns.

**First sign-off timing.** ``signoff run signoff/lph_120.toml --only timing`` on the routed grade:
setup met at every corner in both modes, with the SRAM reads at +0.297 ns as the worst register paths,
spine outputs at +0.082 ns and chain outputs at +0.354 ns, but one scan input missed hold in ``shift``
at fast (−0.028 ns), one SRAM address slew was 1.035 ns against 0.595 ns, and one repair buffer drove
321.9 fF against 300 fF. The flow times ``func`` only, so the ECO stage now puts a delay cell before the
first flop of each of the nine chains, and repairs slew and load once more on the extracted detailed
routes and routes the touched nets again.

**Clock skew.** The grade's clock tree check failed at slow on skew, 0.603 and 0.604 ns against 0.6 ns
in two layouts. The latest registers are those of lanes 12 and 13 in the north-east fence (2.107 ns),
and the earliest clock pins are the SRAMs' (1.503 ns), which lead their capture registers by 0.23 to
0.31 ns. A tighter bound on the tree builder's skew (0.1 ns) made the tree worse (registers 583 ps
apart against 545 ps). A buffer ahead of each SRAM branch, added after the tree is built, moves each
SRAM clock pin and its capture registers later together.

**Detours.** With the SRAM branch delay in place, the ECO stage's route took 12 to 20 nets in the crowded
east gap round detours of up to four times their pins' box (one pocket lane's 47 µm net came out 3 mm
long, 0.69 pF, and setup fell to −2.2 ns). The ECO stage now finds such nets after each detailed
route, removes their wires and routes them again from new global routes (12 nets, then none), and
repairs slew and load once more on the extracted wires. On that layout the sign-off's timing groups
passed (setup +0.069 ns, hold +0.084 ns).

**Array hold.** The grade's own checks on that layout passed but for flat hold of the array at fast:
the array's west chain inputs reached ``u_lph0``'s chain registers 0.017 ns short, and with delay cells
behind the block's chain inputs a pixel input of ``u_lph1`` was 0.004 ns short. The array keeps release
1.0's hold cells at its ports, which were sized for release 1.x's tree, and the grade's tree reaches
its input registers later at fast. The ECO stage's hold repair now asks 0.15 ns more of the ``clk``
inputs than the block's own constraints do.

**Chain inputs.** Delay cells behind the chain inputs cured that hold but took the chain index's
increment 0.09 ns past its setup budget in the next whole run (``chain_w_index[0]`` into
``chain_e_index[1]``, −0.089 ns), so they were taken out again and the extra hold on the ``clk`` inputs
alone stands.

Result
------

**Input diodes.** The whole run of ``lph_array_120`` on that block failed antenna: the array's long
wire to ``u_lph0``'s ``chain_w_slot[0]`` reached a ratio of 386 against 200, because the grade's net
inside the block, short and on Metal3, carried no diode, while release 1.1's had one (its LEF gave the
pin an ``ANTENNADIFFAREA`` of 2.0154). The ECO stage now puts a diode beside each of the 202 inputs but
the two clocks.

The whole sign-off run of ``lph_120`` on the development build of commit 73b00d5's flow (run with
``--record``)::

    figures: ... power_mw=212.91 period_ns=8.333 setup_slack_ns=0.071037 hold_slack_ns=0.092292
    SIGNOFF PASS lph_120: 30 passed; not applicable: rebuilt, levels, faults, record

``make grade-checks`` on the same build passed every check (exit 0): floorplan (64.75%, lane band
0.777), clock tree at three corners (skew 0.565, 0.377 and 0.287 ns, SRAM leads 0.230 to 0.316 ns at
slow after derate), both scan flushes with their cut copies failing, both equivalence proofs,
TopMetal2 spacing, flat timing of the array (setup +0.175 ns, hold +0.071 ns), the Liberty views within
34.9 ps of the routed block, and the four-state checks (461 at each level).

.. list-table:: Path classes at 8.333 ns, slow corner, ``func``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 1.1 layout (ns)
     - Grade (ns)
     - Fix
   * - Register side's reset release into the core's synchroniser
     - −0.254
     - +1.700
     - new placement and repair
   * - Lane product stage, edge 6
     - −0.210
     - +0.588
     - product split (RTL patch)
   * - Lane code, edge 7
     - passed
     - +0.520
     - the split's adder lands here
   * - Lane stage 2 in the pocket
     - −0.144
     - +0.442
     - channel blockage, new placement
   * - Coefficient read-back
     - −0.088
     - +0.699
     - new placement and repair
   * - Spine outputs (1.0 ns from the register's clock)
     - −0.055
     - +0.140
     - new repair at the pins
   * - Chain outputs (1.8 ns from the register's clock)
     - +0.698
     - +0.071
     - none needed
   * - Core reset, recovery
     - +0.556
     - +4.517
     - planned reset tree
   * - SRAM reads
     - +0.298
     - +0.297
     - lead 0.230 to 0.315 ns at slow after derate
   * - Pixel inputs
     - +0.197
     - +0.478
     - new placement

.. list-table:: Chain hops of the array, flat, on the grade's layout (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hop
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - Array west to ``u_lph0``
     - 2.393
     - 0.988
     - 0.247
   * - ``u_lph0`` to ``u_lph1``
     - 3.219
     - 2.383
     - 1.057
   * - ``u_lph1`` to ``u_lph2``
     - 4.021
     - 1.582
     - 0.543
   * - ``u_lph2`` to array east
     - 0.175
     - 3.496
     - 1.598

The LEF of the grade differs from release 1.1's only in the pins' antenna figures: with every
``ANTENNA`` line taken out, ``diff`` of the two files prints nothing.

The registers among themselves spread 0.53 ns at slow (1.67 to 2.20 ns). That is more than the 0.2 to
0.4 ns that the specification first derived for them, on the assumption that the SRAM pins lead the
whole register population, but the SRAM pins and their capture registers move later together behind the
branch delay, and the tree over both kinds of sink keeps within 0.6 ns (specification, section "Speed
grade: 120 MHz", Clock tree of the grade). The sign-off's own skew figure, over registers with derates,
is 0.603 ns and is not a limit.

Left open: the router warns that switching neighbours could move the reset tree's upper nets by up to
0.8 of the supply (RSZ-9971), which no check judges. Five fixes were tried and none was kept (run record
"Crosstalk on the grade's core reset tree").
