SRAM power of the block
=======================

The ten SRAMs of ``lph`` (RM_IHPSG13_1P_1024x64_c2_bm_bist) do most of the block's work on a line.
In sustained operation the six coefficient banks are read on every cycle, and of the four line-buffer
SRAMs one bank (two SRAMs) is written while the other is read. At the typical corner the kit's Liberty
gives 91.83 pJ for a read and 110.92 pJ for a write on the A_CLK rising edge, so the SRAMs alone
should draw about (8 x 91.83 + 2 x 110.92) pJ / 8.771 ns = 109 mW. The sign-off's power check gave
them 25.0 mW of 81.78 mW on release 1.1 (whole sign-off run of ``lph_eco1`` in
``build/signoff/lph_eco1``, the third run of run record "Release 1.1, a functional ECO"), and the
static IR drop was computed at that power.

Counting the accesses
---------------------

``scripts/sram_power.py`` reads a VCD of the workload, counts at every rising edge of A_CLK the
accesses that the kit's Verilog model makes (a write when A_MEN and A_WEN are high, a read when A_MEN
and A_REN are high and A_WEN is low), and prices each edge at the A_CLK ``internal_power`` entry of
the Liberty whose ``when`` condition holds. The energies are parsed from the Liberty, and the power is
the energy over the window's cycles at the period given. Only the A_CLK energy is counted, so the
address, data and enable pins and the leakage (about 0.8 mW for all ten SRAMs in the sign-off's
instance table) are left out.

The VCD comes from our own Verilator build of the release 1.1 RTL and bench
(``build/lph_eco1/lph.json``) with the kit's SRAM model, run with the sign-off's own plusargs
(``+verilator+seed+1 +test=workload +period_ns=8.771``). A bound module wrote the VCD, and a
behavioural model of the kit's clock gate stood in for ``sg13g2_slgcp_1``; both stayed in
``build/sram_power/``. The run took 22,683 cycles and ended at 198,975.276 ns, as the sign-off's
netlist run did, and the duty cycles at the SRAM pins equal those in the sign-off's activity file
(``u_coef_banks.g_lum[0]``: A_MEN 0.5545, A_REN 0.5074, A_WEN 0.0471).

The script stops with exit code 1 on a missing file, an SRAM instance without its pins in the VCD,
an empty window, and a Liberty without the cell, its units or a readable ``when`` condition. It was
run once on each such input (``build/sram_power/bad_inputs.log``), for example on a VCD with the SRAM
pins taken out::

    sram_power: build/sram_power/nopins.vcd: no A_CLK, A_MEN, A_WEN, A_REN of SRAM instance lph_tb.dut.u_coef_banks.g_lum[0].u_sram.u_macro
    exit 1

Where the activity is lost
--------------------------

Over the same window as the sign-off (the whole run), the script counts 52.2 mW in the SRAMs against
the sign-off's 25.0 mW. Two things take the figure down.

The sign-off annotates each pin with a toggle rate and a duty cycle. Its SRAM figure is reproduced by
weighing each ``when`` condition with the product of its pins' duty cycles, as if A_MEN, A_WEN and
A_REN were independent. In this design they are not, because a coefficient bank raises A_MEN and A_REN
together, and a line-buffer SRAM raises A_MEN with either A_WEN or A_REN. For ``g_lum[0]`` over the
whole run the product gives 0.5545 x 0.5074 x 0.9529 = 0.268 reads a cycle, where 0.507 were made.
Redoing that product for all ten SRAMs from the sign-off's activity file gives 24.66 mW on A_CLK
alone, which with the other pins is the 25.0 mW of the report. Nothing is lost in the annotation
itself (100% of 335,407 pins), and the SRAM clocks are not gated.

The window also dilutes the figure. Lines flow from 99,128 ns to 180,269 ns (cycles 11,302 to
20,553 of 22,683). Before that the run spends its cycles on the coefficient fill and the register
set-up over ``cfg_clk``, and after it about 2,100 cycles drain and idle. We take the sustained part
from the first write of the second line into the line buffer (108,110 ns) to the last write of the
eighth line (171,269 ns), where both banks are busy. Note that the coefficient banks read on every
cycle once the engine is enabled, also between lines and after the last one (11,510 reads per bank
over the run for 8,192 beats).

The fix
-------

Both are settings of the project's sign-off configuration. The window is ``power.from_ns`` and
``power.to_ns``. Inside it the coefficient banks have A_MEN = A_REN high on 99.4% of the edges, where
the product is nearly exact, but the line buffers still lose about 2.4 mW each (the product gives
78.6 to 81.3 pJ a cycle against about 100 pJ). We add that back as ``power.macro_mw`` on the SRAM,
1.0 mW on each of the ten, which is the 9.9 mW difference between our count and the product in the
window, spread evenly::

    [power]
    from_ns = 108100
    to_ns = 171280
    macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 1.0

The even spread puts 1.0 mW on each coefficient bank, which loses almost nothing, and 1.4 mW too
little on each line-buffer SRAM, so the total is right but the line buffers' share of the IR drop is
a little low. The window and the 1.0 mW hold for the 8.771 ns workload only.

The settings were tried with ``signoff run --only power,ir -j 4 --out build/signoff/lph_eco1.power``
on a copy of ``signoff/lph_eco1.toml`` in ``build/sram_power/`` that adds the table above and
``name = "lph_eco1"`` (trial run)::

    PASS  power        4 of 4 items passed, 192 s
            note: activity is counted from 108100 to 171280 ns of the run's 198975
    PASS  ir           2 of 2 items passed, 320 s
    figures: power_mw=197.74

