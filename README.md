# Kyoga-DBF

Kyoga-DBF is one slice of a time-domain receive beamformer that tracks four
aircraft with four antennas. It takes one complex sample per antenna every
frame at 70.3125 MS/s, delays each antenna by a true time delay for each
aircraft (a 64-sample delay memory for the whole part and a cubic Farrow
filter for the fraction), weights and sums the antennas, removes each
aircraft's Doppler with its own NCO, and sends one 20-bit complex partial sum
per aircraft and frame to the combiner. A 32-bit frame number, loaded at a
divider sync, lets every slice of a unit apply enables, NCO phases and
steering in the same frame. The block is implemented flat in ASAP7 at a
1.125 GHz core clock, with clk_div2 and clk_div4 made on the block, 15 SRAM
macros behind clock gates of their own and about 57,000 cells.

![Routed layout](runs/kyoga_dbf_routed.png)

The picture shows the final layout of release 1.1 (run eco-1, the layout
of release 1.0 with its functional ECO): the steering engine and its six
macros in the west, the coefficient file, lane and derotator with the
derotator's macro in the centre, the eight delay-memory macros, and the
sub-filter bank in the east.

## Targets and results

Release 1.1 corrects the defects of release 1.0 listed below by a
functional ECO on the release 1.0 layout (runs/11_release11_eco.rst). Its
whole sign-off run, signoff run signoff/kyoga_dbf_eco1.toml --record on
commit a292b4c, gave SIGNOFF PASS, and every own check of make signoff
passed on the same database. Its release run, signoff run
signoff/kyoga_dbf_eco1.toml --release on commit 0c7d7df, gave SIGNOFF PASS
with 30 checks passed, and release 1.1 is tagged v1.1 on that commit
(doc/release_1.1.rst). One make signoff from a clean checkout of commit
ebe4a29 with an empty build folder (run clean-1, runs/12_clean_signoff.rst)
rebuilt both layouts in 2 h 08 min on 8 threads, gave SIGNOFF PASS, passed
every own check, and reproduced every figure below. Its databases equal
those of eco-1 byte for byte. The release run on ebe4a29 passed too. A
clean build of the tagged commit stops at release 1.0's ECO stage, on a
Makefile fault that ebe4a29 corrects without changing any stage's inputs.
Release 1.0 (tag v1.0, commit 66983e1) stays signed off as it
was (doc/release_1.0.rst). The table compares the specification's targets
with the figures of the release 1.1 sign-off run and of the own checks on
its database.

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

Open (signoff/pending and below):

- The two-slice coherence run stands as the project's own check, because
  sign-off's bench takes the design once, as dut (pending row with reason
  'tool:', tried again twice with signoff 1.6d, the second time with the
  two-slice bench as the design's bench in a scratch copy, where the bench
  check failed on its dut item).
- The setup margin, +14.3 ps at SS on release 1.1 and +16.2 ps on release
  1.0, is below full-2's +20.8 ps. The ECO's decode of the phase count
  loads the near path from u_frame.frame_phase[1]_reg to the lane's
  decide register, which is now the worst.
- Mutant 14 of the current draw (a delay-memory read gate held open) only
  spends power and is not seen at the ports; sign-off's proof did not
  settle it, and the bars are met without it.

Known weaknesses, found by reading the reports and by the probes:

- clk_core meets its 350 ps insertion target with 1.4 ps to spare at
  SS. Its latest sinks are the register port's core-side registers in the
  west interface, furthest from the clock root. The ECO kept every clock
  wire, and the latest sink moved by 0.3 ps through coupling to the
  new wires.
- The detailed router holds the kept wires as fixed shapes and does not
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
- The ECO repeats frozen code that it may not edit: eco/eco1_finish.tcl
  follows flow/finish.tcl, eco/eco1_timing.tcl opens its session like
  flow/eco.tcl, and the Makefile's GDS rule of release 1.1 copies that of
  release 1.0. scripts/edges_sim.sh repeats the Verilator build of
  tb/run_coherence.sh. The route check stage depends on its script by date,
  not by a content stamp like the other ECO stages.
- make signoff does not rebuild the hand-off views. They are made by make
  views and make eco1-views, which clean-1 did not run.
- A site of the edit stage is kept from the reset start's NAND2 by hand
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
  models, propagated clocks). One procedure in flow/common.tcl would serve
  all three; it was not written after the release, because common.tcl is
  an input of every stage and the change would rebuild the released layout.
- tb/run_coherence.sh repeats run_bench.sh's RTL list and Verilator
  build, and the divider-sync testbench checks the clk_div2 and clk_div4
  periods with two copies of the same lines.
- The derotator holds four 24 x 16 multipliers that work every other cycle
  (about 1,200 um2); two, used on alternate cycles, would halve that.

## Use

The tools are the machine's: Yosys (with read_slang), OpenROAD, Verilator,
KLayout, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. FLOW_HOME must point at the OpenROAD flow scripts, whose
ASAP7 platform files are read in place.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: model, sign-off's lock, design, bench, mutant and coverage checks on the patched RTL and bench of release 1.1, the two-slice check and the own edge testbench, the new tests' failing runs on release 1.0, the flow through placement, the floorplan and scan checks with their failing cases, and sign-off's early run |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make gds` | the whole flow to build/flow/final.gds: clock tree with hold for both modes, global and detailed routing, the ECO stage, fill and stream-out |
| `make signoff` | release 1.1: the release 1.0 database by make gds, the ECO stages, the whole sign-off run of signoff/kyoga_dbf_eco1.toml, then the project's own checks on the ECO database: clock report, design statistics, scan shift simulation, four-state simulation, IR estimate at the specified macro power, divider-sync simulation, wire comparison with release 1.0, the own edge testbench and the two-slice check |
| `make signoff-release10` | the whole sign-off run and own checks of release 1.0 |
| `make eco1-gds` | the ECO stages on the release 1.0 database: patched copy and its synthesis, netlist edit, timing at SS and FF, routing with other wires held, route check, fill and GDS into build/eco1 |
| `make eco1-tests-release10` | the new tests on the release 1.0 RTL, where every defect's case must fail |
| `make eco1-views` | the hand-off views of release 1.1, and their comparison with release 1.0's |
| `make views` | the hand-off views from the final database, and the check that they agree |
| `make coherence`, `make eco1-coherence` | two slices of the block in one testbench, kept in step through resets, strobes, register traffic and a divider hold with reload (release 1.0 and 1.1) |
| `make eco1-edges` | the own testbench of the clk_core reset start and the load-edge writes |
| `make eco-check` | hold and removal on the rerouted layout, a session per mode and corner |
| `make scan-shift-case`, `make design-stats-case`, `make ir-estimate-case`, `make divsync-sim-case`, `make views-case`, `make check-outline-case`, `make eco1-wire-diff-case` | the own checks on a broken input, where they must fail |
| `make model-check` | the model's own checks |
| `make image`, `make image-routed` | the placed and the routed layout pictures |
| `tb/run_bench.sh` | the bench runs in Verilator |

The test command is `.ci/run`.
