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
block's run (90%), but at the array each mutant sits in one instance. The miss stands in
signoff/pending until the array's bench checks every instance against the model.
