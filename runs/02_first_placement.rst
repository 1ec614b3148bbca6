.. ----------------------------------------------------------------------------
.. 02_first_placement.rst
.. First placements on the designed floorplan
.. ----------------------------------------------------------------------------

=============================
Run 02: first placements
=============================

The full design was taken through make place (synthesis, floorplan, power
grid, timing-driven global placement, repair_design and detailed
placement), first at TAPS = 10 on the RTL of commit 74e1346, then at
TAPS = 8 on commit f594b69. Timing was read at SS with both modes'
constraints, ideal clocks and placement parasitics.

Both runs placed all 15 macros legally on the designed floorplan, and the
floorplan check and sign-off's early run passed on the second.

===================== ================ ================
Figure                place-1 (TAPS 10) place-2 (TAPS 8)
===================== ================ ================
Core (um)             302.40 x 75.60   298.08 x 74.52
Utilization           51.3%            51.5%
clk_core WNS (ps)     -1.4             +3.0
clk_div2 WNS (ps)     +429.6           +451.9
clk_div4 WNS (ps)     +548.9           +575.0
Hold at FF (ps)       -13.0            -19.6
===================== ================ ================

The worst clk_core path in both runs is the 32-bit NCO phase addition in the
derotator (u_derotator.freq_hold to g_nco[a].phase), which synthesis mapped
as a chain of OA31 cells:

::

    u_derotator.freq_hold[0]_reg/QN   78.3   78.3 ^
    ... 16 x OA31x2 / OA211x2 ...
    u_derotator.g_nco[0].phase[28]_reg/D     851.1 v
    slack (MET) 3.0

It meets the 5% bound of the plan for this stage with margin, but it has no
room for scan or the clock tree, so the adder is the first candidate for a
split carry if the clock tree takes the slack. Hold misses sit on macro
input pins and are left to hold repair after the clock tree.

The core is wider than the plan's 290 um, because the netlist holds about
7,100 um2 of cells against the plan's 6,800, and scan adds about 520 um2.
The density of each region after placement was at most 0.46, under the
floorplan check's limit of 0.55.

The landing script repeated the placement on a clean clone of commit
a79db2a (place-3), after the derotator learned to clear the valid bits of
sums in flight at a schedule break. The netlist held 52,681 standard cells,
the core and utilization were unchanged, and the same NCO path came out at
+0.4 ps (clk_div2 +444.2 ps, clk_div4 +612.1 ps, hold -19.2 ps at FF). The
region densities were 0.22, 0.39, 0.45, 0.35 and 0.46 from west to east.
