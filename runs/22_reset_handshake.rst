.. ----------------------------------------------------------------------------
.. 22_reset_handshake.rst
.. Register port across a short rst_n, run r30-f3
.. ----------------------------------------------------------------------------

=============================================================
Run 22: the register port across a short rst_n, run r30-f3
=============================================================

Cause and fix
-------------

A rst_n pulse that held no rising clk_reg edge (2.5 ns, three core edges)
reset the clk_core and clk_div4 ends of the register handshake two of their
own edges after it ended. The clk_reg end, whose reset is synchronous, kept
its state and request toggles until the next clk_reg edge, up to 10 ns
later, and the request synchronizers kept the old toggle. After an odd
number of accesses the far end took that toggle as a request and loaded
the held address and data, which have no reset. The last access was then
carried out again, or, with a held address outside its space, never
acknowledged, and the port hung until a long reset.

Commit 62fd33a adds two reset synchronizers in dbf_clocks
(u_rst_core_port and u_rst_div4_port) that take the clk_reg
synchronizer's output in place of rst_n. They assert with rst_n and
release two of their own edges after the clk_reg end is released, by
which time the clk_reg end has been reset at two clk_reg edges and the
request synchronizers hold the cleared toggles. dbf_regs resets its far
ends on them. The specification (Sections 5.1, 5.2, 9.3 and 10) states
the order, and review case H1 lists the failing case.

Test
----

The bench run reset_pulse (tb/dbf_tb_reset_pulse.svh) makes 28 cases:
pulses of 2.5 and 6 ns starting 1 and 300 ps after a rising clk_reg edge,
each after one, two and three writes to ACTIVATE_FRAME and to DELAY_BIAS
and after a FRAME_LOAD read followed by a STEER_CONTROL read. Each case
reads the reset values and writes and reads back a register in both spaces.
It runs inside the quiet register run, since sign-off's bench takes twelve
runs at most.

================================== ========================================
RTL                                reset_pulse
================================== ========================================
47c541e (before the fix)           FAIL: 88 failures with the failure limit
                                   raised, replays after one and three
                                   writes in both spaces, every access
                                   timed out after the read case
62fd33a                            BENCH PASS, and every other bench run
================================== ========================================

On the RTL of 62fd33a sign-off's function checks passed: bench 16 of 16,
coverage (lines 99.9%, branches 99.8%), mutants 93.3% with the same
survivor as before (mutant 2), and its gate-level runs passed 24 of 24 on
the synthesized netlist and on the global-route database's netlist. Its
crossing check asked for one entry, the clk_reg synchronizer's output into
the two new synchronizers, which signoff/kyoga_dbf.common.toml lists with
the reset scheme. The CI targets on the RTL (model, two-slice check, edge
testbench, gate bench and its case, comparison short form and its two
cases, drop-in cases) all passed.

Layout
------

Run r30-f3 is the whole flow of commit 62fd33a (the flow of 8ed48b2 with
the new RTL) from an empty build folder, made by make gds on 8 threads in
2 h 59 min. Timing is the flow's at SS and 800 ps until the final row,
which is sign-off's.

========================== =========================================================
Stage                      Result
========================== =========================================================
Synthesis                  49,350 cells (49,335 counted by sign-off), utilization
                           50.2%, 52.8% after scan
Placement                  clk_core +2.0 ps, hold -10.1 ps at FF before repair
Clock tree                 clk_core +3.5 ps, hold +5.5 ps at SS after repair
Global route               clk_core +1.7 ps, no overflow, 407,030 um; the flow's
                           electrical report empty
Detailed route             0 violations, 62.2 min, 22.9 GB at peak
ECO before the reroute     clk_core -31.6 ps at SS on 3 endpoints; hold +15.5 ps at
                           SS and +13.0 ps at FF in func, +23.0 and +13.0 ps in scan
SLVT clock step            1,024 clock cells to SLVT, 3 swaps taken back; clk_core
                           latest 359.0 ps, 1,437 sinks over the 335 ps limit; worst
                           crossing 46.0 ps
Reroute                    0 violations, 58.6 min, 23.5 GB at peak
Setup recovery             12 cells to SLVT in one round (4 endpoints below 11 ps,
                           worst -29.9 ps), 6,525 cells kept for hold
Macro gates                6 gates moved, every macro within 71.6 ps
Finish                     clk_core +16.0 ps, hold +14.7 ps at SS
========================== =========================================================

Sign-off
--------

Both whole runs (make signoff-run, and the same command for
signoff/kyoga_dbf_1250.toml) passed every check but the record, which held
release 2.0's figures and no row for grade 1250:

::

    SIGNOFF FAIL kyoga_dbf (not signed off): 28 passed; failed: record
    SIGNOFF FAIL kyoga_dbf_1250 (not signed off): 28 passed; failed: record

=============================== =============== =============== ===============
Figure                          r30-f1 (1125)   r30-f3, 1125    r30-f3, 1250
=============================== =============== =============== ===============
Setup at SS                     +100.6 ps       +104.9 ps       +16.0 ps
Hold                            +8.8 ps         +9.2 ps         +9.2 ps
Power at TT with the workload   47.59 mW        47.98 mW        51.64 mW
Electrical                      81 slew misses  pass            pass
Goals                           8 of 8          8 of 8          7 of 7
Cell area                       8,416.4 um2     8,394.3 um2     8,394.3 um2
Wire length                     309,660 um      310,500 um      310,500 um
=============================== =============== =============== ===============

Power at grade 1125 is 0.02 mW under the 48.0 mW goal. With the
electrical and record rows taken out of signoff/pending, whole runs of
both configurations with --record (the record check is not applicable in
a recording run) gave the same figures and wrote runs/signoff.csv:

::

    SIGNOFF PASS kyoga_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kyoga_dbf_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

The own clock report passed at SS and FF. At SS:

::

    clock         sinks     min_ps     max_ps    mean_ps    skew_ps  target_ps   result
    clk_core       6421      290.8      345.5      318.3       54.7      350.0     pass
    goal clk_core insertion   345.5 ps against   340.0 ps: missed
    goal crossing skew    50.5 ps against    60.0 ps: met

The latest clk_core sinks are sub-filter registers in the east
(u_subfilter.g_bank[1].middle[2][26] at 345.5 ps). The SLVT clock step
stopped with 1,437 sinks over its 335 ps limit, where every further swap
would have taken a crossing register below its floor, against 80 on
r30-f1, whose tree came out 17 ps earlier at its latest sink. The
requirement's 350 ps is met; release 3.0's goal of 340 ps is not. Macro
skew is at most 64.3 ps (the derotator's table), and 46.9 to 58.4 ps at the
delay memories.

Design statistics: 59,151 cells, SLVT 5.0% (2,970 cells), cell area
8,394.3 um2, placed utilization 57.3%. IR estimate: 0.686% on VDD and
0.500% on VSS. The scan shift simulation (8 chains), the four-state and
divider-sync simulations, the edge testbench, the two-slice check (9,164
pairs of valid sums equal), the comparison with release 1.1 (COMPARE
PASS), the delay-memory gate bench and make views-dropin (views from this
database equal to release 2.0's, the grade-1250 constraints scaled in 6
commands and equal in 65) all passed. Each was run as its own make
target, one after another, not as one make signoff.
