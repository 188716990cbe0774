Whole sign-off with the final bench
===================================

The whole sign-off ran at commit bd46011, on the database of run 10, with the
bench whose pool run reaches replay slot 4
(``signoff run signoff/cressida_rce.toml -j 8``). It took 53 minutes, and
its verdict line read::

    SIGNOFF PASS cressida_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from the report::

    PASS  mutants      2 of 2 items passed
            note: survivor 11 (all): rtl/rce_write_buffer.sv:244: u_front.u_commit.u_write_buffer.g_entry[7].set_value[7] stuck at 1 (Yosys's $dff, pin Q, bit 7 of 9)
            note: survivor 15 (all): rtl/rce_sram_256x128.sv:19: u_front.u_commit.u_write_buffer.rst stuck at 0 in 'enable | rst', in the logic of u_front.u_way3_bank1.u_clock_gate.enable
            note: survivor 93 (control): rtl/rce_front.sv:1168: u_front.flush_issued[8] inverted (Yosys's $dff, pin Q, bit 8 of 12)
    PASS  record       24 of 24 items passed, 0 s

=========================  ==========  ==========
Figure                     Run 10      Run 12
=========================  ==========  ==========
Setup, func, SS            +47.1 ps    +47.1 ps
Hold, func, FF             +11.8 ps    +11.8 ps
Setup, shift, SS           +211.1 ps   +211.1 ps
IR drop, VDD and VSS       2.11%,      2.11%,
                           2.01%       2.01%
Lines covered              99.07%      99.07%
Branches covered           98.63%      98.63%
Mutants caught, all        28 of 30    28 of 30
Mutants caught, control    18 of 20    19 of 20
=========================  ==========  ==========

Mutant 102 is now caught. Mutant 11 sets a bit of write buffer entry 7,
which admission lets only a direct write take, with the pipeline empty, so
its set value is never read. Mutant 15 removes the reset term of one macro's
clock gate, which the macro model does not show. Mutant 93 changes only the
order of a flush's visits, which the specification leaves free. These three
are reasoned about, not proved.
