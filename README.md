# Kyoga-DBF

Kyoga-DBF is one slice of a time-domain receive beamformer that tracks four
aircraft with four antennas. It takes one complex sample per antenna every
frame at 70.3125 MS/s, delays each antenna by a true time delay for each
aircraft (a 64-sample delay memory for the whole part and a cubic Farrow
filter for the fraction), weights and sums the antennas, removes each
aircraft's Doppler with its own NCO, and sends one 20-bit complex partial sum
per aircraft and frame to the combiner. A 32-bit frame number, loaded at a
divider sync, lets every slice of a unit apply enables, NCO phases and
steering in the same frame. The block is implemented flat in ASAP7 with
clk_div2 and clk_div4 made on the block, 15 SRAM macros behind clock gates
of their own and 49,314 cells at synthesis in release 2.0 (57,105 in
release 1.1). Releases 1.0 to 2.0 run clk_core at 1.125 GHz. Release 3.0,
in progress on main, closes one layout at 1.25 GHz (78.125 MS/s) and signs
it off at two speed grades, grade 1125 with signoff/kyoga_dbf.toml and
grade 1250 with signoff/kyoga_dbf_1250.toml.

![Routed layout](runs/kyoga_dbf_routed.png)

The picture shows the final layout of run r30-f3 (commit 62fd33a), closed
at grade 1250 on release 2.0's floorplan: the steering engine and its six macros in the west, the
coefficient file, lane and derotator with the derotator's macro in the
centre, the eight delay-memory macros, and the sub-filter bank in the east.
The final layouts of the earlier runs are runs/kyoga_dbf_r20_f3_routed.png
(release 2.0, run r20-f3), runs/kyoga_dbf_eco1_routed.png (release 1.1, run eco-1), runs/kyoga_dbf_r20_t2_routed.png (run r20-t2)
and runs/kyoga_dbf_r20_f1_routed.png (run r20-f1).

## Releases

Each release is rebuilt from its own commit by `make release-1.0`,
`make release-1.1` or `make release-2.0`, which exports that commit into
build/releases and runs its own make signoff there (runs/20_release_rebuilds.rst).
Main holds the source of release 3.0, not yet released.

| Release | Commit rebuilt | State |
|---|---|---|
| 1.0 | 66983e1 | signed off (doc/release_1.0.rst); make release-1.0 rebuilt it on 3ad0e6f's checkout with SIGNOFF PASS, record 21 of 21 (every figure as published) and every own check passing |
| 1.1 | 49a6630 | signed off on a292b4c, release run on 0c7d7df; a clean build of 0c7d7df stops on a Makefile fault that ebe4a29 corrects without changing any stage's inputs, and 49a6630 builds the same layout (doc/release_1.1.rst, runs/12_clean_signoff.rst) |
| 2.0 | tag v2.0 on a596531 (layout of 1afc9b4, record of 04af618); main from d49870c applies swap lists through one procedure and rebuilds the same final DEF and netlists byte for byte | signed off: release run SIGNOFF PASS, 29 passed; clean-checkout make signoff SIGNOFF PASS with every own check (run clean-2 on 04af618; doc/release_2.0.rst) |
| 3.0 | main | in progress: layout r30-f3 (62fd33a) passes every sign-off check at both grades; not released (see below) |

## Release 3.0 (in progress)

