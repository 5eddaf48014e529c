..
   ===========================================================================
   15-release-signoff.rst  Whole sign-off of release 1.1
   ===========================================================================

##########################################
Run 15: Sign-off of Release 1.1
##########################################

1. Run
======

The RTL frozen at commit eebeb3e was laid out on the outline derived from its synthesis (157.248 x 120.96 um)
and signed off by ``make signoff`` with ``--record`` on the working build of commit 03f39c1 (the outline of
release 1.1). The build took synthesis to the routed repair, the views, the sign-off command on every check
and then the project's checks, in 1,718 s on four threads a tool.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 115 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS louise_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The sign-off command passed, but ``make signoff`` failed in the project's view check. The parent's global route
across the abstract stopped with congestion (GRT-0116) over the block's densest M7, although the line check found
every reserved track free. The check now lets the global route stand and judges the tracks by the detailed route
and the straight-wire test (commit 18a3cea): 615 feedthroughs routed straight with 0 violations, and the four
spoiled view sets still fail. ``make check-views``, ``check-xprop`` and ``equiv-final`` then passed on the same
database. Two earlier faults of the flow were met on the way to this layout and fixed (design review, D5 and D6):
the M5 supply pair nearest the east edge left 23 router violations at lane B's pins, and the scan-order pass
missed a chain's first flop behind two buffers.

2. Figures
==========

The main figures of the run are listed below. Slack is given for both modes at every corner, in ps.

=================================  ===========================================================  ===========
Check                              Figure                                                       Limit
=================================  ===========================================================  ===========
Outline (goal)                     19,021 um2 (157.248 x 120.96 um)                             21,836
Setup, func, SS / TT / FF          +52.7 / +127.7 / +164.7                                      >= 0
Hold, func, SS / TT / FF           +22.7 / +12.2 / +5.7                                         >= 0
Setup, shift, SS / TT / FF         +1,445.0 / +1,613.4 / +1,705.0                               >= 0
Hold, shift, SS / TT / FF          +22.7 / +12.2 / +5.7                                         >= 0
Exceptions                         8, covering 4 of 40,099 timed endpoints                      reasons
Port-register skew, clk and aclk   7.6 ps and 3.5 ps at SS                                      58.8, 117.6
Clock-pin slew at TT               35.9 ps                                                      60
Static IR drop, VDD and VSS        0.92% and 0.84%, at the lane macros                          2%
Power, workload run at TT          84.8 mW (macros 69.7 mW at their planning figure)            none
Coverage, lines and branches       100% (715 of 715), 100% (189 of 189)                         90%
Mutants, all and control logic     30 of 30, 20 of 20                                           26, 14
Gate simulation                    24 of 24 runs, synthesized and final netlists, four starts   all
Routing                            0 violations, 0 opens, 0 shorts, 519,583 um of wire          0
Global-route overflow              12 gcell edges by one track (1.0: 1 edge), routed clean      none
DRC and LVS                        PASS (42 of 208 windows), PASS                               0
Goals                              2.0 decisions per cycle, 6 cycles of latency                 2.0, 8
Cells                              50,274 synthesized, 54,770 placed                            62,800
=================================  ===========================================================  ===========

The worst setup path at SS runs from ``xoff_threshold`` to an XOFF flag, whose logic is that of release 1.0. The
worst hold at FF (+5.7 ps) ends at a profile-table flop behind its group clock gate, from a lane's check register.
The project's checks on the same database gave the figures below.

.. code-block:: text

   rules summary: 424 clock nets held to M6/M7 (424 routed), 34015 padded cells, 615 M7 obstructions
   slvt pass: 5.8 % of 54770 cells are SLVT (limit 32 %)
   utilization pass: 58.9 % (limit 65 %)
   clock pass: clk  insertion  235.0 ps (limit 350)
   clock pass: clk  skew        49.0 ps (limit  80)
   clock pass: aclk insertion  223.5 ps (limit 420)
   clock pass: aclk skew         6.5 ps (limit  80)
   scan pass: 28654 compares over 8 chains, two loads and an unload of 1194 edges
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (14 s)

3. Cell Counts
==============

Three counts of one layout appear in the records, and they differ only in what they include. Synthesis counts the
standard cells of its netlist (50,274; the sign-off's design check counts eight fewer, 50,266). The placed count of the targets is the sign-off's: every standard cell of the routed layout,
clock and repair buffers included, without fill, taps and macros (54,770). The runs table counts the flow's
instances without fill, so taps (3,056) and the eight macros are in (57,834). Release 1.0's same counts were
69,458, 73,883 and 77,153.

4. Before and After
===================

The figures of release 1.0 (run 11) and release 1.1 are listed below.

=================================  ===================  ===================
Figure                             Release 1.0          Release 1.1
=================================  ===================  ===================
Cells, synthesized                 69,458               50,274
Cells, placed (sign-off count)     73,883               54,770
Standard-cell area, synthesized    9,061.5 um2          7,589.3 um2
Standard-cell area, routed         10,290.2 um2         8,867.3 um2
Die                                168.48 x 129.6 um    157.248 x 120.96 um
Utilization, floorplan and routed  51.8%, 57.9%         51.7%, 58.9%
Setup at SS, hold at FF            +61.2 ps, +9.0 ps    +52.7 ps, +5.7 ps
Power at TT                        84.6 mW              84.8 mW
IR drop, VDD and VSS               0.93%, 0.86%         0.92%, 0.84%
SLVT share                         9.8%                 5.8%
clk insertion and skew at SS       229.2 ps, 40.8 ps    235.0 ps, 49.0 ps
aclk insertion and skew at SS      214.6 ps, 10.0 ps    223.5 ps, 6.5 ps
Hold buffers after the tree        369                  491
Clock gates                        26                   441
=================================  ===================  ===================

The power is unchanged within 0.2 mW: the macros' planning figure is 82% of it, and the smaller logic saves
little at TT while 441 clock gates replace the profile table's hold selects. The hold buffers rose from 369 to 491,
307 of them at input ports as before, and the FF hold margin fell from 9.0 to 5.7 ps.

5. Not Run
==========

The release run with the planted layout faults and the DRC on further windows are runs 16 and 17.
