.. ----------------------------------------------------------------------------
.. index.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

==============
Kyoga-DBF runs
==============

Every run below was made with the project's own flow (make) on the commit
named. Timing is at SS (0.63 V, 100 C) with 5% derates and 3% setup
uncertainty, on placement parasitics and ideal clocks until the clock tree
exists. Hold is the worst hold slack at SS and FF before any hold repair.
Area is the standard-cell area of the netlist at that stage, without macros.

=========================== ======== =========== ======== ======== ========= ========== ====== =========== =======================
Run                         Commit   Stage       WNS (ps) TNS (ps) Hold (ps) Overflow   DRC    Area (um2)  Record
=========================== ======== =========== ======== ======== ========= ========== ====== =========== =======================
sizing, TAPS 8 to 12        f594b69  synthesis   \-       \-       \-        \-         \-     7097-7831   01_taps_sizing.rst
place-1, TAPS 10            74e1346  placement   -1.4     -1.4     -13.0 FF  not routed \-     7398        02_first_placement.rst
place-2, TAPS 8             f594b69  placement   +3.0     0.0      -19.6 FF  not routed \-     7093        02_first_placement.rst
place-3, landing check      a79db2a  placement   +0.4     0.0      -19.2 FF  not routed \-     7093        02_first_placement.rst
cts-1 to cts-4              e29c00e  clock tree  \-       \-       \-        not routed \-     \-          04_clock_tree.rst
full-1                      18f1f28  GDS         +21.9    0.0      -142.9 SS 0          0      7981        05_first_full_pass.rst
full-2, ECO                 7e91653  GDS         +20.8    0.0      -26.2 FF  0          0      8043        05_first_full_pass.rst
full-3, routed              71f2a3f  route       +17.9    0.0      +1.9 FF   0          0      \-          09_full3_gated.rst
full-3, ECO                 71f2a3f  GDS         +19.2    0.0      +9.1 FF   0          0      \-          09_full3_gated.rst
grt-4, frame-timed RTL      53e5589  global      +5.1     0.0      +11.6 SS  0          \-     \-          09_full3_gated.rst
full-4, frame-timed RTL     234fa78  GDS         +16.2    0.0      +7.3 FF   0          0      8695        10_full4_signoff.rst
eco-1, release 1.1 ECO      a292b4c  GDS         +14.3    0.0      +7.3 FF   \-         0      8696        11_release11_eco.rst
clean-1, make signoff       ebe4a29  sign-off    +14.3    0.0      +7.3 FF   0          0      8696        12_clean_signoff.rst
analysis-1, release 1.1     f237447  analysis    \-       \-       \-        \-         \-     8696        13_release20_analysis.rst
r20-base, release 1.1 RTL   44b5400  clock tree  +3.8     0.0      -12.1 FF  not routed \-     7715        14_release20_trials.rst
r20-t0, derotator           a0da339  clock tree  +3.8     0.0      -13.2 FF  not routed \-     7320        14_release20_trials.rst
r20-t1, gates as leaves     a0da339  clock tree  +2.8     0.0      -13.2 FF  not routed \-     6812        14_release20_trials.rst
r20-t2, release 2.0 RTL     8d4f04f  clock tree  +3.8     0.0      -13.2 FF  not routed \-     6812        14_release20_trials.rst
r20-t2, routed              8d4f04f  sign-off    +12.9    0.0      +8.0 FF   0          0      8218        14_release20_trials.rst
r20-t5, no root delay       5087d5b  clock tree  +4.2     0.0      -13.2 FF  not routed \-     6812        14_release20_trials.rst
r20-f1, clean clone         61941a9  sign-off    +25.6    0.0      +9.6      0          fail   8234        15_release20_signoff.rst
r20-f1, swaps applied       ea78b67  sign-off    +25.6    0.0      +9.6      0          0      8234        15_release20_signoff.rst
r20-f2, clock tree          783e2e8  clock tree  +4.2     0.0      -13.5 FF  not routed \-     \-          16_release20_f2.rst
r20-f2, rerouted ECO        9b419b2  ECO         +3.9     0.0      +0.1 FF   0          0      \-          16_release20_f2.rst
r20-f3, routed              99a0e63  route       +5.0     0.0      -13.5 FF  0          0      \-          16_release20_f2.rst
r20-f3, macro gates         1afc9b4  sign-off    +26.5    0.0      +8.4 FF   0          0      8226        17_release20_f3.rst
clean-2, make signoff       04af618  sign-off    +26.5    0.0      +8.4 FF   0          0      8226        18_clean_signoff_r20.rst
analysis-2, grade 1250      cb6c45a  analysis    -62.4    -11834.2 \-        \-         \-     8226        19_grade1250_analysis.rst
release-1.0 rebuilt         66983e1  sign-off    +16.2    0.0      +7.3      0          0      8695        20_release_rebuilds.rst
r30-t1, no placement repair c22f8bb  placement   -93.7    -13524.2 -9.6 FF   not routed \-     \-          21_release30_trials.rst
r30-f1, placement           3ad0e6f  placement   +1.8     0.0      -9.6 FF   not routed \-     \-          21_release30_trials.rst
r30-f1, clock tree          3ad0e6f  clock tree  +1.9     0.0      +7.6 SS   not routed \-     \-          21_release30_trials.rst
r30-f1, global route        3ad0e6f  global      -16.8    -16.8    +10.2 SS  0          \-     \-          21_release30_trials.rst
r30-f1, final               3ad0e6f  sign-off    +11.6    0.0      +8.8      0          0      8416        21_release30_trials.rst
r30-f3, placement           62fd33a  placement   +2.0     0.0      -10.1 FF  not routed \-     \-          22_reset_handshake.rst
r30-f3, global route        62fd33a  global      +1.7     0.0      +11.8 SS  0          \-     \-          22_reset_handshake.rst
r30-f3, final               62fd33a  sign-off    +16.0    0.0      +9.2      0          0      8394        22_reset_handshake.rst
=========================== ======== =========== ======== ======== ========= ========== ====== =========== =======================

