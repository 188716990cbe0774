Sign-off of record of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at commit
75bcb31 with an empty build folder, in 98 minutes on 8 threads. It rebuilt
release 1.0 with the released flow and release 1.1 with the same flow on the
patched copy (``make eco-flow``), ran the project's own checks and the rule
report and pin order of both, and then both sign-off configurations. Each
layout's DEF equals the one built earlier in the development checkout, byte
for byte.

Release 1.0 passed again with its own record::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 passed every check but one goal, which ``signoff/pending``
lists::

    PASS  frozen       4 of 4 items passed, 323 s
    PASS  slack        36 of 36 items passed, 395 s
    PASS  faults       1 of 1 items passed, 161 s
    OPEN  goals        8 of 9 items passed, 0 s
        fail bench_max_host_stall_cycles | 343 (at most 256)
        pass bench_max_flush_cycles | 9574 (at most 50000)
    SIGNOFF OPEN cressida_rce_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

The run wrote the figures of release 1.1 into ``runs/signoff.csv``. The
``frozen`` check found no change of ports, pins, pin order or outline
against release 1.0. The fault without the arbitration patch failed the
bench at its first rule::

    caught by bench:run/test=workload,seed=20: ERROR cycle 18226: read addr 2001c8ca tag ae loaded into east_cmd with 261 read beats outstanding, above 256

.. table::

   ================================  ====================  ====================
   Figure                            Release 1.0           Release 1.1
   ================================  ====================  ====================
   Setup, func, SS                   +32.9 ps              +7.8 ps
   Setup, shift, SS                  +233.3 ps             +187.6 ps
   Hold, FF (SS)                     +13.1 ps (+30.8 ps)   +12.1 ps (+33.7 ps)
   Cells at synthesis                37,998                38,952
   Cell area                         8,770.7 um2           8,929.7 um2
   Utilization at placement          53.61 %               53.77 %
   Power, workload at TT             45.60 mW              45.19 mW
   IR drop, VDD and VSS              2.11 % and 2.01 %     2.11 % and 2.01 %
   Coverage, lines and branches      99.30 % and 98.19 %   99.32 % and 98.12 %
   Mutants, all and control          28 of 30, 20 of 20    28 of 30, 20 of 20
   Longest flush in the bench        15,081 cycles         9,574 cycles
   Longest host stall in the bench   802 cycles            343 cycles
   core_clk insertion, SS            341.9 ps              351.9 ps
   core_clk spread, SS               29.4 ps               23.5 ps
   ================================  ====================  ====================

Release 1.0's flush and stall figures are those of the workload run, which
its bench reported. Release 1.1's are the longest over the 12 runs of its
bench, in which the workload's flush falls under back-pressure and is
printed as ``flush_cycles_backpressure`` (6,599 cycles).

The worst setup path of release 1.1 runs from ``west_req_units[0]`` to the
clock gate enable of a lock table entry, through the new admission logic.
Its margin of 7.8 ps is a quarter of release 1.0's.

Own checks on release 1.1 (``make eco-checks`` in the same run): rule counts
0, 0 and 0, SLVT 0 %, utilization 53.77 %, a pattern through all 64 chains
of 117 to 226 flops, 14,295 flops, and no control output unknown after
reset. ``make eco-views`` wrote the rule report, with 0 abstract shapes on
or beside reserved tracks, and its pin order equals ``views/pin_order.csv``.

Beside the run
--------------

In the development checkout at commits f7e2da2 to 03f35f9, on the same
layouts:

- ``make eco-seeds`` (seeds 1 to 20, 11 randomized runs): 220 of 220 runs
  passed in 5 minutes. The longest flush under the conditions was 10,345
  cycles (``flush_writes``, seed 14), the longest stall 489 cycles
  (``miss_reads``, seed 16), and 122 runs had a stall above 256 cycles.
- ``make eco-equiv``: the final netlist of release 1.1 is equivalent to its
  RTL (21 s).
- ``make eco-handoff`` and ``make eco-abstract-refused``: the corrected
  abstracts agree with the flat timing within 1.31 ps at every corner, and
  the correction refuses a raised setup table.
- ``make model``: both protocol models pass, unchanged.
- Mutant draws of release 1.1 with seeds 2 and 3 (on commit e10effe of
  the bench): 26 and 27 of 30, 16 and 18 of 20 in control. Seed 2 later
  caught 27 of 30 and 18 of 20 with the new cases. Seed 2's mutant 11
  (``own_first``) still survives.
- DRC draws on release 1.1 with seeds 4 and up (``--only drc --seed N``,
  each in its own folder, 21 to 23 minutes each on 4 threads). Run 20
  records the windows that they reached.

Not run: the gate-level simulation of the ECO patch of run 18 and the
sign-off on run 18's layout.
