.. ----------------------------------------------------------------------------
.. 17_release20_f3.rst
.. Release 2.0 finished as run r20-f3, with the macro gate stage
.. ----------------------------------------------------------------------------

==========================================================
Run 17: r20-f3, release 2.0 finished and recorded
==========================================================

Run r20-f3 built release 2.0 from the clock tree on with the flow of
commit 99a0e63, in the working checkout by make on 8 threads, from the
placement of r20-f2 (commit 783e2e8, an equal content stamp), and then ran
the macro gate stage of commit 1afc9b4 and the finish again. Run 16 gives
its clock figures up to the SLVT clock step. This record gives the rest:
the ECO, the reroute, the setup recovery, the own clock report on the
finished layout, the new stage, and sign-off's whole run with --record.

ECO, reroute and setup recovery
-------------------------------

::

    stage                         result
    SLVT clock step (SS)          665 clock cells to SLVT in six rounds, clk_core latest 335.0 ps,
                                  0 sinks over the 335 ps limit (estimates for the ECO's new nets)
    hold, func at SS              6 cells added
    hold, func at FF              1,077 cells added
    hold, scan at SS and FF       0 and 24 cells added
    ECO reroute                   0 router violations
    setup recovery, swap at SS    19 endpoints below 25 ps, worst +3.7 ps; 50 cells to SLVT,
                                  6,070 cells kept for hold (the four lists)
    setup recovery, hold check    func FF +8.6 ps, func SS +17.2 ps, scan FF +40.8 ps,
                                  scan SS +41.9 ps (floor 7.0 ps)
    flow timing after finish      clk_core setup +26.5 ps at SS, hold +15.8 ps at SS

The hold at u_frame.steer_frame[26]/SI that stopped r20-f2 did not recur:
with every delay buffer removed at the clock tree, no trunk net was timed
on estimates in the hold repair.

Own clock report on the first final database
--------------------------------------------

make clock-report on the first final database (SS, extracted) met
insertion and crossing skew, but four delay memories missed the
specification's 80 ps macro skew target:

::

    clock      sinks   insertion (ps)   mean (ps)
    clk_core   6419    282.8-324.0      311.4
    clk_div2     47    334.8-347.4      342.5
    clk_div4   1294    331.0-381.9      355.9

    macro                          gate flavour   skew (ps)
    u_delay_mem.u_ram_i0.u_macro   SLVT           22.3 to 83.5   FAIL
    u_delay_mem.u_ram_i1.u_macro   SLVT           21.8 to 84.5   FAIL
    u_delay_mem.u_ram_i2.u_macro   SLVT           19.0 to 86.2   FAIL
    u_delay_mem.u_ram_i3.u_macro   SLVT           16.9 to 88.5   FAIL

A session on a copy of that database (SS, extracted, 4 threads) gave the
worst path: u_subfilter.wr_word_i[43] (late clock arrival 314.8 ps, behind
the sub-filter's word gate on the main clk_core tree) into
u_delay_mem.u_ram_i3's wdata_in[43], whose write clock arrives at 243.3 ps
on the early edge, behind its write gate on the register tree. The skew
that the timer reports, 88.5 ps, is that 71.5 ps difference with the
26.7 ps clock uncertainty, less 9.7 ps of reconvergence pessimism; the
path's setup slack is 487.2 ps. The SLVT clock step had swapped the delay
memories' write and read gates (ICGx4, RVT to SLVT) in its first round,
when their macros were above the 335 ps limit, and later rounds swapped
the register tree's trunk above them (clkbuf_1_1_0_clk_core_regs,
clkbuf_2_3_0_clk_core_regs). With the step's clk_core floor at 280 ps,
below every sink, nothing held the early delay memories back.

The same session tried the eight gates of u_ram_i0 to u_ram_i3 in each
flavour (SS skew from the clock report's procedure; hold slack into the
macros' inputs at FF from a session at FF):

::

    gates   skew at SS, worst of the four   hold into the macros at FF, worst
    SLVT    88.5 ps                         16.2 ps
    LVT     77.5 ps                         11.9 ps
    RVT     68.2 ps                          2.7 ps

RVT gives the most skew margin but breaks the 7 ps hold floor at FF, so
the gates go to LVT, the nearest flavour that meets the target.

Macro gate stage
----------------

Commit 1afc9b4 adds a stage between the setup recovery and the finish
(flow/eco_macro_gate.tcl). For each macro whose skew, as the own clock
report counts it, misses the target at SS, it tries its clock gates'
flavours nearest first (SLVT, LVT, RVT in speed order) and lists the first
that meets it. The pick step runs on extracted wires and writes no
database. The apply step swaps the listed gates on the routed database,
read afresh without extraction, since the flavours share one layout and
keep every wire. The setup recovery's check step then checks hold in each
mode at FF and SS against the 7 ps floor. The report procedure moved from
scripts/clock_report.tcl to flow/macro_skew.tcl, so that the stage and the
report judge the same figure. make gds then ran only the new stage, the
finish and the stream-out.

::

    macro                          before (ps)     after (ps)    gates
    u_delay_mem.u_ram_i0.u_macro   22.3 to 83.5    35.8 to 72.2  write and read gates SLVT to LVT
    u_delay_mem.u_ram_i1.u_macro   21.6 to 84.6    35.2 to 73.2  write and read gates SLVT to LVT
    u_delay_mem.u_ram_i2.u_macro   18.9 to 86.5    32.3 to 75.1  write and read gates SLVT to LVT
    u_delay_mem.u_ram_i3.u_macro   16.7 to 88.9    30.2 to 77.5  write and read gates SLVT to LVT
    gates swapped 8

    hold check after the stage     func FF +8.6 ps, func SS +17.2 ps, scan FF +40.8 ps,
                                   scan SS +53.1 ps

The stage's own "before" figures were taken on the database before fill,
so they differ from the clock report's by up to 0.4 ps.

Own checks on the final database
--------------------------------

Run with make on 1afc9b4 beside sign-off's --record run:

::

    check                 result
    clock report, SS      PASS: clk_core 284.6-324.0 ps (goal 340 ps met), clk_div2 334.8-347.4,
                          clk_div4 331.0-381.9; macros within 79.0 ps (u_delay_mem.u_ram_q1);
                          crossings: core to div2 18.3 to 39.7, div2 to core -27.2 to -17.3,
                          core to div4 13.8 to 56.3, div4 to core -60.1 to -9.2 ps
                          (release goal 60 ps: missed by 0.1 ps)
    clock report, FF      PASS: clk_core 174.8-220.1 ps, every crossing within 30.8 ps
    design statistics     SLVT 2.2% (1,265 cells), cells and macros 56.6% of the core placed
    scan shift            PASS, 8 chains of 981 and 982 flops
    four-state            PASS
    IR estimate           PASS, 0.959% VDD, 0.649% VSS at the specified macro power
    divider sync          PASS
    edges                 PASS (core_reset_sweep, load_edge_write)
    coherence             PASS, 9,164 pairs equal
    comparison            PASS, 36 of 36 runs
    views, drop-in        PASS: 183 pin shape classes, 181 signal and 2 supply pin shapes as
                          release 1.1's; outline and LEF as release 1.1's

The worst clk_div4 to clk_core pair was found in a session of its own on
a copy of the final database (SS, extracted): u_steering.st_wr_data[37]
(clk_div4, 362.5 ps) into u_coef_file.g_word[12].weights[15] (clk_core,
302.4 ps). The coefficient file's words were the latest clk_core sinks
before the SLVT clock step (374.6 ps in its first round), and the step
made their branch the faster one.

Sign-off
--------

signoff run signoff/kyoga_dbf.toml --record -j 8 on the final database of
1afc9b4: 28 checks passed and the record wrote 19 figures; it failed only
on the pending row of the record, which had nothing left to hold, so the
row was removed (commit 04af618). The first --record run, on the database
before the macro gate stage, read the same setup and hold and 46.86 mW.

::

    setup/func/SS          +26.5 ps   u_frame.frame_number[0] to u_frame.number_plus_one[30]/D
    hold/func/FF           +8.4 ps    u_frame.steer_frame[13] to u_steering.update_number[13]/D
    hold/scan/FF           +8.6 ps    u_subfilter.wr_word_q[1] to u_delay_mem.u_ram_q2 wdata_in[1]
    removal/scan/SS        +54.9 ps   rst_n to u_clocks.u_rst_div2.u_stage1/SETN
    power (TT, workload)   46.85 mW
    IR drop                1.06% VDD, 0.71% VSS
    drc                    258 rules run, passed
    gate-level             24 of 24
    mutants                28 of 30, 20 of 20
    coverage               99.9% lines, 99.8% branches
    goals                  8 of 8 (power 46.846 mW at most 48, setup 26.5 ps at least 14,
                           hold 8.4 ps at least 7, latency 44)
    figures                synth_cells 49,314, cell_area 8,225.7 um2, wire length 307,910 um

Shift from clock tree to routed
-------------------------------

clk_core's latest sink read 409.7 ps at the clock tree on placement
estimates and 324.0 ps on the final layout, a shift of -85.7 ps (r20-f1:
-63.9 ps). The SLVT clock step and the delay buffers' removal make part of
it (389.0 ps after routing, before the ECO).

Release run
-----------

signoff run signoff/kyoga_dbf.toml --release -j 6 on the tree of commit
b35eafc (the record of 04af618 and documents) gave SIGNOFF PASS
kyoga_dbf, 29 passed, with lock 3 of 3 and record 21 of 21. The clean-
checkout make signoff is run 18 (runs/18_clean_signoff_r20.rst). The views
were written by make views in the working checkout; make signoff writes
them again through the drop-in check.

Shared swap list and the setup recovery's failing case
------------------------------------------------------

After the release run, the apply steps of the setup recovery and of the
macro gate stage, which repeated one loop, were joined in one procedure
(flow/swap_list.tcl). make eco-setup-vt-case then stopped before its
check, with "no instance clkbuf_0_u_mac_lane.g_pending[2].pending_clock[1]":
the hold list of r20-f3 holds clock buffers that the tree builder named
after nets, whose database names keep escaped brackets, and the case
looked names up with the escapes removed. The shared lookup tries each
name plain, as listed, and with its brackets escaped, and the case uses
it. make gds rebuilt the setup recovery, the macro gate stage and the
finish with each change; the results are given below.

::

    rebuild with the shared procedure and lookup   final.def, final.v, final_pg.v equal byte for byte
                                                   to those of 1afc9b4; swap lists equal (50 and 8)
    make eco-setup-vt-case                         6,049 cells to SLVT; "func mode at ff has -5.8 ps
                                                   of hold at u_steering.update_number[13]_reg/D,
                                                   below the floor of 7.0 ps": fails on its floor,
                                                   as it must

The sign-off runs above were not repeated on the rebuilt database, whose
DEF and netlists are those that they judged.
