.. ----------------------------------------------------------------------------
.. 07_closure_trials.rst
.. Flow changes judged at the clock tree and global route
.. ----------------------------------------------------------------------------

==============================================
Run 07: closure trials before the next full run
==============================================

The misses of run full-2 were traced on its databases, and each fix was
judged at the clock tree or global route before the next full run. Trials
ran on copies of full-2 (RTL c982380) on 4 threads, one corner per session,
except the memory clock gates, which were placed and given a tree from the
gated RTL (commit 71f2a3f). None of these trials was routed in detail, so
their figures are estimates from placement or global-route parasitics.

Scan-mode hold and removal
--------------------------

The flow repaired hold against the func constraints only, so shift and
capture paths were left to the routed ECO, and the ECO's scan-mode repair
then lost up to 44 ps when the block was routed again. The path that missed
at sign-off, u_regs.held_wdata[30]_reg to u_regs.sbus_wdata[30]_reg, went
from +17.6 ps after the ECO's scan session to -26.2 ps after the reroute,
at FF. The loss was in the clock. The clock ECO had resized the leaf driver
clkbuf_4_10__f_clk_div4_regs, which took the wires off its net, and the four
hold sessions then timed that leaf as 5.4 fF of pins. Routed, the leaf
carried 26 fF with an 80 ps edge, and the capture clock came 47 ps later.
The other 13,440 endpoints lost at most 9.0 ps.

In scan mode rst_n reaches the clk_core reset synchronizer's first stage
(u_rst_core.u_stage1/SETN) through one BUFx2 with a 58 ps edge, while that
flop's clock arrives 31 ps after the mean, so removal missed by 1.4 ps at
sign-off and by 24.2 ps at the clock tree.

Hold is now repaired after the clock tree and after global routing in
three sessions, func at FF, scan at SS and scan at FF, each with its mode's
constraints alone. The same sessions put delay cells in front of every
asynchronous pin whose removal slack is under 25 ps. The ECO's hold
sessions now time nets without wires on placement estimates, not as bare
pin loads.

========================================= ======================= ================
Figure                                    full-2 flow             new flow
========================================= ======================= ================
clock tree, scan FF hold / removal        -122.0 (172) / -24.2    +8.9 / +25.6
clock tree, scan SS hold / removal        -160.7 (160) / -6.1     +20.8 / +45.5
clock tree, func FF hold                  +9.6                    +10.0
clock tree, clk_core setup at SS          +7.2                    +7.2
global route, clk_core setup at SS        -4.5                    -5.3
global route, scan FF hold / removal      not timed               +10.0 / +28.4
hold buffers, clock tree                  1,408                   1,408 + 356 +
                                                                  459 (scan)
========================================= ======================= ================

The removal cells cut the func-mode rst_n bound at SS from 408 to 191 ps of
slack, which still passes.

Divided-clock edges
-------------------

Ten clk_div4 register clock pins had an 83.3 ps edge at TT after routing.
The tree builder clusters the sinks of a net only above 200 sinks, and the
divided trees have 144 and 47, so it split them into halves along the strip.
The leaf clkbuf_4_10__f_clk_div4_regs at x 146 um fed ten registers at x 41
to 72 um, which were exactly the failing pins. Upsizing its driver could not
shorten the wire. After the tree, every divided-clock register more than
40 um from its leaf driver is now grouped with its neighbours (at most 16
within 20 um) behind an SLVT BUFx8 of its own.

========================================= ============ ==============
Figure at TT                              full-2 flow  new flow
========================================= ============ ==============
clock tree, worst clk_div4 register pin   182.8 ps     43.1 ps
clock tree, worst clk_div2 register pin   81.4 ps      31.2 ps
global route, worst clk_div4 pin          not timed    35.9 ps
global route, worst clk_div2 pin          not timed    42.6 ps
clock tree, clk_div4 insertion at SS      369-449 ps   366-461 ps
========================================= ============ ==============

The groups add a stage on the west branches, so clk_div4's spread at the
clock tree grew from 80 to 96 ps on placement estimates. Full-2 came out
60 ps lower once extracted, and the next full run shows whether the spread
holds.

Memory clock gates
------------------

Each gate is placed in the pin channel beside its macro's clock pin, and its
clock input joins the core tree one level above the leaf of the macro's
nearest register, then moves up one level at a time, at most three times,
while the macro still arrives more than 10 ps after that register. The
clock report now lists every macro pin behind its gate and fails a macro
more than 80 ps from the registers that launch into it or capture from it.

========================================= ==================== ================
Figure at SS, clock tree                  ungated (full-2)     gated
========================================= ==================== ================
delay and derotator macro arrival         402-413 ps           363-400 ps
macro skew to its own data registers      up to 95 ps, fails   16-75 ps
clk_core insertion                        346-413 ps           343-400 ps
clk_core setup                            +7.2 ps              +6.2 ps
========================================= ==================== ================

Full-2's clk_core insertion fell from 413 ps at this stage to 374 ps
extracted, so the 350 ps target is not shown by this trial.

Power grid
----------

The drop was split by setting the resistance of one layer group after
another to nearly zero, on full-2's instance power from sign-off (93.6 mW,
65.9 mW in macros). M9 and its vias held 58% of the VDD drop and 60% of the
VSS drop, M8 17% and 2%, the rails 11% and 16%, and M5 and M6 under 5%. M9
was 1.6 um every 10.8 um per rail and is fed only under the pads. Attempt 1
put M8 and M9 at 1.7 um every 5.4 um with the deck's 1 um wide-metal
spacing, so each pad covers two or three straps of its rail. Attempt 2 added
M7 at 5.4 um. The project's own estimate (scripts/ir_estimate.tcl) reproduced
sign-off's 5.522% and 4.009% exactly on full-2 before any change.

================= ======================= ========= =========
Grid              Power                   VDD       VSS
================= ======================= ========= =========
full-2            93.6 mW (sign-off)      5.52%     4.01%
full-2            40.1 mW (specified)     2.25%     1.82%
attempt 1         93.6 mW (sign-off)      2.40%     1.99%
attempt 2         93.6 mW (sign-off)      2.21%     1.73%
attempt 2         40.1 mW (specified)     1.23%     1.16%
================= ======================= ========= =========

"Specified" charges each macro exactly the specification's figure (12.4 mW
in all) and leaves the kit views' own macro power out, "sign-off" adds the
figure to the views' power as sign-off does. Attempt 2 takes about 600 of
4,657 M7 tracks. The estimate fails as it must with every register file at
12 mW (VDD 3.15%). These drops were computed on full-2's placed instances
under the new grid, not on a routed layout.
