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

The picture shows the final layout of run full-3: the steering engine and
its six macros in the west, the coefficient file, lane and derotator with
the derotator's macro in the centre, the eight delay-memory macros, and the
sub-filter bank in the east.

## Targets and results

The table compares the specification's targets with the latest measured
figures, and names the run (runs/index.rst) and the commits behind each.
The block is not signed off. Run full-3 was built from the RTL with the
memory clock gates (commit 71f2a3f) and the flow of commit 61e98f9. Sign-off's
slack and clock checks judged its final database, and its electrical,
power and IR checks the routed database before the ECO stage. The frame-timed control (commit 53e5589)
came after that RTL, so its layout is judged only through global routing
(run grt-4), and its function by sign-off's function checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.9 ps | setup +19.2 ps at SS, func mode, extracted; +5.1 ps at global route with the frame-timed RTL | full-3 final, 71f2a3f; grt-4, 53e5589 |
| clk_div2, clk_div4 | 1777.8 ps, 3555.6 ps | setup met in every corner | full-3 final, 71f2a3f |
| Hold and removal, both modes, SS to FF | 8 ps uncertainty | hold +9.1 ps (FF), removal +25.7 ps (scan, FF) | full-3 final, 71f2a3f |
| Throughput | 16 core cycles per set of four sums | FIGURE frame_cycles 16 | sign-off bench, 1f593c1 |
| Latency | at most 52 core cycles | FIGURE latency_cycles 44, and 44 after each of four syncs | sign-off bench, 1f593c1 |
| Bench | every run passes, within 40 s | 12 of 12 runs, 37.3 s | sign-off bench, 1f593c1 |
| Coherence of two slices | sums equal across slices | 7,041 pairs of valid sums equal bit for bit over six cases (own check) | make coherence, 04b4a8a |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, df45c20 |
| Mutants, own bench alone | 26 of 30, 14 of 20 at a release | 29 of 30, 20 of 20 | sign-off mutants, 1f593c1 |
| Gate-level simulation | every run passes | cause of the two failures traced to the bench and fixed (runs/06); not yet run on a netlist of the current RTL | full-2, trace |
| Size | about 50,000 cells | 57,045 cells synthesized (frame-timed RTL), 52,562 for full-3 | grt-4, full-3 |
| Outline | 4:1, 54% starting utilization | core 298.08 x 74.52 um frozen; 56.9% at the floorplan with the changes after freeze | grt-4, 53e5589 |
| Insertion delay at SS | clk_core 350 ps, divided 420 ps | clk_core 323.9 to 370.0 ps, clk_div2 365.6 to 381.6 ps, clk_div4 355.8 to 436.6 ps (listed) | full-3 routed, 71f2a3f |
| Crossing skew | at most 80 ps | clk_core and clk_div2 within 42.1 ps; clk_core and clk_div4 up to 101.8 ps at SS and 88.1 ps at FF (listed) | full-3 routed, 71f2a3f |
| Clock-pin edge at TT | at most 60 ps | every clock pin met (sign-off clocks) | full-3 final, 71f2a3f |
| SLVT share | at most 25% of cells | 0.9% | full-2, 7e91653 |
| Static IR drop | 2.5% per rail | 0.77% VDD, 0.84% VSS at 50.2 mW (sign-off); own estimate at the specified macro power below | full-3 routed, 71f2a3f |
| Scan | 8 chains at 100 MHz | 8 chains of 1,005 and 1,006 flops traced on the placed current RTL; shift simulation passed on full-2 | landing check, d5899a2; full-2 |
| Four-state after reset | no unknown control output | FOURSTATE PASS on an earlier netlist of the frame-timed RTL | bbebfc7 |
| Divided clocks and divider syncs | divided clocks rise with clk_core, constant latency | latency 44 after four in-phase and three out-of-phase syncs, phase outputs on their edges, crossing skew at most 55.1 ps at SS (netlist and STA of full-2; RTL of the frame-timed design) | full-2; 5c8cece |
| DRC, LVS | no error beyond a stock block's | router 0 violations (full-3); sign-off drc and lvs passed on full-2 | full-3, full-2 |
| Power at TT | about 40 mW estimated | 50.2 mW, register files 8.8 mW of view power (93.6 mW and 49.6 mW before the memory clock gates) | full-3 routed, 71f2a3f |

## Closed and open

Closed:

- Specification, interface, integration notes and design review (doc/),
  the bit-exact model and sub-filter design (model/), and the RTL of every
  unit with the project's own macro models.
- Changes after the RTL freeze (specification, Section 13): the frame-timed
  control of the second review's case S1, with review rows R1 to R5, and
  the memory clock gates from the IR report. The model checks pass (33 of
  33), and sign-off's function checks pass on the RTL and bench.
- The design's own bench holds every run (12, sign-off's most), including
  the former extra bench's register-level and scan rules, frame_control,
  and a check that catches the aircraft clock gate on an inverted clock
  (runs/08_frame_control_bench.rst).
