..
   ===========================================================================
   05-strap-ends.rst  M7 strap ends and the final layout
   ===========================================================================

##########################################
Run 05: Strap Ends
##########################################

1. Cause
========

The drc subset of sign-off on the layout of run 04 failed on one rule, with 39 markers in the 45 windows that it
checked, all on one row at the top M8 strap.

.. code-block:: text

   fail rule/V7.M7.EN.1: 39 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   at (110.74, 126.78) in louise_aqm, (112.78, 126.78) in louise_aqm, (109.71, 126.78) ...

The M7 straps are one track (0.032 um) wide, so a V7 via on them has no enclosure at its sides and needs 11 nm
of M7 above and below it. pdngen ended each M7 strap at the edge of the last M8 strap it meets (y = 0.753 and
126.800 um), which left the end vias 4 nm of M7.

2. Fix
======

The M7 straps now run on to the die's edge (``add_pdn_stripe -extend_to_boundary``), 2.8 um past the last M8
strap. They stay on the middle track of their group, so the reserved tracks keep their spacing. The whole flow
ran again from synthesis. The figures of the two layouts are compared below.

================================  ============  ============
Figure                            Run 04        Run 05
================================  ============  ============
drc, V7.M7.EN.1 markers           39            0
drc, lvs                          FAIL, PASS    PASS, PASS
Global route overflow             1 edge        0
Router markers (09, 11)           0, 0          0, 0
Setup WNS, SS (11)                +23.7 ps      +23.6 ps
Hold WNS, SS and FF (11)          +28.9, +10.1  +28.8, +10.0 ps
Hold buffers of the routed ECO    1,417         1,428
Cells without fill and taps       78,468        78,479
Static drop VDD, VSS              0.64, 0.80%   0.64, 0.76%
================================  ============  ============

The routed repair ran again, since hold at FF came to 0.0 ps after routing (395 ends within the 5 ps trigger),
and its incremental route closed after six rounds. The global route ended with no overflow, 94% at its tightest
area, and the detailed route with no marker after eight rounds in 15 s. The route has 494,055 um of wire and
795,286 vias.

3. Checks
=========

The project's checks on the final database gave the figures below.

=============================  ===========================================  ========
Check                          Result                                       Limit
=============================  ===========================================  ========
Floorplan and placed checks    59 checks, 0 failed                          0
Rules 1, 2 and 3               0, 0 and 0 violations                        0
SLVT share                     3.9% of 75,209 cells                         32%
Utilization                    58.2%                                        65%
clk insertion delay, skew      254.9 ps, 37.0 ps                            350, 80 ps
aclk insertion delay, skew     243.4 ps, 12.0 ps                            420, 80 ps
=============================  ===========================================  ========

The shift test passed on the final netlist with 30,202 compares over the eight chains, and ``make views`` wrote
the abstract (with 662 obstructions: the keep-out on M1 to M3 and the 659 reserved M7 tracks), the three
corners' Liberty and SPEF, both modes' SDC, the netlist and the GDS.

4. Sign-off Subsets
===================

The subsets run on this layout, one at a time, are listed below.

===========================  ========  ===============================================================
Subset                       Verdict   Figures
===========================  ========  ===============================================================
drc, lvs                     PASS      3 and 7 items; 53,045 markers of rules that stock blocks break
slack, electrical            PASS      setup +32.5 ps, hold +9.2 ps; 36 and 13 items passed
placement, macros, grid      PASS      4, 7 and 7 items passed
routing                      PASS      6 items, no marker; 494,760 um of wire
clocks, sdc, constrained     PASS      13, 20 and 19 items passed
===========================  ========  ===============================================================

5. Not Checked
==============

The sampled drc covers 45 of the die's 221 windows. The power and drop checks of sign-off still cannot run, for
the reason given in run 04.
