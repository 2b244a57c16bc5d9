Sign-off of the first routed block
==================================

We ran sign-off in full twice on the routed ``lph`` of the first clock tree and route record: once on
the layout as first routed, and once after the ECO with its 0.7 ns setup margin. Each run took about
75 minutes on eight jobs, most of it in the kit's DRC decks with the extra rules (4,307 s and 3,457 s).

First run
---------

Every layout and timing check passed: DRC and LVS, router markers, antennas, the grid, IR drop, the
clocks, electrical limits and slack in both modes at all three corners. Setup at slow passed by only
3 ps, on the coefficient read-back path (see the first clock tree and route record for its cause and
the ECO that followed). Four checks failed, none of them in the layout::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], ...
    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 168 crossings with no [[crossing]] entry: ...
    FAIL  gatesim      12 of 20 items passed
        fail synth/test=r8_fifo: ... BENCH FAIL [r8_fifo] cycle 5107: code word dropped or changed while code_ready was low
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for lph: run once with --record, and commit it

The gate-level failures came from the synthesized netlist as well as the routed one, so the layout did
not cause them. Structure, crossings and gate-level simulation passed in the second run.

Second run
----------

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       13 of 14 items passed
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL lph (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Only the record of figures fails. It needs a run with ``--record`` and the new ``runs/signoff.csv``.

=======================================  ===============  ===============
Figure                                   First run        Second run
=======================================  ===============  ===============
Setup slack at slow (ns)                 +0.003           +0.485
Hold slack at slow / fast (ns)           +0.238 / +0.069  +0.238 / +0.069
Clock latency (ns)                       2.099            2.099
Clock skew (ns)                          0.249            0.248
Port skew (ns)                           0.097            0.097
Clock slew at typical (ps)               56.8             56.8
DRC markers / router markers             0 / 0            0 / 0
Static IR drop                           0.094%           0.094%
Power (mW)                               83.2             83.2
Placed cells                             95,527           95,866
Cell area (µm²)                          1,428,140        1,431,059
=======================================  ===============  ===============

The project's clock script, which sign-off does not replace, passes on the same layout at all three
corners (see the first clock tree and route record).

Third run
---------

The third run added the reset and crossing bench to the function checks, took the kit's DRC without its
extra rules (as a release does above 10,000 cells; they had passed on the same layout in both earlier
runs) and wrote the full set of figures with ``--record``. It took 16 minutes on ten jobs::

    PASS  gatesim      20 of 20 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 722 s
    PASS  rtl          7 of 7 items passed, 877 s
    PASS  lvs          10 of 10 items passed, 926 s
    PASS  drc          3 of 3 items passed, 943 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lph: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own figures that sign-off does not judge stay open where they miss: the starting
utilization (52.6% against 62%) is listed in ``signoff/pending``.

A fourth whole run on the same layout, without ``--record``, compared the figures with the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lph: 30 passed; not applicable: frozen, rebuilt, levels, faults

Rebuilt block
-------------

The block was rebuilt from the committed sources after the output trial of run record "Array outputs: closing the block's outputs for the array",
and gave the same DEF. Only the GDS checksum changed, because of the file's time stamps, and the array's
level check compares that checksum, so the GDS is now written without them. A fifth whole run on the
rebuilt block, at commit 62a7c71, took 16 minutes on eight threads::

    PASS  slack        39 of 39 items passed, 300 s
    PASS  gatesim      20 of 20 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  lvs          10 of 10 items passed, 912 s
    PASS  drc          3 of 3 items passed, 947 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lph: 30 passed; not applicable: frozen, rebuilt, levels, faults

Outputs closed for the array
----------------------------

With the block's outputs closed 1.31 ns from their registers (run record "Array outputs: closing the block's outputs for the array") the cfg_clk scan
chain ends on ``u_cfg_regs.cmd_wdata[11]``, the flop nearest ``scan_out[8]``, and the first whole run
failed ``crossings`` on the entry that named the old last flop. With the entry renamed, a sixth whole
run with ``--record``, at commit f5694ca with that entry, took 20 minutes on eight threads::

    PASS  slack        39 of 39 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 517 s
    PASS  gatesim      20 of 20 items passed, 548 s
    PASS  lvs          10 of 10 items passed, 961 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1169 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lph: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourth and fifth runs
     - Sixth run
   * - Setup slack at slow (ns)
     - +0.485
     - +0.332
   * - Hold slack at fast (ns)
     - +0.069
     - +0.087
   * - Clock latency, skew (ns)
     - 2.099, 0.248
     - 2.138, 0.277
   * - Cells placed, cell area
     - 95,866, 1,431,059 µm²
     - 96,026, 1,434,096 µm²
   * - Power on the workload (mW)
     - 83.2
     - 83.8
   * - IR drop
     - 0.094%
     - 0.077%

A seventh whole run on the same block, without ``--record``, compared the figures with the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lph: 30 passed; not applicable: frozen, rebuilt, levels, faults
