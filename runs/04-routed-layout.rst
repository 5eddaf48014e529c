..
   ===========================================================================
   04-routed-layout.rst  Routed, finished and repaired layout
   ===========================================================================

##########################################
Run 04: Routed Layout
##########################################

1. Flow
=======

The whole flow ran from synthesis to the routed repair (``make eco``) on commit 7bdf791, with the layout stages
of this record not yet committed. It takes the pin fix of run 03 and the tree of run 02. Two more changes came from
sign-off runs between layouts. Every switching port now gets a buffer at the clock tree stage (``buffer_ports``,
and ``insert_buffer`` for scan_en and scan_mode, which are under case analysis), held with dont-touch so that
later repairs keep it. The routed stages read their SPEF back before they report, since extraction alone hands
nothing to the timer.

The stage times on four threads are listed below.

===================  ==========  ============================================
Stage                Wall time   Main step
===================  ==========  ============================================
synthesis to 06      about 35 s  as in run 01
07_cts               about 30 s  tree 12 s, repair 13 s
08_grt               about 5 s   global route 1 s, no repair needed
09_route             about 20 s  detailed route 17 s, 8 rounds to no marker
10_final             about 15 s  fill, outputs, extraction, GDS merge 8 s
11_eco               about 15 s  hold repair, incremental route 3 s, GDS
===================  ==========  ============================================

2. Results
==========

The figures of each stage are listed below. Timing is at the named corner with the SDC's derates, on estimated
wires up to 08 and on extracted wires (SPEF read back) from 09.

==========  ========  ========  ========  ========  ==========  ========
Stage       Setup SS  Hold SS   Setup FF  Hold FF   Cells       Markers
==========  ========  ========  ========  ========  ==========  ========
07_cts      +22.2 ps  +14.5 ps  +154 ps   +5.9 ps   77,051      n/a
08_grt      +15.4 ps  +4.7 ps   +155 ps   +0.3 ps   77,051      n/a
09_route    +23.7 ps  +4.6 ps   +157 ps   +0.2 ps   77,051      0
11_eco      +23.7 ps  +28.9 ps  +157 ps   +10.1 ps  78,468      0
==========  ========  ========  ========  ========  ==========  ========

TNS is 0 at both corners from 07 on. Cells are counted without fill and taps. The routed hold at FF came within
the repair's 5 ps trigger, so the routed repair ran: 1,417 hold buffers for 386 ends, aimed at 10 ps. Its
incremental detailed route ended with no marker after six rounds.

.. code-block:: text

   eco: setup 23.7 ps, hold 0.2 ps, 0 limit misses before repair
   [INFO RSZ-0032] Inserted 1417 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The global route left one gcell edge (M2) one track over its adjusted capacity, with free tracks left on it,
and 0.0% of the die over 100%. The tightest area was at 94% of what detailed routing can fill. No placement
change was needed for routability. The route has 494,048 um of wire and 794,257 vias. Signal and clock wiring
uses 25% (M2) to 44% (M4) of each layer, and 10% of M7.

The project's checks on the final database (``make checks``) gave the figures below.

=============================  ===========================================  ========
Check                          Result                                       Limit
=============================  ===========================================  ========
Rule 1, clock layers           0 violations, 81 held nets, all routed       0
Rule 2, padding                0 violations on 32,432 padded cells          0
Rule 3, reserved M7 tracks     0 violations, 659 obstructions kept          0
SLVT share                     3.9% of 75,198 cells                         32%
Utilization                    58.2% (cells, taps and macros over the core) 65%
clk insertion delay            254.4 ps (latest, u_lane_b.u_deq_deq macro)  350 ps
clk skew                       36.4 ps over 10,073 sinks                    80 ps
aclk insertion delay           242.4 ps                                     420 ps
aclk skew                      12.2 ps over 108 sinks                       80 ps
Scan shift, eight chains       30,202 compares passed                       all
Static drop (SS, 0.1 inputs)   VDD 0.64%, VSS 0.80%                         2%
=============================  ===========================================  ========

Insertion delay and skew are the late arrivals at SS with the SDC's derates, in a session with SS alone and the
routed SPEF. Each of these checks failed, as it must, on a layout spoiled with one fault of its kind
(``make check-spoiled``): a clock net on M3, a signal wire on a reserved track, a padded cell against its
neighbour, half the RVT cells made SLVT, weak clock buffers (506.8 ps, 143.8 ps skew), an unplaced cell, and two
flops that trade places in a chain.

3. Sign-off Subsets
===================

The sign-off subsets were run one at a time on this layout. Their verdicts are listed below.

===========================  ========  ===============================================================
Subset                       Verdict   Figures
===========================  ========  ===============================================================
slack, electrical            PASS      setup +32.6 ps, hold +9.2 ps; 36 and 13 items passed
placement, macros, grid      PASS      4, 7 and 7 items passed
routing                      PASS      6 items, no marker; 494,720 um of wire
power, ir                    ERROR     the bench fails on the final netlist (see below)
clocks, sdc, constrained     PASS      13, 20 and 19 items passed
lvs                          PASS      7 items passed; the macro is a black box with its LEF pins
drc                          FAIL      V7.M7.EN.1, 39 markers in 45 of 221 windows (run 05)
===========================  ========  ===============================================================

The first slack and electrical run failed on ``port_buffers`` (25 ports met logic directly), which led to the
port buffers of section 1. Sign-off's hold slack (+9.2 ps) was 0.9 ps below the flow's own figure.

The workload bench compares scan_out with 0 in every cycle, as the RTL ties it low. On the final netlist the
chains are stitched, so the bench stops in cycle 1 and the power and drop checks cannot run.

.. code-block:: text

   BENCH FAIL cycle 1 (1176): port scan_out expected 0x0 seen 0xe3

4. Not Checked
==============

The power and drop checks of sign-off did not run. The drop above is the flow's own estimate at an input
activity of 0.1, not sign-off's. The abstract and the timing views of ``make views`` were written but not read
back by a parent.
