Density fill of the release 1.1 block
=====================================

The kit's density rules failed on the release 1.1 block because its GDS had filler cells but no Activ,
GatPoly or metal fill shapes (run record "Release 1.1, a functional ECO", section Density). The block
now gets a fill step after its GDS is streamed: ``flow/lph_eco1/fill.py`` reads the unfilled GDS
(``build/lph_eco1/final/lph_unfilled.gds``) and writes ``build/lph_eco1/final/lph.gds`` with the fill
on the kit's filler datatypes. Release 1.0 and its GDS are unchanged.

The kit's fill scripts
----------------------

The kit ships ``filler.py``, which runs its three fill macros in batch. Every fill region in those
macros is the inside of the seal ring (``EdgeSeal.holes``), and a block has no seal ring. On the
release 1.1 GDS, with the Activ step left out (``-rd no_activ``), it ran for 5 min 19 s in 5.4 GB and
wrote the layout back without a single fill shape. Its TopMetal macro would also fill TopMetal2, which
the array's supply straps own over the blocks. So we wrote our own script, with the kit's patterns and
keep-outs.

The fill
--------

Fill goes into the block's top cell, as arrays of small fill cells for the regular patterns and as one
cell of shapes for the rest. Every distance from the die edge is at least the rule's keep-out, because
the next block in the array abuts there.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Layers
     - Pattern
     - Keep-out
   * - Activ, GatPoly (1/22, 5/22)
     - The kit's 3.4 µm Activ square with a 5 x 1.4 µm GatPoly bar across it, on its staggered 5 µm
       lattice; then Activ alone in the strips that the lattice leaves
     - 1.1 µm from every cell and SRAM outline and from the die edge, so no device layer lies over a cell
   * - Metal1 to Metal5 (8, 10, 30, 50, 67 / 22)
     - The kit's large squares (3.5 µm on a 5 µm pitch on Metal1 and Metal2, 4 µm on 6 µm above); the
       rest of the free area cut into pieces of at most 5 x 5 µm, 0.6 µm apart, at least 1 µm wide
     - 0.42 µm from metal of the same layer and from the die edge; Metal1 to Metal4 stay off the SRAMs
   * - TopMetal1 (126/22)
     - The kit's 5 x 10 µm rectangles, 3.05 µm apart
     - 3.05 µm from TopMetal1 and from the die edge
   * - TopMetal2
     - none, the array's layer
     -

The pieces are what bring Metal2 and Metal5 over their minimum. A first version with the kit's two
square sizes alone (large squares, then 1 µm squares on the kit's pitch) reached Metal1 36.32%, Metal2
29.28%, Metal3 32.27%, Metal4 36.77% and Metal5 28.15%. Between the routed wires a 1 µm square lands on
the kit's lattice only here and there, while 14% of the die has room for a shape 1 µm wide on Metal2.
Metal1 to Metal4 stay off the SRAMs, whose own layout already covers 38 to 48% of their area on those
layers. On Metal1 to Metal3 there is almost no room in them anyway, and Metal4 meets its minimum
without them. Metal5 and TopMetal1 run over the SRAMs, as the supply straps do.

The step took 318 s and 2.8 GB with THREADS = 3, which only the coverage figures at its end use. It
writes the same bytes on every run: three runs, one of them on one thread, gave
``c1d4a6c7e5fd96b1...``. The GDS grew from 126 to 148 MB.

Results
-------

From the density deck's report, before (the unfilled GDS) and after:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Layer
     - Before
     - After
     - Rule
     - Fill shapes
   * - Activ
     - 33.54%
     - 36.50%
     - 35 to 55%
     - 13,907
   * - GatPoly
     - 18.59%
     - 19.82%
     - at least 15%
     - 8,549
   * - Metal1
     - 34.35%
     - 40.57%
     - 35 to 60%
     - 35,573
   * - Metal2
     - 27.07%
     - 36.07%
     - 35 to 60%
     - 59,059
   * - Metal3
     - 30.32%
     - 39.26%
     - 35 to 60%
     - 49,028
   * - Metal4
     - 34.40%
     - 44.10%
     - 35 to 60%
     - 46,158
   * - Metal5
     - 11.46%
     - 52.46%
     - 35 to 60%
     - 156,444
   * - TopMetal1
     - 5.69%
     - 36.08%
     - 25 to 70%
     - 29,440
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%
     -

The density run (``signoff/lph_eco1_density.toml``, ``--only drc``) on the filled GDS::

    FAIL  drc          3 of 14 items passed, 1343 s
      rule/TM2.c fail 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
      pending/rule/AFil.g fail nothing fails under the pending row lph_eco1_density:drc:rule/AFil.g: remove the row

with the same line for the other nine rows. Every window rule passed, and no rule of the main deck
found a marker. The ten rows are gone from ``signoff/pending``, and TM2.c stays open there. The run
again with the shorter list::

    OPEN  drc          3 of 4 items passed, 1526 s

DRC and LVS of the block at the release's rules (``signoff/lph_eco1.toml``, ``--only drc,lvs``)::

    PASS  drc          3 of 3 items passed, 1186 s
    PASS  lvs          10 of 10 items passed, 1206 s

The fill added no DRC marker and the extraction matched as before (153,759 instances, 105,083 nets and
398 ports compared).

The array on the filled block
-----------------------------

The array's GDS was merged again with the filled block (``flow/lph_array/gds.py``, as ``make
eco-array-gds`` does) and checked with ``signoff/lph_array_eco1.toml`` (``--only drc,lvs``). The block
is a black box there, taken as clean from the block run above::

    PASS  lvs          10 of 10 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1910 s

The deck ran 862 rules, the extra ones among them. Its one marker (M3.d, a Metal3 shape of 0.06 µm² at
(4195.4, 61.8) on the middle block's south edge) lies inside the black box and was not counted; the
release 1.0 array's run has the same marker. The array run keeps the blocks' drawn metal near the top's
shapes but none of their fill. That is why the fill keeps its keep-out from the die edge on its own
side: the fill of two abutted blocks is then at least twice that apart. A one-off KLayout run of the
kit's filler rules alone (widths, spaces and keep-outs of every filler layer) on the whole merged array
found no marker.

Not checked
-----------

- The array's DRC keeps the blocks as black boxes, so the fill's spacing across two abutted blocks
  rests on the keep-out from the die edge. The one-off run of the kit's filler rules on the merged
  array is not part of the flow.

Later runs
----------

``make eco-drc-extra``, the kit's main and extra decks on one core, which hold the fill's own widths
and spaces (AFil.a, a1, b, GFil.a to j, MFil.a1, b), passed on the filled GDS ``c1d4a6c7...`` with 0
errors in 7,529 s. ``make eco-density`` on the development build, with TM2.c alone pending::

    OPEN  drc          3 of 4 items passed, 1566 s

The release build of commit e3a57e1 (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone)
gave the same filled GDS and the whole runs on it::

    PASS  lvs          10 of 10 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1374 s
    SIGNOFF PASS lph_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lvs          10 of 10 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1867 s
    SIGNOFF PASS lph_array_eco1: 32 passed; not applicable: rebuilt, faults