Release 3.0 adds grade 1250: one layout closed with clk_core at 1.25 GHz
and signed off at grade 1125 (signoff/kyoga_dbf.toml, release 2.0's goals)
and grade 1250 (signoff/kyoga_dbf_1250.toml with its own locked limits and
design_1250.json). It keeps release 2.0's outline, pins, macro places and
datapath RTL (specification, Section 16). Release 2.0's layout timed at
800 ps missed by 62.4 ps on 446 logic-bound endpoints, which two rounds of
SLVT swaps on 2,792 cells closed for 0.03 mW of leakage, so no stage was
retimed (runs/19_grade1250_analysis.rst).

The register port's handshake leaves rst_n in order: the clk_core and
clk_div4 ends are reset through synchronizers of their own, fed by the
clk_reg reset synchronizer, so a rst_n pulse shorter than a clk_reg cycle
no longer replays the last access or hangs the port (specification,
Section 5.2; review case H1; bench run reset_pulse). The change was made
by a new layout run, r30-f3, on commit 62fd33a (the flow of 8ed48b2 with
that RTL), so no ECO script or patch was written for it
(runs/22_reset_handshake.rst).

The table gives sign-off's whole runs on r30-f3, made with --record on the
configurations of 62fd33a once the electrical and record rows had left
signoff/pending, and the own reports on the same database. These runs wrote
runs/signoff.csv for both configurations. Release 3.0 is not yet released:
the release runs, doc/release_3.0.rst, tag v3.0 and the clean-checkout make
signoff have not been run.

| Item | Release 2.0 (grade 1125) | r30-f3, grade 1125 | r30-f3, grade 1250 | Goal | Source (run r30-f3, commit 62fd33a) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | PASS | sign-off's whole runs with --record |
| Setup at SS | +26.5 ps | +104.9 ps | +16.0 ps | +14.0 ps at 1125, 0 at 1250 | sign-off's slack check |
| Hold, worst of both modes | +8.4 ps | +9.2 ps | +9.2 ps | +7.0 ps | sign-off's slack check |
| Power at TT with the workload | 46.85 mW | 47.98 mW | 51.64 mW | 48.0 mW at 1125, 52.0 mW at 1250 | sign-off's power check |
| Slew, electrical | pass | pass | pass | none over | sign-off's electrical check |
| Cell area, cells at synthesis | 8,225.7 um2, 49,314 | 8,394.3 um2, 49,335 | the same | \- | sign-off's figures |
| clk_core insertion at SS, routed and extracted | 324.0 ps | 290.8 to 345.5 ps | the same layout | 340 ps at most (release 3.0), 350 ps (requirement) | own clock report |
| Crossing skew at SS | 60.1 ps | 50.5 ps | the same layout | 60 ps at most: met | own clock report |
| Macro skew at SS | 79.0 ps | 64.3 ps (delay memories 46.9 to 58.4 ps) | the same layout | 80 ps at most | own clock report |
| Cells and macros at the floorplan with scan | 52.8% | 52.8% | the same layout | 54.0% at most | floorplan report |
| SLVT share | 2.2% | 5.0% | the same layout | 25% at most | design statistics |
| Latency, throughput | 44, 16 | 44, 16 | 44, 16 | 44, 16 | sign-off's bench check |

## Release 2.0

Release 2.0 recovers power and area at the same function, ports, outline
and pin order (specification, Section 15; doc/release_2.0.rst). Before any
change the release 1.1 layout was measured by group, unit and class and
every clk_core register bank by its load rate in the workload
(runs/13_release20_analysis.rst). The RTL of a0da339 gates 3,104 flops of
rarely loaded clk_core banks behind 103 clock gates without hold
multiplexers, and forms the derotator's products with two shared
multipliers. Its layout is run r20-f3 (runs/16_release20_f2.rst for its
clock tree and routing, runs/17_release20_f3.rst for the rest), made by
the flow of 1afc9b4 and recorded in runs/signoff.csv on 04af618.

| Item | Release 1.1 | Release 2.0 | Goal | Run, commit |
|---|---|---|---|---|
| Cells and macros at the floorplan with scan | 56.9% | 52.8% | 54.0% at most | r20-f1, 61941a9 (floorplan report; r20-f3 has the same synthesis and floorplan settings) |
| Synthesized cells | 57,105 | 49,314 (sign-off's count) | \- | r20-f3, 1afc9b4 |
| Power at TT with the workload | 53.3 mW | 46.85 mW (sign-off's power check) | 48.0 mW at most | r20-f3, 1afc9b4 |
| Setup at SS, hold | +14.3 ps, +7.3 ps | +26.5 ps, +8.4 ps (sign-off's slack check, hold worst at FF) | +14.0 ps, +7.0 ps | r20-f3, 1afc9b4 |
| clk_core insertion at SS, routed and extracted | 348.6 ps | 324.0 ps (284.6 to 324.0 ps) | 340 ps at most | own clock report, r20-f3, 1afc9b4 |
| Crossing skew at SS | 58.3 ps | 60.1 ps (specification: 80 ps) | 60 ps at most: missed by 0.1 ps | own clock report, r20-f3, 1afc9b4 |
| Macro clock skew at SS | within 80 ps | 79.0 ps at worst | 80 ps at most (specification) | own clock report, r20-f3, 1afc9b4 |
| Pins and abstract against release 1.1 | \- | equal: size, 183 pins in order, directions, uses, pin shapes, pin table | equal | make views-dropin, r20-f3, 1afc9b4 |
| Whole sign-off run | SIGNOFF PASS | 28 passed with --record, failed only the record's pending row, then removed | SIGNOFF PASS | r20-f3, 1afc9b4 |
| Release run | SIGNOFF PASS | SIGNOFF PASS kyoga_dbf, 29 passed (lock 3 of 3, record 21 of 21) | SIGNOFF PASS | release run on v2.0's files |
| make signoff from a clean checkout | SIGNOFF PASS, every own check (clean-1) | SIGNOFF PASS kyoga_dbf, 29 passed, every own check passed, 3 h 22 min | the same | clean-2, 04af618 |
| Static drop | 0.83% VDD, 0.85% VSS | 1.06% VDD, 0.71% VSS (sign-off); 0.959% VDD, 0.649% VSS at the specified macro power (own estimate) | 2.5% at most | r20-f3, 1afc9b4 |
| SLVT share | 1.4% | 2.2% (1,265 cells) | 25% at most | own design statistics, r20-f3 |
| Bench | 12 of 12, latency 44 | 12 of 12, latency 44 after each of four syncs; gate-level 24 of 24 | latency 44 | r20-f3, 1afc9b4 |
| Mutants, own bench alone | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 26 of 30, 14 of 20 | r20-f3, 1afc9b4 |
| Coverage | 99.9%, 99.8% | 99.9%, 99.8% | 90% | r20-f3, 1afc9b4 |
| Comparison with release 1.1 | \- | 36 of 36 runs equal, every output bit as the interface states it | every run | make compare, r20-f3 |
| Two-slice coherence | 9,164 pairs | 9,164 pairs equal | every pair | make coherence, r20-f3 |
| Own checks on the final database | all pass | clock report (SS and FF), design statistics, scan shift (8 chains of 981 and 982 flops), four-state, IR estimate, divider sync, edges, coherence, comparison, drop-in: all pass | all pass | r20-f3, 1afc9b4 |

## Targets and results of release 1.1

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.9 ps | setup +14.3 ps at SS, func mode, extracted | eco-1, a292b4c |
| clk_div2, clk_div4 | 1777.8 ps, 3555.6 ps | setup met in every corner and mode | eco-1, a292b4c |
| Hold and removal, both modes, SS to FF | 8 ps uncertainty | hold +7.3 ps (FF), removal +19.5 ps (scan, SS) | eco-1, a292b4c |
| Throughput | 16 core cycles per set of four sums | FIGURE frame_cycles 16 | eco-1, a292b4c |
| Latency | at most 52 core cycles | FIGURE latency_cycles 44, and 44 after each of four syncs | eco-1, a292b4c |
| Bench | every run passes, within 40 s | 12 of 12 runs of the patched bench in 21.7 s, and 24 of 24 gate-level runs on the synthesized and final netlists from every start | eco-1, a292b4c |
| Coherence of two slices | sums equal across slices | 9,164 pairs of valid sums equal bit for bit over eight cases, with a divider hold and reload of one slice (own check) | make eco1-coherence, a292b4c |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | eco-1, a292b4c |
| Mutants, own bench alone | 26 of 30, 14 of 20 at a release | 29 of 30, 20 of 20 | eco-1, a292b4c |
| Size | about 50,000 cells | 57,105 cells synthesized from the patched RTL; 15 cells added by the ECO | eco-1, a292b4c |
| Outline | 4:1, 54% starting utilization | core 298.08 x 74.52 um, die 23,022 um2; cells and macros 58.7% of the core | eco-1, a292b4c; utilization by the own design statistics |
| ECO against release 1.0 | no start cell moved or removed | 0 moved, 0 removed, 0 resized, 15 added (goal at most 20); ports, pins, pin order, outline, placement and clock tree kept; 51 nets routed, 36 of them kept nets and none a clock net | eco-1, a292b4c; wires by the own comparison |
| Insertion delay | clk_core 350 ps, divided 420 ps | SS: clk_core 304.6 to 348.6 ps, clk_div2 357.8 to 367.8 ps, clk_div4 346.0 to 386.3 ps; FF: at most 247.4 ps | own clock report, a292b4c |
| Crossing skew | at most 80 ps | clk_core and clk_div2 within 38.4 ps, clk_core and clk_div4 within 58.3 ps at SS; within 39.1 ps at FF | own clock report, a292b4c |
| Clock-pin edge at TT | at most 60 ps | 31.9 ps at worst | eco-1, a292b4c |
| SLVT share | at most 25% of cells | 1.4% (824 cells) | own design statistics, a292b4c |
| Static IR drop | 2.5% per rail | 0.83% VDD, 0.85% VSS at 53.3 mW (sign-off); 0.81% per rail at exactly the specified macro power (own estimate) | eco-1, a292b4c; own estimate, a292b4c |
| Scan | 8 chains at 100 MHz | the 8 chains of release 1.0, 1,005 and 1,006 flops, shift simulation passed on the ECO netlist | own shift simulation, a292b4c |
| Four-state after reset | no unknown control output | FOURSTATE PASS on the synthesized patched netlist | own four-state simulation, a292b4c |
| Divided clocks and divider syncs | divided clocks rise with clk_core, constant latency | zero-delay runs of the ECO netlist and the patched RTL: clk_div2 and clk_div4 rise only on clk_core edges, smp_phase and cmb_phase on their edges, latency 44 after the syncs; STA arrivals at crossing flops within 58.3 ps at SS (DIVSYNC PASS) | own divider-sync check, a292b4c |
| DRC, LVS | no error beyond a stock block's | sign-off drc, lvs and routing passed | eco-1, a292b4c |
| Power at TT | about 40 mW estimated | 53.3 mW (sign-off, kit views plus the specified macro power) | eco-1, a292b4c |

## Known defects of release 1.0

Release 1.0 has three functional defects and one contradiction in its
specification, found after its sign-off by reading the RTL against the
specification and by simulation in a copy of the bench (doc/design_review.rst,
rows P1 to P4). Release 1.1 corrects them (specification, Section 14). The
three defects lie where a clk_core register changes at a divided clock's
edge, and release 1.0's simulations hid them, because their divider flops
updated one step after the other clk_core registers.

| Defect | Failing case | Severity |
|---|---|---|
| P1: the steering update of a loaded frame is skipped | one out-of-phase div_sync pulse holds the divider for one cycle, and the number is then reloaded at slot 0 with its low u bits zero (FRAME_LOAD = 560, u = 3): the update of frame 560 never runs, so that slice's slew and Doppler stay one update behind the others | serious |
| P2: cmb_valid high during a clk_core soft reset | SOFT_RESET = 1 written so that the reset starts between two clk_div2 edges: cmb_valid stays high for up to two core cycles of the reset (11 such cycles over the 16 request slots) | minor |
| P4: a sum held over a divider hold leaves valid | a div_sync pulse one core cycle out of phase at slot 5: the derotator clears the waiting sum's valid at the clk_div2 edge at which the port takes it, so aircraft 0's sum of the crossed frame leaves with cmb_valid high | serious |
| P3: the load-edge write rule is stated two ways | specification Section 4.6 decides a write that loads at the decision edge in the next frame, while Section 4.5 lets a FRAME_CONTROL or FRAME_LOAD write that loads at the load's edge take part in it; the RTL follows Section 4.5 | minor |

## Closed and open

Closed:

- Specification, interface, integration notes and design review (doc/),
  the bit-exact model and sub-filter design (model/), and the RTL of every
  unit with the project's own macro models.
- Changes after the RTL freeze (specification, Section 13): the frame-timed
  control of the second review's case S1, with review rows R1 to R5, and
  the memory clock gates from the IR report. The model checks pass (33 of
  33).
- The design's own bench holds every run (12, sign-off's most), including
  the register-level and scan rules, frame_control, and a check that
  catches the aircraft clock gate on an inverted clock
  (runs/08_frame_control_bench.rst).
- Gate-level runs: every run passes on the synthesized and final netlists
  of the current RTL from every start (run full-4); the earlier failures
  were traced to the bench (runs/06_gate_level_trace.rst).
- Closure (runs 07, 09 and 10): hold for both modes after the clock tree
  and global route, removal padding, divided-sink grouping fed from the
  earliest branch, memory clock gates beside their macros, the grid with M7
  to M9 straps, and late clock branches swapped to SLVT on the routed
  database. On full-4 every sign-off check on the layout passes, and the
  own clock report meets insertion and crossing skew at SS and FF.
- Hand-off views by make views, with Liberty arcs on the divided-clock
  ports, and an own check that the views agree; the divider-sync check
  (make divsync-sim) and the own IR estimate (make ir-estimate). Each own
  check was seen to fail on a broken input.
- Release 1.1 (runs/11_release11_eco.rst): the defects P1 to P4 are fixed
  by eco/rtl.patch, tested by eco/tests.patch and the own edge testbench,
  whose cases fail on release 1.0, and made on the release 1.0 database by
  the ECO stages with 15 new cells, no start cell moved, resized or removed,
  and the clock tree and its wires kept. Sign-off's equivalence check
  proves the ECO netlist equal to the patched RTL's synthesis. The release
  1.0 database rebuilt from a clean clone of 984ecf8 was equal byte for
  byte, in its final DEF and netlist, to the one release 1.0 was signed off
  on.
- make signoff from a clean checkout (run clean-1 on ebe4a29,
  runs/12_clean_signoff.rst): SIGNOFF PASS on kyoga_dbf_eco1 and every own
  check passing, in one run of 2 h 08 min. Its first attempt, on 037917d,
  stopped in release 1.0's ECO stage, because the release 1.1 section of
  the Makefile redefined the variable that runs release 1.0's hold
  sessions. Cached builds had those stages done, so no run there showed it.

- Base of release 2.0 (44b5400): the patches of release 1.1 are folded
  into rtl/ and tb/, the bench equals the locked one, and the ECO stages
  of release 1.1 left main with their configuration. Releases 1.0 and 1.1
  are rebuilt from their commits by make release-1.0 and make release-1.1.
- The analysis of the release 1.1 layout before any change (run
  analysis-1): power by group and unit, area by unit and class, and every
  clk_core register bank's load rate in the workload.
- The release 2.0 RTL (a0da339): 103 clock gates on the rarely loaded
  clk_core banks, only banks with a synchronous reset having it in their
  enables (review row F1), and two shared derotator multipliers. It meets
  the 54.0% utilization goal at synthesis (52.8% with scan).
- The comparison testbench against the release 1.1 RTL (make compare,
  36 runs, in make signoff; short form and two failing cases in CI), with a
  check of the core bus fields that the gates' one-cycle-ahead decode
  relies on.
- Setup at SS (runs/15_release20_signoff.rst): a setup recovery stage
  swaps setup-critical data cells to SLVT on the rerouted layout, with the
  cells of little hold slack at FF and SS kept, and stops on hold below
  7 ps; the ECO hold margin is 13 ps. On r20-f1 sign-off read setup
  +25.6 ps and hold +9.6 ps, against the goals' +14.0 and +7.0 ps. The
  first final database of that run failed the routing rules, because the
  stage wrote it after an extraction, which drops the router's patches;
  the swaps are now applied to the routed database read afresh (ea78b67).

- Release 2.0's layout, run r20-f3 (runs/16_release20_f2.rst,
  runs/17_release20_f3.rst): pins placed from release 1.1's table, late
  divided taps fed one level up the tree, every delay buffer of the tree
  builder removed at the clock tree, the SLVT clock step with its
  clk_core floor at 280 ps, and a macro gate stage (1afc9b4) that moved the
  four I-stream delay memories' gates from SLVT to LVT, 88.5 to 77.5 ps of
  macro skew at SS. Sign-off's whole run with --record passed every check
  but the record's pending row (then removed), and every own check passed.
  Its drop-in check found the views equal to release 1.1's.
- The release run (signoff run signoff/kyoga_dbf.toml --release): SIGNOFF
  PASS kyoga_dbf, 29 passed, lock 3 of 3 and record 21 of 21; tag v2.0.
- make signoff of release 2.0 from a clean checkout (run clean-2 on
  04af618, runs/18_clean_signoff_r20.rst): SIGNOFF PASS kyoga_dbf, 29
  passed, and every own check passing, in one run of 3 h 22 min, with the
  same synthesized netlist, final DEF and netlists byte for byte and a GDS
  equal by LayoutDiff.

- Release 3.0 so far: the constraints of both grades from one period
  variable, signoff/kyoga_dbf_1250.toml with its locked limits and
  design_1250.json (lock, design and bench pass at 0.8 ns), the analysis
  of release 2.0 at 800 ps (run analysis-2), make release-2.0, resolved
  constraints per grade in the views, the drop-in check against release
  2.0's views and constraints with a failing case for unscaled
  constraints, and an extra bench that counts the delay-memory clock
  pulses against the frame schedule, which catches mutant 14 (29 of 30 and
  20 of 20 with it; make gates and gates-case). Review rows G1 to G5 are
  in doc/design_review.rst.
- make release-1.0 rebuilt release 1.0 from 66983e1 with SIGNOFF PASS and
  every own check passing, all 21 recorded figures equal
  (runs/20_release_rebuilds.rst).
- The crossing skew goal is met (50.5 ps at SS on r30-f3, 57.1 ps on
  r30-f1): the SLVT clock step holds each crossing register no earlier
  than its latest partner less 48 ps, and the macro gate stage chooses a
  flavour per gate.
- The slew misses of r30-f1 (81 pins of one sub-filter net) are gone: the
  setup repairs after placement and at global route keep repair_design's
  buffers (8ed48b2), and sign-off's electrical check passes on r30-f3 at
  both grades.
- The register port across a short rst_n (62fd33a, described under
  Release 3.0 above): the bench run reset_pulse fails on the RTL before the
  fix (replayed writes, a hung port) and passes after it, on the RTL and in
  sign-off's gate-level runs (runs/22_reset_handshake.rst).
- Layout r30-f3 of that RTL: every sign-off check passes at both grades,
  and the record of both configurations is written from it. Own checks on
  its final database: clock report at SS and FF, design statistics, IR
  estimate (0.686% VDD, 0.500% VSS), scan shift, four-state and
  divider-sync simulations, the edge testbench, the two-slice check (9,164
  pairs), the comparison with release 1.1, the delay-memory gate bench,
  and make views with the drop-in check against release 2.0's views and
  constraints: every one passed, so make signoff's whole list passed on
  r30-f3 (run one target at a time, not as one make signoff).
- Documents (5828416, with one sentence on M in ec06afb): the rejoin after rst_n picks Np by reading A's
  number until the next multiple of P is at least M frames ahead, so the
  pulse before Np always falls before the arm; the slip sentence of
  Section 4.5 agrees with rule 2 of Section 6.3; the interface gives the
  register access time per space at both grades, from which M is
  derived, and the rules at rst_n, div_sync after rst_n, alignment, soft
  resets, timed actions at a load, the disabled aircraft's phase, the
  valid rules' edges, waypoint stamping and STEER_STATUS flags, each
  checked against the RTL.
- Interface Section 1.5 (494d326): the access time of the unmapped
  addresses from 0x800 to 0x8FF.
- Two one-line faults that passed every test, an inverted clear of the
  CAPTURE_STATUS flags and a lost reset of the steering engine's write
  request (f5e25d0): the bench runs capture_flags and steer_reset fail on
  each, and make bench-fault-cases requires that on copies of the RTL with
  either fault (runs/23_bench_faults.rst). No RTL changed.

Open (signoff/pending and below):

- Release 3.0 is not released: its release runs, doc/release_3.0.rst, tag
  v3.0 and the clean-checkout make signoff have not been run.
- clk_core insertion on r30-f3 is 345.5 ps at SS: within the requirement's
  350 ps, over release 3.0's 340 ps goal (r30-f1: 328.3 ps). The SLVT
  clock step stopped with 1,437 sinks over its 335 ps limit, because every
  further swap above the late sub-filter registers would have taken a
  crossing register below its floor.
- The power at grade 1125 on r30-f3 is 47.98 mW, 0.02 mW under the 48.0 mW
  goal (r30-f1: 47.59 mW), so any change that adds power fails that goal.
- Sign-off's whole runs and the record of r30-f3 were made with the bench
  of 62fd33a. The bench of f5e25d0 adds the runs capture_flags and
  steer_reset; sign-off's gate-level runs passed all 24 on the
  synthesized netlist and on the placement database's netlist of
  f5e25d0 (runs/23_bench_faults.rst), but were not run on r30-f3's final
  netlist, which was not rebuilt on this machine.
- Sign-off's bench check notes that the twelve runs of f5e25d0 take 45 s
  in all on this machine with -j 8 (46 s on aafe24d, before the two new
  runs; runs/23_bench_faults.rst), over the 40 s it advises, which makes
  its gate-level and mutant checks slow. No check fails on it.
- make release-1.1 and make release-2.0 have not been run yet: each
  rebuilds a whole layout, and the machine's memory holds one detailed
  routing at a time beside the other runs.
- The shift from the clock tree estimate to the routed figure was -69.1 ps
  on r20-t2, -63.9 ps on r20-f1 and -85.7 ps on r20-f3 (409.7 to
  324.0 ps), so the plan's 329 ps gate at the clock tree does not fit this
  flow.

- The two-slice coherence run stands as the project's own check, because
  sign-off's bench takes the design once, as dut (pending row with reason
  'tool:', tried again four times with signoff 1.6d, the last on the RTL
  of 62fd33a. Named as an extra
  bench, it is not run by the bench check, and the coverage check, which
  builds it, does not compile its fork blocks. As the design's bench in a
  scratch copy it stops at the same compile error, and with its cases
  left out the bench check fails on its dut item).
- Mutant 14 of the current draw (a delay-memory read gate held open) only
  spends power and is not seen at the ports. The extra bench
  (bench/kyoga_dbf_gates_tb.sv) catches it, but extra benches do not count
  at a release, where the design's own bench alone binds (93.3% of the
  draw, above the 85% bar). Mutant 2 of the release 2.0 draw (rst_core_hard stuck at 0 in
  the enable of the gate of the frame number for steering) survives: the
  phase count, which opens that gate at 0, is itself reset by
  rst_core_hard, so from the reset's second edge on the gate is open
  anyway, and rst_core_hard always lasts at least two edges. It is an
  equivalent mutant for every reset the block can see.
  The locked bench cannot be changed, and the bars are met without both.

