Sign-off held to the recorded figures
=====================================

The whole sign-off ran again at commit 2893d54, on the database of run 10,
without ``--record``, so that the record check compared the main figures
with ``runs/signoff.csv`` (``signoff run signoff/cressida_rce.toml -j 8``).
The bench had gained a pool case meant for mutant 102 (commit 347b4e7). The
run took 60 minutes, and its verdict line read::

    SIGNOFF PASS cressida_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 24 of 24 items. Mutant 102 still survived::

    note: survivor 102 (control): rtl/rce_replay_store.sv:146: 'allocate_slot == 3'(i)' stuck at 0, in the logic of u_front.u_replay_store.slot_host

The mutated netlist showed why. The mutant is the compare for slot 4
(``== 3'h4``), while the new case stored the missing lookup in slot 3. The
case now also runs with three reads behind the held append, which fills
slots 0 to 3 and puts the lookup into slot 4 (commit bd46011). With the
bench of that commit built against this run's mutated netlist, the pool run
fails with mutant 102 selected and passes with none::

    ERROR cycle 20993: the append waiting for a frame did not resume in 4000 cycles after two jobs with missing lookups

Run 12 is the whole sign-off with that bench.
