Whole sign-off of the frozen RTL
================================

The flow ran from synthesis to GDS on eight threads at commit 6630e3d, which
holds the RTL frozen with the content of commit 317e321
(``make flow-handoff``, 5 minutes 28 seconds from global placement). Its DEF
and netlist are byte for byte those of run 9, which ran on four threads.
The whole sign-off then ran on eight threads and wrote the main figures to
``runs/signoff.csv`` (``signoff run signoff/cressida_rce.toml -j 8
--record``). It took 47 minutes. The verdict line read::

    SIGNOFF PASS cressida_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    PASS  bench        14 of 14 items passed, 254 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  gatesim      20 of 20 items passed, 1964 s
    PASS  drc          3 of 3 items passed, 2390 s
            note: the deck ran on 95 of the die's 475 windows; --seed draws others
            note: 37361 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2500 s
    PASS  sdc          23 of 23 items passed, 2831 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

===============================  ===========  ===========
Figure                           Run 7        Run 10
===============================  ===========  ===========
Setup, func, SS                  +26.8 ps     +47.1 ps
Hold, func, FF                   +12.3 ps     +11.8 ps
Setup, shift, SS                 +244.4 ps    +211.1 ps
IR drop, VDD and VSS             2.11%, -     2.11%, 2.01%
Power                            45.6 mW      45.7 mW
Cells at synthesis (sign-off)    38,180       38,177
Placed instances                 49,009       49,707
Lines and branches covered       99.26%,      99.07%,
                                 98.78%       98.63%
Mutants caught, all              28 of 30     28 of 30
Mutants caught, control          17 of 20     18 of 20
===============================  ===========  ===========

The surviving mutants are 11 and 15 over all modules and 93 and 102 in
control logic. Mutant 110, which survived run 7, is caught by the relocate
run. The project's own checks (``make checks``) ran on the same database.
The DRC deck ran on a fifth of the die's windows, as the command chooses,
so the other windows were not checked.
