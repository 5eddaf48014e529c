..
   ===========================================================================
   03-first-route.rst  First detailed route and the pins beside the straps
   ===========================================================================

##########################################
Run 03: First Route
##########################################

1. Global Route
===============

The tree of run 02 was routed globally with the three layout rules in force: 82 clock nets above the last buffer
level held to M6 and M7, the padding of the placement, and the 659 obstructions of the reserved M7 tracks, which
were counted before and after. The global route left one gcell edge one track over its adjusted capacity, with
free tracks left on it, and the tightest area at 91% of what detailed routing can fill. Repair at global route
added 1,085 hold buffers and left setup at +24.2 ps and hold at +6.8 ps (FF).

2. Detailed Route
=================

The detailed route ran with four threads and stopped itself after 16 rounds with 67 violations, all of them at
the die's edge. Extraction then refused the layout.

.. code-block:: text

   Violations left: 12 Short on M5, 11 Lef58EolKeepOut on M5, 11 Metal Spacing on M5, 11 Short on M6,
   9 Metal Spacing on M6, 8 Lef58EolKeepOut on M6, 1 Corner Spacing on M4, 1 Lef58EolKeepOut on M4.
   [WARNING DRT-9910] 67 violations are left after 16 rounds; this layout does not close.
   [ERROR RCX-0577] 22 faults of the layout; no parasitics are kept.

The pins are placed in the floorplan, before the supply grid exists, and some of them landed on or beside the
M5 straps (north edge) and the M6 straps (west and east edges). For example, s_axi_araddr[8] lay at x = 78.528
to 78.552 um on M5, under the VSS strap from 78.540 to 78.660 um.

3. Fix
======

The floorplan now keeps the span of every M5 and M6 strap pair, with 0.1 um each side, free of pins on the edges
that the straps meet (``place_pins -exclude``). The route of the same flow then closed. Its figures are compared
below (SS unless noted).

=========================  ============  ============
Figure                     Run 03        Pins moved
=========================  ============  ============
Router violations          67            0
Global route overflow      1 edge        3 edges
Setup WNS at global route  +24.2 ps      +14.7 ps
Hold WNS at global route   +6.8 ps (FF)  +1.7 ps (FF)
Detailed route, wall time  57 s          19 s
=========================  ============  ============

In both runs the overflow is against the adjusted capacity only, and every such edge still had free tracks.

4. Not Checked
==============

Extraction failed in this run, so no routed timing was taken.
