Array top: first whole sign-off run
===================================

The first whole ``signoff run signoff/lph_array.toml --record`` ran on the array built at commit
4292a4d, on the block of the sixth whole block run, and took 30 minutes on eight threads. Every group
passed except ``mutants``::

    PASS  slack        36 of 36 items passed, 134 s
    PASS  ir           2 of 2 items passed, 301 s
    PASS  lvs          10 of 10 items passed, 919 s
    FAIL  mutants      1 of 2 items passed, 1188 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1790 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lph_array (not signed off): 29 passed; failed: mutants

The array's own cells (4,839) are below the size at which sign-off leaves the kit's extra DRC rules
out, so they ran, and the blocks counted as checked by their own run. Setup slack was +0.576 ns at slow
and hold +0.062 ns at fast. The IR drop at the top was 0.071% (0.86 mV), with each block drawing the
83.84 mW of its own run, 254.6 mW in all. The bench covered 94.1% of lines and 91.8% of branches.

The mutants miss comes from the array's bench. Its two tests drive all three instances with one
workload and check the chain, so a stuck or inverted bit in one instance's multipliers, output FIFO,
coefficient read-back or held parameters goes unseen. The block's own bench catches such mutants in the
block's run (90%), but at the array each mutant sits in one instance.

Second whole run
----------------

The array's bench now replays the model's vectors on all three instances at once, rotated so that each
instance plays every case, and checks every code word, tag and register read of each instance. An
``--only mutants`` run caught 27 of 30 mutants (90%) and 19 of 20 in the control logic (95%). Two of the
survivors change nothing that reaches an output (bit 19 of a product that is rounded away below bit 26,
and a settle counter that takes the same four steps from its reset value), and one needs ``scan_en`` high,
which the bench holds low.

The second whole run with ``--record``, at commit 7d85776, took 29 minutes on eight threads::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 301 s
    PASS  lvs          10 of 10 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lph_array: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup and hold were unchanged (+0.576 ns, +0.062 ns), the bench covered 98.6% of lines and 97.9% of
branches, and the IR drop stayed at 0.071%.

A third whole run on the same layout, without ``--record``, compared the figures with the record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lph_array: 31 passed; not applicable: frozen, rebuilt, faults
