.. ----------------------------------------------------------------------------
.. 12_clean_signoff.rst
.. make signoff of release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
Run 12: clean-1, make signoff from a clean checkout
=====================================================

Run clean-1 is one make signoff of release 1.1 from a fresh clone of
commit ebe4a29 with an empty build folder, on 8 threads. It built the
release 1.0 database, applied the ECO stages, ran the whole sign-off of
signoff/kyoga_dbf_eco1.toml and every own check on the ECO database in
2 h 08 min, and ended with:

::

    SIGNOFF PASS kyoga_dbf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: the sign-off run of release 1.1 and every own check passed
    rc=0 elapsed=7719 s

The clone had no lock folder beside it, so sign-off's lock check had
nothing to compare. The lock check passed in the release run below.

First attempt
-------------

The first clean run, on commit 037917d, stopped after 78 minutes in the
release 1.0 ECO stage:

::

    ECO_MODE=scan ECO_CORNER=ff ECO_FROM=eco_scan_slow ECO_TO=eco_scan_fast openroad -no_init -no_splash -threads 8 -exit
    [ERROR ORD-0007] build/flow/eco_scan_fast.odb does not exist.
    make: *** [Makefile:186: build/flow/eco.odb] Error 1

The four hold sessions of release 1.0 had started openroad with no script.
Their command is the Makefile variable ECO_RUN, and the release 1.1 section
defined a variable of the same name further down, which make expands in
place of the first. The cached build had those stages done before the
release 1.1 section was written, so no run there showed it. Commit ebe4a29
renames the release 1.1 runner ECO1_RUN. The next change replaced that
variable with the flow's own OPENROAD_RUN, which expands to the same
command. make -n -B for signoff, eco1-views and eco1-wire-diff-case
printed the same 930 lines before and after that change.
No stage's inputs changed, so the cached build stayed up to date.

The build of the first attempt was then taken on from the failed stage with
the fix (4,601 s), as an early check of the later stages while clean-1 ran
beside it. It passed with the same verdict and figures. It is not counted
as the clean run.

Stages
------

The table gives the end of each stage of clean-1, from the file times in
its build folder. The first 80 minutes shared the machine with the
continued build above.

=================================== ========== ===========
Stage                               Ended      Elapsed
=================================== ========== ===========
start                               20:58:24   0 min
synthesis                           20:59:04   1 min
placement                           21:02:56   5 min
clock tree                          21:06:51   8 min
global routing                      21:17:36   19 min
detailed routing                    21:45:42   47 min
release 1.0 ECO stage, final.odb    22:22:51   84 min
release 1.1 ECO stages, GDS         22:33:36   95 min
patched RTL synthesis               22:34:13   96 min
sign-off run                        22:52:23   114 min
own checks                          23:07:03   129 min
=================================== ========== ===========

Comparison with the signed-off build
------------------------------------

The clean build was compared with the build folder that runs full-4 and
eco-1 were signed off from:

- release 1.0 final.def and final.v: equal byte for byte;
- release 1.1 final.def, final.v and the patched RTL's synthesis: equal
  byte for byte;
- release 1.1 final.gds: equal in every cell and shape by KLayout's
  LayoutDiff. Its 1,224 differing bytes all lie in the 204 library and
  structure header records, which hold the time stamps.

Of the 114 figures in sign-off's report.json, all but one equal those of
eco-1. The exception is rtl_simulation_s, the run time of the RTL
simulations (15.1 s against 21.7 s).

The own checks gave the figures of eco-1:

::

    clk_core       6615      304.6      348.6      330.6       44.0      350.0     pass
    clk_div2         47      357.8      367.8      363.5       10.0      420.0     pass
    clk_div4       1294      346.0      386.3      355.4       40.3      420.0     pass
    clk_core   clk_div4         82         14.7         58.3       80.0     pass
    SLVT share 1.4 % against 25 %: PASS
    SCAN SHIFT PASS
    FOURSTATE PASS
    Percentage drop  : 0.81 %
    DIVSYNC PASS
    wire_diff clock nets changed        0
    wire_diff cells moved               0
    core_reset_sweep     PASS    0.04 s  core_reset_sweep: 0 errors, 36490 core edges
    coherence: 9164 pairs of valid sums equal bit for bit

Release run
-----------

The release run, signoff run signoff/kyoga_dbf_eco1.toml --release on
commit ebe4a29, judged the project's cached build, whose databases equal
clean-1's as listed above. It ended with:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kyoga_dbf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

make signoff does not build release 1.0's GDS or its views, and does not
run make eco1-views, so the hand-off views were not rebuilt in this run.
