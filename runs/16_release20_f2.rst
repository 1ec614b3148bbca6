.. ----------------------------------------------------------------------------
.. 16_release20_f2.rst
.. Release 2.0 with release 1.1's pins and lifted divided taps
.. ----------------------------------------------------------------------------

==================================================================
Run 16: r20-f2, release 2.0 with release 1.1's pins and late taps
==================================================================

Run r20-f2 built release 2.0 again from the floorplan on, after two
corrections to the flow of r20-f1 (run 15), whose whole sign-off run
passed but whose pins and divided-clock skew did not meet the release.
It ran in the working checkout by make on 8 threads, from the synthesized
netlist of r20-f1 (the same RTL and synthesis settings, so an equal
content stamp). The stages up to detailed routing ran on commit 783e2e8,
and the ECO stages on the commits named below.

Pins
----

On r20-f1 the drop-in check found the 44 south pins 2.112 um (four
tracks) east of release 1.1's. The floorplan gave each edge's pin group a
region and an order, and the pin placer chose another place inside the
region for the release 2.0 netlist. The floorplan now places every pin by
place_pin at the centre, layer and size of release 1.1's pin table
(tests/cases/release_1.1_views/kyoga_dbf_pins.tsv), and stops if a port of
the netlist has no row or stands on another edge than the plan's. Read
back from the new floorplan database, the 181 pin shapes equal the
rectangles of release 1.1's abstract.

Late divided taps
-----------------

On r20-f1 two steering weight memories (clk_div4) missed the 80 ps skew
target at SS, and the clk_core to clk_div4 crossing skew missed the
release's 60 ps goal. A session on r20-f1's final database with the SS
extraction traced both to the divided taps that the flow adds after the
tree: the far-sink group buffers and the steering memories' own buffers
hang one level above a leaf, and the leaf-level buffer above drives the
long wire to them.

::

    sink                                   driver                  input net                 arrival SS
    u_steering.update_due_reg/CLK          divided_groupbuf_118509 clknet_3_2_0_clk_div4_regs   381.9 ps
    u_clocks.soft_div4_q_reg/CLK           divided_groupbuf_98507  clknet_3_2_0_clk_div4_regs   382.6 ps
    u_capture.cap_live_reg/CLK             divided_groupbuf_128510 clknet_3_2_0_clk_div4_regs   383.0 ps
    u_steering.u_weight_ram1.u_macro/clk   macro_clkbuf_38495      clknet_4_7__leaf_..clk_steer 383.8 ps
    clk_div4 mean of 1,294 sinks                                                                357.3 ps

The worst crossing pair was u_frame.steer_frame[8] (clk_core, 313.3 ps)
into u_steering.update_due (68.7 ps), and the next two also ended on group
registers. The clock tree stage now moves the input of every such buffer
one level up the tree while its sinks arrive more than 10 ps after their
clock's mean register arrival, at most twice (flow/clock_plan.tcl,
lift_late_divided_taps). On r20-f2, 17 inputs moved one level, and the
clock report on the clock tree database, placement estimates at SS, read:

::

    item                                   r20-f1 cts    r20-f2 cts
    clk_core insertion                     341.1-401.5   338.7-408.2
    clk_div4 insertion                     387.4-425.1   376.1-432.1
    steering memories, skew                -102.5 to -112.7   -89.3 to -98.2
    crossing clk_core to clk_div4          10.8 to 65.9  8.8 to 49.2
    crossing clk_div4 to clk_core          -70.9 to 2.4  -40.4 to 14.1
    delay memories, worst skew             99.2          110.4

The divided taps met their aim at the clock tree. The delay memories'
skew there rests on placement estimates, which read 99.2 ps on r20-f1
where the routed layout read 77.4 ps.

Delay buffers in the gated branches
-----------------------------------

After detailed routing, the own clock report on route.odb (SS, extracted)
read clk_core 19.6 ps later than r20-f1's at the same stage, while the
divided crossings had closed up:

::

    item                               r20-f1 route   r20-f2 route
    clk_core insertion                 325.1-381.9    334.4-401.5
    clk_core mean                      354.2          373.4
    clk_div4 insertion                 363.2-397.5    346.2-394.8
    crossing clk_core to clk_div4      3.7 to 52.6    -13.4 to 19.7
    crossing clk_div4 to clk_core      -58.4 to 17.5  -20.7 to 29.0
    steering memories, skew            -85.0 to -97.4 -72.4 to -82.0

The latest sinks were the coefficient file's words, behind two delay
buffers in series (delaybuf_7 and delaybuf_6, 31.6 and 31.8 ps) that the
tree builder had put above the gates of the coefficient file and the frame
unit. The clock tree stage removes only the delay buffers at the register
tree's root, and r20-f1 had one level of them in the gated branches where
r20-f2 had two. Every delay buffer's subtree on r20-f2 arrived after the
clock's mean of 373.3 ps but one (delaybuf_2, 349.1 to 361.2 ps).

The clock ECO now removes every delay buffer left on clk_core (commit
8ffdd2a). remove_buffers stopped in the incremental global routing on the
merged net's new pins (GRT-0703), also with the wires taken up first, so
each buffer is taken out by hand: its loads move to its input net, the
wires of both nets are taken up, and the buffer and its output net are
destroyed (commit b265ce4). Eight buffers were removed.

SLVT floor of clk_core
----------------------

