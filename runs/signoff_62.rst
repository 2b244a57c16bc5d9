Sign-off on the 62% outline
===========================

The block was rebuilt on the outline of 3,112.7 × 1,556.4 µm (run record "Outline at 62% starting
utilization", attempt 3b and then 3c) and signed off as a whole, with ``signoff run signoff/lph.toml``
on eight threads, about 15 minutes a run.

First whole run
---------------

On attempt 3b, with the ECO of the 52.6% block, 25 checks passed and five failed::

    FAIL  crossings    u_cfg_regs.cmd_wdata[8] (cfg_clk) to scan_out[8] (clk) has no entry
    FAIL  electrical   slew/func/slow: 27 pins over; worst rebuffer12892/A 3.947 ns (at most 2.507)
                       capacitance/func/slow: 15 pins over; worst load_slew23794/X 567.7 fF (at most 300)
    FAIL  slack        hold/func/fast: -0.047111 ns, g_lane[12].u_lane.code[6]$_DFF_P_/Q to
                       g_lane[13].u_lane.exposed_2[8]$_DFF_P_/SCD
    FAIL  clocks       port_skew/func/slow/clk: 0.72476 ns (at most 0.5),
                       g_lane[13].u_lane.lum_2[9]$_DFF_P_/CLK at 2.887, mean 2.162
    FAIL  record       the outline and the figures moved (die 4.8446 mm², setup +0.012 ns)

Causes and fixes:

- The cfg_clk chain ends on whichever flop lies nearest ``scan_out[8]``, and that moved with the
  floorplan. The crossing entry now names the scan outputs as its sink and leaves the source open.
- The ECO repaired slew and capacitance with the flow's nominal extraction, and sign-off's slow
  corner has 12% more capacitance. ``repair_design`` in the ECO now keeps 15% in hand.
- The hold miss is a scan path between the two pocket lanes at the fast corner, where sign-off has
  12% less capacitance than the flow. The ECO's hold margin went from 0.05 to 0.1 ns.
- Chain 5 started in the pocket, so ``scan_in[5]`` had a port register 0.72 ns later than the mean.
  Every chain now starts at the flop nearest its ``scan_in`` pin, as it already ended at the one
  nearest ``scan_out``.
- With the spine pins in the lowest row's gaps, the output registers of the output FIFO stood far
  from their pins, and the flow's ECO stage ended with ``code_data[14]`` 0.20 ns short of its output
  budget. Every south output register is now fixed in its pin's gap in the floorplan (175
  registers), and the ECO repairs the outputs after its margin repair, as the clock tree stage does.
- The pocket was 87% full, so the fence now also takes the middle row's east gap (attempt 3c).

Second whole run
----------------

With these changes (commit 23b51d2) 28 checks passed and one failed, on 0.2 ps::

    FAIL  clocks       slew/func/typ_1p20V_25C: 150.2 ps (at most 150),
                       u_coef_banks.g_lum[3].capture[16]$_DFF_P_/CLK; 1 of 8897 pins over

The clock tree stage built each SRAM's branch as if its pins faced south, so the leaf buffers of
``LUM3``, whose capture registers stand in a column along its west edge, were placed up to 780 µm
from them. The branch now grows outward from the pin edge of each orientation, and each leaf buffer
stands beside its eight registers. The flow's worst clock slew at typical fell from 109.5 ps to
91.3 ps, now on a lane's clock gate.

Third whole run
---------------

With the branch fix (commit f7247ee), run with ``--record``::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lph: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran without the kit's extra rules, as every whole run of a design over 10,000 cells does;
``make drc-extra`` runs them on a copy of this GDS on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First run
     - Second run
     - Third run
   * - Setup, slow (ns)
     - +0.012
     - +0.293
     - +0.228
   * - Hold, fast (ns)
     - -0.047
     - +0.037
     - +0.059
   * - Cell area (µm²)
     - 1,413,500
     - 1,417,130
     - 1,419,400
   * - Power (mW)
     - 81.70
     - 81.89
     - 81.47
   * - Checks failed
     - 5
     - 1
     - 0

Surviving mutants
-----------------

The third run's mutants check caught 27 of 30 mutants (90%) and 19 of 20 in the control logic (95%,
one more proved equivalent). The bench gained a traffic run with ``test_mode`` held high and a check of
the chain register at the release of ``rst_n``. A copy with ``test_mode`` cut from the reset
synchroniser fails the new run, and a copy that releases the reset one edge early fails every run, but
neither is among signoff's mutants, and the survivors are the same as before. No test covers any of
them. Each stands on the reasoning below, which comes from reading the RTL and from comparing every
port, cycle by cycle, between the RTL and a mutated copy over all bench runs.

- Block survivors 9 and 13, array survivor 14 (the test enable of a lane stage's clock gate stuck at 1,
  ``scan_en`` inverted or stuck at 0 in ``scan_en | test_mode``). Each only decides whether a clock
  gate opens in a cycle in which its functional enable is low. A lane stage register is loaded on the
  edge after its valid bit and read only on the next edge, so an extra load in an idle cycle is never
  used. The readout's gated registers hold or settle to the same value while the gate is shut, and its
  lookup register is refreshed before a block's last word uses it. All ports matched between the RTL
  and copies with these mutations over every bench run. A bench may not look inside the design, and
  on the stitched netlist ``scan_en`` selects every flop's scan input, so no run can hold it high in
  functional operation. The array case differs only with ``scan_en`` high and ``test_mode`` low.
- Block survivors 1 and 102 (``count_dirty`` of the line-count sender stuck at 1 or inverted). Both
  make the sender resend the current count whenever its toggle handshake is idle. ``LINE_COUNT`` never
  shows a wrong value, because the snapshot is always the current count and is loaded only after the
  previous flip has come back. A new line may wait one round trip behind a repeat, so ``LINE_COUNT``
  follows after at most about 9.5 ``cfg_clk`` cycles (8.4 measured) instead of 4.7. The interface
  document requires it within 16 ``cfg_clk`` cycles, so both timings are correct.
- Array survivors 15 and 26 (bit 19 of a lane's code product, which the rounding below bit 26 drops,
  and a settle counter that takes the same four steps from its reset value) reach no output.
- Array control survivor 99 (the enable of ``u_lph0.u_scheduler.count_block`` inverted). With it the
  register loads on every cycle except a block-end cycle, where it keeps what it loaded one edge
  earlier, the block of the previous valid beat. ``count_block`` is read only in the cycle after a
  block-end beat. The beat index rises by exactly one on every valid beat, through early start of line,
  padding and the wrap from 1023 to 0, and after the shared core reset the first beat is 0, so the beat
  before a block-end beat always belongs to the same block and the stale value equals the right one.
  All six array runs pass with the mutant on. The mutants check's proof stopped at its time limit
  without a verdict. Mutants that really change ``link_block`` or ``line_head_block`` are caught by
  ``array_workload``.

Array top
---------

The array was rebuilt on the block's new views. Its strip's TopMetal1 straps had to stop a pitch short
of the east margin: on the narrower array one of them landed next to the margin pair, which pushed the
VSS margin strap out of the strip and left the strip's VSS rails cut off (PSM-0069 at the power grid
stage). The whole run, with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lph_array: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup was +0.665 ns at slow and hold +0.102 ns at fast, the IR drop 0.096% with each block drawing its
own 81.47 mW, and the bench covered 98.6% of lines and 97.9% of branches. The die is 9,357.3 ×
1,617.8 µm.