Known weaknesses, found by reading the reports and by the probes:

- The bench run steer_reset resets the block at one point of an update's
  write phase for each reset: the clk_div4 soft reset where the register
  port puts it, which the run checks to lie between aircraft 0's and
  aircraft 3's frequency words (core edges 16W + 56 and 16W + 116), and
  rst_n just after core edge 16W + 78. Other points, and a clk_core soft
  reset during the writes, are not run.
- The register access times of the interface (Section 1.5), and the
  margin M of specification Section 6.5 derived from them, were worked
  out by reading the RTL. No bench run measures them.
- The bench run reset_pulse puts its pulses between accesses. A pulse
  during an access in flight is not simulated, and neither is one
  narrower than the reset synchronizer flops' minimum pulse width, which
  the simulation models do not check.
- The far ends of the register handshake leave rst_n only after the
  clk_reg end, so they stay in reset while clk_reg is stopped. Integration
  step 1 starts clk_reg before rst_n is released.

- The SLVT clock step's clk_core floor lies below every clk_core sink, so
  it no longer holds the early clk_core sinks where they meet the divided
  clocks or their macros. The macro gate stage repairs the macro skew
  afterwards; the crossing skew rests on the own clock report of each
  finished layout. On r20-f3 two Q-stream delay memories stand at 78.1
  and 79.0 ps of macro skew, within the 80 ps target with little margin,
  and were left in their flavour.
