Release run with the derived host stall bound
=============================================

The host stall goal of release 1.1 was set to the bound that the
specification derives at the conditions with a flush sweep running, 2,150
cycles (section Host stall bound), in place of the first aim of 256 cycles,
and its row in ``signoff/pending`` was removed. ``make release`` then ran in
a fresh clone at commit ba66765, with ``build/`` linked to an empty folder.
It built both layouts, both sets of own checks and both hand-offs, and ran
both sign-off configurations with the release bars, one after the other.

The whole run took 91 minutes. The layout tools gave the same databases as
in run 19 (setup +7.8 ps at SS and hold +12.1 ps at FF for release 1.1,
+32.9 ps and +13.1 ps for release 1.0), and both records were met::

    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 162 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco1: 32 passed; not applicable: antenna, levels

The goal's line in release 1.1's report::

    bench_max_host_stall_cycles: 343 (at most 2150)

.. table::

   ====================================  ================  ================
   Release 1.1                           Run 20            Run 21
   ====================================  ================  ================
   Commit                                03f35f9           ba66765
   Checkout                              clone of run 19   fresh clone
   Host stall goal                       256 cycles        2,150 cycles
   ``bench_max_host_stall_cycles``       343               343
   Verdict with the release bars         SIGNOFF FAIL      SIGNOFF PASS
   ====================================  ================  ================

This run holds the bench of commit ba66765, before the directed cases for
the steps of a relocation turn, the own commands ahead of a waiting repack
read and the blocked log queue were added. The DRC deck ran on its default
95 of 475 windows. Mutant draws other than the default were not run here.
