Release run of release 1.1
==========================

``make release`` ran at commit 03f35f9 in the clone of run 19, after a pull
of the commits since 75bcb31, which change no input of either build. It
reused run 19's layouts, whose stamps were unchanged, built both hand-offs
and ran both sign-off configurations with the release bars, one after the
other.

The whole run took 81 minutes. Release 1.0 passed with the release bars,
its record included::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 failed on its open goal alone, since the release bars allow
nothing open. Every other check passed, its record of run 19 included::

    FAIL  goals        8 of 9 items passed, 0 s
            fail bench_max_host_stall_cycles: 343 (at most 256) [open: 343 cycles in the bench's runs against 256 ...]
    PASS  faults       1 of 1 items passed, 128 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF FAIL cressida_rce_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

Before the sign-off runs, ``make eco-handoff`` built release 1.1's hand-off
in ``build/eco/handoff`` with the corrected abstracts, all three of which
passed their check, and its pin order equals ``views/pin_order.csv``.
``make handoff`` built release 1.0's.

DRC windows of release 1.1
--------------------------

Beside runs 19 and 20, ``signoff run signoff/cressida_rce_eco1.toml --only
drc --seed N`` drew further windows of the same layout, each with its own
``--out``, in the development checkout (its DEF equals run 19's). Every
draw passed with no violation, and ``scripts/drc_windows.py`` reads where
each window's layout lies:

.. table::

   ==============  ===========  ===========  ==================
   Draw            Windows      New          Reached so far
   ==============  ===========  ===========  ==================
   run 19          95           95           95
   seed 4          95           50           145
   seed 5          95           28           173
   seed 6          95           22           195
   seed 7          95           13           208
   seed 8          95           14           222
   seed 9          95           11           233
   seed 10         95           8            241
   ==============  ===========  ===========  ==================

The eight draws reached 241 of the die's 475 windows, not all. A draw took
21 to 24 minutes on 4 threads (1,239 to 1,414 s), and the new windows per
draw fell to 8, so the draws were stopped.

Also at commit 7976a96, on the same layout: ``make check-random-start`` on
the patched copy (``RANDOM_START_DESIGN=build/eco/design.json``) passed 6 of
6 runs, and ``make ci`` from a clean clone at 367cab6 with an empty ``HOME``
passed in 14 minutes 39 seconds.
