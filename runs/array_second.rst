Array top: hold in both modes, flat timing on the sign-off's reference
======================================================================

The second round on ``lph_array`` used the same block views and layout as the first. It changed the
array's hold repair, the reference of the flat timing and the way the Liberty check times the resets.
The block itself was not rebuilt. The sign-off ran with ``--only
slack,clocks,electrical,sdc,constrained,exceptions``, before and after the change.

Hold in shift mode
------------------

The sign-off failed hold in mode ``shift`` on the three inputs of the ``cfg_clk`` scan chains::

    fail hold/shift/slow_1p08V_125C: -0.48812 ns (at least 0), scan_in[8] to u_lph0/scan_in[8];
    3 of 570 endpoints miss, by 0.9472 ns in all

The path had only its port buffer (0.12 ns) against 0.80 ns of ``cfg_clk`` trunk in front of the block.
In functional mode these inputs are crossings into ``cfg_clk`` with no hold check, and the route stage
repaired hold in that mode only, so nothing padded them.

The route stage now reads both SDC files as two modes and adds a slow and a fast scene for ``shift``.
One hold repair then sees all four scenes and pads each input for the mode that needs more. It added
four hold cells (2,473 to 2,477 in all). ``scan_in[8]`` now has three
``sg13g2_dlygate4sd3_1`` and meets hold by 1.31 ns at slow and 0.38 ns at fast. Functional setup and hold
did not move. The finish stage reports all four scenes, and writes the shift hold ends to
``shift_hold_end.rpt``.

Flat timing counts from the clk port
------------------------------------

The array has no registers of its own. The sign-off reads the blocks as macros, so ``at_mean_arrival``
finds no sinks and the port budgets count from the ``clk`` port. The flat timing read the same SDC with
the tree marked as built, so it found the blocks' registers and counted the budgets from their mean
arrival (2.585 ns at slow). The two runs judged the same ports against references 2.6 ns apart. The
hold padding sized against the port then failed setup in the flat run::

    flat setup at slow: worst slack -2.372 ns
    (code_ready[2] through six dlygate4sd3 into u_lph2/u_out_fifo)

``scripts/flat_timing.tcl`` now reads the SDC before the tree is marked as built and propagates the clocks
after it, so that its budgets count from the ``clk`` port as in the sign-off. Each corner also gets a
second run on the blocks' Liberty views, and the verdict prints the worst port slack of both side by
side. They agree within 1 ps:

.. code-block:: text

    port slack                   flat        views difference
    slow inputs setup           0.205        0.205      0.000
    slow outputs setup         -0.953       -0.953      0.001
    fast inputs hold            0.078        0.078     -0.000
    fast outputs hold           0.764        0.764     -0.000

The paths between two blocks do not depend on the reference, and their slack is unchanged. The flat
setup miss is now the output miss that the sign-off also finds (``code_block[2]`` of ``u_lph0``). The
sign-off reads -1.034 ns there, because it extracts again with the slow corner's maximum RC. The
crossing bounds that the flat script used to add were already in the array's SDC, so they were
removed.

A copy of the SDC with an 8.0 ns period and 0.2 ns of hold uncertainty, run in a scratch folder whose
list of open items did not hold the flat keys, failed as it should::

    FAIL flat setup at slow: worst slack -1.724 ns
    FAIL flat hold at slow and fast: worst slack -0.072 ns

Reset arcs in the Liberty check
-------------------------------

The check found the reset pins up to 1.78 ns apart (``rst_n`` at slow). The view is not wrong. Its
arc for ``rst_n`` is a setup arc to the block's ``clk`` pin, and the arc takes in the insertion delay
from that pin to the reset synchronisers (1.85 ns at slow). The array's SDC bounds the resets with
``set_max_delay -ignore_clock_latency``, which on the layout side drops that insertion delay, while on
the model side it is inside the arc, where no option can reach it. On the layout side the bound also
ends paths at the reset bypass muxes, where ``test_mode`` is held at 0, and no arc describes those.

The check now removes the setup bound from both reset ports and gives them an input delay on their own
clocks, on both sides. The resets are then timed with the clock latency counted, which is what the arcs
hold. Both sides agree within 0.3 ps on every reset figure at all three corners.

