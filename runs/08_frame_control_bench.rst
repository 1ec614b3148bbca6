.. ----------------------------------------------------------------------------
.. 08_frame_control_bench.rst
.. Frame-timed control, its bench and the release bars
.. ----------------------------------------------------------------------------

=================================================
Run 08: frame-timed control and the release bars
=================================================

The frame-timed control of the specification (Sections 4.5, 4.6, 6.5, 7 and
13.1) was built in the RTL (new unit dbf_frame, changes in the lane,
derotator, steering engine, capture and register decode), and the design's
own bench was brought to it. At the same time the register-level and scan
rules of the former extra bench were moved into the design's own bench,
because extra benches do not count at a release. Sign-off's function groups
ran on the merged RTL and bench (commit df45c20):

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 168 s
    PASS  coverage     5 of 5 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 379 s
          note: survivor 14 (all): rtl/dbf_regfile_64x64.sv:31:
                u_delay_mem.u_ram_q0.read_enable stuck at 1
          note: survivor 24 (all): rtl/dbf_mac_lane.sv:339: the value after
                'if (decide & (decide_aircraft == 2'(a))) begin' inverted, in
                the logic of u_mac_lane.enable_before
    figures: bench_frame_cycles=16 bench_latency_cycles=44
             bench_sync1_latency_cycles=44 ... bench_sync4_latency_cycles=44

Bench
-----

The bench arms and loads the frame number at power-up, and enables aircraft
by activations. The nine earlier runs keep every check, with the new rule
checked exactly where a rule changed. Two runs are new. frame_control
covers late flags, a number that wraps from 2^32 - 1, arm during a reset,
activations and captures written around their decision edges, and a
pending activation or capture replaced by a later write. The register-level
rules (fresh flags, steering words, the address map, sine limits) and the
scan rules (reset, soft resets, divider holds, and a rst_n pulse between
clock edges) now run as two grouped runs of the design's own bench, so it
has twelve runs, sign-off's most. Both benches' register transfers are one
task.

Sign-off's bench rule takes the design once, as dut, so the two-slice
coherence run cannot stand in the design's own bench as the plan asks. It
runs as the project's own check (make coherence) on a testbench with two
instances driven by one set of inputs, clocks and div_sync. Each case is
followed by the documented rejoin, every pair of valid sums must be equal,
and each slice's valid sums are counted:

::

    coherence enable in another cycle: 402 frames, valid sums of slice A
              402 402 312 402, of slice B 402 402 312 402, 7041 pairs equal
    coherence: 7041 pairs of valid sums equal bit for bit
    coherence PASS 1.85 s

The bench's reference model first made the runs take 98 s in sign-off's
build, which compiles the bench's test code without optimization. The
model's search over landing combinations now skips combinations that cannot
move a window, and its activation events sit in fixed arrays, so the runs
take 36.9 s. The BENCH lines of all twelve runs were identical before and
after.

Mutants
-------

The table compares the design's own bench alone with the release bars.

============================== ============= ============= ===========
Draw                           Frozen RTL    Now           Release bar
============================== ============= ============= ===========
all (30)                       24            29            26
control (20)                   19            20            14
============================== ============= ============= ===========

Mutant 14 of the frozen RTL's draw (the aircraft 2 clock gate on an inverted
clock) is now caught by the scan run: in scan mode rst_n drives the
synchronous domain resets directly, so a rst_n pulse that holds no rising
clk_core edge must reset nothing, and the inverted gate passes a pulse at
the falling edge that resets aircraft 2's NCO.

Two mutants of the new draw survived that run. Survivor 14 holds a
delay-memory read clock gate open at every edge. That only adds read-clock
edges at which the macro's read enable is low, and the macro model loads its
read data only while the read enable is high, so the change spends power
and is not seen at any port; sign-off's proof did not settle it, and it
stays listed. Survivor 24 inverts the lane's second-frame enable record
(enable_before) of aircraft 2, which holds the aircraft's clock gate open
in the frame after a disable. Traced in the mutated netlist, it lets
aircraft 2's NCO advance once between a clk_core soft reset and the
aircraft's first decision edge, when the reset ends at an odd phase count,
so NCO_PHASE2 reads 0x50000003 instead of 0 after the reset. The resets
run now reads every NCO phase after two clk_core soft resets (at slots 3
and 14), and the mutant fails it. Only the reset at slot 14 catches it,
so a change of the bench's register timing could lose the catch. With
that check the design's own bench catches 29 of 30 and 20 of 20, and its
runs take 37.3 s in sign-off's build.

Not run
-------

Gate-level simulation of the new RTL was not run: no netlist of it has
been routed. The bench's model variables now start from reset values, which
removes the cause of the earlier gate-level failures (run 06); with the
bench's own random start options all twelve runs passed on the RTL.
