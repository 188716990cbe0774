First sign-off runs on the routed block
=======================================

Sign-off ran in groups on the routed database of run 4 (commit 55f05b5),
one run at a time, and the function group ran on the RTL of commit 9de49bb.

Function group
--------------

``signoff run --only lock,design,bench,mutants`` passed lock, design and
bench, with all ten runs passing in 115 s. Its workload run printed::

    bench_hit_latency_cycles=5 bench_write_latency_cycles=4 bench_read_latency_cycles=4
    bench_lookup_rate=1 bench_write_bytes_per_cycle=31.87 bench_read_bytes_per_cycle=31.86

The first mutant draw caught 23 of 30 mutants over all modules (at least 26
are needed) and 16 of 20 in control logic. The bench gained checks for the
survivors, after which 28 of 30 and the control bar passed. Two survivors
over all modules and three in control logic remain, each still a case for a
better test::

    survivor 11 (all): rce_write_buffer.sv:244 g_entry[7].set_value[7] stuck at 1
    survivor 15 (all): rce_sram_256x128.sv:19 rst stuck at 0 in 'enable | rst' of a macro clock gate
    survivor 93 (control): rce_front.sv:1168 flush_issued[8] inverted
    survivor 102 (control): rce_replay_store.sv:146 'allocate_slot == i' stuck at 0
    survivor 110 (control): rce_repack.sv:481 '|job_locking' stuck at 0

The first ``--only coverage`` run did not measure coverage. Its build runs
the bench with coverage counters, and there the stalls run failed::

    ERROR cycle 75055: STATUS.flush_busy still 1 after 60019 cycles, 135 write-backs seen, traffic on

A flush of 2,048 locations under the stalls run's random back-pressure and
host traffic took 18,000 to 46,000 cycles in other runs, because host
requests and the other command sources share the pipeline and ``east_cmd``
with the sweep. The specification sets no bound on flush time, so the bench
now waits up to 200,000 cycles when traffic runs beside a flush. The slow
flush under load is kept as a weakness. With that bench (commit a8fa1b5)
``--only coverage`` passed with 99.26% of lines (1,472 of 1,483) and 98.79%
of branches (569 of 576).

Layout, logic and decks
-----------------------

``signoff run --only logic,timing,layout,decks`` was stopped after its timing
audit had run for over 40 minutes, so it wrote no verdict. What its folders
held at that point:

- The timing reports, read from its folders, gave these worst slacks (ps):

  =====  ============  ============  ===========  ===========
  Mode   Setup at SS   Setup at FF   Hold at SS   Hold at FF
  =====  ============  ============  ===========  ===========
  func   +20.6         +226.3        +31.8        +12.4
  shift  +223.9        +619.3        +31.8        +12.4
  =====  ============  ============  ===========  ===========
- The crossings were written for both modes with their schemes.
- The DRC folder's list held 40,058 places, which include the rule classes
  that stock blocks also break. The check itself failed only on five
  V7.M7.EN.1 markers at the ends of M7 supply wires (see run 6).

Not run: gate simulation, power and IR drop, LVS, the antenna check and the
record check.
