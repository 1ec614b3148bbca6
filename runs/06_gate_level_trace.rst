.. ----------------------------------------------------------------------------
.. 06_gate_level_trace.rst
.. Cause of the gate-level collisions and steering failures
.. ----------------------------------------------------------------------------

==================================================
Run 06: gate-level collisions and steering failures
==================================================

Sign-off's gate-level simulation failed the bench runs collisions and
steering on the synthesized and the final netlist of run full-2, from every
start state, while the RTL bench and equivalence passed. The lines were:

::

    steering:   register 0x814 reads 0x00000000, expected 0x00006b32
    collisions: pair 5 delay word reads 0x00140000

Trace
-----

The RTL bench binary that sign-off built was run with the gate-level runs'
start options (+verilator+rand+reset+2 with seeds 1 to 3, and
+verilator+rand+reset+1). Its BENCH lines were byte for byte those of the
full-2 synthesized and final netlist runs, for both tests. No signal of the
design differs between the netlist and the RTL: the RTL fails in the same
way once it starts from the same state.

The expected value followed the start state (0x6b32 at seed 1, 0xdc23 at
seed 2, 0xffff from all ones), while the design read 0, which is right,
because the direction registers are reset by the clk_div4 reset. The
bench's steering model variables (directions, Dopplers, slew steps, goals,
bias, positions, panel offsets, flags and the staged waypoint Doppler) had
no start value and no reset task, and sign-off's gate-level runs fill the
bench's own unset variables at random. The RTL runs started from zeros, which
matched the design's reset values by chance. In collisions the same unset
goals made the model's pair word for pair 5 wrong, and the design's
0x00140000 is the word for bin 0.

Fix
---

The bench model now starts where a hard reset leaves the steering engine:
every model variable of the engine is set to its reset value at power-up,
and the staged pair and frequency words of the register model as well. The
sine and weight tables are macros without a reset, so the model does not
clear them. No check was changed.

============================= ============ ===================== ==========
Build                         Starts       collisions            steering
============================= ============ ===================== ==========
full-2 synthesized netlist    seeds 1-3,   FAIL                  FAIL
                              all ones
RTL bench, same starts        same         FAIL, same lines      FAIL, same
full-2 synthesized, fixed     same         PASS                  PASS
full-2 final netlist, fixed   same         PASS                  PASS
RTL, fixed                    zeros, seed  PASS                  PASS
                              1, all ones
============================= ============ ===================== ==========

The fixed runs do the same work as before (steering 2,057 register accesses
in 206,222 cycles, collisions 4,919 sums checked). The trace ran outside
sign-off with its build commands and cell models. The fix went into the bench
together with the frame-timed control's bench changes, and the next whole
sign-off run judges it.
