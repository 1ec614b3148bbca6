.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==========================
Kyoga-DBF design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown by a failing case. The plan was then fixed, and the
specification carries the fix. A second review of the plan added cases S1 to
S5. The changes after RTL freeze were reviewed in the same way, with cases R1
to R5. After release 1.0 its RTL was probed against the specification, which
gave cases P1 to P4, and the plan of the release 1.1 ECO was reviewed, which
gave cases E1 to E5. A probe of the register port across rst_n gave case
H1. The last column names the test or run that covers each finding, and
its state is given in the README.

1. Ordinary operation
=====================

The table lists the faults of ordinary operation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - A -6 dBFS tone at 0.35 fs drove sub-filters 1 and 2 past ±2, and a
       full-scale tone drove sub-filter 2 to 4.2. Wrapping cost 3.6 dB and
       saturating 23 dB against the filter's error.
     - serious
     - Inputs have full scale ±1, sub-filter k is stored scaled by 2^-k, and
       the cubic is evaluated in nu = 2 mu, which keeps every value below
       1.63. Accumulator and derotator widths are derived (specification,
       Section 2).
     - bench test=saturation; model/check_model.py
   * - O2
     - The pair was read over nine cycles, so a slew from 5.4998 to 5.5002
       samples could be applied as 4.5 samples.
     - serious
     - The whole pair word is read once, and nu and the weight travel down the
       lane with the data.
     - bench test=collisions (writes at every phase against all 16 pairs)
   * - O3
     - The delay formula left out the slice's position in the array, so 15
       of 16 partial beams squinted.
     - serious
     - A programmed position coefficient per antenna, with one shared
       multiplier.
     - bench test=steering (two slice positions)
   * - O4
     - Four aircraft need about 28 clk_div4 cycles per update, against 16 in
       a 4-frame period.
     - minor
     - The update period is at least 8 frames.
     - bench test=steering at the minimum period
   * - O5
     - The latency definition hid the Farrow centre offset.
     - minor
     - The integer delay includes the centre offset TAPS/2 - 1, and latency
       is measured through the centre tap at mu = 0.
     - bench test=workload, FIGURE latency_cycles

2. Limits, errors and mode changes
==================================

The table lists the faults at limits, errors and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - An out-of-phase divider sync repeated a slot, so one sample entered
       the bank twice and three frames went out valid but wrong.
     - serious
     - The dividers are stretched, the slot counter holds with them and no
       slot action fires; spoiled frames go out invalid and a flag is set.
       Strobe and antenna errors are flagged and invalidate their frames.
     - bench test=divsync, test=north_errors
   * - L2
     - Synchronous resets sat behind closed clock gates, so a disabled
       aircraft's NCO phase and an idle engine's queue pointers never reset.
     - serious
     - Every gate's enable includes its domain's reset.
     - bench test=enables (power-up with all aircraft disabled); four-state
       simulation
   * - L3
     - A clk_core reset stopped the divided clocks and left cmb_valid high on
       a stale sum.
     - serious
     - The divider is reset by rst_n only, and each sum carries its valid
       bit.
     - bench test=resets
   * - L4
     - An aircraft enabled mid-frame sent a partial sum as valid.
     - serious
     - The enable is taken at the aircraft's antenna 0 lane slot, and the
       gate closes only after the last valid sum has left.
     - bench test=enables (every aircraft at every slot)
   * - L5
     - With level soft resets the register port hung on a domain in reset.
     - serious
     - A soft reset is a self-clearing pulse, and an access waits for it to
       end.
     - bench test=resets

3. Budgets
==========

