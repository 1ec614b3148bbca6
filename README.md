# Kyoga-DBF

Kyoga-DBF is one slice of a time-domain receive beamformer that tracks four
aircraft with four antennas. It takes one complex sample per antenna every
frame at 70.3125 MS/s, delays each antenna by a true time delay for each
aircraft (a 64-sample delay memory for the whole part and a cubic Farrow
filter for the fraction), weights and sums the antennas, removes each
aircraft's Doppler with its own NCO, and sends one 20-bit complex partial sum
per aircraft and frame to the combiner. The block is implemented flat in
ASAP7 at a 1.125 GHz core clock, with clk_div2 and clk_div4 made on the
block, 15 SRAM macros and about 52,700 cells.

![Placed layout](runs/kyoga_dbf_placed.png)

The picture shows the placement of run place-2 (commit f594b69): steering
engine and its six macros in the west, coefficient file, lane and derotator
in the centre, the eight delay-memory macros, and the sub-filter bank in the
east.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run (runs/index.rst) and commit that made it.
Nothing is signed off yet: the layout has not been taken past placement.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.9 ps | placed WNS +0.4 ps at SS, ideal clocks | place-3, a79db2a |
| clk_div2, clk_div4 | 1777.8 ps, 3555.6 ps | placed WNS +444.2 ps, +612.1 ps | place-3, a79db2a |
| Hold, SS and FF | 8 ps uncertainty | -19.2 ps at FF before hold repair | place-3, a79db2a |
| Throughput | 16 core cycles per set of four sums | FIGURE frame_cycles 16 | run 03 (bench test=workload), c12c0ab |
| Latency | at most 52 core cycles | FIGURE latency_cycles 44 | run 03 (bench test=workload), c12c0ab |
| Bench | every run passes | 8 of 9 runs pass; north_strobes fails (listed) | run 03, c12c0ab |
| Mutants | 26 of 30 and 14 of 20 caught | not run by sign-off while a run fails; trial without north_strobes: 26 of 30, 18 of 20 | run 03, c12c0ab |
| Size | about 50,000 cells, TAPS 8 to 12 | 52,657 cells at TAPS = 8 | sizing, f594b69 |
| Floorplan | 4:1, 54% starting utilization | 298.08 x 74.52 um, 51.5% (53.8% with scan) | place-3, a79db2a |
| Region density | at most 55% after global placement | at most 46% | place-3, a79db2a |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not measured: no clock tree yet | |
| SLVT share | at most 25% of cells | 0.02% (9 cells) in the netlist | place-2, f594b69 |
| Static IR drop | 2.5% per rail | not measured: no routed database | |
| Scan | 8 chains at 100 MHz | not inserted yet | |
| DRC, LVS | no error beyond a stock block's | not run: no GDS | |

## Closed and open

Closed:

- Specification (doc/specification.rst), interface (doc/interface.rst) and
  the design review table (doc/design_review.rst).
- Bit-exact reference model and sub-filter design (model/), with its own
  checks (make model-check).
- The full RTL of every unit, with the project's own macro models, and the
  size set by TAPS.
- The flow through placement on the designed floorplan, the constraints of
  both modes, the floorplan check, and sign-off's early run.

Open:

- The bench run north_strobes fails: after a strobe that moves the frame,
  the rule for sums already in the derotator and for the NCO advance of the
  cut frame is not settled (signoff/pending, runs/03_bench_and_mutants.rst).
- Sign-off's mutant check cannot run until every bench run passes; a trial
  without the failing run caught 26 of 30 and 18 of 20, which meets both
  bars.
- Scan insertion, clock tree, routing, GDS and the whole sign-off run.
- Insertion delay and crossing skew, IR drop, DRC and LVS.
- Second review case S1 (Doppler phase coherence across slices) is not
  built; the specification says so.

Known weaknesses, found by reading the reports and by the unit tests:

- The derotator's 32-bit NCO phase addition was mapped as a ripple chain and
  has only +0.4 ps of placed slack (place-3), with no room yet for scan flops
  or the clock tree.
- The derotator holds four 24 x 16 multipliers that work every other cycle
  (about 1,200 um2); two, used on alternate cycles, would halve that.
- The clock root cells of u_clocks were placed in the steering region, not
  in the centre where the clock plan puts them (run 02 region table).
- Hold at FF is -19.2 ps on macro inputs before any hold repair (place-3).
- Mutant survivors remain in scan-only logic, in the length of the core
  soft-reset pulse, and in the reset of one Doppler register (run 03).

## Use

The tools are the machine's: Yosys (with read_slang), OpenROAD, Verilator,
KLayout, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. FLOW_HOME must point at the OpenROAD flow scripts, whose
ASAP7 platform files are read in place.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: model, sign-off's lock, design, bench and mutant checks, the flow through placement, the floorplan check and sign-off's early run |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make model-check` | the model's own checks |
| `make image` | the layout picture |
| `tb/run_bench.sh` | the bench runs in Verilator |

The test command is `.ci/run`.
