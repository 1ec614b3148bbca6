.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the Kyoga-DBF block
.. ----------------------------------------------------------------------------

===========================
Kyoga-DBF integration notes
===========================

Kyoga-DBF is one slice of a four-antenna, four-aircraft receive beamformer,
delivered as a flat ASAP7 hard block. A baseband chip carries 16 slices, and
a combiner adds their partial beams, so every slice must run its dividers,
frame number and control actions in step with the others. These notes give
what the chip must provide and keep, and how to read the hand-off views.
Ports, registers and the rules behind them are in the Kyoga-DBF interface
document, and formats, the schedule and the control rules in the Kyoga-DBF
specification.

1. Clocks
=========

1.1 Clock ports and divided clocks
----------------------------------

The block has two clock ports. clk_div2 and clk_div4 are made on the block
from clk_core by a 2-bit phase counter and two divider flops, and are not
ports. The table gives each clock.

=========== ============ ====================== ===================================
Clock       Frequency    Source                 Used by
=========== ============ ====================== ===================================
clk_core    1125 MHz     port, chip PLL         core datapath, dividers, frame number
clk_div2    562.5 MHz    divider flop on block  south (combiner) port registers
clk_div4    281.25 MHz   divider flop on block  north (sample) port registers,
                                                steering engine
clk_reg     100 MHz      port, asynchronous     register port
=========== ============ ====================== ===================================

Both divided clocks rise at the clk_core edge that starts divider phase 0,
and clk_div2 also at the edge that starts phase 2. The north and south
interfaces are system-synchronous: a neighbour runs its own dividers from
the same clk_core and the same div_sync, and the block shows the phase of
each divided clock on clk_core. smp_phase is high in the core cycle that
ends with a rising edge of clk_div4, and cmb_phase in the core cycle that
ends with a rising edge of clk_div2. A neighbour can check its own
alignment against them.

1.2 Divider sync cadence
------------------------

div_sync is a pulse of one core cycle, sent to every slice by the chip. A
pulse is in phase when it is high at the clk_core edge at which clk_div4
rises, and then it changes nothing. The first pulse after rst_n aligns the
dividers and sets CLOCK_STATUS.aligned. A later pulse out of phase stretches
the divided clocks, never shortens them, sets CLOCK_STATUS.sync_error and
spoils the frames in flight, which leave with cmb_valid low.

The frame-number procedures (Section 3) assume that the chip sends div_sync
at the boundary of every frame whose number is a multiple of P, where P is
a power of two of at least 128 frames that also covers the arm writes of
every slice at start-up. P = 256 frames (3.64 us) serves 16 slices. A pulse
at any other time must still come at a frame boundary, so that it is in
phase.

2. Resets
=========

rst_n is asserted asynchronously and released through one reset synchronizer
per clock domain, so the chip may release it at any time. A pulse of any
width resets the whole block, the register port included, and the port's
clk_core and clk_div4 ends leave the reset only after its clk_reg end
(Kyoga-DBF specification, Section 5.2). The controller lowers reg_req during
rst_n, because a request still up when the clk_reg reset ends is served as a
new access. During rst_n the dividers stop. After rst_n the block is not
aligned, takes no north beat and sends no valid sum until the first div_sync
pulse. Every register returns to its reset value, and the frame number must
be loaded again (Section 3).

Each of clk_core, clk_div2 and clk_div4 can be reset alone by a
self-clearing pulse from SOFT_RESET, which lasts 16 cycles of its domain. A
soft reset never stops or shifts the divided clocks, and never moves the
frame number. A register access to a domain in reset waits and completes
after the reset ends, so the register port never hangs. From release 1.1 a
SOFT_RESET write that resets clk_core waits for a core cycle that ends at a
clk_div2 edge, at most one cycle or a divider hold, so that cmb_valid is low
in every cycle of that reset (Kyoga-DBF specification, Section 14.2). The
table gives the sequence at power-up.

====== ==================================================================
Step   Action
====== ==================================================================
1      Start clk_core and clk_reg with rst_n asserted, then release it;
       each domain's synchronizer releases its reset on its own clock
2      Send div_sync at the fourth core edge after rst_n rises or later,
       since an earlier pulse may be ignored; wait until
       CLOCK_STATUS.aligned reads 1
3      Load the tables and configuration registers
4      Arm and load the frame number (Section 3)
5      Push the first waypoints and activate the aircraft at a frame
====== ==================================================================

3. Frame number and rejoin
==========================

