.. ----------------------------------------------------------------------------
.. 10_full4_signoff.rst
.. Full run of the frame-timed RTL and its whole sign-off
.. ----------------------------------------------------------------------------

====================================================
Run 10: full-4, frame-timed RTL to GDS and sign-off
====================================================

Run full-4 built the frame-timed RTL (the RTL of commit 53e5589) from an
empty build folder with the flow of commit c7c91fb on 8 threads, by
make gds, in 2 h 10 min. The flow differs from that of full-3 in the
divided-tree grouping of commit 3b54972 and in one new ECO stage,
flow/eco_clock_vt.tcl, described below. The whole sign-off run and the
project's own checks then ran by make signoff on commit 234fa78, which
changes only a comment of the new stage.

Stages
------

The table gives the flow's own figures. Setup is the worst clk_core slack
at SS in func mode, hold the worst slack after the stage's last session.

=================== ========== ========== ================ ========== =========
Stage               WNS (ps)   TNS (ps)   Hold (ps)        Overflow   DRC
=================== ========== ========== ================ ========== =========
placement           -23.0      -169.2     -13.7 FF         \-         \-
clock tree          +3.5       0.0        +9.9 scan FF     \-         \-
global route        +5.1       0.0        +10.0 scan FF    0          \-
detailed route      \-         \-         \-               \-         0
ECO stage, final    +16.2      0.0        +10.7 SS         \-         0
=================== ========== ========== ================ ========== =========

Placement and global routing repeat grt-4 exactly (run 09). The hold
sessions after the clock tree added 1,228 cells for func at FF, 433 for
scan at SS and 412 for scan at FF, with 3 removal cells; after global
route 91, 0 and 73, with 3 removal cells. Global routing used 20.7% of the
capacity, M2 at 51.0%. Detailed routing took 42 minutes and ended with no
violation after five iterations (12,418, 1,146, 555, 9, 0).

SLVT clock branches
-------------------