The table lists the faults in the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The divided clocks missed the crossing skew (up to 133 ps) and the
       420 ps insertion target.
     - serious
     - A per-branch budget, SLVT root cells, a padded clk_div2 root and
       balancing of each crossing pair after the tree.
     - scripts/clock_report.tcl on the extracted routed database (make
       clock-report). Run full-1: crossing skew within 51 ps at SS and 48 ps
       at FF, clk_div2 and clk_div4 at most 374 and 387 ps at SS; clk_core
       reaches 377 ps at the delay-memory macros, against 350 ps (listed miss)
   * - B2
     - A draft uncertainty floor of 25 ps let an SDC pass 82 ps under 3% on
       clk_div4.
     - serious
     - The floors are 3% of each period, and crossings carry the capturing
       clock's 3%.
     - signoff sdc check in every run
   * - B3
     - The centre region could not hold its logic (55 to 64% density).
     - serious
     - Regions resized, sized again from the per-unit area table, and a CI
       script fails a region above 55%.
     - scripts/check_floorplan on every landing
   * - B4
     - The IR budget was not worked out; one feed point per bump read about
       3.2%.
     - minor
     - The specification states the power estimate and bump model, with
       feed points along the M9 straps under each pad.
     - signoff power and ir on the routed database. Run full-1: 5.52% on VDD
       and 4.01% on VSS against 2.5%, at 93.6 mW of which 65.9 mW in macros
       (listed miss)
   * - B5
     - Divided-clock ports had neither their clock nor its phase at the
       boundary.
     - serious
     - smp_phase and cmb_phase carry the phase of clk_div4 and clk_div2.
     - bench test=divsync

4. Second review
================