Each slice counts frames with a 32-bit frame number, set only by rst_n and
by a load. FRAME_CONTROL.arm makes the next div_sync pulse load FRAME_LOAD
as the number of the frame that starts at that pulse. Until the first load
after rst_n no timed action fires and no sum is valid. Aircraft activations,
NCO captures and waypoints name the frame in which they act, so every slice
applies them in the same frame whatever the order of its register writes.
Every such action must be written to every slice at least 64 frames ahead,
and the late flags read after that frame.

The specification gives the numbered procedures (Kyoga-DBF specification,
Section 6.5) for start-up of all slices, and for the rejoin of one slice
after a clk_core soft reset, a clk_div4 soft reset or rst_n, while the other
slices run on. A rejoin restores the steering state with a k = 0 waypoint
and the NCO phase with an activation whose start phase is extrapolated from
a phase captured on a slice in service. It is allowed only while the aircraft
runs no slew on the slices in service. The sums of the slice that rejoins
become valid again, and equal to those of the others bit for bit, once the
valid rules allow.

4. Port timing
==============

4.1 Budgets
-----------

Budgets are counted from the mean arrival of the port's clock at the block's
port registers. One layout serves two speed grades, grade 1125 (clk_core
at 888.9 ps) and grade 1250 (800.0 ps), and every slice of a chip must run
at one grade. The table repeats the budgets from the interface document.
They stay in ps at both grades, apart from the scan ports in the functional
mode.

============================== ========== ============= =============
Ports                          Clock      Grade 1125    Grade 1250
============================== ========== ============= =============
smp_data, smp_ant, smp_frame   clk_div4   input 1600 ps input 1600 ps
div_sync                       clk_core   input 400 ps  input 400 ps
cmb_i, cmb_q, cmb_tag,         clk_div2   output 890 ps output 890 ps
cmb_valid
reg_*                          clk_reg    4.0 ns        4.0 ns
smp_phase, cmb_phase           clk_core   266.7 ps      266.7 ps
scan_* in the functional mode  clk_core   266.7 ps      240.0 ps
scan_* in scan mode            clk_core   30% of 10 ns  30% of 10 ns
============================== ========== ============= =============

4.2 Timing the block at the chip
--------------------------------

The Liberty models relate every arc to the clk_core port. For a north input
the setup and hold arcs are taken at the clk_core edge E at which clk_div4
rises, the edge that ends the core cycle in which smp_phase is high. A beat
is launched at the previous clk_div4 edge, four core cycles earlier, so the
chip times these inputs with a setup multicycle of 4 and a hold multicycle
of 3 against clk_core (set_multicycle_path -end). A south output changes
its clock-to-output arc after the clk_core edge at which clk_div2 rises, and
is captured at the next clk_div2 edge, two core cycles later, so the chip
uses a setup multicycle of 2 and a hold multicycle of 1 (-start). These arcs
carry no derate, uncertainty or budget, and the chip adds its own. The chip
must time with propagated clocks, because with ideal clocks the timer
subtracts the model's clock-tree delay from every arc.

A clock-to-output arc holds only the late delay. On the extracted layout of
run full-4, with the block's 5% derates, the early arrival at the port is
up to 259 ps ahead of the late one at SS and 136 ps at FF on cmb_valid, and
about 70 ps and 36 ps on the data bits, so hold at a neighbour is better
checked flat, from the netlist and SPEF.

The models are written for func mode only. In scan mode every register
shifts on clk_core at 100 MHz, the dividers and reset synchronizers are
bypassed, and the scan ports have 30% of 10 ns each way. The chip times scan
mode flat, from the netlist, the SPEF and the scan constraints.

4.3 Constraints as delivered
----------------------------

