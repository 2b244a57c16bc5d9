Runs
====

Slack in ns at the slow corner. Placement figures have ideal clocks. Overflow is the share of the die
that the global router finds above what detailed routing can fill. Area is the standard-cell area of
the placed design after repair, SRAMs excluded.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 12 8 16

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
   * - Synthesis, first (``synth_first``)
     - synthesis
     -
     -
     -
     -
     -
     - 1,144,208
   * - Placement, first (``place_first``)
     - global route
     - -2.162
     - -82.2
     - -0.688
     - 16%
     -
     - 1,370,066
   * - Placement, capture flops fixed
     - global route
     - -2.395
     - -112.1
     - -0.691
     - 21%
     -
     - 1,370,835
   * - Placement, lane regions
     - global route
     - -7.680
     - -1,181
     - -0.690
     - 33%
     -
     - 1,370,434
   * - Placement, wider inner gaps
     - global route
     - -1.184
     - -33.5
     - -0.673
     - 11%
     -
     - 1,372,361
   * - Placement, synthesis aimed at 92% (``synth_aim``)
     - global route
     - -0.860
     - -9.55
     - -0.662
     -
     -
     -
   * - Clock tree, cells in the SRAM gaps (``route_first``)
     - global route
     -
     -
     -
     - 13,519 gcells
     -
     -
   * - Route, SRAM gaps kept free (``route_first``)
     - detailed route
     - +0.430
     - 0
     - +0.218 (fast +0.098)
     - 0
     - 0
     - 1,428,140
   * - Route, ECO setup margin 0.7 ns (``route_first``)
     - detailed route
     - +0.735
     - 0
     - +0.218 (fast +0.098)
     - 0
     - 0
     - 1,431,059
   * - Sign-off of the routed block (``signoff_route``)
     - sign-off
     - +0.485
     - 0
     - +0.238 (fast +0.069)
     -
     - 0
     - 1,431,059
   * - 62% outline, one SRAM turned, gaps free (``outline_62``)
     - global route
     - -2.399
     - -93.7
     - 
     - 22%
     -
     -
   * - 62% outline, one SRAM turned, gaps at half density (``outline_62``)
     - global route
     - -2.294
     - -42.3
     - 
     - 21%
     -
     -
   * - Outputs closed 1.3 ns from their registers, best ECO (``array_outputs``)
     - sign-off slack
     - -0.007
     -
     - +0.077 (fast)
     -
     -
     -
   * - Outputs closed, logic kept as synthesized, sixth sign-off (``array_outputs``, ``signoff_route``)
     - sign-off
     - +0.332
     - 0
     - +0.087 (fast)
     -
     - 0
     - 1,434,096
   * - 62% outline, lowest row facing the band, density 0.75 (attempt 3a, run record "Outline at 62% starting utilization")
     - global route
     - -2.339
     - -79.6
     - -0.660
     - 10%
     -
     - 1,352,763
   * - 62% outline, facing band, density 0.80 (attempt 3a)
     - global route
     - -2.450
     - -85.3
     - -0.689
     - 9%
     -
     - 1,352,262
   * - 62% outline, lanes 12 and 13 fenced in the pocket (attempt 3b)
     - global route
     - -1.168
     - -8.7
     - -0.680
     - 5%, no edge short
     -
     - 1,348,259
   * - 62% outline, pocket and east gap fenced (attempt 3c)
     - global route
     - -0.493
     - -4.3
     - -0.693
     - none reported
     -
     - 1,349,460
   * - 62% outline, first whole sign-off (run record "Sign-off on the 62% outline")
     - sign-off
     - +0.012
     - 0
     - -0.047
     - 0
     - 0
     - 1,413,500
   * - 62% outline, port registers at their pins, ECO margins, second whole sign-off
     - sign-off
     - +0.293
     - 0
     - +0.037
     - 0
     - 0
     - 1,417,130
   * - 62% outline, SRAM clock branches by orientation, third whole sign-off
     - sign-off
     - +0.228
     - 0
     - +0.059
     - 0
     - 0
     - 1,419,400
   * - Release 1.0 build from a clean checkout, ``--release`` (run record "Release 1.0 build")
     - sign-off
     - +0.228
     - 0
     - +0.059
     - 0
     - 0
     - 1,419,400
   * - Release 1.1 ECO on the routed 1.0 block, whole sign-off (run record "Release 1.1, a functional ECO")
     - ECO, sign-off
     - +0.184
     - 0
     - +0.061
     - 0
     - 0
     - 1,424,692
   * - Release 1.1 build from a clean checkout, ``--release``
     - sign-off
     - +0.184
     - 0
     - +0.061
     - 0
     - 0
     - 1,424,692