The SLVT clock step then still ended at 360.8 ps on clk_core, with 1,761
sinks over its 335 ps limit and two cells left to swap. The trunk buffers
above the late sinks stayed LVT (clkbuf_regs_0_clk_core 51.1 ps,
clkbuf_0_clk_core 54.3 ps at SS), because they also feed the delay-memory
gates, which the clock tree lifts above the leaves and which were the
earliest clk_core sinks, under the step's 318 ps floor. The floor kept
the early clk_core sinks from moving away from the divided clocks. With
the crossing skew at most 29.0 ps after routing, the floor went to
280 ps, below every clk_core sink, and the step to six rounds (commit
9b419b2):

::

    round   latest clk_core (SS, estimates for new nets)   sinks over 335 ps   cells
    0       393.1 ps                                        6377                741
    3       363.8 ps                                        4138                 27
    4       354.0 ps                                        1298                  3
    6       345.5 ps                                         245                  1
    cells swapped to SLVT 1024

Hold after the reroute
----------------------

The ECO's hold sessions repaired func hold at FF to 13.0 ps (1,389 cells
added) and the reroute ended with 0 router violations. The setup recovery
then found 51 endpoints below 25 ps at SS (worst +3.9 ps, r20-f1: +12.1 ps)
and swapped 134 cells in two rounds, and its first hold check stopped:

::

    Error: eco_setup_vt.tcl, 142 func mode at ff has 1.6 ps of hold at
    u_frame.steer_frame[26]_reg/SI, below the floor of 7.0 ps

    Startpoint: scan_in[3] (input port clocked by clk_core)
      175.5  clock network delay (propagated), input external delay 0.0
       11.9  hold14053/Y (BUFx2_ASAP7_75t_R)
       17.3  scan_in3_buffer/Y (BUFx2_ASAP7_75t_L)
      211.1  clock network delay at u_frame.steer_frame[26]_reg/CLK
        1.6  slack

No swap of the stage lies on the path, and the next path read 9.1 ps. The
ECO's hold repair had timed the trunk nets that the delay buffers' removal
merged on placement estimates, since they had no wires, and once routed
the steer frame's clock arrived about 11 ps later against the port's
reference. An RVT twin of scan_in3_buffer, tried in a session of its own,
gave 5.6 ps, so no threshold swap can restore the floor, and a new hold
buffer needs routing.

Sign-off's slack, power, clocks and electrical checks on that rerouted
database (signoff run ... --only slack,power,clocks,electrical
-D stage=eco, in a copy of its folder) passed the limits and read:

::

    setup/func/SS    +3.9 ps   u_mac_lane.accumulate_pair[1]_reg/QN to u_mac_lane.acc_i2[13]_reg/D
    hold/func/FF     +7.4 ps   scan_in[3] to u_frame.steer_frame[26]_reg/SI
    hold/scan/FF     +0.1 ps   scan_in[3] to u_frame.steer_frame[26]_reg/SI
    power_mw=47.36

Both slacks are below the release's goals (+14.0 ps and +7.0 ps), so the
layout of r20-f2 was not finished.

Delay buffers at the clock tree
-------------------------------

The clock tree stage now removes every delay buffer of clk_core, ten on
the next build, so that no trunk net of the routed database needs to be
timed on estimates, and the clock ECO no longer removes any (commit
99a0e63). Its clock tree, placement estimates at SS, read:

::

    item                                   r20-f2 cts        next build cts
    clk_core insertion                     338.7-408.2       338.7-409.7
    clk_core mean                          379.0             370.3
    crossing clk_core to clk_div4          8.8 to 49.2       10.4 to 49.2
    delay memories, worst skew             110.4             123.0

The latest clk_core sinks stay the coefficient file's words, now behind a
trunk buffer that drives the loads of the removed buffers as well. That
build, run r20-f3 of commit 99a0e63 from the clock tree on, routed with 0
violations. The own clock report on its routed database (SS, extracted)
and the SLVT clock step read:

::

    item                                   r20-f1        r20-f2        r20-f3
    clk_core after routing                 325.1-381.9   334.4-401.5   316.3-389.0
    crossing clk_core to clk_div4          3.7 to 52.6   -13.4 to 19.7 4.7 to 38.9
    crossing clk_div4 to clk_core          -58.4 to 17.5 -20.7 to 29.0 -46.5 to 20.0
    steering memories, skew                -97.4 worst   -82.0 worst   -82.5 worst
    delay memories, worst skew             96.5          111.2         112.2
    clk_core after the SLVT clock step     349.1         345.5         335.0

On r20-f3 the SLVT clock step left no clk_core sink over its 335 ps limit.
Its ECO and reroute had not ended when this record was written, so its
hold after the reroute, its final database and every check on it are not
recorded here.

Figures
-------

The table compares r20-f2 with r20-f1 at the stages it reached.

::

    figure                                   r20-f1          r20-f2
    pins against release 1.1                 44 moved        equal (floorplan database)
    crossing skew after routing, SS          58.4 ps         29.0 ps
    steering memories after routing, SS      -97.4 ps        -82.0 ps
    clk_core after routing, SS               325.1-381.9     334.4-401.5
    clk_core after the SLVT step, SS         349.1 ps        345.5 ps (floor 280 ps)
    setup before the setup recovery, SS      +12.1 ps        +3.9 ps
    hold after the reroute, FF (flow)        +10.0 ps        +1.6 ps
    power at TT (sign-off)                   47.19 mW        47.36 mW

Not run on r20-f2: finish and stream-out, the whole sign-off run, the own
checks on a final database and the views. The clock figures after routing
are from scripts/clock_report.tcl on route.odb with one corner loaded and
its own extraction.
