===============================
Skagit-LPH 1.0 release notes
===============================

Release 1.0 is the first hand-off of the hard macro ``lph`` and its array top ``lph_array``. The macro
corrects and schedules the LED on-times of one third of a 2,400 dpi print bar: 16 lanes, ten 1024 × 64
SRAMs, 114 MHz, on IHP SG13G2, placed three times abutted on the chip's spine. Its outline is
3,112.7 × 1,556.4 µm at 62.00% starting utilization.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Verdict
     - Run
   * - ``lph``
     - SIGNOFF PASS, 29 checks
     - Whole ``signoff run`` on the layout of commit f7247ee (run record "Sign-off on the 62% outline")
   * - ``lph_array``
     - SIGNOFF PASS, 30 checks
     - Whole ``signoff run`` on the block's views of that build (run record "Sign-off on the 62% outline")

The release commit is 150e95d. From a clean checkout of it, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels and gave SIGNOFF PASS at both with
``--release`` (30 checks for ``lph`` and 31 for ``lph_array``, each with its record compared), and
every own check passed. The rebuild gave the same synthesized netlist, DEF and GDS as the build of
commit f7247ee (run record "Release 1.0 build").

The project's own checks passed on the build of commit f7247ee: floorplan, clock tree at three
corners, scan flush of the block and of the array, equivalence of the synthesized and routed netlists,
TopMetal2 spacing, flat timing of the array, the Liberty views against the routed macro, and the
four-state reset check. DRC with the kit's extra rules, which the whole runs leave out above 10,000
cells, passed on the release GDS with ``make drc-extra`` (0 errors, run record "Release 1.0 build").

Hand-off views
==============

``make handoff`` collects the package in ``build/handoff/lph/`` from the routed database and the
whole sign-off run, and ``make handoff-check`` reads it back (see the integration notes, section
Hand-off views). On the build of commit f7247ee all twelve slack figures of the read-back (two modes,
three corners, setup and hold) equalled the sign-off run's, and the netlist is the one proved equal
to the RTL. The release build of commit 150e95d gave the same files and the same read-back, and the
checksums below are those of the release build. The SPEF files of the two builds differ in their
``*DATE`` line alone.

.. list-table:: Package of the release build
   :header-rows: 1
   :widths: 16 30 54

   * - File
     - Content
     - SHA-256
   * - ``lph.gds``
     - Layout with fill
     - ``061efc051efb01698edefb38391a0e9846939e37432984471160162333196170``
   * - ``lph.lef``
     - Abstract
     - ``a2362b756dca59c298608f866e9ca53da8c3cb3dac9bbb945e314b0d2fb00110``
   * - ``lph.v``
     - Routed netlist without fill, antenna diodes kept
     - ``1f444f4c9c385152090ce1aea2b7ae1d47d48835c8ffe2c53b7c2e24f7a3c6d3``
   * - ``lph_slow.lib``
     - Timing model, slow 1.08 V 125 C
     - ``f64b2cab697b7d83a89e5c2e3036ffe85d98a95f49b456ae5f36d31609369655``
   * - ``lph_typ.lib``
     - Timing model, typical 1.20 V 25 C
     - ``747f15e159d9ca30adc1c352a9267902efe70dfe03bcd6a5a7817322990a517f``
   * - ``lph_fast.lib``
     - Timing model, fast 1.32 V -40 C
     - ``5dcf9c5565923a15d09c9ca117fdbce83992cdb5f48b518302e6d8c939dc2c6d``
   * - ``lph_slow.spef``
     - Sign-off parasitics, slow
     - ``99571bedfb0f61f9bc7da6815888f7c2b8a1cc100384b031009c5a5bf3350f93``
   * - ``lph_typ.spef``
     - Sign-off parasitics, typical
     - ``16bdfc39d1b31d28bc87ba10887b38cea527993f96c9e0f9b574ea2e76046106``
   * - ``lph_fast.spef``
     - Sign-off parasitics, fast
     - ``e9dcde137c6b9c1fd0b24c9451a2b7e143f83a0c1c361e03b53f173c43caf113``
   * - ``lph_func.sdc``
     - Constraints, functional mode
     - ``1a61567f5acb8dd9d8042781f950f4cc87473905d6668e2295ec235c95570b10``
   * - ``lph_shift.sdc``
     - Constraints, scan shift mode
     - ``0839cc25de1e1e7fdf5507bde9af52358d76ed1472be35e2174d237fe8d68e58``

Known limitations
=================

- ``LANES`` takes 8 or 16 only. With 12 lanes a 128-element block would end inside a beat.
- Timing rests on the kit's Liberty models of the SRAM and its behavioural model. No figure rests on
  silicon.
- Both SDCs of the package as first built source the sign-off environment's ``sdc.tcl`` for
  ``at_mean_arrival``. The package is now built with stand-alone SDC files, one for each mode and corner
  with the reference register of each budget written out (integration notes, section Constraints in
  the package); on the release 1.1 build its read-back equalled the sign-off run's slack.
- The macro blocks Metal1 to TopMetal1 over its whole area, and the chip routes nothing over it below
  TopMetal2.

Open items
==========

- Four mutants survive at the block and four at the array, and no test covers them. The reasoning
  for each is in run record "Sign-off on the 62% outline", section Surviving mutants.
- No bench run checks the 16-cycle bounds of ``LINE_COUNT`` and ``STATUS`` themselves.
- Crosstalk on the resets and test controls (``make crosstalk``, checked after release): the router's
  estimate flags the block's ``test_mode`` port net at 0.73 of the supply and one scan-enable net at
  0.69, and the array's ``test_mode`` and ``scan_en`` nets at 1.39 and 1.28; it gives no figure to 1,633
  scan-enable nets of the block or to the array's reset and test nets. The release keeps them; release
  2.1 repeats these nets in its block and array (release notes 2.1).