From full-1 on, WNS, TNS and hold are sign-off's figures on the extracted
layout in both modes, and DRC is the router's count at the end of detailed
routing. The layout pictures are kyoga_dbf_placed.png (place-2) and
kyoga_dbf_eco1_routed.png (eco-1, final), kyoga_dbf_r20_t2_routed.png (r20-t2, final),
kyoga_dbf_r20_f1_routed.png (r20-f1, final), kyoga_dbf_r20_f3_routed.png
(r20-f3, final, release 2.0) and kyoga_dbf_routed.png (r30-f3, final). Runs full-1 and full-2 use the RTL
of c982380. Run full-3 uses the RTL with the memory clock gates and the flow
of 61e98f9; its figures are sign-off's on the routed database before the
ECO stage. Run grt-4 took the frame-timed RTL through global routing with
the same flow, and its figures are the flow's own at that stage. Run full-4
built the frame-timed RTL from an empty build folder with the flow of
c7c91fb, and its figures are those of the whole sign-off run on 234fa78.
Runs 06 to 08 are records of traces and bench work, not of layout runs.
runs/signoff.csv is written by signoff run --record, and holds the figures
of r30-f3 for kyoga_dbf and kyoga_dbf_1250 (commit 62fd33a). Release 2.0's
figures (r20-f3, commit 1afc9b4) stand in the file at tag v2.0. The r30-f3
rows give sign-off's figures at grade 1250 (setup at 800 ps).

Run eco-1 is the functional ECO of release 1.1 on the final database of
full-4, rebuilt from a clean clone, with the stages of commit a292b4c. Its
figures are sign-off's on the ECO database. It was not routed globally, so
it has no overflow figure, and its DRC is the router's count of the ECO
routing.

Run clean-1 is one make signoff of release 1.1 from a clean checkout of
ebe4a29 with an empty build folder. Its overflow is that of release 1.0's
global routing, its DRC the router's count after release 1.0's detailed
routing and after the ECO routing, and its other figures are sign-off's on
the ECO database, equal to eco-1's.

Run analysis-1 reads the final database of eco-1 and the synthesized
netlist of the release 1.1 RTL, with sign-off's workload activity and TT
parasitics of eco-1, to set the changes of release 2.0. It builds nothing.

Runs r20-base and r20-t0 to r20-t2 took the release 1.1 RTL and the
release 2.0 changes through the clock tree. Their WNS is the flow's after
the clock tree's repair, their hold the flow's at placement, and their area
the synthesized cell area. r20-t0 held the derotator change alone, from the
RTL of a0da339 with the other units of release 1.1. The routed r20-t2 row
gives the figures of sign-off's whole run on its final database, which
failed only on its goals (setup) and on the record of release 1.1.
The r20-f1 row gives sign-off's whole run on the first final database of
release 2.0, built from a clean clone, which failed the routing rules, DRC
and LVS because its setup recovery stage wrote the database after an
extraction; the second r20-f1 row is the same run's layout with the swaps
applied to the routed database afresh, which passed every check but the
record of release 1.1. Hold there is sign-off's worst over modes and
corners. The r20-f2 rows give the flow's figures after the clock tree,
with hold at placement, and sign-off's slack check on the rerouted
database of its ECO stage, which stopped before finishing because its
hold fell below the release's goal. The first r20-f3 row gives the flow's
setup after global routing, the hold at placement (the placement of r20-f2)
and the router's count; the second gives sign-off's whole run with --record
on its final database after the macro gate stage of 1afc9b4, whose only
failure was the pending row of the record, then removed. Run clean-2 is one
make signoff of release 2.0 from a clean clone of 04af618, which gave
SIGNOFF PASS with every own check passing and the same final DEF.

From analysis-2 on, the rows of release 3.0 are timed with clk_core at
800 ps (grade 1250); their sign-off rows give grade 1250's setup, and
run 21 gives grade 1125's. Run r30-f1's final database fails sign-off's
slew limit on one net at both grades.

Run r30-f3 is the whole flow of 62fd33a, the RTL with the register port's
reset order mended and the flow of 8ed48b2, from an empty build folder.
Its final database passes every sign-off check at both grades, with the
record written from it (run 22 gives both grades' figures).
