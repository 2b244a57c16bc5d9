Release 1.0 build
=================

The release commit is 150e95d. It was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the committed files alone, ran the
project's own checks and then ``signoff run ... --release`` on each level, on eight threads. ``make
handoff handoff-check`` followed on the same build.

Reproduction
------------

The rebuild gave the same files as the build behind the README's figures (commit f7247ee's layout)::

    synthesized netlist  22b87e3e04ff4fb8...   equal
    routed DEF           54bb682f3c0c95f4...   equal
    GDS of lph           061efc051efb0169...   equal

The own checks gave the same figures: floorplan check passed (62.00%), the clock tree checks passed at
all three corners, both scan flushes passed and their broken copies failed as they must, both
equivalence proofs were accepted, TopMetal2 spacing passed, flat timing gave +0.375 ns setup and
+0.101 ns hold, the Liberty views came within 33.3 ps, and the four-state check passed 461 checks at
each level.

Sign-off of lph
---------------

::

    PASS  mutants      2 of 2 items passed, 722 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=81.469 period_ns=8.771 setup_slack_ns=0.22829 hold_slack_ns=0.05886 ...
    SIGNOFF PASS lph: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` the record is compared as well, and every recorded figure matched.

Sign-off of lph_array
---------------------

::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  ir           2 of 2 items passed, 771 s
    PASS  lvs          10 of 10 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=247.77 period_ns=8.771 setup_slack_ns=0.66455 hold_slack_ns=0.10159 ...
    SIGNOFF PASS lph_array: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` ended with exit status 0. Both levels passed with ``--release``, so nothing was open.

Hand-off package
----------------

``make handoff`` built the package from the release build, and ``make handoff-check`` timed it in two
modes at three corners: all twelve setup and hold figures equalled the sign-off run's (0.00 ps
apart), and the packaged netlist is the one that the equivalence proof accepted. The GDS, LEF,
netlist, Liberty and SDC files have the checksums that the release notes give. The three SPEF files
differ from those of the earlier build in their ``*DATE`` line alone, which the extraction writes.

DRC with the kit's extra rules
------------------------------

``make drc-extra`` ran on a copy of the GDS of commit f7247ee's build, which has the release build's
checksum (061efc05...), on one core::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4577.71 seconds
    PASS  drc          3 of 3 items passed, 5864 s

The SRAMs are black boxes in this deck as in every run, and density was not checked.

Continuous integration
----------------------

``.ci/run`` passed from a fresh clone of commit ab2afcd with an empty ``HOME``: 15 steps in 28
minutes, including the array's scan flush.

Not checked
-----------

- The generated layout pictures were rewritten by the build with new time stamps in their PNG
  headers, so the checkout showed them as changed. The conversion now leaves the time chunks out.
