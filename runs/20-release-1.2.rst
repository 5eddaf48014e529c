..
   ===========================================================================
   20-release-1.2.rst  Release run of release 1.2
   ===========================================================================

##########################################
Run 20: Release 1.2
##########################################

1. Run
======

Release 1.2 is commit 3803c70. A fresh clone of it was made beside the locked limits, with an empty build folder,
and two commands ran one after the other on the same build, four threads a tool:

.. code-block:: text

   make signoff                                          2,570 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (16 s)

   signoff run signoff/louise_aqm.toml --release         1,956 s
   PASS  faults       5 of 5 items passed, 92 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both passed with nothing pending. The record check found every figure of run 18 within 2%, and the project's
checks (rules, SLVT, utilization, clock, scan shift, views, four-state reset, equivalence) passed on the same
database. The routed DEF of the clone has the SHA-256 sum
``a8ae9ab98e4c5690cabe55ca682f45dc83975a908bf86276d1f73e158608a8b9``, the same as that of the build that run 18
judged, and so does its netlist (``b3c5d425…``): the flow rebuilds release 1.2's layout exactly from its commit at
four threads. That layout is the base of release 1.2.1.

2. Figures
==========

The figures are those of run 18. ``make clock-corners`` on the same layout gave the insertion delays below.

=======  ===========================  ===========================
Corner   clk insertion and skew       aclk insertion and skew
=======  ===========================  ===========================
SS       222.7 ps, 25.3 ps            215.9 ps, 8.0 ps
TT       165.1 ps, 18.6 ps            158.8 ps, 7.9 ps
FF       135.3 ps, 17.7 ps            127.9 ps, 7.8 ps
=======  ===========================  ===========================
