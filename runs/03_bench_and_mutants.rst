.. ----------------------------------------------------------------------------
.. 03_bench_and_mutants.rst
.. First sign-off runs of the bench and the mutants
.. ----------------------------------------------------------------------------

===================================
Run 03: bench and mutants
===================================

Sign-off's function checks were run on the RTL and bench of commit c12c0ab:
signoff run --only design,bench, then, in a configuration of build/ that
left out the failing run north_strobes, --only bench,mutants. Both used
Verilator as sign-off builds it. The landing script ran the same checks on a
clean clone of that commit.

Eight of the nine bench runs passed. The workload run printed the two
figures that the limits hold:

::

    FIGURE frame_cycles 16
    latency at memory delay 0: impulse captured at cycle 12232, launched at cycle 12340, 44 cycles
    latency at memory delay 63: impulse captured at cycle 14824, launched at cycle 15940, 44 cycles
    FIGURE latency_cycles 44
    workload: 4028 sums checked, 2732 valid, 135 register accesses, 16184 cycles
    BENCH PASS

The run north_strobes fails. After a strobe that moves the frame by two
beats, sign-off's log shows:

::

    BENCH FAIL north_strobes cycle 6224 (5526912): cmb_valid high outside a sum slot (slot 0)
    BENCH FAIL north_strobes cycle 6230 (5532240): cmb_tag 3 in the slot of aircraft 0
    BENCH FAIL north_strobes cycle 7398 (6569424): sum of frame 457 aircraft 0: seen valid 1 ...

Two things differ. Sums that the derotator had already taken leave at their
slots of the cut frame, and the bench expects no sum outside the new frame's
slots. An aircraft whose derotator slot lay in the part of the frame that the
strobe cut misses one NCO advance, and the bench's model counts it
differently, so its later sums differ by one frequency step of phase. The
rule for both is not settled, and the run stays in as a listed miss in
signoff/pending.

Sign-off's mutant check cannot run while a run fails. The trial without
north_strobes gave:

============================= ======== ======== ========
Draw                          Caught   Drawn    Needed
============================= ======== ======== ========
all modules                   24       30       26
control logic                 18       20       14
============================= ======== ======== ========

A second trial added the register-level extra bench (tb/kyoga_dbf_rules_tb.sv,
runs fresh and steer_words) and caught 26 of 30 in the first draw and 18 of
20 in control logic, which meets both bars; the design's own bench alone
caught 80% and 90%. The fresh-flag survivor and the sine-address survivor
below were caught by the extra bench.

The survivors of the first trial pointed at weak tests, except where noted:

- u_coef_file: the fresh flag of one pair forced on. No test enables an
  aircraft and then writes only some of its five words.
- u_steering: bit 1 of the sine table address stuck, and the Doppler of one
  aircraft written to its neighbour's register. The steering test uses too
  few directions and the same Doppler for neighbouring aircraft.
- u_clocks: one bit of the core soft-reset counter stuck, which shortens the
  pulse. No test measures its length.
- u_clocks.u_div2_mux select stuck, and clk_core inverted at one aircraft
  gate. Both show only in scan mode or at the falling edge, which the RTL
  bench does not reach.
- u_steering: one address bit of a Doppler register write inverted. It
  survived the second trial too. The write it changes is the reset of the
  four Doppler registers, so one of them keeps its value across a clk_div4
  reset, and no test reads DOPPLER back after that reset.
