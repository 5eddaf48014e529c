..
   ===========================================================================
   10-hold-at-tree.rst  Hold repair traced to its cause
   ===========================================================================

##########################################
Run 10: Hold Repair at Its Cause
##########################################

1. Buffers of Run 06
====================

The layout of run 06 held 2,318 hold buffers: 889 from the repair after the clock tree (298 ends) and 1,428
from the routed repair (395 ends), which raised FF hold to +9.2 ps. Each buffer was put in the class of the worst
hold path through it (``scripts/hold_classes.tcl`` on the routed database with its extracted wires, both
corners). The table below gives the result.

==================================  ========  ===============================================================
Class of path                       Buffers   Cause
==================================  ========  ===============================================================
Scan links (Q to SI)                1,809     consecutive flops of a chain on different clock leaves
Macro inputs                        207       macros clocked after the registers that drive them
Input ports                         296       minimum input delay of 0 at the registers' mean clock arrival
Within a unit                       6         short register-to-register paths
Across units                        0
==================================  ========  ===============================================================

Scan links were four fifths of the buffers. The chains were stitched by location at global placement, before the
tree existed: each chain runs up and down a vertical strip, so neighbours in a chain often hang on different leaves
(on the rebuilt tree, 4,946 links joined two leaves before the new ordering). A Q to SI link has no logic, so the
skew between two leaves (17 ps on the link read at FF, from ``u_shared.u_axi.rdata_q[29]`` to
``u_shared.u_ingress.xoff[52]``) exceeds the flop's clock-to-Q less its hold time and the 8 ps uncertainty. The
macros hung on a buffer of their own beside their nearest leaf, and their clock pins load that buffer heavily, so
they were the latest sinks of the tree (254.9 ps against 217.9 ps for the earliest register). Their inputs ask for
more hold than a register's, and the read address comes straight from a register.

2. Fixes at the Tree
====================

Both classes come from the clock tree, and both were fixed there (commit 4c2d42e).

- After the tree is built, each chain is ordered again by clock leaf: the flops of one leaf follow each other, and
  leaves come in the order that the chain first met them. The first and last flop of each chain stay, so the ports
  and the rule that no chain ends on a synchronizer stage are kept. Leaf changes along the chains fell from 4,946
  to 542. The shift test now takes the chains of the clock-tree stage as its reference.
- Each macro's clock buffer is fed one tree level ahead of its nearest leaf. Paths into and out of the macros have
  over 600 ps of setup slack at SS, so nothing is lost there.

The clock-tree stage and the routed repair now write the ends below their hold margin and the buffers they add by
class (``07_cts.hold_ends.rpt``, ``07_cts.hold_buffers.rpt`` and the same for ``11_eco``).

3. Results
==========

The rebuilt layout gave the figures below. Buffers are counted on the routed database as in section 1, and the
slacks are those of the sign-off command.

====================================  ============  ============
Figure                                Run 06        Run 10
====================================  ============  ============
Hold buffers, scan links              1,809         69
Hold buffers, macro inputs            207           15
Hold buffers, input ports             296           284
Hold buffers, within a unit           6             1
Hold buffers, total                   2,318         369
Ends repaired after the tree          298           123
Routed repair                         395 ends      not needed
Hold, FF (sign-off)                   +9.2 ps       +9.0 ps
Setup, SS (sign-off)                  +32.5 ps      +61.2 ps
clk insertion delay, SS               254.9 ps      229.2 ps
clk skew, SS                          37.0 ps       40.8 ps
Placed cells (no fill)                78,479        77,153
====================================  ============  ============

.. code-block:: text

   leaf changes along the chains: 4946 before, 542 after
   hold ends below 5 ps at ff: 123
   [INFO RSZ-0032] Inserted 366 hold buffers.
   eco: setup 58.7 ps, hold 7.4 ps, 0 limit misses before repair

The 69 buffers left on scan paths serve the eight scan inputs' first flops, which have the same minimum input
delay of 0 as every other input. The input ports' buffers are inherent: the specification's limits give every
input a minimum delay of 0 from the registers' mean clock arrival, so an input register whose clock arrives after
the mean must get its lateness, its hold time and the 8 ps of uncertainty from the data path. They are spread
over 109 ends of the request and dequeue ports (about 2.6 buffers an end). FF hold stayed near +9 ps because the
repair aims at its 5 ps margin on the flow's own timing, which reads a few picoseconds below the sign-off
command's.

The sign-off slacks of run 10 came from ``--only slack,clocks,electrical`` on the rebuilt layout (all passed).
The whole sign-off of this layout is in the record of run 11.