The func and scan constraints are the block's own, in ps and fF. The
block's source constraints take the clk_core period from the variable
CLK_CORE_PERIOD_PS, so make views writes resolved copies that a chip
session reads with no variable set: kyoga_dbf.func.sdc for grade 1125 (the
name of release 2.0's file), kyoga_dbf.func_1250.sdc for grade 1250 and
kyoga_dbf.scan.sdc for scan mode, which does not depend on the grade. The
grade-1250 copy differs from the grade-1125 copy only in the clk_core
period, the bounds of rst_n and of the clk_reg crossings, and the scan
ports' budgets in the functional mode; the drop-in check holds it to that.
The chip must replace three block-level assumptions. The inputs are driven by a
BUFx4 and the outputs carry 6 fF. The budgets are taken from the mean clock
arrival at the port registers, through the procedure at_mean_arrival, which
the block's sign-off environment provides. clk_div2 and clk_div4 are
defined on the output pins of the bypass muxes inside the block
(u_clocks.u_div2_mux.u_cell/Y, u_clocks.u_div4_mux.u_cell/Y), which exist
only in the flat netlist.

5. Power
========

The block's supply pins are its M9 straps, VDD and VSS, 1.7 um wide every
5.4 um. The grid below them has M1 and M2 rails and M5 to M8 straps
(Kyoga-DBF specification, Section 11.2). The static drop limit is 2.5% of
the supply on each rail, judged with the bump model below. A chip whose
grid adds its own drop must share the limit between the levels, because
the drops add.

Bump sites lie on a 25 um grid that starts 12.5 um from the lower left die
corner. Site (i, j) carries VDD when i + j is even and VSS otherwise, so the
bumps of each rail are 50 um apart. Rows 0 and 2 span the die, and row 1
holds only the sites over the delay memory. Each bump has a 16 um square pad
and feeds every M9 strap of its rail under the pad. signoff/kyoga_dbf.power.toml
lists the feed points that follow from this model.

On the sign-off workload at TT release 2.0 draws 46.85 mW, counting the
kit views' macro power and the specified macro power together, and
36.41 mW with each macro at exactly the specified power (12.4 mW of
macros). With this bump model the static drop is 1.06% on VDD and 0.71% on
VSS at the first figure (sign-off), and 0.96% on VDD and 0.65% on VSS at
the second (own estimate), both on run r20-f3. Release 1.1 drew 53.3 mW
and 42.8 mW.

6. Hand-off views
=================

make views writes the views from the final routed database into
build/flow/views, one corner a session, and checks that they agree (the
same ports and directions in the abstract, the three Liberty models and the
netlist, and the same die in the abstract and the GDS). The table lists the
files.

=========================== ==================================================
File                        Contents
=========================== ==================================================
kyoga_dbf.gds               merged and filled layout, top cell kyoga_dbf; the
                            fakeram macros are empty cells
kyoga_dbf.lef               abstract: pins, obstructions, VDD and VSS pins on
                            the M9 straps
kyoga_dbf_ss.lib,           timing models at SS, TT and FF, func mode, written
kyoga_dbf_tt.lib,           with one corner loaded and without a driving cell
kyoga_dbf_ff.lib            on the inputs
kyoga_dbf.v                 netlist without fill, tap and decap cells
kyoga_dbf_physical.v        netlist with every cell and the supply ports
kyoga_dbf_ss.spef, _tt,     extracted parasitics for each corner
_ff
kyoga_dbf.func.sdc,         the block's constraints, resolved: func mode at
kyoga_dbf.func_1250.sdc,    grade 1125 and at grade 1250, and scan mode
kyoga_dbf.scan.sdc
kyoga_dbf_pins.tsv          pin order: every port with side, layer, position
                            and clock domain
=========================== ==================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. The macros' views are typical only, so every figure that
rests on them is an estimate.

7. Pin order
============

Every port lies on one of three edges, on M5 on the long edges and on M4
on the west edge. The pin table names
the side, layer, position in um and clock domain of each port. The table
below summarizes it. From release 2.0 the floorplan places every pin at
the centre, layer and size of release 1.1's pin table, and the views of
release 2.0 have release 1.1's abstract size, pins, pin order and pin
shapes (own drop-in check).

======= ================================================================
Edge    Ports
======= ================================================================
North   smp_data[31:0], smp_ant[1:0], smp_frame, smp_phase
South   cmb_i[19:0], cmb_q[19:0], cmb_tag[1:0], cmb_valid, cmb_phase
West    clk_core, clk_reg, rst_n, div_sync, reg_*, scan_*
======= ================================================================

8. Known limits
===============

Release 1.1 is a functional change on the layout of release 1.0 (run
full-4): its abstract and pin order are those of release 1.0, and its
Liberty models and netlists are new. Release 1.0 has the defects listed in
the README. Release 2.0 (doc/release_2.0.rst) is a new layout of the same
function, a drop-in for release 1.1 with the same abstract and pin order
and new Liberty models, netlists and SPEF; its clock arrivals at the ports
are earlier than release 1.1's (clk_core 284.6 to 324.0 ps at SS against
304.6 to 348.6 ps), so a chip that balanced its clocks to release 1.1's
views must read release 2.0's. The items still open, each
with its figure and cause, are listed in the README and in
signoff/pending. The fakeram macros
have typical views only, so their timing and power are estimates, and their
layouts are empty.