The ECO stage first mended the clock-pin edges at TT as on full-3: the
SLVT tap buffer went in front of the divided taps on the clk_core port net
(the divider flop's clock pin read 106.7 ps before it), and one tree buffer
was upsized.

On full-3 the project's clock report read clk_core up to 370.0 ps at SS on
the routed database against the specification's 350 ps. The kit's
threshold flavours of a cell share one layout, so a clock buffer or gate
can be swapped to its SLVT twin on a routed database without moving a
wire. The new stage times every clock sink on the extracted wires at SS
and, for each sink later than 350 ps on clk_core (420 ps on clk_div4),
swaps the deepest clock cell above it that is not yet SLVT and has no sink
of another clock, or earlier than 325 ps (400 ps), below it. The floor
keeps the early sinks, and with them the crossings to the divided clocks,
where they are. Its report (reports/eco_clock_vt.txt) reads:

::

    round 0
      clk_core   latest  382.6 ps at u_regs.cbus_wdata[20]_reg/CLK (limit 350.0, floor 325.0)
      clk_div4   latest  395.9 ps at u_regs.steer_rdata_hold[1]_reg/CLK (limit 420.0, floor 400.0)
      sinks over their limit 3361, cells to swap 345
    ...
    round 4
      clk_core   latest  359.1 ps at u_regs.cbus_wdata[20]_reg/CLK (limit 350.0, floor 325.0)
      sinks over their limit 197, cells to swap 0
    cells swapped to SLVT 391

The 391 swaps were 341 BUFx8, 28 BUFx16f, 16 BUFx12 and 6 ICGx4 cells.
The latest clk_core sinks are the register port's core-side registers in
the west interface, furthest from the clock root in the centre. The ECO
stage then added 1 hold cell for func at SS, 123 for func at FF, none for
scan at SS and 1 for scan at FF, and routed the block again from its
guides in 47 minutes, with no violation after seven iterations.

Sign-off
--------

The whole sign-off run (make signoff, build/signoff/kyoga_dbf) gave:

::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  record       15 of 21 items passed
          fail cell_area_um2: 8694.7, recorded as 8042.5 (within 161)
          fail power_mw: 53.26, recorded as 93.633 (within 1.87)
          fail synth_cells: 57030, recorded as 52466 (within 1.05e+03)
    SIGNOFF FAIL kyoga_dbf (not signed off): 28 passed; failed: record

Every other check passed (lock, placement, size, structure, grid, design,
parasitics, corners, constrained, exceptions, sdc, bench, macros, routing,
goals), and five had nothing to judge (frozen, antenna, rebuilt, levels,
faults). The record check compares the run with runs/signoff.csv, which
still held the figures of full-2, a layout of older RTL. A second whole
run on the same database with --record (build/signoff/record) wrote the
file again from this layout, and every check passed:

::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kyoga_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives sign-off's main figures against those of full-3, whose
slack is from its final database and whose power and IR are from its
routed database.

=============================== ===================== =====================
Figure                          full-3                full-4
=============================== ===================== =====================
setup, func, SS                 +19.2 ps              +16.2 ps
hold, worst (FF)                +9.1 ps               +7.3 ps
removal, scan                   +25.7 ps (FF)         +18.3 ps (SS)
clock-pin edge, TT              under 60 ps           31.9 ps
power at TT (sign-off)          50.2 mW               53.3 mW
static drop VDD / VSS           0.77% / 0.84%         0.83% / 0.85%
cells synthesized               52,562                57,030
wire length                     \-                    324,110 um
=============================== ===================== =====================

Setup is +16.2 ps, below the +20.8 ps of full-2, at the cubic's product
register of lane 0 (u_mac_lane.g_cubic[0].product2 to value2). Gate-level
runs pass on the synthesized and the final netlist from every start, so
the rows that full-2's runs had left are closed.

Own checks
----------

make signoff then ran the project's own checks on the final database. The
clock report, one corner a session on the extracted layout:

::

    corner ss
    clock         sinks     min_ps     max_ps    mean_ps    skew_ps  target_ps   result
    clk_core       6615      304.6      348.3      330.6       43.7      350.0     pass
    clk_div2         47      357.8      367.8      363.5       10.0      420.0     pass
    clk_div4       1294      345.6      385.5      354.9       39.9      420.0     pass
    from       to            paths  skew_min_ps  skew_max_ps  target_ps   result
    clk_core   clk_div2         94         10.5         38.0       80.0     pass
    clk_div2   clk_core         30        -37.2        -28.7       80.0     pass
    clk_core   clk_div4         82         14.3         57.8       80.0     pass
    clk_div4   clk_core       3116        -57.1         -7.3       80.0     pass

    corner ff
    clk_core       6615      193.0      231.9      208.6       38.8      350.0     pass
    clk_div2         47      202.4      211.5      207.6        9.1      420.0     pass
    clk_div4       1294      206.8      246.9      215.9       40.0      420.0     pass
    clk_core   clk_div2         94        -28.4          6.1       80.0     pass
    clk_div2   clk_core         30          1.8          4.1       80.0     pass
    clk_core   clk_div4         82         -4.2         38.8       80.0     pass
    clk_div4   clk_core       3116        -34.7          8.4       80.0     pass

Insertion and crossing skew now meet the specification at both corners,
clk_core with 1.7 ps to spare at SS. The stage's figure before the reroute
(359.1 ps) was 10.8 ps above the final one, because the second routing
from the guides shortened the clock wires, as it did on full-3.

The other own checks:

=============================== =============================================
Check                           Result
=============================== =============================================
design statistics               SLVT 824 cells, 1.4% (at most 25%); cells
                                and macros 58.7% of the core
scan shift                      8 chains of 1,005 and 1,006 flops, 258 bits
                                each, no error
four-state                      no unknown control output or NCO phase after
                                reset, on the synthesized netlist
IR estimate at 12.4 mW macros   VDD 0.814%, VSS 0.814% (42.8 mW in all)
divider-sync simulation         DIVSYNC PASS, below
=============================== =============================================

The divider-sync check (make divsync-sim) ran the final netlist and the
RTL without delays, beside STA arrivals on the extracted layout. Both
divided clocks rose only on clk_core edges (5,564 and 2,782 rises of the
netlist's divided roots, none off an edge), smp_phase and cmb_phase were
high in exactly the cycles that end with their clocks' edges, and the
latency stayed 44 cycles across four in-phase and three out-of-phase
syncs:

::

    run      step   phase periods            load number invalid early valid_after after_load  capture  launch valid latency result
    netlist  align      2 div2:4 div4:6       601      0     166     0      168 fr     135 fr     3033    3125     1      44   pass
    netlist  sync1      0 none                  -      -       0     0        1 fr          -     3417    3509     1      44   pass
    netlist  sync2      0 none                  -      -       0     0        1 fr          -     3801    3893     1      44   pass
    netlist  sync3      0 none                  -      -       0     0        1 fr          -     4185    4277     1      44   pass
    netlist  sync4      0 none                  -      -       0     0        1 fr          -     4569    4661     1      44   pass
    netlist  sync5      1 div2:3 div4:5      5338    296     115     0      116 fr      74 fr     6730    6822     1      44   pass
    netlist  sync6      2 div2:4 div4:6      7500    431     115     0      116 fr      74 fr     8892    8984     1      44   pass
    netlist  sync7      3 div2:5 div4:7      9663    566     115     0      116 fr      74 fr    11055   11147     1      44   pass

    corner from      to         paths       launch_ps      capture_ps         skew_ps result
    ss     clk_core  clk_div2      94   326.5-347.7     357.8-367.8      10.5    38.0   pass
    ss     clk_div2  clk_core      30   358.1-358.1     321.0-329.5     -37.2   -28.7   pass
    ss     clk_core  clk_div4      82   321.1-346.2     347.1-385.4      14.3    57.8   pass
    ss     clk_div4  clk_core    3116   346.7-371.5     314.4-339.3     -57.1    -7.4   pass
    ff     clk_core  clk_div2      94   203.8-231.3     202.4-211.5     -28.4     6.1   pass
    ff     clk_div2  clk_core      30   202.9-202.9     204.7-207.1       1.8     4.1   pass
    ff     clk_core  clk_div4      82   201.5-230.3     208.1-246.8      -4.2    38.8   pass
    ff     clk_div4  clk_core    3116   207.7-232.2     197.5-217.0     -34.7     8.4   pass

Release run
-----------

With runs/signoff.csv written from this layout (commit 66983e1), the
release run (signoff run signoff/kyoga_dbf.toml --release,
build/signoff/release) judged the same database against the release bars:

::

    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS kyoga_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 66983e1 carries the tag v1.0.

Views and checks on broken inputs
---------------------------------

make views wrote the hand-off views from the final database, one corner a
session, and its check found them in agreement:

::

    PASS   ports abstract           181 ports, names and directions as the netlist
    PASS   arcs liberty ss          272 arcs on 179 of 181 ports: hold_rising 90, max_clock_tree_path 2, min_clock_tree_path 2, rising_edge 86, setup_rising 92
    PASS   timed ports liberty ff   0 ports without arcs, besides the constant scan_en scan_mode
    PASS   pin places               0 of 181 pins off their abstract shape
    PASS   die abstract and gds     abstract 300.240 x 76.680, gds 300.240 x 76.680 from (0.000, 0.000)

make eco-check read hold +10.7 ps at SS and +7.3 ps at FF in both modes on
the rerouted layout. On this database each own check also failed on its
broken input, as it must: the view check on a renamed abstract pin, the
design statistics on a copy with half the simple cells in SLVT, the shift
simulation on chain 5 alone with one link tied low, the drop estimate with
the register files at ten times their power, and the divider-sync
simulation on an inverted cmb_phase.

Not run
-------

The shift simulation and the divider-sync simulation ran without SDF
(zero delay), as the integration notes explain. Hold at a neighbour
through the Liberty models was not checked flat.
