..
   ===========================================================================
   24-signoff-1.2.1.rst  Sign-off of releases 1.2 and 1.2.1 in one tree
   ===========================================================================

##########################################
Run 24: Sign-Off of Releases 1.2 and 1.2.1
##########################################

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` on commit 0fae333 with an existing build folder: release 1.2 rebuilt from
this checkout's own files, its views, release 1.2.1's sources patched and synthesized, the patch list generated
again and compared with the committed one, the metal-only stage, its views, then the sign-off command on each
configuration and the project's checks on each layout. The whole run took 97 minutes, the sign-off command 36
minutes on release 1.2 and 42 on release 1.2.1, four jobs each.

.. code-block:: text

   base: build/louise_aqm/11_eco.def is release 1.2's routed layout (sha256 a8ae9ab98e4c5690...)
   metal eco: setup 21.42 ps at SS, hold 5.14 ps at SS and FF
   SIGNOFF PASS louise_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  frozen       10 of 11 items passed, 214 s
           fail layer/M1: 41 changes: _0753_ (VIA12 new at 82.431 52.461), eco_control_avg_restart (VIA12 ...
   SIGNOFF FAIL louise_aqm_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record
   equiv FAIL: no answer within the budget or undecided points (95 s, exit 2)

2. Result and fixes
===================

Release 1.2 passed every check, and every project check passed on its layout, with the figures of run 18. Release
1.2.1 passed 29 checks and recorded its figures. Two items failed.

The frozen layers listed M1, because the first ``make check-eco`` counted a via on its cut layer only. A new via
from M1 to M2 also draws a landing pad on M1 over the cell's pin, so 41 such pads change the M1 mask. The check now
counts a via on the metal below and above it as well, and the frozen layers are M8, M9, V7 and V8. The sign-off's
frozen check passed with that list (``--only frozen``, 126 s).

The project's equivalence of the routed netlist ended undecided, since the spare flop that holds ``CONTROL`` keeps
its spare name and the equivalence tool pairs registers by name (as in run 21). ``make eco-equiv-final`` now names
the spare flops after the registers of the patch lists' register rows, as the patch proof does, and proved the
routed netlist equal to the change's RTL (2,616 compare points, 29 s). The sign-off's own equivalence check passed
on the netlist as routed.

The remaining project checks passed on release 1.2.1's layout: rules 0, 0, 0; SLVT 5.9%; utilization 59.5%;
``clk`` insertion 222.7 ps and skew 25.3 ps, ``aclk`` 215.9 ps and 8.0 ps; the shift test over 8 chains and 9,635
flops (28,910 compares); the views read back (0 misses); the four-state check; ``check-eco`` (60 listed
connections, no other connection changed).

=====================================  ======================  ======================
Figure (sign-off)                      Release 1.2             Release 1.2.1
=====================================  ======================  ======================
Setup at SS, FF                        +37.2 ps, +158.3 ps     +37.2 ps, +157.1 ps
Hold at SS, FF                         +22.9 ps, +4.6 ps       +22.9 ps, +3.4 ps
Power at TT, workload                  85.1 mW                 85.1 mW
IR drop, VDD and VSS                   0.92%, 0.84%            0.92%, 0.84%
Placed cells, registers                55,605, 9,551           55,605, 9,552
Cells added, removed, resized, moved   n/a                     0, 0, 0, 0
Nets rerouted                          n/a                     44
Wire length, vias                      521,015 um, 783,308     521,465 um, 783,646
Stock-rule DRC markers (seed 1)        49,945                  49,960
Coverage, mutants                      100%, 100%              100%, 100% (30/30, 20/20)
=====================================  ======================  ======================

The worst setup path of both releases is release 1.0's XOFF path. The worst FF hold path of both is the input port
``a_req_queue[5]``, whose budget counts from the registers' mean clock arrival; it moved from +4.6 to +3.4 ps.

3. Not Done
===========

Release 1.2.1 was not signed off in this run, for the two items above; run 26 signs off both configurations from a
fresh clone. The figures of release 1.2.1 in runs/signoff.csv are this run's.
