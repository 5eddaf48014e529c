..
   ===========================================================================
   02-clock-tree.rst  Clock tree, macro clocks and hold repair
   ===========================================================================

##########################################
Run 02: Clock Tree
##########################################

1. First Tree
=============

The first tree was built on the placed database of run 01 with LVT buffers (BUFx4 to BUFx12), a skew bound of
40 ps, clock wires estimated on M5, and the eight macros taken off the tree and then connected to the nearest
leaf net. Timing was repaired at SS (setup) and at SS and FF (hold), with both corners' Liberty loaded.

Hold failed at both corners, and the latest clock pins were the macros'. The log gave the causes.

.. code-block:: text

   [INFO CTS-0901]  Latency 303.7 - 343.2 ps, skew 39.5 ps, largest slew at a register 36.3 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.
            383.96 network latency u_lane_b.u_deq_deq.u_macro/rclk

Two faults were found. The lane regions tile the die and are closed to cells of no group, so hold buffers found
no legal rows at all. The macro clock pins (25 fF each) loaded a leaf net as much as some 50 registers would, so
that leaf and its macro were clocked about 100 ps after the earliest registers, and the macros' inputs missed hold.

2. Second Tree
==============

The regions, which served placement only, are removed at the start of the clock tree stage. Each macro gets a
BUFx8 of its own, fed by the net that feeds the leaf buffer nearest to its pins, so it is clocked with that leaf.
The tree uses SLVT buffers, which cut the insertion delay by about 40 ps. 395 tree buffers and eight macro
buffers add 0.5% of SLVT cells. The figures at the SS corner, with the SDC's derates and estimated wires, are
compared below.

=========================  ============  ============
Figure                     First tree    Second tree
=========================  ============  ============
Setup WNS (SS)             +22.1 ps      +29.9 ps
Hold WNS (SS)              −61.7 ps      +12.1 ps
Hold TNS (SS)              −5,629 ps     0
Hold WNS (FF)              −41.3 ps      +5.5 ps
clk latency, late (SS)     384 ps        250 ps
clk skew, with derates     104 ps        65 ps
aclk latency, late (SS)    360 ps        227 ps
Instances                  75,505        76,822
=========================  ============  ============

The skew figures above come from ``report_clock_latency`` and hold the 10% between early and late derates.
The routed check (run 04) measures the spread of late arrivals alone.

3. Not Checked
==============

The tree was judged on estimated wires only. Its routed figures are in run 04.
