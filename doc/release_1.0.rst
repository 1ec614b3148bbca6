.. ----------------------------------------------------------------------------
.. release_1.0.rst
.. Release note of Kyoga-DBF 1.0
.. ----------------------------------------------------------------------------

=======================
Kyoga-DBF release 1.0
=======================

Release 1.0 is the frame-timed Kyoga-DBF slice with the memory clock gates
(Kyoga-DBF specification, Section 13), tagged v1.0 on commit 66983e1. Its
layout is run full-4, built from an empty build folder by make gds with
the flow of commit c7c91fb (runs/10_full4_signoff.rst).

1. Sign-off
===========

The release run, signoff run signoff/kyoga_dbf.toml --release on commit
66983e1, judged the final database of run full-4 and ended with:

::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS kyoga_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that had nothing to judge were the frozen design (no ECO
configuration), antennas (the kit has no antenna rules), rebuilt views and
levels (the block has no hardened partition) and planted faults (none are
listed). ASAP7 has no LVS deck, so sign-off's LVS traced the GDS's metal
and vias to the cells' pins and extracted no device.

2. Main figures
===============

The table gives the release run's figures, and the project's own checks of
make signoff on the same database.

================================= =============================================
Figure                            Release 1.0
================================= =============================================
setup, func, SS                   +16.2 ps at 888.9 ps
hold, worst (FF)                  +7.3 ps
clock-pin edge, TT                31.9 ps at worst
clk_core insertion, SS            304.6 to 348.3 ps
clk_div2, clk_div4 insertion, SS  357.8 to 367.8 ps, 345.6 to 385.5 ps
crossing skew, SS and FF          at most 57.8 ps
cells synthesized                 57,030
die                               300.24 x 76.68 um, 23,022 um2
power at TT                       53.3 mW
static drop                       0.85% (VSS), 0.83% (VDD)
SLVT share                        1.4%
bench                             12 runs; frame 16 cycles, latency 44 cycles
gate-level runs                   24 of 24, every start
coverage                          99.9% of lines, 99.8% of branches
mutants                           29 of 30, 20 of 20 in control logic
================================= =============================================

3. Deliverables
===============

make views writes the hand-off views from the final database: the merged
GDS, the LEF abstract, Liberty models at SS, TT and FF for func mode, the
netlist with and without physical cells, SPEF for each corner, the func and
scan constraints and the pin table. The integration notes describe how to
read them and how scan mode is timed at the chip.

4. Open items
=============

The two-slice coherence run is the project's own check (make coherence),
because sign-off's bench holds the design once. It passes with every valid
sum equal bit for bit between the two slices. The setup margin, +16.2 ps,
is below the +20.8 ps of the earlier full-2 layout. The macros are the
kit's fakeram models, with typical views and empty layouts, so their
timing, power and drop figures are estimates.
