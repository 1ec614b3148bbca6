.. ----------------------------------------------------------------------------
.. 23_bench_faults.rst
.. Bench runs for two one-line faults that every test passed
.. ----------------------------------------------------------------------------

=================================================================
Run 23: bench runs capture_flags and steer_reset
=================================================================

The faults
----------

Two one-line changes of the RTL passed every test of the landing checks.
Both change what the ports of kyoga_dbf show, so each needed a test, and
neither changes the RTL of the block.

================= ====================================== ==================================================
Fault             Change                                 What the ports show
================= ====================================== ==================================================
capture_clear     dbf_capture.sv, the clear condition of A flag raised after a write of ones to
                  CAPTURE_STATUS inverted:               CAPTURE_STATUS reads 0, because the write data
                  ``if (!(access && bus_we &&            stays at the clk_core end of the register port
                  bus_addr == ADDR_STATUS))``            until the next access there and clears the flags
                                                         in every cycle. A write of ones to any other
                                                         clk_core register clears them too.
steer_request     dbf_steering.sv, the reset of the      After a clk_div4 soft reset or rst_n in the write
                  engine's write request removed         phase of an update, the engine's clock gate closes
                  (``st_wr_req <= 1'b0;`` left out)      with the request still high, and its last word
                                                         lands again at every clk_div4 edge until the next
                                                         steering access or update. A pair word or NCO
                                                         frequency word that the register port writes then
                                                         reads back as the engine's old word.
================= ====================================== ==================================================

The earlier checks missed both. Every check of CAPTURE_STATUS read it right
after the clearing write, and a read loads zero write data, so the
inverted clear looked like the right one; and no test reset the block
while an update was writing.

The tests
---------

capture_flags (tb/dbf_tb_capture_flags.svh) runs with the north bus
carrying samples, in the run north_errors,capture_flags. For a missing
strobe and for an antenna mismatch it checks a flag raised after a
clearing write with no access in between, and, after a read, that the
flag stays through a write of ones to NCO_CAPTURED0 and through a write of
zero to CAPTURE_STATUS. A write of ones then clears it, and the sums must
turn valid again.

steer_reset (tb/dbf_tb_steer_reset.svh) runs in the quiet register run.
Updates come every 2^12 frames, and a frame number loaded 200 frames ahead
of a multiple of 2^12 brings each update near. In the first case a clk_div4
soft reset is written so that it starts in the update's write phase, and
the NCO frequency words show that it did (aircraft 0's word written,
aircraft 3's not). In the second, rst_n falls just after core edge
16W + 78. After each reset every pair word and NCO frequency word is
written by the register port and read back before any access to the
clk_div4 space; after rst_n the NCO words must first read zero.

make bench-fault-cases (tests/cases/bench_fault.py, in .ci/run) builds a
copy of the RTL with each fault and requires the run to fail at the
checks the fault reaches on its own: the four capture_flags checks after a
clearing write and after the write to NCO_CAPTURED0, and a pair-word
read-back after both resets, with no failure of the bench's own placement
checks. On a copy without the fault each target failed, as it must
("bench run ... passed with the fault").

Results
-------

Bench runs of commit f5e25d0, Verilator 5.046, tb/run_bench.sh:

================= ===================================================================
RTL               Result
================= ===================================================================
f5e25d0           capture_flags: BENCH PASS, 10,963 cycles, 132 register accesses,
                  379 valid sums checked against the model;
                  steer_reset: BENCH PASS, 20,546 cycles, 226 register accesses,
                  SOFT_RESET requested at 16W + 37 and acknowledged at 16W + 81
capture_clear     capture_flags: 6 failures, the four checks above and the two
                  writes of zero that follow them, for example
                  ``missing strobe after a write of ones to NCO_CAPTURED0: flags 000,
                  expected 010``
steer_request     steer_reset: 4 failures, PAIR_WEIGHT(1) and PAIR_DELAY(1) after the
                  clk_div4 soft reset, PAIR_WEIGHT(6) and PAIR_DELAY(6) after rst_n,
                  each reading 0x00000000, the engine's word (its tables were never
                  written, and Verilator starts them at zero)
================= ===================================================================

Sign-off's function checks on f5e25d0, each with its own --out:

- grade 1125, --only lock,design,bench,mutants,coverage: all passed; bench
  16 of 16 items, coverage 99.9% of lines and 99.8% of branches by the
  design's own bench, mutants 93.3% of the draw over all modules and
  100.0% in control logic, with the same survivor as before (mutant 2,
  rst_core_hard stuck at 0 in the steering frame gate's enable).
- grade 1250, --only lock,design,bench: all passed.
- gatesim with -D stage=place, after make place of f5e25d0 on this
  machine: 24 of 24 runs passed on the synthesized netlist and on the
  placement database's netlist, from three random starts and from all
  ones. r30-f3's final netlist was not rebuilt here, so the new runs have
  not been run on it.

The bench check notes that the twelve runs take 45 s in all with -j 8,
over the 40 s it advises. The note stood before these runs: 46 s on
aafe24d in the same conditions. Alone, tb/run_bench.sh takes about 21 s
for the twelve.
