.. ----------------------------------------------------------------------------
.. 09_full3_gated.rst
.. Full run of the memory-gated RTL with the closure flow
.. ----------------------------------------------------------------------------

=================================================
Run 09: full-3, memory clock gates and new flow
=================================================

Run full-3 took the RTL with the memory clock gates (commit 71f2a3f, before
the frame-timed control) through the flow of commit 61e98f9 on 8 threads:
hold for func and scan after the clock tree and global route, removal
padding, divided-sink grouping, the memory gates beside their macros, and
the grid with M7 to M9 straps every 5.4 um (run 07). Sign-off's slack,
clock, electrical, power and IR checks ran on the routed database before
the ECO stage (signoff run --only slack,clocks,electrical,power,ir -D
stage=route). Slack and clocks ran again on the final database after the ECO stage; the
whole sign-off run of this layout was not made.

Stages
------

The table gives the flow's own figures. Setup is the worst clk_core slack
at SS, hold the worst slack after the stage's last hold session.

=================== ========== ========== ================ ========== =========
Stage               WNS (ps)   TNS (ps)   Hold (ps)        Overflow   DRC
=================== ========== ========== ================ ========== =========
placement           -66.9      -468.6     -12.3 FF         \-         \-
clock tree          +6.2       0.0        +9.3 scan FF     \-         \-
global route        +5.2       0.0        +8.6 scan FF     0          \-
detailed route      \-         \-         \-               \-         0
=================== ========== ========== ================ ========== =========

The hold sessions after the clock tree added 1,166 cells for func at FF,
386 for scan at SS and 465 for scan at FF, with 9 removal cells; after global
route 77, 0 and 45, with 4 removal cells. Global routing used 19.4% of the
capacity, M2 at 49.6%. Detailed routing took 79 minutes and ended with no
violation after six iterations (971, 401, 3, 2, 2, 0).

The ECO stage then put the SLVT tap buffer in front of the divided taps on
the clk_core port net (the divider flop's clock pin read 93.1 ps at TT
before it), added 97 hold cells for func at FF and 6 for scan at FF (none
at SS, where hold read +15.9 ps in both modes on the extracted wires), and
routed the block again from its guides, with no violation after six
iterations.

Sign-off on the routed database
-------------------------------