A copy of ``lph_slow.lib`` with the rise constraint of ``rst_n`` moved by 100 ps, again run without the
key in the list of open items, failed::

    u_lph1   rst_n                setup            -99.8  input553/X
    corner slow: 3 figures over the limit
    FAIL Liberty views within 50 ps of the routed block: 3 figures over, worst 99.8 ps

Note that a chip that bounds the resets across these views with a delay that ignores clock latency will
count the block's insertion delay as margin, 1.85 ns at slow. The array's own reset bound has 4.56 ns
to spare flat, so this costs nothing here.

Results
-------

.. list-table:: Sign-off slack in ns, worst over all endpoints
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` slow
     - -1.034
     - -1.034
     - +0.272
     - +0.272
   * - ``func`` typical
     - +0.981
     - +0.981
     - +0.125
     - +0.125
   * - ``func`` fast
     - +2.138
     - +2.138
     - +0.058
     - +0.058
   * - ``shift`` slow
     - +34.09
     - +34.09
     - -0.488
     - +0.272
   * - ``shift`` typical
     - +36.11
     - +36.11
     - -0.422
     - +0.125
   * - ``shift`` fast
     - +37.27
     - +37.27
     - -0.364
     - +0.058

.. list-table:: Project checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Flat setup, slow
     - -2.372 ns (TNS -1,737.7)
     - -0.953 ns (TNS -20.8)
   * - Flat hold, slow / fast
     - +0.116 / -0.053 ns
     - +0.218 / +0.078 ns
   * - Chain in at the west edge, setup slow / hold fast
     - +0.208 / +1.373 ns
     - +2.785 / +0.276 ns
   * - Chain out at the east edge, setup slow / hold fast
     - +2.780 / +0.533 ns
     - +0.343 / +1.714 ns
   * - Chain hops between blocks, setup slow / hold fast
     - +3.404 to +4.203 / +0.577 to +1.103 ns
     - unchanged
   * - Liberty against layout, figures over 50 ps
     - 18 (resets, up to 1,782.7 ps)
     - 0 (worst 22.2 ps, ``chain_w_index[0]``)
   * - TopMetal2 wide-line spacing
     - pass, 20 µm
     - pass, 20 µm

``electrical``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed before and after.

Still open
----------

The outputs miss at slow by 1.034 ns in the sign-off and by 0.953 ns flat, for the reason given in the
first record. The worst output leaves its block 4.65 ns after the block's ``clk`` pin, so it would miss
even with no trunk at all, and no array tree can close it. The whole sign-off run, the four-state
check and the stricter antenna deck were not run in this round.

Strip supply and crossings
--------------------------

With the rebuilt block (same DEF as the signed-off one) the array then had signoff's groups other than
``drc``, ``lvs``, ``levels``, ``coverage``, ``mutants`` and ``record`` run on it. Three failed::

    ERROR size   the configuration has no cells
    FAIL  crossings  18 crossings with no [[crossing]] entry (func), 12 (shift)
    FAIL  ir     drop/VSS: 51.818 % (at most 1), 622 mV at hold3655 (6.685, 60.267)

Every cell with the IR miss sat in the strip's top row. The strip's TopMetal1 straps stop 3.15 µm short
of the blocks, so the Metal1 rail along the top edge of the strip met the grid through a single via
stack in the side margin (130 stacks on every other VSS rail). Moving the blocks 2 µm higher did not
change where the straps end, so the top row is now kept free of cells by a placement blockage. The
configuration gives the array a plan of three blocks' cells, and lists the crossings at the blocks'
pins (resets, the chain index, the ``cfg_clk`` scan inputs and outputs) with their reasons, since the
blocks' own synchronisers are checked at the block's level.

After the change, ``--only ir,grid,placement,routing,antenna`` passed with 0.062% of drop. That run
had no sign-off of the block beside it, so the blocks' own current (83.2 mW each in the block's run)
was not drawn through the top grid, and the figure covers the strip's cells only. ``--only
slack,clocks,electrical,sdc,constrained,exceptions,crossings,size`` passed every group except the
listed output miss (-1.033 ns, 96 of 560 output ends), with hold +0.054 ns. ``drc``, ``lvs`` and a
whole run of the array were not run.
