..
   ===========================================================================
   27-trial-1ghz.rst  Trial of the 1 GHz grade
   ===========================================================================

##########################################
Run 27: Trial of the 1 GHz Grade
##########################################

1. Runs
=======

Three builds, each in a tree and build folder of its own, with four threads a stage:

- Step 0: release 1.2.1's RTL (release 1.2's sources with release 1.2.1's three patches applied, the state of
  commit be04b0f's RTL) at 850 MHz, with release 1.2's constraints and flow, to detailed placement, then
  ``make stages``.
- Step 1: commit be04b0f (the same RTL, the 1,000 ps clock and the scaled port budgets) through the routed repair
  (``make eco``), then ``make stages``; the sign-off command on the routed layout with
  ``--only slack,electrical,clocks -j 4``.
- Step 2: commit d71a549 (step 1 with the profile table's one-flop groups on load selects) through the routed
  repair, then ``make stages``. Its sign-off subsets were stopped once run 28 had begun on the same layout (the
  routed DEFs are equal, sha256 4384999a...); run 28 gives its sign-off figures.

Synthesis, placement and the tree use the settings of release 1.2 unchanged in all three. Each build from
synthesis to the routed layout took about ten minutes.

2. Stage slack at placement
===========================

Slack of the worst path into each stage's registers after detailed placement, SS, estimated wires, SDC derates and
the 28 ps uncertainty, scan flops and clock gates in (``make stages``; ps).

============================  ==========  ==========  ==========
Stage                         Step 0      Step 1      Step 2
                              850 MHz     1,000 MHz   1,000 MHz
============================  ==========  ==========  ==========
Loop 1 (queue state)          +38.8       +30.2       +30.2
WRED and threshold            +30.2       -6.3        +23.2
Dequeue loop                  +131.2      +78.0       +77.7
Loop 2 (shared counters)      +46.9       +32.9       +33.2
XOFF                          +29.5       -17.2       +25.2
Profile read                  +274.9      +171.4      +136.8
Profile index                 +147.2      +221.6      +174.3
Profile table writes          +542.9      +323.0      +157.6
Egress-port counters          +123.1      +86.4       +88.4
Register file and AXI         +449.3      +375.0      +175.2
Whole block, setup WNS        +29.5       -17.2       +23.2
Whole block, setup TNS        0           -61.6       0
SLVT share at placement       4.3%        8.3%        8.3%
============================  ==========  ==========  ==========

The worst path of step 0 (XOFF bit 17 from the hysteresis register) runs through 13 MAJx2 cells in series, 550 ps
of its 1,083 ps. Step 1 is within 17.2 ps of the period at placement, inside the bound of -50 ps set for going on
to layout, so no stage was restructured. Step 2 differs from step 1 in the profile table alone; its XOFF and WRED
stages came out 42 and 30 ps better, which is the spread between two syntheses, not a gain of the change. The
profile table writes fall from +323.0 to +157.6 ps in step 2 because the 96 load selects put the write decode on a
data path.

3. Synthesis
============

=====================================  ===========  ===========  ===========
Figure                                 Step 0       Step 1       Step 2
=====================================  ===========  ===========  ===========
Cells                                  50,805       50,475       51,063
Area with the eight macros (um2)       9,828.9      9,832.1      9,859.1
Standard-cell area (um2)               7,581.8      7,584.9      7,611.9
Clock gates in the netlist             441          441          345
Profile block (um2, area table)        n/a          974.4        963.9
=====================================  ===========  ===========  ===========

The area table (``scripts/area_table.py`` with ``scripts/area_blocks.tsv``) puts the profile block's clock gates at
161.9 um2 in step 1 and 126.8 um2 in step 2, and its entries at 802.7 and 827.5 um2: the change takes 35.2 um2 of
gates out and adds 24.8 um2 of selects. Cells and macros fill 51.8% of the core of 157.248 x 120.96 um in step 2,
so the outline is kept.

4. Routed layouts
=================

Figures of the flow after the routed repair (extracted wires, SDC derates), and of the sign-off command where
named.

=====================================  ==================  ==================
Figure                                 Step 1              Step 2
=====================================  ==================  ==================
Setup at SS, flow                      +13.3 ps            +22.0 ps
Setup at FF, flow                      +116.1 ps           +122.4 ps
Hold at SS, flow                       +35.9 ps            +36.1 ps
Hold at FF, flow                       +12.4 ps            +12.3 ps
Setup, sign-off                        +9.0 ps             +22.1 ps (run 28)
Hold, sign-off                         +12.2 ps            +10.0 ps (run 28)
Global-route overflow                  25 edges            24 edges
Hold buffers, tree / routed repair     462 / 568           440 / 371
SLVT share (flow)                      8.9%                9.6%
Placed cells (taps not counted)        56,955              57,004
=====================================  ==================  ==================

Flavours of the cells in the routed netlists (taps, fill and macros are not in them): release 1.2.1 (build of run 26) LVT 30.7%, RVT
63.4%, SLVT 5.9%; step 1 LVT 35.1%, RVT 54.6%, SLVT 10.3%; step 2 LVT 36.4%, RVT 53.1%, SLVT 10.5%.

In both steps the routed repair ran because FF hold after routing was below the 5 ps trigger (4.8 ps in step 1), and
it repaired hold to the 10 ps margin; release 1.2 did not need that round. The sign-off subsets of step 1 passed:
slack (13 items), electrical (13 items) and clocks (13 items). Step 2's first power run stopped with an error: the
configuration named the workload run as ``test=workload`` while every run now carries ``+period_ns=1.0``; the
configuration names it with that argument since (commit of run 28).

5. What follows
===============

Step 2 is the RTL of release 2.0. Its layout is built and signed off whole in run 28.
