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

The picture shows the final layout of run full-4: the steering engine and
its six macros in the west, the coefficient file, lane and derotator with
the derotator's macro in the centre, the eight delay-memory macros, and the
sub-filter bank in the east.

## Targets and results

Release 1.0 (tag v1.0, commit 66983e1) is signed off: its release run,
signoff run signoff/kyoga_dbf.toml --release, gave SIGNOFF PASS with 29
checks passed (doc/release_1.0.rst), and every own check of make signoff
passed on the same database. Its layout is run full-4
(runs/10_full4_signoff.rst), the frame-timed RTL built from an empty build
folder by make gds with the flow of commit c7c91fb. The table compares the
specification's targets with the figures of that release run and of the
own checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.9 ps | setup +16.2 ps at SS, func mode, extracted | release 1.0, 66983e1 |
| clk_div2, clk_div4 | 1777.8 ps, 3555.6 ps | setup met in every corner and mode | release 1.0, 66983e1 |
| Hold and removal, both modes, SS to FF | 8 ps uncertainty | hold +7.3 ps (FF), removal +18.3 ps (scan, SS) | release 1.0, 66983e1 |
| Throughput | 16 core cycles per set of four sums | FIGURE frame_cycles 16 | release 1.0, 66983e1 |
| Latency | at most 52 core cycles | FIGURE latency_cycles 44, and 44 after each of four syncs | release 1.0, 66983e1 |
| Bench | every run passes, within 40 s | 12 of 12 runs in 21.7 s, and 24 of 24 gate-level runs on the synthesized and final netlists from every start | release 1.0, 66983e1 |
| Coherence of two slices | sums equal across slices | 7,041 pairs of valid sums equal bit for bit over six cases (own check) | make coherence, 66983e1 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | release 1.0, 66983e1 |
| Mutants, own bench alone | 26 of 30, 14 of 20 at a release | 29 of 30, 20 of 20 | release 1.0, 66983e1 |
| Size | about 50,000 cells | 57,030 cells synthesized | release 1.0, 66983e1 |
| Outline | 4:1, 54% starting utilization | core 298.08 x 74.52 um, die 23,022 um2; cells and macros 58.7% of the core after routing | release 1.0, 66983e1; utilization by the own design statistics, 234fa78 |
| Insertion delay | clk_core 350 ps, divided 420 ps | SS: clk_core 304.6 to 348.3 ps, clk_div2 357.8 to 367.8 ps, clk_div4 345.6 to 385.5 ps; FF: at most 246.9 ps | own clock report, 234fa78 |
| Crossing skew | at most 80 ps | clk_core and clk_div2 within 38.0 ps, clk_core and clk_div4 within 57.8 ps at SS; within 38.8 ps at FF | own clock report, 234fa78 |
| Clock-pin edge at TT | at most 60 ps | 31.9 ps at worst | release 1.0, 66983e1 |
| SLVT share | at most 25% of cells | 1.4% (824 cells) | own design statistics, 234fa78 |
| Static IR drop | 2.5% per rail | 0.83% VDD, 0.85% VSS at 53.3 mW (sign-off); 0.81% per rail at exactly the specified macro power (own estimate) | release 1.0, 66983e1; own estimate, 234fa78 |
| Scan | 8 chains at 100 MHz | 8 chains of 1,005 and 1,006 flops, shift simulation passed on the final netlist | own shift simulation, 234fa78 |
| Four-state after reset | no unknown control output | FOURSTATE PASS on the synthesized netlist | own four-state simulation, 234fa78 |
| Divided clocks and divider syncs | divided clocks rise with clk_core, constant latency | zero-delay runs of the final netlist and the RTL: clk_div2 and clk_div4 rise only on clk_core edges, smp_phase and cmb_phase on their edges, latency 44 after four in-phase and three out-of-phase syncs; STA arrivals at crossing flops within 57.8 ps at SS (DIVSYNC PASS) | own divider-sync check, 234fa78 |
| DRC, LVS | no error beyond a stock block's | sign-off drc and lvs passed; router 0 violations | release 1.0, 66983e1 |
| Power at TT | about 40 mW estimated | 53.3 mW (sign-off, kit views plus the specified macro power); 42.8 mW with the macros at exactly the specified power | release 1.0, 66983e1; own estimate, 234fa78 |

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

Open (signoff/pending and below):

- The two-slice coherence run stands as the project's own check, because
  sign-off's bench takes the design once, as dut (pending row with reason
  'tool:', tried again with signoff 1.6d).
- The setup margin, +16.2 ps at SS, is below full-2's +20.8 ps. The worst
  path is the cubic's second product register of lane 0.
- Mutant 14 of the current draw (a delay-memory read gate held open) only
  spends power and is not seen at the ports; sign-off's proof did not
  settle it, and the bars are met without it.

Known weaknesses, found by reading the reports and by the probes:

- clk_core meets its 350 ps insertion target with 1.7 ps to spare at SS.
  Its latest sinks are the register port's core-side registers in the west
  interface, furthest from the clock root, and the SLVT stage judged them
  on the routed wires before the ECO routing, which moved them by about
  11 ps.
- The mutant catch of the lane's enable_before record depends on where a
  clk_core soft reset lands in the frame; a change of the bench's register
  timing could lose it.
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
