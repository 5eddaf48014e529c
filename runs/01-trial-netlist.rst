..
   ===========================================================================
   01-trial-netlist.rst  First synthesis and placement of the full RTL
   ===========================================================================

##########################################
Run 01: Trial Netlist
##########################################

1. Size
=======

The full RTL was synthesized at the SS corner with ``NUM_PROFILES`` at 16 and at 8, with the units kept apart
for counting (commit 03d1e31, with a copy of the synthesis script that keeps every unit as a module). The cell
counts per unit are listed below.

=========================================  ===========  ===========
Unit                                       16 profiles  8 profiles
=========================================  ===========  ===========
Both lanes, all their units                21,985       22,082
Ingress accounting (``u_ingress``)         28,556       28,533
Profile table (``u_profiles``)             24,977       12,486
Register file (``u_regs``)                 5,557        5,551
AXI slave (``u_axi``), shared glue, top    512          489
Total                                      81,587       69,141
Registers                                  12,833       10,065
=========================================  ===========  ===========

Ingress accounting is 1.6 times the plan's 18,000 cells: each of its 128 counters takes four updates a cycle with
saturation, and the 64 XOFF and 64 headroom compares sit beside them. The profile table at 16 profiles is 25,000
cells rather than 15,000. ``NUM_PROFILES`` = 8 is the value nearest the planned 50,000 cells, and it is the lowest
that the requirements accept, so it is set there. The plan's figures are corrected by this table rather than the
design cut further. The placed count of 74,892 instances (taps and scan buffers included) stands well inside the
specification's ceiling of 100,000.

2. Floorplan
============

The outline follows from the synthesis at 8 profiles: 9,039 um2 of cells and 2,247 um2 of macros at 52% give
21,615 um2, so 167.6 x 128.9 um at 1.3:1. Rounded to the row and site grids it is 168.48 x 129.6 um (51.7%).
The regions were sized by cell area. The density of each region after placement is listed below, measured by
``scripts/report_stages.tcl`` on the placed database.

==========  ==========  ==========  ========
Region      Free um2    Cells um2   Density
==========  ==========  ==========  ========
u_lane_a    3,243.4     1,701.9     52.5%
u_shared    13,059.0    6,608.6     50.6%
u_lane_b    3,285.4     1,724.3     52.5%
==========  ==========  ==========  ========

The three regions start within two points of each other, which answers finding R3 of the design review. The
density picture below shows no hot spot beside the keep-out.

.. image:: ../doc/pictures/trial-density.png

3. Timing
=========

Placed timing was taken at SS with the SDC's derates, estimated wires, scan flops and clock gates in place and
ideal clocks. The worst setup slack of each pipeline stage is listed below (``scripts/report_stages.tcl``).

===========================  ========  ==========================================================
Stage                        WNS ps    Worst endpoint
===========================  ========  ==========================================================
Loop 1 (queue state)         +61.6     ``u_lane_b.u_queue_state.loop_count[15]``
WRED and threshold stage     +65.1     ``u_lane_b.u_queue_state.check_queue_sum[16]``
Dequeue loop                 +147.9    ``u_lane_b.u_dequeue.count_value[16]``
Loop 2 (shared counters)     +83.0     ``u_shared.u_ingress.ingress_shared[12]``
XOFF                         +33.2     ``u_shared.u_ingress.xoff[11]``
Profile read                 +274.2    ``u_lane_b.stage2_entry[56]``
===========================  ========  ==========================================================

The whole block met setup with 33.2 ps to spare and no negative slack, inside the 5% (59 ps) allowed at this
stage. Hold was 9.4 ps short with ideal clocks, which the clock-tree stage repairs. The XOFF register was the
worst endpoint until its threshold was registered. Synthesis had put its 17-bit free-pool subtract, the pool
select and the shift in front of the 64 compares (258 ps short by the synthesis estimate). The threshold is now a
register fed by the free-pool register, which adds one edge to the threshold's lag and none to the reaction to a
group's own usage.

4. Not checked in this run
==========================

The placement used estimated wires. No clock tree, routing or extraction had been run, so the figures above are
estimates, and the macro timing rests on its typical-only Liberty view with a 10% derate.