lph_array
---------

The array top's runs. Slack is at the slow corner on extracted wires, hold at the fast corner, with the
blocks timed by their Liberty views. Area is the standard-cell area of the top, fill excluded.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 12 8 16

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
   * - Trial, placed block (``array_trial``)
     - detailed route
     - +0.245
     - 0
     - +0.088
     - 0
     - 0
     - 27,552
   * - Trial, routed block, balanced tree (``array_trial``)
     - detailed route
     - -0.996
     - -47.6
     - +0.236
     - 0
     - 1
     - 62,296
   * - Trial, routed block, clock trunks (``array_trial``)
     - detailed route
     - -0.842
     - -18.0
     - +0.045
     - 0
     - 0
     - 53,458
   * - Block's hand-off views (``array_first``)
     - detailed route
     - -6.358
     - -111.9
     - +0.002
     - 0
     - 0
     - 55,002
   * - Hold repaired in both modes (``array_second``)
     - sign-off slack
     - -1.034
     - 
     - +0.058
     - 0
     - 0
     -
   * - On the closed block's views, first whole sign-off (``array_signoff``)
     - sign-off
     - +0.576
     - 0
     - +0.062
     - 0
     - 0
     - 54,597
   * - Bench on every instance, second whole sign-off (``array_signoff``)
     - sign-off
     - +0.576
     - 0
     - +0.062
     - 0
     - 0
     - 54,597
   * - On the 62% block's views, whole sign-off (run record "Sign-off on the 62% outline")
     - sign-off
     - +0.665
     - 0
     - +0.102
     - 0
     - 0
     - 52,436
   * - Release 1.0 build from a clean checkout, ``--release``
     - sign-off
     - +0.665
     - 0
     - +0.102
     - 0
     - 0
     - 52,436
   * - On the release 1.1 block's views, whole sign-off (run record "Release 1.1, a functional ECO")
     - sign-off
     - +0.658
     - 0
     - +0.096
     - 0
     - 0
     - 52,436
   * - Release 1.1 build from a clean checkout, ``--release``
     - sign-off
     - +0.658
     - 0
     - +0.096
     - 0
     - 0
     - 52,436

lph_120
-------

The 120 MHz grade's runs (run records "Release 1.1 at the grade's period" and "The 120 MHz grade, first
implementation"). Slack in ns at the slow corner at 8.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 12 8 16

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
   * - Release 1.1's routed block timed at 8.333 ns
     - sign-off slack
     - −0.254
     - −1.57
     - +0.084 (fast)
     -
     -
     - 1,424,692
   * - First placement, release 1.0's settings
     - global route
     - −3.828
     - −99.2
     - −0.691
     - 3 edges after repair
     -
     -
   * - Channel under the ``LUM`` row at 30%
     - global route
     - −0.737
     - −4.07
     -
     - none
     -
     -
   * - First routed grade
     - sign-off slack
     - +0.082 (outputs)
     - 0
     - −0.028 (fast, shift)
     - 0
     -
     -
   * - Scan input delays, detour reroutes, electrical repair on routed wires
     - sign-off slack
     - +0.069
     - 0
     - +0.084
     - 0
     -
     -
   * - Whole sign-off, input diodes and array input hold (flow of commit 73b00d5)
     - sign-off
     - +0.071
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 1,483,147
   * - Trial: reset tree nets left to the electrical repair (run record "Crosstalk on the grade's core
       reset tree")
     - sign-off slack
     - +0.005
     - 0
     - +0.074 (fast)
     - 0
     -
     -
   * - Trial: planned repeaters on the reset tree's wires
     - ECO stage
     - +0.034
     - 0
     - +0.100
     - 0
     - 0
     -
   * - Release build of commit f899b47, ``--release`` (run record "Release 2.0 build")
     - sign-off
     - +0.071
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 1,483,147
   * - Release 2.1 ECO, other nets held by ``dont_touch`` only (run record "Release 2.1, the core reset
       against crosstalk")
     - ECO stage
     - +0.023
     - 0
     - +0.080
     - 0
     - 0
     -
   * - Release 2.1 ECO, other nets held as fixed wiring, sites clear of their Metal1
     - ECO stage
     - +0.026
     - 0
     - +0.078
     - 0
     - 0
     -
   * - Release 2.1 ECO, ten repeaters an arm (commit e7cf48b)
     - ECO stage
     - +0.026
     - 0
     - +0.077
     - 0
     - 0
     -