- Gate-level failures of collisions and steering: traced to unset variables
  of the bench's steering model, which sign-off's gate-level runs fill at
  random; the model now starts from reset values (runs/06_gate_level_trace.rst).
- Flow: hold for both modes after the clock tree and global route, removal
  padding, divided-sink grouping, memory clock gates placed beside their
  macros, and the grid with M7 to M9 straps every 5.4 um
  (runs/07_closure_trials.rst). On full-3, sign-off's slack and clock
  checks pass on the final database and its electrical, power and IR checks
  on the routed one, so the scan-mode hold, removal, clock-pin edge and IR
  rows of the last run are closed.
- Hand-off views by make views, with Liberty arcs on the divided-clock
  ports, and an own check that the views agree; the divider-sync check
  (make divsync-sim) and the own IR estimate (make ir-estimate). Each own
  check was seen to fail on a broken input.

Open (signoff/pending and below):

- No whole sign-off run of the current RTL: the layout of the frame-timed
  RTL was taken through global routing only (run grt-4, setup +5.1 ps, no
  overflow), and run full-3 (memory gates, no frame-timed control) was
  judged on its routed database before the ECO stage. The next full run
  builds the current RTL to GDS and runs the whole sign-off.
- The setup margin of full-3, +19.2 ps after the ECO stage, is below
  full-2's +20.8 ps.
- Clock insertion and crossing skew (own clock report): clk_core 370.0 ps
  and clk_div4 436.6 ps at SS against 350 and 420 ps, and clk_core to
  clk_div4 skew up to 101.8 ps at SS and 88.1 ps at FF against 80 ps. The
  divided-sink groups that mended the clock-pin edges put a stage into the
  west branches of clk_div4 (runs/09_full3_gated.rst). A second attempt,
  which feeds each group from the branch that arrives earliest, brought
  clk_div4 to 423.7 ps and that skew to 56.6 ps at the clock tree on
  placement estimates (commit 3b54972), not yet routed; clk_core was not
  changed by it.
- The two-slice coherence run stands as the project's own check, because
  sign-off's bench takes the design once (pending row with reason 'tool:').
- Gate-level runs of the current RTL's netlists, the clock report's
  insertion and skew figures, and the views of the current RTL wait for the
  next full run.
- Mutant 14 of the current draw (a delay-memory read gate held open) only
  spends power and is not seen at the ports; sign-off's proof did not settle
  it.

Known weaknesses, found by reading the reports and by the probes:

- The mutant catch of the lane's enable_before record depends on where a
  clk_core soft reset lands in the frame; a change of the bench's register
  timing could lose it.
- The bench runs take 37.3 s in sign-off's build against its 40 s budget.
- The four-state simulation runs on the synthesized netlist, because Icarus
  cannot compile the sub-filter's RTL.
- Icarus takes hours per corner to annotate the flat netlist with SDF, so
  the divider-sync check shows event order in zero-delay runs and takes the
  arrival times from STA.
- A clock-to-output arc in the Liberty models holds only the late delay, so
  hold at a neighbour is better checked flat (doc/integration.rst).
- flow/clock_plan.tcl walks the divided trees breadth first twice, once
  for the SLVT swap and once for the sink grouping; one shared walk would
  serve both, and was not written because the change could not be run
  through the clock tree again before landing.
- tb/run_coherence.sh repeats run_bench.sh's RTL list and Verilator
  build, and the divider-sync testbench checks the clk_div2 and clk_div4
  periods with two copies of the same lines; both work and were left as
  they are at landing.
- The derotator holds four 24 x 16 multipliers that work every other cycle
  (about 1,200 um2); two, used on alternate cycles, would halve that.

## Use

The tools are the machine's: Yosys (with read_slang), OpenROAD, Verilator,
KLayout, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. FLOW_HOME must point at the OpenROAD flow scripts, whose
ASAP7 platform files are read in place.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: model, sign-off's lock, design, bench, mutant and coverage checks, the two-slice coherence check, the flow through placement, the floorplan and scan checks with their failing cases, and sign-off's early run |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make gds` | the whole flow to build/flow/final.gds: clock tree with hold for both modes, global and detailed routing, the ECO stage, fill and stream-out |
| `make signoff` | the whole sign-off run on the GDS, then the project's own checks: clock report, design statistics, scan shift simulation, four-state simulation, IR estimate at the specified macro power and divider-sync simulation |
| `make views` | the hand-off views from the final database, and the check that they agree |
| `make coherence` | two slices of the block in one testbench, kept in step through resets, strobes and register traffic |
| `make eco-check` | hold and removal on the rerouted layout, a session per mode and corner |
| `make scan-shift-case`, `make design-stats-case`, `make ir-estimate-case`, `make divsync-sim-case`, `make views-case`, `make check-outline-case` | the own checks on a broken input, where they must fail |
| `make model-check` | the model's own checks |
| `make image`, `make image-routed` | the placed and the routed layout pictures |
| `tb/run_bench.sh` | the bench runs in Verilator |

The test command is `.ci/run`.