- The macro gate stage repairs the macro skew after its cause: the SLVT
  clock step swapped the delay memories' gates to SLVT in its first round,
  when their macros were over the 335 ps limit, and then the trunk above
  them. A step that left a macro's gates alone once its skew to its
  registers would pass the target would fix it where it arises; it needs
  the ECO stages rebuilt and was not made.
- flow/clock_plan.tcl's lift_late_divided_taps repeats the lift loop of
  lift_macro_gates, for the same reason left as it is.
- The flow writes the slew misses at global route to a report
  (grt_electrical.txt) but does not stop on them, so r30-f1's 81 misses
  were routed and first judged by sign-off's electrical check.
- The SLVT clock step's crossing floor acts only on swaps; on r30-f1 the
  worst crossing (53.8 ps at that step) stood on the clock tree as built,
  and 80 clk_core sinks stayed between 335 and 339.6 ps, because a swap
  above them would have taken a crossing register below its floor. A
  swap that went below its floor is taken back in the next round, which
  costs that round.
- The grade analysis estimates threshold swaps alone; sizing on top was
  not measured, because repair_timing crashed in the router's callback in
  a session without global routing data.
- The placement repair chooses its threshold swaps on placement estimates
  with ideal clocks, so some of its 460 swaps may not be needed after the
  clock tree.