The table lists the cases of the second review and their state in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Nothing keeps the Doppler phase equal across the 16 slices: a reset
       slice, or a waypoint that reaches two slices on either side of an
       update, leaves one partial beam out of phase for good.
     - serious
     - A 32-bit frame number common to all slices, loaded at an armed
       div_sync pulse, and activations, NCO captures, steering updates and
       waypoints at programmed frame numbers, with late flags and documented
       rejoin procedures (specification, Sections 4.5, 4.6, 6 and 7).
     - coherence check (make coherence: two instances, all six cases; a
       project check, because sign-off's bench takes the design once),
       bench test=frame_control
   * - S2
     - After a reset or error the first valid sums read memory words that
       were never written or hold old samples.
     - serious
     - Valid waits for 63 + TAPS consecutive good frames after any reset,
       out-of-phase sync or north error, the clk_div4 reset included.
     - bench test=resets, test=north_errors, test=divsync
   * - S3
     - After rst_n the block took beats and sent valid sums before its
       dividers were aligned.
     - serious
     - No beat is taken and cmb_valid stays low until the first div_sync has
       aligned the dividers.
     - bench test=resets (rst_n), test=divsync
   * - S4
     - rst_n stops clk_div2, so cmb_valid could stay high for the whole
       reset.
     - serious
     - cmb_valid is gated by the clk_div2 reset, which asserts without a
       clock.
     - bench test=resets (rst_n in mid-traffic)
   * - S5
     - A newly enabled aircraft sent valid sums made with the coefficients
       of its previous track, or unknown ones after power-up.
     - serious
     - Valid waits until all four pair words and the NCO frequency have
       been written since the enable.
     - bench test=enables

5. Changes after RTL freeze
===========================

The table lists the cases found in the review of the changes after RTL
freeze (frame-timed control and the memory clock gates).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One slice alone sees a strobe on beat 2 of frame N, so its slot 0
       comes at 16N, 16N + 8 and 16N + 16. A frame number advanced at slot 0
       ends one frame off for good, and every later timed action on that
       slice fires a frame away from the others.
     - serious
     - The number advances on its own 16-cycle phase count, which only rst_n
       and the armed load set. Timed actions and NCO advances follow the
       number, frame_slip flags a slot counter that differs from it, and
       the good-frame count is held at zero during a slip.
     - coherence check (spurious strobe on one slice); valid sums
       equal bit for bit and counted on both slices
   * - R2
     - Polling one slice's steering registers at its update start delayed
       that update by a clk_div4 cycle, so a frequency word landed a frame
       late, a lasting phase error of the frequency step on valid sums.
     - serious
     - An update starts at the clk_div4 edge 16N + 12 of its frame without
       exception. Steering accesses are not taken from the due edge
       16N + 4 until the update ends, and each aircraft's words land at
       fixed edges.
     - coherence check (register polling on one slice during updates)
   * - R3
     - A k = 0 waypoint alone does not rejoin a slice after a clk_div4 soft
       reset. The slice runs at f = 0 until the waypoint acts, and a slew
       restarted mid-way rounds its steps differently.
     - serious
     - The rejoin runs only while no slew of the aircraft runs, a k = 0
       waypoint sets direction and Doppler in the update that takes it, and
       the phase is restored by an activation with a start phase
       extrapolated from a captured phase.
     - coherence check (clk_div4 soft reset, late waypoint)
   * - R4
     - After a clk_core soft reset the aircraft never came back, because an
       enable for a passed frame never acted again, and a test that
       compares only valid sums still passed. Enables acting late instead
       would send about 20 frames of valid sums with a wrong phase.
     - serious
     - A soft reset of clk_core or clk_div4 disables every aircraft until a
       later activation with enable, frame and start phase. The tests count
       the valid sums of each slice.
     - coherence check (clk_core soft reset, enable written in another
       cycle of the same frame); test=frame_control (late flag, number
       wrap, arm during a reset, activation and capture timing)
   * - R5
     - The IR run that led to the memory clock gates charged 65.9 mW of
       macro power against the specified 12.4 mW, because the sign-off
       command adds the limit's macro power to the kit views' own power.
     - serious
     - The limit keeps the specified macro power. The gates stay as a power
       fix in their own right, and the drop at exactly the specified macro
       power is estimated by the project's own grid analysis and reported
       beside the sign-off figure.
     - signoff power and ir before and after the memory clock gates; the
       project's own IR estimate at 1.2 mW per register file and 0.4 mW per
       other macro

6. Probe of release 1.0
=======================

The RTL of release 1.0 was read against the specification and run in a
copy of the bench, which gave P1 to P3. P4 was found when the release 1.1
tests changed the divider flops' simulation model to update at the clk_core
edge itself, as the hardware does with hold met, because with the old model
the P1 cases could not fail. The table lists the cases. Release 1.1 carries
each fix (specification, Section 14).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - One out-of-phase div_sync pulse held the divider for one cycle and
       left the phase count one core cycle ahead of the slot counter. The
       reload at slot 0 then toggled the steering mark one core edge after
       the phase count's own boundary had toggled it, within one clk_div4
       cycle, so the engine saw no new number. With FRAME_LOAD = 560 and
       u = 3 the update of frame 560 never ran. On a unit the reloads fall
       slice by slice, so slices skip different updates and keep a Doppler
       and slew offset between their valid sums.
     - serious
     - A load one edge after the phase count's boundary leaves the mark as
       it is and replaces the copy's number, so the engine sees the loaded
       number once (specification, Section 14.1).
     - bench test=reload_update; coherence case "divider hold and
       reload" (slice B held and reloaded alone, a slew across the loaded
       frame); both fail on release 1.0
   * - P2
     - A clk_core soft reset that started between two clk_div2 edges let
       the derotator's last valid reach the combiner port's valid register
       at the next clk_div2 edge, so cmb_valid was high for up to two core
       cycles of the reset (11 such cycles over the 16 request slots). The
       bench accepts any reset start between request and acknowledge, so
       no check failed.
     - minor
     - The SOFT_RESET write with bit 0 is taken only in a cycle at whose
       end clk_div2 rises, and the valid register loads 0 at that edge
       (specification, Section 14.2).
     - own testbench case core_reset_sweep (reset start swept over the 16
       slots, cmb_valid checked in every cycle of the reset); fails on
       release 1.0
   * - P4
     - After a div_sync pulse one core cycle out of phase at slot 5, the
       derotator cleared the valid of the finished sum that waits for its
       clk_div2 edge at that very edge, and the combiner port sampled the
       valid from before it, so the sum of aircraft 0 in the crossed frame
       left with cmb_valid high. The bench's zero-delay model updated the
       divider flops one step late and hid it, like P1 and P2.
     - serious
     - The port takes the derotator's next valid (specification, Section
       14.3), and the divider flops of every simulation update at the
       clk_core edge itself.
     - bench test=divsync, failing on release 1.0 with the divider flops
       that update at the edge
   * - P3
     - Section 4.6 decided a write that loads at the decision edge in the
       next frame, while Section 4.5 and the interface let a FRAME_CONTROL
       or FRAME_LOAD write that loads at the load's edge take part in it.
       The RTL follows Section 4.5.
     - minor
     - Section 4.6 names the number load as the exception.
     - own testbench case load_edge_write (writes that load at E and at
       E + 1)

