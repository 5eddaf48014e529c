..
   ===========================================================================
   33-trial-p16.rst  Trial of the 16-profile derivative
   ===========================================================================

##########################################
Run 33: Trial of the 16-Profile Derivative
##########################################

1. Runs
=======

Commit 1a03ed4 added the configuration packages and the derivative's design description, and its layout
settings took release 2.0's with the outline derived below (committed in cece933, whose outline comment was then
corrected to the Liberty figures of section 3; the settings themselves did not change). Two builds ran side by
side with four threads a stage, each in its own tree and build folder:

- The derivative (``make CONFIG=louise_aqm_p16``): synthesis at 1,000 ps (2 minutes), then floorplan, scan,
  supply grid, placement, clock tree and global route (6 minutes), then ``make stages`` on the placed database
  and ``make table-density`` on the globally routed one.
- Release 2.0 (``make eco`` in a fresh clone of 1a03ed4 with an empty build folder), which gives release 2.0's
  figures beside the derivative's from the same flow, and shows that the configuration package leaves release
  2.0's build as it was: the routed DEF's sha256 is 4384999a6b1c18a9..., run 28's, in 10 minutes.

2. Synthesis
============

The two netlists compare as follows (synthesis reports and ``scripts/area_table.py``).

=====================================  ===========  ===========
Figure                                 Release 2.0  Derivative
=====================================  ===========  ===========
Cells                                  51,063       60,592
Registers                              9,552        12,834
Clock gates                            345          689
Area with the macros (um2)             9,859.1      11,707.0
Standard-cell area (um2)               7,657.6      9,505.5
Profile table (um2)                    963.9        1,915.8
Each lane, macros left out (um2)       1,428.4      1,751.6
Register file and AXI (um2)            777.2        1,054.3
=====================================  ===========  ===========

Synthesis counts each macro at its Liberty area (275.2 um2), so the standard-cell area is the total less
2,201.5 um2; run 27 had taken the footprint (2,247.2 um2) off instead and gave 7,611.9 um2 for the same netlist.
The outline takes the footprint, as the floorplan's own report does (cell area 9,505.5 um2, macro area 2,247.2 um2).
Synthesis estimates a miss of 74 ps on the port path from the reset synchronizer to ``s_axi_arready``, an estimate
with ideal clocks that release 2.0's synthesis also gives on its AXI outputs; the placed figures below count.

3. Outline and floorplan
========================

At 52% the cells and macros need 22,601 um2, 171.4 x 131.9 um at 1.3:1. On the 2.16 um height step and the
0.054 um site this gives 171.288 x 131.76 um (22,569 um2, 52.1% in the floorplan's report), 733 um2 more than the
chip's slot of 168.48 x 129.6 um. The floorplan's report reads:

.. code-block:: text

   die            171.288 x 131.760 um (1.300:1)
   utilization    52.1 %  (target 52 %)
   keep-out       51.096 59.880 63.096 71.880 um
   reserved       670 M7 tracks
   region u_lane_a  x    0.000 ..   32.292  width  32.292  cells    1475.5 um2
   region u_shared  x   32.292 ..  138.996  width 106.704  cells    6556.1 um2
   region u_lane_b  x  138.996 ..  171.288  width  32.292  cells    1473.9 um2

The floorplan check first failed with "669 of 670 reserved M7 tracks obstructed". The last reserved track lies at
x = 171.280 um, 0.008 um inside the east edge, and its obstruction is cut at the edge, so its centre no longer fell
on the track that the check looked for. The obstruction is right (the block may not use that track, and the chip's
wire there passes the edge). The check now counts a track as obstructed when an obstruction spans it within the
die, and it passes (670 of 670) on the derivative and on release 2.0 (615 of 615). It was seen to fail on a copy
of the derivative's floorplan with one reserved obstruction deleted: "check FAIL: 669 of 670 reserved M7 tracks
obstructed".

4. Placement and global route
=============================

The figures at SS from the flow's summaries are listed below.

=====================================  ===========  ===========
Figure                                 Release 2.0  Derivative
=====================================  ===========  ===========
Setup WNS, placed (ps)                 +23.2        +15.0
Hold WNS, placed, ideal clocks (ps)    n/a          −9.4
Setup WNS, after the tree (ps)         n/a          +7.2
Setup WNS, global route (ps)           n/a          +13.7
FF hold, global route (ps)             n/a          +6.3
Clock sinks                            9,636        12,918
Leaf buffers, tree levels              541, 6       1,101, 7
Latest sink at SS, global route (ps)   209.5        268.7
Instances without fill, global route   60,068       72,698
IR drop at placement, VDD and VSS      n/a          0.94%, 1.15%
Overflow, global route                 24 edges     42 edges
=====================================  ===========  ===========

Release 2.0's placed WNS is run 27's step 2 (section 14.1 of the specification); its tree and global-route
figures are from this run's rebuild. The stage slacks at placement and the density and overflow over the profile
table are quoted in the specification, sections 15.4 and 15.5. No stage is below -50 ps. In bins of 10.8 um the
table's bins hold 59.9% cells and 65.5% with padding (worst bin 76.4%), and 30 of the 42 tracks of overflow lie in
them, at the table's south edge, each gcell with free tracks inside the global route's reserve.

The tree doubled its leaf buffers for 34% more sinks, which moved its latest sink 59 ps later. That is within the
insertion limit but moves the mean arrival from which the port budgets count, and the ``s_axi_aclken`` path into
the ``aclk`` gate, release 2.0's worst path at +22.1 ps, is the one to read at sign-off.

5. Not run
==========

The trial was not routed in detail; the first full pass (run 34) routes the same placement. Neither trial layout
was read by the sign-off command.