Results
-------

SRAM power of release 1.1 at 8.771 ns and the typical corner. The sign-off figures are sums over the
instance table (``power/instances.tsv``) plus ``macro_mw``, and the own counts come from
``scripts/sram_power.py`` on the workload VCD.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 14 12 12

   * - SRAMs
     - Reads
     - Writes
     - Own count, mW
     - Sign-off, mW
     - Own count, whole run, mW
     - Sign-off, whole run, mW
   * - Coefficient banks (6)
     - 42,960
     - 0
     - 62.45
     - 68.08
     - 35.51
     - 19.07
   * - Line buffers (4)
     - 14,334
     - 14,338
     - 46.01
     - 41.28
     - 16.70
     - 5.93
   * - Total
     - 57,294
     - 14,338
     - 108.46
     - 109.35
     - 52.21
     - 25.00

Reads and writes are those of the window (7,202 cycles), which makes 5.96 coefficient reads, 1.99
line-buffer writes and 1.99 line-buffer reads a cycle. No write had A_REN high. In the trial run the
Liberty gives 99.35 mW in the SRAMs and ``macro_mw`` adds 10.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Block at 8.771 ns, typical
     - Before
     - After
     - Run
   * - SRAMs
     - 25.00 mW
     - 109.35 mW
     - whole run, trial run
   * - Logic (cells and clock tree)
     - 56.78 mW
     - 88.39 mW
     - whole run, trial run
   * - Total
     - 81.78 mW
     - 197.74 mW
     - whole run, trial run

The logic rises too, because the window holds only the busy part of the workload.

Static IR drop
--------------

With the corrected power the block's own check gives, in the trial run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 24

   * - Grid
     - Limit
     - Before (whole run)
     - After
   * - Block, ``VDD``
     - 2%
     - 0.131% (1.57 mV)
     - 0.176% (2.11 mV), trial run
   * - Block, ``VSS``
     - 2%
     - 0.085% (1.03 mV)
     - 0.154% (1.85 mV), trial run
   * - Array, ``VDD``
     - 1%
     - 0.092% (1.11 mV)
     - at most 0.223%, estimate
   * - Array, ``VSS``
     - 1%
     - 0.096% (1.15 mV)
     - at most 0.232%, estimate

The array was not run again. Its figures before are from the whole sign-off run of ``lph_array_eco1``
in ``build/signoff/lph_array_eco1``, in which each block counts with the 81.78 mW of its own run. The
static solution is linear in the currents, and every current draws the same way, so no node's drop
grows by more than the largest factor by which a current grows. Each block grows by
197.74 / 81.78 = 2.418 and the array's own cells (3.4 mW) stay, which bounds the array's drop by
2.418 times its old figure. Block and array together stay under 0.41% of the specification's 3%.

The 120 MHz grade
-----------------

The same bench ran at ``+period_ns=8.333`` (23,242 cycles). Its window is 107,290 to 167,310 ns, by
the same rule, and each SRAM's accesses in it are within one of those at 8.771 ns. The logic is
estimated from the trial run's 88.39 mW at 8.771 / 8.333 = 1.053 times the clock rate, and the drop
from the trial run's figure by the same factor, on release 1.1's layout and grid.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1, 8.771 ns
     - Grade, 8.333 ns
     - Run
   * - SRAMs, typical (1.20 V, 25 °C)
     - 108.46 mW
     - 114.15 mW
     - own count
   * - SRAMs, fast (1.32 V, -55 °C)
     - 139.00 mW
     - 146.30 mW
     - own count, fast Liberty
   * - Logic, typical
     - 88.39 mW
     - about 93.0 mW
     - trial run, scaled for the grade
   * - Block, typical
     - 197.74 mW
     - about 207 mW
     - trial run, scaled for the grade
   * - Block IR drop, typical
     - 0.176%
     - about 0.185%
     - trial run, scaled for the grade
   * - Array IR drop, typical
     - at most 0.232%
     - at most 0.243%
     - scaled bound

For the grade's own sign-off the same correction would be ``from_ns = 107290``, ``to_ns = 167310`` and
``macro_mw`` of 1.05 mW (our count of 114.15 mW against 103.72 mW from the duty-cycle product in that
window, 10.4 mW over ten SRAMs), once a VCD of the grade's own RTL confirms the window.

Not run or unchecked
--------------------

* The grade's own RTL, netlist and layout were not simulated or run. Its figures use release 1.1's
  RTL at the grade's period and the trial run's logic power and drop, scaled.
* The array's sign-off was not run with the corrected block power; its drop is the bound above.
* Logic power at the fast corner was not run. The fast SRAM figures price the same accesses at the
  fast Liberty's energies (118.33 pJ a read, 139.59 pJ a write).
* The SRAMs' power rests on the kit's Liberty at typical and fast, so these figures are estimates.
* ``macro_mw`` spreads the line buffers' loss evenly over all ten SRAMs, so the drop near the line
  buffers was not computed with their own current.
* Release 1.0's figure (81.47 mW, 25.0 mW of it in the SRAMs) has the same cause and was not run again.

Later runs
----------

The release 2.0 build ran the whole sign-off of ``lph_eco1`` and ``lph_array_eco1`` with this setting
(197.74 mW, block drop 0.176%, array drop 0.096%) and of the grade (212.91 mW, block drop 0.237%, array
drop 0.097%), and ``make grade-power-fast`` ran the grade's logic at the fast corner (118.76 mW) (run
record "Release 2.0 build").
