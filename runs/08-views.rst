..
   ===========================================================================
   08-views.rst  Read-back of the hand-off views
   ===========================================================================

##########################################
Run 08: Hand-off Views
##########################################

1. Views Under Test
===================

``make check-views`` reads the hand-off views as the chip does, with the scripts of commit ``534ed1d``. The
abstract now leaves the reserved M7 tracks and the keep-out open (the specification, section 10), and its supply
pins are the M8 and M9 straps. The check ran on two sets of views, listed below: those of the layout rebuilt for
run 10, and those of the run 06 layout, read from the sign-off copy of its DEF.

========  ====================================================================  ===================
Set       Layout                                                                Netlist
========  ====================================================================  ===================
signed    The layout of run 06, read from the sign-off copy of its DEF          13,659,023 bytes
rebuilt   The layout of run 10 (chains ordered by clock leaf)                   13,510,284 bytes
========  ====================================================================  ===================

Both sets were written by ``make views`` with the layout given by ``-o``, so that no stage ran again.

2. Method
=========

The check runs in about 40 s on three threads. Each part is listed below with what it compares.

================  ==============================================================================================
Part              Comparison
================  ==============================================================================================
Tracks            A parent 2.048 um larger on each side holds the block from its LEF. One net per reserved track
                  runs from a pin on the south edge to one on the north edge, and the router is held to M7. Each
                  net must be one straight wire on its track, with no violation. A line check also keeps every M7
                  obstruction and pin 0.032 um from each track wire.
Coverage          The layout's metal on M1 to M7 in the GDS, with the macros' LEF shapes placed as in the DEF,
                  must lie inside the abstract's obstructions and pins, layer by layer.
Keep-out          No obstruction or pin on M1 to M3 inside x = 50.16 to 62.16 um, y = 58.80 to 70.80 um.
Ports             Each port of the netlist is a pin of its direction, on the edge and layer that its floorplan
                  group gives.
Supply            VDD and VSS pins lie on M8 and M9 only, equal to the routed straps of their net, and free of
                  obstructions.
Timing            At each corner, one session times the routed netlist with its SPEF and another a parent that
                  holds the model. Both see clk alone at 1,176 ps, zero port delays, 10 ps input slew, 10 fF
                  loads and the block's derates. Setup and hold slack at every port must agree within 10 ps.
Constraints       Each mode's SDC is read against the scan-inserted netlist with no warning.
================  ==============================================================================================

The model's setup and hold arcs already hold the block's 5% derates, while its clock-to-output arcs take them
from the parent. The model side therefore carries the same global derates as the flat side. Without them the
inputs differed by 7 to 20 ps.

3. Results
==========

The rebuilt views passed every part. The views of run 06 failed timing at two AXI outputs at the FF corner.

.. code-block:: text

   views: tracks    ok   659 feedthrough nets routed straight across the block on the reserved M7 tracks,
                         router held to M7, 0 violations
   views: ports     ok   318 ports are LEF pins of their direction, on the side and layer of their floorplan group
   views: timing    MISS fast s_axi_arready hold slack: flat 177.9 ps, model 188.0 ps (+10.1)
   views: timing    MISS fast s_axi_awready hold slack: flat 176.2 ps, model 187.2 ps (+11.0)
   views: FAIL (2 misses)

The largest difference of the model from the flat block, over the setup and hold slack of every port in a group,
is listed below in ps.