7. Review of the release 1.1 plan
=================================

The plan of the ECO was reviewed for ways in which it would fail or leave a
defect in place. The table lists the cases and how the ECO meets them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The first P2 rule, cmb_valid low from the first clk_div2 edge that
       samples the reset, kept the defect: a reset that starts on a
       clk_div2 edge is first sampled two core cycles later, which is what
       release 1.0 already does.
     - serious
     - Sections 5.2 and 6.3 stay as written. The reset starts only at a
       clk_div2 edge, and the valid register is cleared at that edge from
       the write that starts it.
     - own testbench case core_reset_sweep
   * - E2
     - The P2 and P3 cases could not fail in the sign-off bench, which sees
       only ports while a register access lands anywhere in a window of
       clk_reg cycles.
     - serious
     - Both run in an own testbench that observes the internal reset and
       write strobes, like the divider-sync testbench.
     - own testbench (make eco1-edges), run on release 1.0 and on the
       patched RTL
   * - E3
     - Rerouting the whole block, as the release 1.0 ECO stage did, moved
       the latest clk_core sink by 10.8 ps against 1.7 ps of margin. The
       plan also routed before the timing trim, and an SLVT swap of clock
       cells would break the kept clock tree.
     - serious
     - Timing of both modes at SS and FF first, then routing of the changed
       and new nets alone with every other wire held, then fill. No clock
       cell changes.
     - own clock report at SS and FF on the ECO database; own wire
       comparison against release 1.0; sign-off frozen check
   * - E4
     - A coherence case with one div_sync for both slices holds both and
       skips the same update on both; without a slew a skipped update
       rewrites the same words, and the phase restore erases the offset.
     - serious
     - Slice B gets its own div_sync, B alone is held and reloaded, a slew
       runs across the loaded frame on both slices, and sums are compared
       from the reload's first valid frame until the phase restore.
     - coherence case "divider hold and reload", failing on release 1.0
   * - E5
     - The P1 rule could not hold for a load off slot 0: at u = 3 an update
       occupies 29 of every 32 clk_div4 cycles, so the loaded frame's
       update could run only by skipping the next one.
     - minor
     - The rule covers loads at slot 0, and Section 7.1's allowance for a
       load off slot 0 stays.
     - the P1 cases load at slot 0

Release 2.0
-----------

The plan of release 2.0 (specification, Section 15) was reviewed by working
cases through it in ordinary operation, at resets, syncs and scan, and
against its area, power and clock budgets. The table lists the cases and
how release 2.0 meets them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - With the hold multiplexers removed behind a gate, a domain reset in
       the gate's enable loads the steering write data into every
       coefficient file word during a clk_core soft reset. The rejoin
       restores only the NCO phase, so the slice's valid sums then carry a
       lasting phase offset.
     - serious
     - A reset joins a gate's enable only for a bank with a synchronous
       reset of its own (rst_core_hard). A bank without a reset is gated by
       its load enable alone, and the specification lists each gated bank
       with its kind.
     - comparison testbench case core_reset_steer, seen to fail on a copy
       whose NCO words load during the reset; two-slice soft-reset case
   * - F2
     - Operand isolation changes cmb_i and cmb_q of sums that leave with
       cmb_valid low, so a comparison of every output bit fails on a
       correct design.
     - minor
     - The interface states that cmb_i and cmb_q carry no defined value in
       a slot whose sum is not valid, and which slot rules hold after an
       out-of-phase div_sync. The comparison checks those bits only as
       stated and every other output bit in every cycle.
     - comparison testbench cases divsync and frames
   * - F3
     - A trial judged at the clock tree with less spare than a reroute
       moves the latest sink can miss the routed insertion target only
       after a full run.
     - minor
     - The target is judged on the routed and extracted database, and the
       shift from the clock tree to the routed figure is measured on the
       first trial.
     - own clock report after the clock tree and on the final database of
       every routed trial; shift from the clock tree to the final layout
       -69.1 ps on r20-t2, -63.9 ps on r20-f1 and -85.7 ps on r20-f3
       (runs/14, 15 and 17)
   * - F4
     - Buffer and sizing recovery cannot move the utilization, which is
       measured on the synthesized netlist with scan at the floorplan.
     - minor
     - Buffer and sizing recovery counts against placed density and power
       only. The analysis shows synthesis-level changes that cover the
       647.4 um2 before the RTL is written.
     - run analysis-1 (runs/13_release20_analysis.rst), and the area by
       unit at synthesis before and after each change