- The extra gate bench finds each delay memory by its wrapper's name and
  counts pulses only in steady running, not during a reset or scan.
- In release 1.1, clk_core meets its 350 ps insertion target with 1.4 ps
  to spare at SS. Its latest sinks are the register port's core-side registers in the
  west interface, furthest from the clock root. The ECO kept every clock
  wire, and the latest sink moved by 0.3 ps through coupling to the
  new wires.
- In release 1.1's ECO (commit 49a6630), the detailed router holds the kept wires as fixed shapes and does not
  check corner spacing against them, so the ECO routing is checked again
  with every net an ordinary wire (eco/eco1_route_check.tcl). Five kept nets routed again and three keep-out
  boxes at kept corners (eco/eco1_neighbours.txt, eco/eco1_keepouts.txt)
  were found by that check on earlier routings; another change would need
  them found again.
- The release 1.0 bench and the sign-off command's model updated the
  divider flops one step after the other clk_core registers, which hid
  defects P1, P2 and P4. Other places where a clk_core register changes at
  a divided clock's edge were searched only by the bench runs, which all
  pass with the corrected model.
- The divider flop model stands twice, in tb/kit_cells.sv for the project's
  runs and in tb/divider_flops.sv for sign-off, which takes only the flops
  named there.
- Release 1.1's ECO (commit 49a6630) repeats frozen code that it may not edit: eco/eco1_finish.tcl
  follows flow/finish.tcl, eco/eco1_timing.tcl opens its session like
  flow/eco.tcl, and the Makefile's GDS rule of release 1.1 copies that of
  release 1.0. scripts/edges_sim.sh repeats the Verilator build of
  tb/run_coherence.sh. The route check stage depends on its script by date,
  not by a content stamp like the other ECO stages.