=========================  ========  ========  ========  ========  ========  ========
Ports                      SS 06     TT 06     FF 06     SS 10     TT 10     FF 10
=========================  ========  ========  ========  ========  ========  ========
``a_req_*``, ``b_req_*``   0.5       0.5       0.5       0.0       0.0       0.0
``a_deq_*``, ``b_deq_*``   0.1       0.1       0.1       0.0       0.0       0.0
AXI inputs                 1.0       1.0       1.0       1.0       1.0       1.0
``s_axi_aclken``           0.0       0.0       0.0       0.0       0.0       0.0
``scan_in*``               0.4       0.4       0.4       0.5       0.5       0.5
``a_rsp_*``, ``b_rsp_*``   0.3       0.3       0.3       0.3       0.3       0.2
``a_ready``, ``b_ready``   0.7       0.4       0.4       0.4       0.3       0.3
``pfc_xoff*``              0.7       0.4       0.3       0.5       0.4       0.3
AXI outputs                7.9       9.1       11.0      2.2       4.1       5.4
``scan_out*``              0.3       0.4       0.2       0.4       0.4       0.2
=========================  ========  ========  ========  ========  ========  ========

``s_axi_awready`` and ``s_axi_arready`` each have two launching registers of different delay. The model gives
their early clock-to-output in a separate table group, which the timer and OpenSTA both pass over, so that a parent
reads hold at these outputs up to 11 ps optimistic. The other 316 ports agree within 1 ps. The geometry found no
miss on either set. Metal on M1 to M5 and M9 stands up to 0.023 um past the outline, in the layout and in the
abstract alike.

4. AXI Ports
============

The model has no ``aclk``. Every ``s_axi_*`` arc is related to the rising edge of ``clk`` at the block's pin, with
the block's clock tree and the AXI clock gate inside the figures, listed below for SS on the layout of run 06.

=========================  ==============================  ========
Ports                      Figure                          ps
=========================  ==============================  ========
AXI inputs                 Setup, hold to ``clk``          326.5, 144.1
``s_axi_aclken``           Setup, hold to ``clk``          46.1, 91.8
AXI outputs                Clock-to-output from ``clk``    295.5 to 507.1
=========================  ==============================  ========

A parent times these ports over one ``clk`` period unless told otherwise. With the specification's 850 ps budget
outside and 28 ps of uncertainty, a parent holding the SS model gave the slacks below.

=====================  ==========  ==============
Path                   One cycle   Multicycle 2
=====================  ==========  ==============
AXI inputs, setup      −28.5 ps    +1,147.5 ps
AXI outputs, setup     −209.1 ps   +966.9 ps
=====================  ==========  ==============

The parent must therefore set a setup multicycle of 2 on the AXI inputs and outputs (``-end``), with a hold
multicycle of 1 so that hold stays at the launch edge, where the model's hold figures apply. This is valid
because ``aclk`` keeps ``clk``'s high phase and rises only on every second ``clk`` edge, which ``s_axi_aclken``
opens, and only if the parent's AXI side launches and captures on those same edges. ``s_axi_aclken`` itself is
sampled by the clock gate at every ``clk`` edge and keeps a single cycle.

5. Faults
=========

``make check-views-spoiled`` spoils a copy of the views with one fault at a time, and the check failed on each, as
listed below.

=============  =========================================================================  ======
Case           Fault                                                                      Misses
=============  =========================================================================  ======
wrong_corner   The FF model under the SS name, its library renamed to match               509
moved_pin      ``a_req_valid`` moved 1.92 um north along the west edge                    2
blocked        An M7 obstruction on the reserved track at x = 84.496 um, and an M2 one    3
               in the keep-out
renamed_pin    The shift SDC's first reference pin on a register that the netlist lacks   4
=============  =========================================================================  ======

The views written before the abstract was changed also failed, with every reserved track and the whole keep-out
obstructed and supply pins on M1 to M9 (16 misses).

6. What the Run Left Out
========================

The comparison leaves out the block's path exceptions (the ``rst_n`` bound and its false hold) and the shift
mode, for which no model is written. The flat side reads the views' own SPEF, which is the same at every corner.
Cut layers are neither in the abstract nor checked, so a chip via beside one of the block's V7 cuts is not judged.
The feedthrough routes are straight, so they show the tracks open but not the chip's access to them from M8. The
layout of run 06 was read from the sign-off copy of its DEF, not from its own database, and its SDC views come from
the narrowed constraints.