Release 3.0
-----------

The plan of release 3.0 (specification, Section 16) was reviewed against
the sign-off command's rules, the locked limits of both grades and release
2.0's figures. The table lists the cases and how release 3.0 meets them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A second configuration without locked limits of its own name fails
       its lock check however well the layout closes.
     - serious
     - Grade 1250 has its own locked limits with its periods as the
       longest allowed, grade 1125's uncertainties in ps and the port
       budgets, and its own configuration that includes them.
     - signoff run signoff/kyoga_dbf_1250.toml, lock, design and bench,
       in CI (make bench-signoff-1250)
   * - G2
     - One design file cannot give the power workload and the bench the
       period of both grades, since sign-off holds the design file's
       period to the constraints' within 1%.
     - serious
     - design_1250.json carries clk_core at 0.8 ns for the grade-1250
       configuration, and the bench takes its period from +period_ns.
     - bench check of both configurations in CI; power and IR checks of
       the grade-1250 sign-off run
   * - G3
     - Budgets derived as 30% of the period give the phase outputs' neighbours
       240 ps at grade 1250 instead of 266.7 ps.
     - minor
     - smp_phase and cmb_phase keep 266.7 ps at both grades; only the scan
       ports take 30% of the period.
     - sign-off's sdc check of the grade-1250 configuration; drop-in check
       of the resolved grade-1250 constraints, whose phase budgets must
       equal grade 1125's
   * - G4
     - A power goal of 53.3 mW at grade 1250 could never fail, since 12.4 mW
       of the power does not scale with the clock.
     - minor
     - The grade-1250 goal is 52.0 mW.
     - goals of the grade-1250 sign-off run
   * - G5
     - With the period taken from a variable, the shipped func constraints
       stop a chip session that sets none, and name no grade.
     - minor
     - The variable defaults to grade 1125, and make views writes a
       resolved func SDC for each grade and the scan SDC.
     - make views and the drop-in check (make views-dropin), with its
       failing case for constraints in which only the clock changed (make
       views-dropin-sdc-case, in CI)

8. Probe of the register port across rst_n
===========================================

The register port was probed with rst_n pulses shorter than a clk_reg
cycle, which no document forbids. The table lists the case. Release 3.0
carries the fix (specification, Section 5.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - A rst_n pulse of 2.5 ns that held no rising clk_reg edge reset the
       clk_core and clk_div4 ends of the handshake two of their edges after
       it ended, while the clk_reg end and the request synchronizers kept
       their state until the next clk_reg edge. After an odd number of
       accesses the far end took the stale toggle as a request and carried
       out the last access again (ACTIVATE_FRAME read back its written
       value), and after a read whose held address lay outside its space it
       never acknowledged again, so the port hung.
     - serious
     - The far ends are reset through synchronizers of their own, fed by the
       clk_reg reset synchronizer, so they leave the reset two of their own
       edges after the clk_reg end and after their request synchronizers
       have flushed.
     - bench run reset_pulse (2.5 and 6 ns pulses, 1 and 300 ps after a
       clk_reg edge, after one to three writes in each space and after a
       read in each), in the bench check of both sign-off configurations
