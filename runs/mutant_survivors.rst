Surviving mutants of releases 1.0 and 1.1
=========================================

The release builds left eight mutants alive: 1, 9, 13 and 102 at ``lph`` (2, 9, 13 and 102 at
``lph_eco1``, where 2 is the same change as 1), and 14, 15, 26 and 99 at ``lph_array`` and
``lph_array_eco1``. We went through each of them for a test, taken from the specification, that
fails on it. There is none. Each one either changes no output from reset on, or changes only whether
a clock gate opens or how often the line count crosses to the register side. The benches stay as they
were.

Runs
----

The function groups ran on four threads on the unchanged sources::

    signoff run signoff/lph.toml --only design,bench,mutants -j 4 --out build/signoff/mut_lph
    signoff run signoff/lph_array.toml --only design,bench,mutants -j 4 --out build/signoff/mut_array
    signoff run signoff/lph_eco1.toml --only design,bench,mutants -j 4 --out build/signoff/mut_eco1

Each ended with ``SIGNOFF PARTIAL`` and passed ``design``, ``bench`` and ``mutants``, with the same
survivors as the release builds.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Level
     - All
     - Control
     - Time
   * - ``lph``
     - 27 of 30 (90%)
     - 19 of 20 (95%), 1 equivalent
     - 5 min 24 s
   * - ``lph_array``
     - 27 of 30 (90%), 1 equivalent
     - 19 of 20 (95%)
     - 8 min 48 s
   * - ``lph_eco1``
     - 27 of 30 (90%)
     - 19 of 20 (95%), 1 equivalent
     - 5 min 31 s

Ports with each survivor
------------------------

A bench in the project may not write files, so this comparison ran on copies of the three benches
under ``build/``, each built on the mutated netlist of its mutants run and extended to write every
output at each ``clk`` and ``cfg_clk`` edge. The block bench's runs (ten, since its ``test_mode``
run is one of the settings below) and the array bench's six were repeated with ``scan_en`` and
``test_mode`` at 0 and 0, 1 and 0, 0 and 1, and 1 and 1, and the eleven runs of the reset bench once,
each with no mutant and with each survivor of its level. All 375 runs ended with ``BENCH PASS``, and every trace was identical to the one without a
mutant.

A further copy streamed twelve lines with random gaps and read ``LINE_COUNT`` back to back, one
access every three ``cfg_clk`` cycles, for 31 phases of ``cfg_clk``. The time is counted from the
line's first code word, which comes four ``clk`` cycles after the line is scheduled, to the
acknowledge of the first read that counts the line. It includes the access itself and the polling
step.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Worst time (``cfg_clk`` cycles)
   * - None
     - 7.36
   * - 1
     - 9.25
   * - 102
     - 11.07

Reasoning
---------

- Block 9 and 13, array 14 (the test enable of the clock gates). In ``func`` mutant 9 holds one lane
  gate open and 13 holds every gate open. In ``shift`` (``scan_en`` and ``test_mode`` both 1) the
  enable stays 1 under all three. Mutant 14 differs only with ``scan_en`` at 1 and ``test_mode`` at 0,
  which is no mode of the specification. In every case a gate gains or loses only edges in cycles
  whose functional enable is low. A lane stage loads the stage before it on the edge after that
  stage's valid bit, and the beat moves on at the same edge, so what an extra edge loads is never
  read. The readout's gated registers hold while idle and its lookup registers are reloaded before a
  block's last word uses them. The RTL has no scan chain (``scan_out`` is tied to 0), so a scan run
  on the RTL shows nothing either. What is left is power, and a bench may not look inside the design.
- Block 1 (2 at release 1.1) and 102 (``count_dirty`` of the line count sender held at 1, or read
  inverted so that it alternates in idle cycles). Both make the sender repeat the current count
  whenever its handshake is idle. The snapshot is always the current count and is loaded only after
  the previous flip has come back, so ``LINE_COUNT`` (and ``OVERFLOW_LINES``, which travels in the
  same snapshot and steps in the same cycle) never reads a wrong value. A new line may wait one round
  trip behind a repeat, which the table above shows, and the interface document allows 16 cycles.
  The specification does not say how often the count crosses.
- Array 15 (bit 19 of the code product). The code is ``(code_product_6 + 2^25) >> 26``. The added
  constant has no bit below 25, so bits 24 to 0 carry into nothing and never reach ``code`` or
  ``lit``.
- Array 26 (bit 2 of the settle counter inverted at the subtractor). From its load value of 4 the
  counter steps 7, 2, 5, 0 instead of 3, 2, 1, 0, so it is non-zero for four cycles either way, and
  only ``settle_count != 0`` is read. Every reset of either side loads 4 again.
- Array 99 (the enable of ``count_block`` inverted). The register then loads on every cycle except a
  block-end cycle, where it keeps the block of the previous cycle. It is read only in the cycle after
  a block-end beat. The beat index steps by one on every valid beat from 0 after the core's reset,
  through padding, the held start of line and the wrap from 1,023 to 0, so the value kept is the
  block of beat 8\ *b* + 6, which is *b*.

The mutants check's own proofs of 15, 26 and 99 stopped at their time limit without a verdict.

The grade's array (releases 2.0 and 2.1)
----------------------------------------

Releases 2.0 and 2.1 share the grade's RTL. The function groups of the release 2.1 array ran on six
threads on the unchanged sources::

    signoff run signoff/lph_array_120_eco1.toml --only design,bench,mutants -v -j 6 --out build/signoff/mut_array_120_eco1

It ended with ``SIGNOFF PARTIAL`` and passed ``design``, ``bench`` and ``mutants`` (27 of 30, 90%, one
more proved equivalent; 19 of 20 in control, 95%; 7 min 18 s) with survivors 14, 25, 30 and 99, the
same as the release builds of 2.0 and 2.1.

- 14 and 99 are the changes of release 1.x's array 14 and 99 above (the test enable of a lane clock
  gate, the enable of ``count_block``), with the same reasoning.
- 25 is release 1.x's array 26, drawn in ``u_lph1``: bit 2 of ``settle_count`` inverted at the
  subtractor in ``lph_core_ctrl``, with the same reasoning (4, 7, 2, 5, 0 instead of 4, 3, 2, 1, 0).
- 30 leaves ``count_valid`` of ``u_lph2``'s scheduler without its reset, so it keeps loading
  ``sum_valid && sum_block_end`` in reset. ``sum_valid`` is reset, so ``count_valid`` is 0 from the
  first ``clk`` edge in reset on, and the specification has both clocks run through a reset of at
  least 37 ``clk`` periods, so it is 0 at the release as without the mutant. It can differ only up to
  that first edge, where it can load the scheduler's registers that have no reset: ``slot_sum``,
  ``line_head_block`` and ``line_head_slot``, and the ``link_*`` data. The registers that decide on
  them are reset (``slot_used``, ``line_ready``, ``link_valid``, ``line_overflow`` and the events), so
  nothing acts on the loaded values, and each is written again before it is read: the first block
  after the release is block 0 of a line, so ``slot_base`` is 0 and ``line_head_*`` are loaded, and
  ``link_*`` are read only with ``link_valid``. No output changes from a reset on.

No port comparison was run for 25 and 30, and no bench run was added.

Not done
--------

- No bench run was added. The block bench has 11 runs and the release 1.1 bench 12, which is the
  sign-off's maximum, so a later block test has to join an existing run.
- ``lph_array_eco1`` was not run here. Its release build reports the same four survivors as
  ``lph_array``.
