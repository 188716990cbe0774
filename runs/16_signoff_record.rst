Sign-off of record
==================

The sign-off of record ran at commit 35813c6 from a clean clone with an
empty ``build/`` link: ``make signoff SIGNOFF_FLAGS=--record``, which built
the flow from synthesis to GDS on eight threads, ran the project's own
checks, built the hand-off views and ran the whole sign-off with ``-j 8``.
It took 37 minutes, and its verdict line read::

    SIGNOFF PASS cressida_rce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote ``runs/signoff.csv``, since the new bench seeds and the
command arbiter's fix of run 15 moved the bench, timing and size figures.
The limits were those of the locked file with the corrected planned size
(76,400 cells) and the goal on the frozen outline (``die_area_um2`` at most
44,700).

Lines from the report::

    PASS  slack        36 of 36 items passed
       setup/func/SS 0.032936 ns, east_cmd_ready to u_cmd_arbiter.writes_ahead[2]
       hold/func/FF 0.013098 ns, u_regs.reg_read_data[18] to u_regs.u_request_sync.first_stage/SI
       setup/shift/SS 0.23328 ns
    PASS  ir           drop/VDD 2.1127 %, drop/VSS 2.0139 % (at most 2.5)
    PASS  power        45.6 mW on the run test=workload,seed=20, mode func, corner TT
    PASS  drc          ran 258 rules; the deck ran on 95 of the die's 475 windows
    PASS  coverage     lines 99.296 %, branches 98.191 %
    PASS  mutants      all 28 of 30, control 20 of 20
    PASS  size         37932 cells (at most 1.146e+05), buffers and ties aside; 76400 planned
    PASS  goals        die_area_um2 44694 (at most 44700)
    PASS  rebuilt      views/pin_order.csv and views/rules.rpt equal the built ones
    PASS  clocks       port_skew/func/SS/core_clk 0.012263 ns (at most 0.05)
    PASS  gatesim      20 of 20 items passed

The worst setup path now ends in the command arbiter's new count, with
32.9 ps to spare at the slow corner. Run 12 had 47.1 ps on a path in the
frame allocator.

The first global routes of this database overflowed by 6,651 tracks on
2,210 gcell edges (5,899 in run 13). The router's rip-up and two extra
rounds cleared them, as run 13 describes, and the final layout has no router
marker.

Project checks
--------------

``make signoff`` ran the project's checks on the same database::

    RULES reserved_tracks=0 unpadded=0 trunk_off_layers=0 abstract_reserved_tracks=0
    core_clk: 3691 port registers, mean insertion 341.9 ps, from 336.3 to 353.1 ps
    core_clk: 14155 clock pins, latency 329.3 to 358.7 ps, mean 343.8 ps, spread 29.4 ps
    ring_clk: 110 port registers, mean insertion 363.6 ps, from 362.2 to 367.1 ps
    VT_MIX slvt_share=0.00% limit=25% PASS
    UTILIZATION 53.61% target 52% within 3 points PASS
    scan_shift: 64 chains of 117 to 225 flops, 14260 in all
    SCAN_SHIFT PASS 4236 bits through chains
    X_CHECK PASS

The timing abstracts agreed with the flat timing at every port within
2.03 ps at SS, 0.98 ps at TT and 0.89 ps at FF, against the tolerance of
5 ps. On the same clone, ``make checks-refused``,
``handoff-refused``, ``flow-refused``, ``pin-order-refused``,
``check-random-start-refused`` and ``assertions-refused`` each refused every
bad input (17 broken copies of the RTL for the assertions).

CI (``bash .ci/run`` from a clean clone of commit 58c9a11 with an empty
``HOME``) passed in 7 minutes 40 seconds.

Review draws
------------

Two more draws of mutants and of DRC windows ran beside the sign-off. The
DRC draws ran on this database (``--only drc --seed 2`` and ``--seed 3``,
each with its own folder) and passed with no marker outside the classes
that stock blocks break too. Each draw ran on 95 windows, and the three
draws together reached 180 of the die's 475 windows, as read from where
each window's layout lies. The mutant draws with seeds 2 and 3 ran at
commit 2f13e97, whose RTL and bench are those of this run apart from one
assertion, which the mutant check does not read.

==========  =========  ==========  =====================================
Draw        All        Control     Survivors
==========  =========  ==========  =====================================
default     28 of 30   20 of 20    11, 15
seed 2      28 of 30   18 of 20    15, 22, 90, 94
seed 3      27 of 30   19 of 20    10, 11, 16, 93
==========  =========  ==========  =====================================

Every survivor has an answer. Where the mutated logic can reach the ports,
the bench has a new case that catches the mutant on a copy of the RTL with
the mutation applied by hand. Where it cannot, an RTL assertion checks the
reasoning in every run, and ``make assertions-refused`` shows each such
assertion firing on a copy of the RTL that breaks its rule.

=============  ==============================================  ==========================================
Draw, mutant   Change                                          Answer
=============  ==============================================  ==========================================
default 11     write buffer entry 7, ``set_value[7]`` stuck    assertion: entry 7 is never visible while
               at 1                                            P2 is valid, and never pending
default 15     reset term of a metadata macro's clock gate     a cell without function, listed in the
               stuck at 0                                      specification, section Clock gating
seed 2, 15     the even pool macro's write enable stuck at 1   assertion: a pop never reads a dead pool
                                                               word and a push never lands on a live one
seed 2, 22     bit 4 of the repack commit count stuck at 0     assertion: at most eight commits outstanding
seed 2, 90     a lock entry's release not seen by P2           assertion: a commit in P2 never names the
                                                               slot released at that edge
seed 2, 94     the fourth lookup queue entry never shifts      assertion: at most four lookups queued
seed 3, 10     reset value of ``first_index`` changed          assertion: ``first_valid`` rises only with
                                                               ``first_set``, and the reset value is listed
                                                               as without function
seed 3, 11     bit 4 of the arbiter's front-end queue count    assertion: the queue never fills
               stuck at 0
seed 3, 16     reset term of a pool macro's clock gate         a cell without function, as default 15
               inverted
seed 3, 93     write buffer entry aged on invalidation         assertion: an entry becomes visible only
                                                               through a write
=============  ==============================================  ==========================================

Mutant 93 of the default draw before run 15's fix (``flush_issued[8]``
inverted) was reasoned to change only the order of a flush's visits. That
reasoning was wrong: after a squash at an odd step count the sweep skipped
some locations and visited others twice, and no run checked it. The reset
run now fills every location with a dirty word and flushes under misses,
and the case fails on that mutant with 428 dirty pairs never written back.
The bench also gained cases for locked writes in each of the 48 lock
entries, a frame returned to a full pool, log queue pressure, the response
credits and a core reset during a ring access, each caught by the mutant
that it answers.

After this run
--------------

CI from a clean clone then failed once in its bench check: one build of the
bench by the simulator that the sign-off uses evaluated a ``&&`` in the host
model without its short circuit, and every run stopped on a null handle. A
second build of the same commit passed. Commit 5f291b1 nests the three
conditions of the bench that guard a queue read, with the same order of
random draws, and the release run (run 17) ran after it, at commit 58c9a11.

Not checked
-----------

The mutant draws with seeds 2 and 3 ran on commit 2f13e97, not on the clean
clone. The review draws cover 180 of the 475 DRC windows, not all of them.
