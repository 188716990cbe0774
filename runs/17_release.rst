Release 1.0
===========

The release run ran at commit 58c9a11 from a clean clone with an empty
``build/`` link: ``make release``, which rebuilt the flow from synthesis to
GDS, ran the project's own checks and the hand-off views, and then ran the
whole sign-off with the release bars (``signoff run
signoff/cressida_rce.toml --release -j 8``). ``signoff/pending`` was empty,
and the project has no ``tb/pending``. It took 37 minutes, and its verdict
line read::

    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults

Lines from the report::

    PASS  record       26 of 26 items passed
       bench_cycles 68666, recorded as 68666 (within 1.37e+03)
    PASS  rebuilt      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed (95 of the die's 475 windows)
    PASS  mutants      2 of 2 items passed (survivors 11 and 15, as in run 16)
    PASS  goals        7 of 7 items passed

The flow rebuilt the final DEF and netlist of run 16 byte for byte, and
every figure met the record that run 16 wrote. The commit differs from the
commit of run 16 by the nested conditions of the bench (commit 5f291b1) and
the renewed ``runs/signoff.csv``. The tag ``v1.0`` marks the landing commit,
whose later changes are documents and run records only.

Not checked
-----------

The release bars were run once. The DRC windows, mutant draw and bench
seeds were those of the default draw, as in run 16.