::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        45 of 47 items passed
          fail pending/hold/scan/*: nothing fails under the pending row
          fail pending/removal/scan/*: nothing fails under the pending row
    OPEN  clocks       17 of 19 items passed
          fail slew/func/TT: 93.053 ps (at most 60), u_clocks.u_div4_flop/CLK;
               1 of 7216 pins over
    PASS  power        4 of 4 items passed
    FAIL  ir           2 of 3 items passed
          fail pending/drop/*: nothing fails under the pending row
    figures: power_mw=50.235 period_ns=0.8889 setup_slack_ns=0.017877
             hold_slack_ns=0.001896

Slack fails only because three rows of the pending list no longer fail, and
those rows are now removed. The one clock pin over 60 ps is the clk_div4
divider flop on the clk_core port net, which the ECO stage's tap buffer
mended in full-2; every divided-clock register pin meets the limit, against
ten pins at 83.3 ps in full-2.

The table compares full-3 with full-2. Slack is worst over both modes and
all three corners.

=============================== ===================== =====================
Figure                          full-2 (after ECO)    full-3 (routed)
=============================== ===================== =====================
setup, func, SS                 +20.8 ps              +17.9 ps
hold, worst                     -26.2 ps (scan FF)    +1.9 ps (FF)
removal, scan, FF               -1.4 ps               +23.6 ps
clock-pin edge, registers, TT   83.3 ps               under 60 ps
power at TT (sign-off)          93.6 mW               50.2 mW
register files, view power      49.6 mW               8.8 mW
static drop VDD / VSS           5.52% / 4.01%         0.77% / 0.84%
=============================== ===================== =====================

The memory clock gates took the register files' view power from 49.6 to
8.8 mW, and the drop fell with the power and with the grid of run 07.

Clock report
------------

The project's clock report ran on the routed database with extracted
parasitics, one corner a session. The memory gates brought every delay
macro within 80 ps of its data registers, but the clock targets are missed:

::

    corner ss
    clock         sinks     min_ps     max_ps    mean_ps    skew_ps  target_ps   result
    clk_core       5804      323.9      370.0      344.3       46.1      350.0     FAIL
    clk_div2         47      365.6      381.6      375.4       16.0      420.0     pass
    clk_div4       1264      355.8      436.6      374.0       80.7      420.0     FAIL
    clk_core   clk_div4         22         21.1        101.8       80.0     FAIL
    clk_div4   clk_core       2416        -92.9          1.4       80.0     FAIL

    corner ff
    clk_core   clk_div4         22         11.9         81.5       80.0     FAIL
    clk_div4   clk_core       2416        -88.1          1.4       80.0     FAIL

The latest clk_div4 sinks are the west interface's registers
(u_regs.sbus_wdata*, 436.6 ps), which now sit behind the new group buffers:
each group buffer is fed from a net one level above its leaf, so the group
adds a stage to the west branches, as the trial of run 07 showed at the
clock tree (clk_div4 spread 80 to 96 ps). In full-2 the same crossings read
at most 55.1 ps. The latest clk_core pin is the q2 register file's clock
behind its gate (370.0 ps), with registers up to 362.4 ps. The next attempt
feeds each group from the branch that arrives earliest, and balances the
grouped branches against the rest of clk_div4 before timing repair.

Second attempt at the divided trees
-----------------------------------

The late west branch was traced at the clock tree on the frame-timed RTL's
placement (grt-4). Six late registers sat on a net below a leaf net, so the
depth rule hung their two group buffers on the leaf net
clknet_4_11__leaf_clk_div4_regs, whose driver stood 100 um east of them:
388.7 ps at the driver, 416.4 ps at the group buffer's input and 453.5 ps
at its output, where the other groups read 401 to 418 ps. Each group buffer
is now fed, once the divided trees are tapped, from the net feeding a leaf
buffer of its branch whose arrival at the group, with the wire to it, is
earliest (commit 3b54972). The table gives the clock-tree figures at SS on
placement estimates, which read about 40 ps above the routed ones.

================================= =================== ===================
Figure                            before              after
================================= =================== ===================
clk_div4 insertion, SS            379.5-454.3 ps      379.5-423.7 ps
clk_div4 insertion, FF            228.1-296.4 ps      228.1-269.3 ps
clk_core to clk_div4 skew, SS     -10.1 to 86.9 ps    5.4 to 56.6 ps
clk_core to clk_div4 skew, FF     -13.7 to 64.7 ps    -6.3 to 37.4 ps
worst clk_div4 pin edge, TT       26.6 ps             26.2 ps
setup at SS, clk_core             +3.5 ps             +3.5 ps
================================= =================== ===================

clk_core itself (407.3 ps on these estimates at u_regs.cbus_wdata[20] and
core_rdata_hold*, 370.0 ps routed on full-3) and the derotator table's skew
to its input registers (86.8 ps at SS) were not changed by this attempt and
stay open. The attempt was judged at the clock tree only, not routed.

Sign-off on the final database
------------------------------

After the ECO stage, sign-off's slack and clock checks ran on the final
database (signoff run --only slack,clocks -D stage=final):

::

    FAIL  slack        45 of 47 items passed
          fail pending/hold/scan/*: nothing fails under the pending row
          fail pending/removal/scan/*: nothing fails under the pending row
    FAIL  clocks       19 of 20 items passed
          fail pending/slew/*: nothing fails under the pending row
    figures: period_ns=0.8889 setup_slack_ns=0.019191 hold_slack_ns=0.009108

Every failure is a pending row that no longer fails, and those rows are
removed. Setup is +19.2 ps at SS in func mode, hold +9.1 ps at FF in both
modes, removal +25.7 ps at FF in scan mode, and every clock pin meets the
60 ps edge at TT. The other groups (function, logic, layout, decks, power
and IR) were not run on the final database.

Own IR estimate
---------------

scripts/ir_estimate.tcl ran on the same database with sign-off's instance
power. With each macro charged exactly the specified figure (12.4 mW of
macros, 39.8 mW in all) it gives:

::

    VDD  PASS  0.689 % (at most 2.5),  4.82 mV at clkbuf_leaf_358_clk_core_regs
    VSS  PASS  0.827 % (at most 2.5),  5.79 mV at clkbuf_6_16__f_clk_core_regs

With the kit views' power plus the specified figure, as sign-off counts it
(50.2 mW, 22.8 mW of macros), it gives VDD 0.770%, sign-off's figure.

Frame-timed RTL through global route (grt-4)
--------------------------------------------

The frame-timed RTL (57,045 cells synthesized against 52,562, the new unit
dbf_frame holding about 2,050 of the added cells) was taken through global
routing with the same flow, on 4 cores beside full-3. Placement read
clk_core -23.0 ps at SS on 16 endpoints, and global routing +5.1 ps with no
overflow (20.7% of the capacity, M2 at 51.0%). The frame number's copy into
the steering engine is the new clk_core to clk_div4 crossing; clk_div4
setup was +165.3 ps at global route. It was not routed in detail.

Not run
-------

The clock report on the final layout, the gate-level runs, equivalence, crossings, DRC
and LVS of this layout were not judged in the session. The setup margin
is 2.9 ps below full-2's.
