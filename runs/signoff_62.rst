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