- In release 1.1's commit, make signoff does not rebuild the hand-off
  views; they are made by make eco1-views, which clean-1 did not run. On
  main, make signoff makes the views through the drop-in check
  (views-dropin depends on views).
- In release 1.1's ECO, a site of the edit stage is kept from the reset start's NAND2 by hand
  (eco/eco1_edit.tcl), because the first routing found its pin under a kept
  coefficient-file wire.
- The four-state simulation runs on the synthesized netlist, because Icarus
  cannot compile the sub-filter's RTL.
- Icarus takes hours per corner to annotate the flat netlist with SDF, so
  the divider-sync check shows event order in zero-delay runs and takes the
  arrival times from STA.
- A clock-to-output arc in the Liberty models holds only the late delay, so
  hold at a neighbour is better checked flat (doc/integration.rst).
- flow/clock_plan.tcl walks the divided trees breadth first twice, once
  for the SLVT swap and once for the sink grouping; one shared walk would
  serve both.
- flow/eco_clock.tcl, flow/eco_clock_vt.tcl and flow/eco.tcl open their
  sessions with the same seven lines (database, views, constraints, wire
  models, propagated clocks), and flow/eco_setup_vt.tcl and
  flow/eco_macro_gate.tcl with six of them. One procedure in flow/common.tcl would serve
  all three; it was not written after the release, because common.tcl is
  an input of every stage and the change would rebuild the released layout.
