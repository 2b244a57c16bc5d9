===============================
Skagit-LPH 1.1 release notes
===============================

Release 1.1 is the first functional change to the handed-off macro ``lph``. It is made as an ECO on
the routed release 1.0 database: the signed-off layout is kept wherever the change does not reach,
the outline, pins and pin order are unchanged, and no release cell has moved. The array top
``lph_array`` keeps its release 1.0 netlist and layout and takes the new block's views.

The change
==========

- A new read-only register ``OVERFLOW_LINES`` at 0x0009. ``COUNT`` in bits 15:0 counts the lines
  that set ``STATUS.OVERFLOW`` since the core's reset and wraps at 2\ :sup:`16`. It travels with
  ``LINE_COUNT`` in one transfer from the core, so it follows the core within the same 16 ``cfg_clk``
  cycles, the two read after the stream stops count the same lines, and it reads 0 wherever
  ``LINE_COUNT`` reads 0. Bits 31:16 read 0 and a write is ignored.
- ``ID.VERSION`` reads 0x02. In version 1 the address 0x0009 answers with ``reg_err``.

The interface document describes both versions (sections Register port, Registers and Resets).

What the chip team must read again
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - What changed
   * - GDS, DEF, netlist
     - New cells and wiring of the ECO, on Metal1 to Metal5 inside the block. Outline, pins and every
       release cell's place are unchanged.
   * - GDS
     - Fill shapes on the filler datatype (22) of Activ, GatPoly, Metal1 to Metal5 and TopMetal1, kept
       1.1 µm (front end), 0.42 µm (metal) and 3.05 µm (TopMetal1) inside the outline. The block draws
       no TopMetal2 fill, so the chip's fill must bring TopMetal2 over the blocks to its density.
   * - LEF
     - Antenna figures of some pins (``reg_rdata``), from the rerouted nets behind them. Pin shapes,
       obstructions and the outline are unchanged.
   * - Liberty, SPEF, SDC
     - New timing of the ECO'd block. The port budgets are the same; the package's SDCs now stand
       alone, with the reference register of each budget written out (integration notes, section
       Constraints in the package).
   * - Scan
     - Chain 5 holds 1,108 flops and chain 8 holds 306 (integration notes, section Scan chains). The
       scan ports are unchanged.
   * - Register map
     - ``OVERFLOW_LINES`` and ``VERSION`` = 0x02. Software must not treat a read of 0x0009 as an
       error on version 2.

The array's own netlist, placement, wiring, pins and outline are those of release 1.0; only the
block inside it changed.

Sign-off
========

The release commit is e3a57e1. From a clean checkout of it, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0 and release 1.1 with the same files as the development
build and ran the four sign-off configurations with ``--release`` and the own checks of both releases
(run record "Release 1.1, a functional ECO").

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Level
     - Verdict with ``--release``
     - Note
   * - ``lph`` (1.0)
     - SIGNOFF PASS, 30 checks
     - Record compared
   * - ``lph_array`` (1.0)
     - SIGNOFF PASS, 31 checks
     - Record compared
   * - ``lph_eco1`` (1.1)
     - SIGNOFF PASS, 31 checks
     - Record and frozen figures compared
   * - ``lph_array_eco1`` (1.1)
     - SIGNOFF PASS, 32 checks
     - Frozen to the release netlist; the DEF is the release's byte for byte

The kit's density rules are left out of the whole runs and run on their own (``make eco-density``).
On the filled GDS every rule passes but TM2.c (TopMetal2 at 0% against 25%), which stands in
``signoff/pending`` because TopMetal2 over the blocks belongs to the array top (run record "Density
fill of the release 1.1 block"). DRC with the kit's extra rules
passed on the filled release 1.1 GDS (``make eco-drc-extra``, 0 errors).

Views of release 1.1
====================

.. list-table:: Files of the release build that changed from release 1.0
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Content
     - SHA-256
   * - ``lph.gds``
     - Layout with fill cells and fill shapes
     - ``c1d4a6c7e5fd96b1be8c356301602cb42c54dd135b867bc5ad2ab7baaa7c49a1``
   * - ``lph.lef``
     - Abstract
     - ``d46b68fc2a243f2ed32d93827fb37dd07895ecbde3e1d1d4a4e1065e8298f193``
   * - ``lph.v``
     - Routed netlist without fill cells, antenna diodes kept
     - ``2c3e4c0886e2b412b8d131f71ab0d26f6b03a7fc2556d5d8757a411329e13a97``
   * - ``lph_slow.lib``
     - Timing model, slow 1.08 V 125 C
     - ``f0223d5fc1a8f476d813767173523f2335b32794f78684ec3d9e661258c59a92``
   * - ``lph_typ.lib``
     - Timing model, typical 1.20 V 25 C
     - ``45229682f1dc32747733c62998830d917cc88a06b8f86352737f1ad50b91e511``
   * - ``lph_fast.lib``
     - Timing model, fast 1.32 V -40 C
     - ``be62cdfbde9ab736b91dccb847914b6434aa974b27899977381971a8b24fc6a4``
   * - ``lph_array.gds``
     - Array with the release 1.1 block merged in
     - ``25b0af5fc5413dd7b6ab31125456887ff149440bc9f361d43259f1d20e5f0a7e``

``make eco-handoff`` collects the package of release 1.1 in ``build/handoff/lph_eco1/``, with the
parasitics of its sign-off run and the stand-alone SDC files, and lists every checksum in its manifest.
On the release build ``make eco-handoff-check`` read it back with every setup and hold figure equal to
the sign-off run's (two modes, three corners) and the netlist tied to the equivalence proof.

.. list-table:: Constraints and parasitics of the release 1.1 package
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``lph_func_slow.sdc``
     - ``31a343794fb4764adfa8c5da35ce5216842e41ab27fc9c75b42944daab009e6a``
   * - ``lph_func_typ.sdc``
     - ``48088ebd4ac04281c1a219f10d15c6cb2056dcf6777a3d3fa991cf596d52a011``
   * - ``lph_func_fast.sdc``
     - ``a2ef21780a26925f61d3d69bbd6cd660d3cdb8421e8bfa96f214514428c96709``
   * - ``lph_shift_slow.sdc``
     - ``45a21774dbb2ab4eb8b111d1dfa6927771c35f1935473d59ce0ca48c6389d098``
   * - ``lph_shift_typ.sdc``
     - ``1f8e8058d6cc93e6ef9e33f71622d7c00423f6bdb20d090ea60bd5cdef36d4c2``
   * - ``lph_shift_fast.sdc``
     - ``e5cf683f58d2b6d70c28fd76d0318af41a237daa9a3d07777513f201eacbbfbe``
   * - ``lph_slow.spef``
     - ``bb59146d63b077ed9cadb9e5bcacba914d74643d8fa7f0f53a2e36e501b8a4d9``
   * - ``lph_typ.spef``
     - ``2bead2646d8b629bf53fdabcdc8f109b18d96543774cec8e7805812cedfc29d3``
   * - ``lph_fast.spef``
     - ``5903c8fa004ae536e2e3e022618a33eff40074187abb5ac164dac7813c86ba75``

The SPEF files carry the sign-off run's ``*DATE`` line, so another build's differ in that line.

Crosstalk
=========

The crosstalk check (``make crosstalk``), written after this release, flags the same nets as in release
1.0: the block's ``test_mode`` port net at 0.73 of the supply and one scan-enable net at 0.71, and the
array's ``test_mode`` and ``scan_en`` nets at 1.39 and 1.28. It gives no figure to 1,633 scan-enable nets
of the block or to the array's reset and test nets. The release keeps them as open items.
