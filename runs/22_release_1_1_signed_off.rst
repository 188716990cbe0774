Release run of release 1.1 at 15702f7
=====================================

Release 1.1 took three bench cases, two faults and a pipeline model of its
own after run 21, and ``make release`` then ran in a fresh clone at commit
15702f7, with ``build/`` linked to an empty folder. It built both layouts,
both sets of own checks and both hand-offs, and ran both sign-off
configurations with the release bars, one after the other.

Verdicts
--------

The whole run took 93 minutes. Both releases passed with the release
bars, and release 1.1 met the record of run 19::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        9 of 9 items passed, 0 s
            bench_max_flush_cycles: 9574 (at most 50000)
            bench_max_host_stall_cycles: 329 (at most 2150)
    PASS  faults       3 of 3 items passed, 168 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco1: 32 passed; not applicable: antenna, levels

The layouts came out the same as in runs 19 and 21 (setup +7.8 ps at SS and
hold +12.1 ps at FF for release 1.1, +32.9 ps and +13.1 ps for release 1.0).
The bench's longest host stall in the sign-off runs fell from 343 to 329
cycles, because the new case at the start of ``miss_reads`` moves the
random numbers of the rest of that run.

New checks and where each was seen to fail
------------------------------------------

.. table::

   ==================================  ==========================================  ==========================================
   Check                               Passes on release 1.1                       Fails on
   ==================================  ==========================================  ==========================================
   ``chain_log_lift_case``             4 of 4 rounds reach the blocked log queue   fault ``eco1_chain_hold_no_lift``: the
   (``miss_reads``)                    with 9 host commands waiting and 5          watchdog stops ``miss_reads`` at cycle
                                       records owed                                16,610 in round 0
   steps between two host reads        27 windows judged, 23 with a relocation     fault ``eco1_relocation_share``: 24
   (``flush_writes``)                  turn, at most 21 write-backs (limit 23)     write-backs between two host reads
   own commands ahead of a waiting     host read, metadata write-back, metadata    mutant 11 of seed 2: the descriptor read
   descriptor read (``flush_writes``)  write-back, descriptor read                 loads first (beside run 22)
   pipeline model of release 1.1       no error, 1,384,050 states, 145 s           ``make model-first-design``: liveness
                                                                                   violated, 1,383,985 states, 137 s
   ==================================  ==========================================  ==========================================

The faults ran in run 22's sign-off of release 1.1::

    eco1_release10_arbitration caught by bench:run/test=workload,seed=20: ERROR cycle 18226:
        read addr 2001c8ca tag ae loaded into east_cmd with 261 read beats outstanding, above 256
    eco1_chain_hold_no_lift caught by bench:run/test=miss_reads,seed=6: ERROR cycle 16610: no transfer on
        west_req, east_cmd, east_rdata or west_rsp for 2000 cycles with work pending
    eco1_relocation_share caught by bench:run/test=flush_writes,seed=9: ERROR cycle 9150: 24 write-backs
        between the host reads taken at cycles 9077 and 9150 of the sweep, above the 20 steps of a host read
        and one relocation operation and 3 unpaid

The new cases' progress lines in run 22's bench of release 1.1::

    [cycle 10564] 27 windows between host reads judged, 23 with a relocation turn, most write-backs in one 21 (limit 23)
    [cycle 15886] commands taken after a hold of east_cmd with a descriptor read waiting: host read, metadata write-back, metadata write-back, descriptor read
    [cycle 19548] chain hold lifted for the blocked log queue in 4 of 4 rounds

Without its case, the bench passed the copy without the lift on seeds 1, 2,
3 and 6 of ``miss_reads``, and nothing else in the bench failed a relocation
turn of sixteen steps. ``make model-first-design`` was also seen to fail on
a copy without the constant that it changes, on a time-out and on a copy
that is the design.

Runs beside run 22
------------------

These ran in the development checkout at commit 1250100, whose bench and
RTL equal those of 15702f7, on the same layout:

- ``signoff run signoff/cressida_rce_eco1.toml --only mutants --seed 2``:
  28 of 30 caught and 18 of 20 in control logic, against 27 and 18 before.
  Mutant 11 (``use_direct`` stuck at 1 in ``own_first``) is now caught by
  ``flush_writes``. Survivors 16 and 23 (all) and 90 and 94 (control).
- ``signoff run signoff/cressida_rce_eco1.toml --only mutants,coverage``:
  28 of 30 and 20 of 20 (survivors 11 and 16, as before), 99.32% of lines
  and 98.12% of branches.
- ``make eco-seeds``: 220 of 220 runs passed. The longest flush under the
  conditions was 12,547 cycles (``flush_writes``, seed 4) and the longest
  host stall 414 cycles (``miss_reads``, seed 1, formula 583). 121 runs had
  a stall above 256 cycles, none above the bound of 2,150.
- ``make model`` and ``make model-first-design`` at the sources of
  15702f7: the relocation model and both pipeline models passed (43, 146
  and 145 s), and the first design stopped as it should. The whole took 10
  minutes with the builds of the verifiers.

After run 22, ``bash .ci/run`` (``make ci``) passed from a clean clone at
a531cdc with an empty ``HOME`` in 11 minutes 37 seconds, release 1.1's new
bench cases included (16 of 16 bench items).

Not run here: further DRC draws (the deck ran on its default 95 of 475
windows) and the seed 3 mutant draw.