- tb/run_coherence.sh repeats run_bench.sh's RTL list and Verilator
  build, and the divider-sync testbench checks the clk_div2 and clk_div4
  periods with two copies of the same lines.
- Some gate enables of release 2.0 are deep: the coefficient words' and
  the NCO words' enables take up to six or seven logic levels from their
  flops, part of them from clk_div4 registers of the steering engine, and
  an enable is timed to the gate's clock pin. Their timing has been seen
  only after the clock tree, not on a routed layout.
- The capture unit's hand-off register loads in one cycle in four but is
  not gated, because the locked divider-sync bench checks that its clock
  pin rises at every clk_core edge.
- The register port's clk_core registers are held in a box written in the
  settings, not found from the tree; another floorplan would need it set
  again.
- make eco-setup-vt-case first stopped on its floor on r20-f1 as it must,
  but its recipe looked for the error in openroad's -log file, which does
  not hold a Tcl error, and reported another cause; with the recipe
  corrected (5c1f8d8) it passed on the final database of ea78b67.
- The setup recovery's Makefile rule runs its steps in one nested loop
  that skips the swap and apply steps outside func at SS; an explicit
  sequence would read more plainly; it was not changed, because a rewrite
  could not be run before the stage's results were landed. The setup
  recovery and the macro gate stage apply their swap lists through one
  procedure (flow/swap_list.tcl), and tests/cases/hold_critical_swap.tcl
  finds its instances through it too, but keeps its own swap loop, since it
  swaps each listed cell to its SLVT twin rather than to a listed master.
