.. ----------------------------------------------------------------------------
.. 18_clean_signoff_r20.rst
.. make signoff of release 2.0 from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
Run 18: clean-2, make signoff of release 2.0
=====================================================

Run clean-2 is one make signoff of release 2.0 from a fresh clone of
commit 04af618 with an empty build folder and an empty HOME, on 8 threads,
with the lock folder beside the clone as in CI. It built the whole flow
from synthesis, ran the whole sign-off of signoff/kyoga_dbf.toml and every
own check on the final database in 12,140 s (3 h 22 min), and ended with:

::

    SIGNOFF PASS kyoga_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off run and every own check passed
    rc=0 seconds=12140

For the first 50 minutes the release run of run 17 and a CI dry run
shared the machine with it.

Stages
------

The table gives the end of each stage, from the file times in its build
folder (start 03:44).

=================================== ==========
Stage                               End
=================================== ==========
synthesis                           03:44
floorplan, power grid, placement    03:48
clock tree with hold sessions       03:53
global routing with hold sessions   04:08
detailed routing                    05:06
clock ECO and SLVT clock step       05:10
ECO hold sessions                   05:15
ECO reroute                         06:09
setup recovery                      06:14
macro gate stage                    06:18
finish and GDS                      06:23
whole sign-off run                  06:44
own checks, views and drop-in       07:06
=================================== ==========

Reproduction
------------

Against the working build of run r20-f3, whose stages ran on several
commits with equal content stamps:

* the synthesized netlist, the final DEF, the final netlist and the
  netlist with supplies are equal byte for byte;
* the final GDS is equal by KLayout's LayoutDiff; 1,272 bytes differ, in
  the header records that hold the time stamps;
* the reports of the clock tree, global routing, SLVT clock step, ECO hold
  sessions, setup recovery swaps, macro gate swaps and final timing are
  equal;
* 108 of sign-off's 109 figures equal those recorded in runs/signoff.csv
  by run r20-f3; the exception is the RTL simulation time (23.2 s against
  19.8 s).

Own checks
----------

Every own check of make signoff passed: the clock report at SS and FF
(clk_core 324.0 ps at SS against the 340 ps goal; crossing skew 60.1 ps,
the release's goal missed by 0.1 ps, which does not fail the report), the
design statistics (SLVT 2.2%), the scan shift simulation, the four-state
simulation, the IR estimate (0.959% VDD, 0.649% VSS), the divider-sync
check, the edge testbench, the two-slice check, the comparison with
release 1.1, the views and their drop-in check against release 1.1.
