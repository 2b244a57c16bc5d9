Release 2.0 build
=================

Commit f899b47 was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0, 1.1 and 2.0 from the committed files alone, ran the
project's own checks of all three and then ``signoff run ... --release`` on their six levels, on eight
threads. It took 11,669 s (194.5 minutes) and ended with exit status 2, because the two levels of
release 1.1 failed their record. The record was renewed in commit 295c0e7, which changes no design,
flow or constraint file, and both levels of release 1.1 were signed off again with ``--release`` on the
same build at that commit. Commit 295c0e7 is the release commit of release 2.0.

Reproduction
------------

The rebuild gave the files that the release notes of 1.0 and 1.1 list, and the files of the grade's
development build (commit 65cb441, the layout flow of commit 73b00d5) behind the grade's figures::

    release 1.0  lph.gds          061efc051efb0169...   equal
                 lph.lef          a2362b756dca59c2...   equal
                 lph.v            1f444f4c9c385152...   equal
                 lph_slow.lib     f64b2cab697b7d83...   equal (typical and fast equal too)
    release 1.1  lph.gds          c1d4a6c7e5fd96b1...   equal
                 lph.lef          d46b68fc2a243f2e...   equal
                 lph.v            2c3e4c0886e2b412...   equal
                 lph_slow.lib     f0223d5fc1a8f476...   equal (typical and fast equal too)
                 lph_array.gds    25b0af5fc5413dd7...   equal
    release 2.0  lph.gds          222ffe550c364de5...   equal to the development build's package
                 lph.def          f41d65c1467423e6...   equal
                 lph.v            7c01dabb50d7f480...   equal
                 lph.lef          4c74ec597efc6173...   equal
                 lph_slow.lib     b126ea63887aefef...   equal (typical and fast equal too)

The own checks of all three releases passed (``build/own_checks.log``, 363 result lines, none failed).
On the grade they gave the development build's figures: starting utilization 64.75%, lane band
packing 0.777, pocket fence packing 0.729 and 0.732 (its two boxes), clock insertion 2.202, 1.472 and
1.058 ns and skew 0.565, 0.377 and 0.287 ns at slow, typical and fast, SRAM leads 0.230 to 0.316 ns at
slow after derate, port registers within -0.163 to +0.192 ns of the mean at slow, both scan flushes
with their cut copies failing, both equivalence proofs, TopMetal2 spacing, flat timing of the array
at +0.175 ns setup and +0.071 ns hold, the Liberty views within 34.9 ps and 461 four-state checks at
each level.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Verdict with ``--release``
     - Figures
   * - ``lph``
     - SIGNOFF PASS, 30 checks
     - setup +0.228 ns, hold +0.059 ns, 81.47 mW
   * - ``lph_array``
     - SIGNOFF PASS, 31 checks
     - setup +0.665 ns, hold +0.102 ns
   * - ``lph_eco1``, commit f899b47
     - SIGNOFF FAIL, 30 passed, record failed
     - power 197.74 mW against the recorded 81.783 mW
   * - ``lph_array_eco1``, commit f899b47
     - SIGNOFF FAIL, 30 passed, levels and record failed
     - power 596.58 mW against the recorded 248.71 mW; levels failed because the block's run had failed
   * - ``lph_eco1``, commit 295c0e7
     - SIGNOFF PASS, 31 checks
     - setup +0.184 ns, hold +0.061 ns, 197.74 mW, IR drop 0.176%
   * - ``lph_array_eco1``, commit 295c0e7
     - SIGNOFF PASS, 32 checks
     - setup +0.658 ns, hold +0.096 ns, 596.58 mW, IR drop 0.096%
   * - ``lph_120``
     - SIGNOFF PASS, 31 checks
     - setup +0.071 ns at slow, hold +0.092 ns at fast, 212.91 mW (115.08 mW in the SRAMs), IR drop
       0.237%
   * - ``lph_array_120``
     - SIGNOFF PASS, 32 checks
     - setup +0.064 ns, hold +0.056 ns, 642.23 mW, IR drop 0.097% (1.17 mV)

The grade's two levels give the figures of their development runs, and with ``--release`` the record
is compared as well::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=212.91 period_ns=8.333 setup_slack_ns=0.071037 hold_slack_ns=0.092292 ...
    SIGNOFF PASS lph_120: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... power_mw=642.23 period_ns=8.333 setup_slack_ns=0.064114 hold_slack_ns=0.055813 ...
    SIGNOFF PASS lph_array_120: 32 passed; not applicable: rebuilt, faults

**Release 1.1's record.** Commit 1dd104e gave release 1.1's power check the sustained window and the
SRAMs' added share, which moved its power figure from 81.78 to 197.74 mW, but only a power and IR run
was made then, and ``runs/signoff.csv`` kept the old figure. With ``--release`` the record is compared,
and both levels failed on power alone (every other recorded figure matched). Commit 295c0e7 renews
``lph_eco1``'s row with a power run with ``--record`` (197.741 mW) and ``lph_array_eco1``'s with the
figure of the release build's whole run (596.584 mW), since a power run of the array alone does not
read the block's power and recorded 3.36 mW. The release 1.1 array's IR drop with the corrected current
is now measured, 0.096% (1.15 mV) on ``VSS`` and 0.092% on ``VDD``, well inside the bound of 0.232% that
had been estimated.

Hand-off package of the grade
-----------------------------

``make handoff-120`` built the grade's package from the release build at commit 295c0e7, and ``make
handoff-120-check`` timed it with the stand-alone SDC files in two modes at three corners. Every setup
and hold figure came within 5 ps of the sign-off run's (func slow: setup +0.071 ns; func fast: hold
+0.092 ns), no net was left unannotated, and the packaged netlist is the one that the equivalence proof
accepted. The GDS, LEF, netlist, Liberty and SDC files equal those of the development build's package.
The three SPEF files differ from it in their ``*DATE`` line alone.

DRC with the kit's extra rules
------------------------------

``make grade-drc-extra`` ran on a copy of the grade's final GDS, which has the release build's checksum
(222ffe55...), on one core::

    PASS  drc          3 of 3 items passed, 7980 s

The SRAMs are black boxes in this deck as in every run, and density was not checked (``make
grade-density`` covers it).

Power at the fast corner
------------------------

``make grade-power-fast`` ran the power check alone at ``fast_1p32V_m40C`` on the same layout and
workload window: 266.13 mW, of which 147.37 mW in the SRAMs and 118.76 mW in the logic (36.85 mW in the
clock tree). The SRAM figure holds the typical corner's added 1.05 mW an SRAM. The count of the
workload's accesses priced at the kit's fast energy gives 146.30 mW (run record "SRAM power of the
block"), so at fast one instance draws about 265.1 mW, 200.8 mA at 1.32 V.

Not checked
-----------

- The release build's ``make signoff`` ran at commit f899b47. Commit 295c0e7 differs from it in
  documents, release 1.1's rows of the record file and a new power configuration. The other four levels
  were not run again there, since the files that their runs read are unchanged.