- make eco-setup-vt-case stopped on r20-f3 before its check, on a name
  lookup: the hold list holds clock buffers whose database names keep
  escaped brackets (clkbuf_0_u_mac_lane.g_pending\[2\]...), which the
  case and the apply steps looked up with the escapes removed. The shared
  lookup tries the name plain, as listed and escaped; the apply steps found
  every name of their lists before and after.
- The probes that found the setup recovery's routing faults (a database
  read and written alone, and one written after an extraction) were run
  from scripts outside the repository, which were not kept; runs/15 gives
  what each did.

## Use

The tools are the machine's: Yosys (with read_slang), OpenROAD, Verilator,
KLayout, Python 3 with NumPy, git (for the earlier releases and the
comparison), and the `signoff` command, which is the
project's sign-off. FLOW_HOME must point at the OpenROAD flow scripts, whose
ASAP7 platform files are read in place.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: model, sign-off's lock, design, bench, mutant and coverage checks at grade 1125 and its lock, design and bench checks at grade 1250, the two-slice check, the own edge testbench, the delay-memory gate bench and its failing case, the comparison with release 1.1 in short form and its two failing cases, the bench's two fault cases, the drop-in check's two failing cases, the flow through placement at grade 1250, the floorplan and scan checks with their failing cases, and sign-off's early run for both grades |
| `make place` | synthesis, floorplan, power grid and placement into build/flow, timed at grade 1250 |
| `make cts` | the above and the clock tree with hold for both modes |
| `make gds` | the whole flow to build/flow/final.gds: clock tree with hold for both modes, global and detailed routing, the ECO stage, the setup recovery stage, the macro gate stage, fill and stream-out |
| `make signoff` | the whole flow, the whole sign-off runs of signoff/kyoga_dbf.toml (grade 1125) and signoff/kyoga_dbf_1250.toml (grade 1250), then the project's own checks on the final database: clock report, design statistics, scan shift simulation, four-state simulation, IR estimate at the specified macro power, divider-sync simulation, the own edge testbench, the two-slice check, the comparison with release 1.1, the delay-memory gate bench, and the hand-off views with their drop-in check against release 2.0 |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | an earlier release exported from its commit into build/releases and rebuilt and signed off by its own make signoff |
| `make gates`, `make gates-case` | the delay-memory clock pulses counted against the frame schedule, on the RTL and on a copy with one read gate held open, where it must fail |
| `make bench-fault-cases` | the bench runs capture_flags and steer_reset on copies of the RTL with one of two one-line faults (tests/cases/bench_fault.py), where each must fail |
| `make views-dropin-sdc-case` | the drop-in check on grade-1250 constraints in which only the clock changed, where it must fail |
| `make bench-signoff-1250`, `make early-1250`, `make signoff-run-1250` | sign-off's checks at grade 1250 |
| `make compare`, `make compare-short` | the release 1.1 RTL and the current RTL side by side, every output bit compared as far as the interface states it |
| `make compare-case`, `make compare-bus-case` | the comparison on a copy whose NCO word gates open in a clk_core soft reset, and on a copy whose core bus request rises with its fields, where it must fail |
| `make power-report` | power by group and unit and area by unit and class of the final database, on sign-off's workload activity and TT parasitics, and the area at synthesis |
| `make load-rates` | the load and change rates of the clk_core register banks in the workload |
| `make views` | the hand-off views from the final database, with the func constraints resolved for each grade, and the check that they agree |
| `make coherence` | two slices of the block in one testbench, kept in step through resets, strobes, register traffic and a divider hold with reload |
| `make edges` | the own testbench of the clk_core reset start and the load-edge writes |
| `make eco-check` | hold and removal on the rerouted layout, a session per mode and corner |
| `make eco-setup-vt-case` | the setup recovery's hold check on a copy whose hold-critical cells are SLVT, where it must stop on its floor |
| `make scan-shift-case`, `make design-stats-case`, `make ir-estimate-case`, `make divsync-sim-case`, `make views-case`, `make check-outline-case`, `make power-report-case` | the own checks on a broken input, where they must fail |
| `make model-check` | the model's own checks |
| `make image`, `make image-routed` | the placed and the routed layout pictures |
| `tb/run_bench.sh` | the bench runs in Verilator |

The test command is `.ci/run`.
