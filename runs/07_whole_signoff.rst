Whole sign-off of the routed block
==================================

The whole sign-off ran once, on eight threads, on the routed database of run
6 at commit 9071249 (``signoff run signoff/cressida_rce.toml -j 8``). The
configuration gave the command a patience of 3, because the timing audit had
run past 40 minutes in run 6. It took 54 minutes. The timing audit behind
sdc, constrained, exceptions and clocks ran from minute 12 to minute 54, on
one thread a mode.

Every check passed except record, which failed because ``runs/signoff.csv``
did not exist yet. The verdict line read::

    SIGNOFF FAIL cressida_rce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from the report::

    PASS  structure    7 of 7 items passed, 51 s
    PASS  gatesim      20 of 20 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 2707 s
            note: the deck ran on 95 of the die's 475 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2789 s
    PASS  sdc          23 of 23 items passed, 3258 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cressida_rce: run once with --record, and commit it

=========================  =========  ===========
Figure                     Run 6      This run
=========================  =========  ===========
Setup, func, SS            +26.8 ps   +26.8 ps
Hold, FF                   +12.3 ps   +12.3 ps
Setup, shift, SS           +244.4 ps  +244.4 ps
IR drop, VDD               2.11%      2.11%
Power                      45.6 mW    45.6 mW
Mutants caught, all        28 of 30   28 of 30
Mutants caught, control    17 of 20   17 of 20
Timing audit               stopped    passed
Gate simulation            not run    20 of 20
=========================  =========  ===========

Gate simulation ran every bench run on the synthesized and the routed
netlist. The surviving mutants were 11 and 15 over all modules and 93, 102
and 110 in control logic. This run was not recorded with ``--record``,
because the RTL changed after it (run 8).
