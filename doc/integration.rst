..
   ===========================================================================
   integration.rst  Louise-AQM views, pins, clocks and budgets for the chip
   ===========================================================================

##########################################
Louise-AQM Integration Notes
##########################################

1. Block
========

Louise-AQM is one flat ASAP7 block, top ``louise_aqm``, of 54,770 placed cells and eight ``fakeregfile_128x64`` macros on
a die of 157.248 x 120.96 um (release 1.1). It runs ``clk`` at 850 MHz (1,176 ps). The sign-off command gave SIGNOFF
PASS on the routed layout with +52.7 ps of setup slack at SS and +5.7 ps of hold slack at FF (run 15). Runs are named by their
number in Louise-AQM Runs. The ports and registers are those of the Louise-AQM Interface.

2. Views
========

The hand-off views are written into ``build/louise_aqm/views`` from the routed repair and are listed below.

=============  ==============================  ===================  =================================================
View           Files                           Corners, modes       Leaves out
=============  ==============================  ===================  =================================================
Layout         ``louise_aqm.gds``                                   The macros' layout, since the kit has none and
                                                                    they stay empty cells
Abstract       ``louise_aqm.lef``                                   Cells and wires, which it gives as obstructions,
                                                                    and cut layers
Netlist        ``louise_aqm.v``                                     Fill, taps and supply connections
Timing model   ``louise_aqm_<corner>.lib``     slow, typical, fast  Shift mode, power and the input driver
                                               in func mode
Parasitics     ``louise_aqm_<corner>.spef``    slow, typical, fast  Any spread of wire RC between corners
Constraints    ``louise_aqm_<mode>.sdc``       func, shift          The chip's clocks and paths
=============  ==============================  ===================  =================================================

The netlist is the final one, with the eight scan chains stitched. The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C). The timing models are written without a driving cell, because the driver that the block
assumed (``BUFx4_ASAP7_75t_R``) would count into every arc. The kit has one set of extraction rules, so the three
parasitic files hold the same wires. The constraints are those of the block and suit a flat analysis of the chip
with the netlist and parasitics above.

The views are rebuilt with the targets below. ``make signoff`` rebuilt the block and signed it off in 29 minutes on four
threads a tool (run 15).

====================  ======================================================================================
Target                Result
====================  ======================================================================================
``make eco``          Synthesis through the routed repair under ``build/louise_aqm``
``make views``        The views above, from the routed repair
``make signoff``      Both of the above, then the sign-off command on every check and the project's checks
``make checks``       Rules, SLVT share, utilization, insertion delay and skew, shift through every chain
====================  ======================================================================================

The macros have a typical Liberty view only, which every corner reads with a 10% derate. Timing of any path that
touches a macro is therefore an estimate at every corner, in the sign-off slack and in the timing models alike
(run 15). The earliest ``clk`` sinks are the macros' clock pins (section 6), so the insertion delay also rests on
the typical view's pin load. The macros' power is the planning figure of 4 mW each, and the power and drop of section 12
rest on it.

3. Pins
=======

The 318 signal pins are listed below by group. The lane pins lie in a band 24 um high at mid-height of their edge
(y = 48.48 to 72.48 um), between the macro pairs. The clock and reset pins lie within 6 um of the middle of the
south edge (x = 75.624 to 81.624 um). Every pin keeps off the span of the M5 and M6 supply straps on its edge
(run 03).

======================================================  ========  ==========  =====
Group                                                   Side      Layer       Pins
======================================================  ========  ==========  =====
``a_req_*``                                             west      M4, M6      24
``a_deq_*``                                             west      M4, M6      25
``a_rsp_*``, ``a_ready``                                west      M4, M6      10
``b_req_*``                                             east      M4, M6      24
``b_deq_*``                                             east      M4, M6      25
``b_rsp_*``, ``b_ready``                                east      M4, M6      10
``pfc_xoff[63:0]``                                      north     M5          64
``s_axi_*``                                             north     M5          116
``clk``, ``rst_n``                                      south     M5          2
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``   south     M5          18
======================================================  ========  ==========  =====

4. Supply
=========

The supply pins ``VDD`` and ``VSS`` are the straps of the M8 and M9 mesh, listed below. The pitch is that
of one net, and VDD and VSS alternate every 4.0 um. VSS straps are centred at 2.0 + 8k um and VDD straps at
6.0 + 8k um, counted from the south edge on M8 and from the west edge on M9.

=====  ==========  ======  =======  ======  ======  ==============
Layer  Direction   Width   Spacing  Pitch   Offset  Straps per net
=====  ==========  ======  =======  ======  ======  ==============
M8     horizontal  1.6 um  2.4 um   8.0 um  2.0 um  15
M9     vertical    1.6 um  2.4 um   8.0 um  2.0 um  20 VSS, 19 VDD
=====  ==========  ======  =======  ======  ======  ==============

The chip feeds the block on the M9 straps, as the drop analysis of section 12 does. Where M8 and M9 straps of the
chip meet the block, they keep these centre lines.

5. Keep-out and reserved tracks
===============================

The keep-out is a square of 12 x 12 um at x = 46.416 to 58.416 um and y = 54.48 to 66.48 um. The chip places its
process monitor there, a ring oscillator drawn on M1 to M3. The block has no cell, row, rail, wire or via on M1 to
M3 inside the square. Its cells and rails end at the edge of the square, so the monitor keeps the kit's spacing to
that edge. The signal wires and supply straps on M4 and above pass over the square.

One M7 track in four is reserved for the chip's routes across the block. The M7 tracks are vertical at a pitch of
0.064 um from x = 0.016 um, so the 615 reserved tracks are centred at x = 0.016 + 0.256k um (k = 0 to 614) and run
the full height of the die. The block has no wire, via or pin on them. The router keeps its spacing to each, and
the block's M7 supply straps take the middle track between two reserved ones. The rule check found no violation
on the routed layout (runs 11 and 15). The chip may route north to south on these tracks with wires one track
wide (0.032 um), without vias to M6 or M8 inside the outline, since the block's wires and straps occupy both
layers there.

The abstract leaves the reserved tracks and the keep-out on M1 to M3 free for the chip's router (the Louise-AQM
Specification, section 10). Its obstructions follow the block's own metal layer by layer, merged across small
gaps, and on M7 they are merged only along the tracks, so that a chip wire one track wide keeps the kit's spacing
on every reserved track. ``make check-views`` places the block from the abstract in a parent 2.048 um larger on
each side, routes one wire on every reserved track with the router held to M7, and checks that the abstract covers
every shape of the block's GDS on M1 to M7 and holds nothing in the keep-out on M1 to M3 (runs 08 and 15).

6. Clocks
=========

``clk`` enters on M5 at the south middle of the block and drives every register and macro. The insertion delay
from the pin to the earliest and the latest sink, and the skew, are listed below for each corner, as late arrivals
with the derates of the constraints (``make clock-corners``, run 15). The limits of the specification apply at SS.

======  ========  ===================  ===================  ========  ===============
Corner  Clock     Earliest sink        Latest sink          Skew      Limits
======  ========  ===================  ===================  ========  ===============
SS      ``clk``   186.1 ps             235.0 ps             49.0 ps   350 ps, 80 ps
SS      ``aclk``  217.0 ps             223.5 ps             6.5 ps    420 ps, 80 ps
TT      ``clk``   137.2 ps             171.2 ps             33.9 ps
TT      ``aclk``  159.9 ps             165.7 ps             5.8 ps
FF      ``clk``   110.7 ps             140.2 ps             29.5 ps
FF      ``aclk``  128.7 ps             134.1 ps             5.4 ps
======  ========  ===================  ===================  ========  ===============

The earliest ``clk`` sinks are the macros' clock pins, which are clocked one tree level ahead of their nearest
leaf. The chip's clock tree balances its arrival at the ``clk`` pin against these delays at each corner, and the
timing models of the same corner hold them in their arcs. The block was timed with 28 ps of setup and 8 ps of hold
uncertainty on both clocks.

``aclk`` is made inside the block by one clock gate on ``clk`` (``u_shared/u_aclk_gate``), whose enable is
``s_axi_aclken``. The chip drives ``s_axi_aclken`` high in the ``clk`` cycle that ends with an ``aclk`` rising
edge, in every second cycle, from the same divider phase that clocks its AXI master. The enable reaches the gate
through buffers only and is timed on ``clk``. ``aclk`` keeps the high phase of ``clk``. It rises on every second
``clk`` edge, the one that ``s_axi_aclken`` opens, falls with the next falling edge of ``clk`` and stays low
through the following ``clk`` cycle. It thus runs at 425 MHz on edges 1, 2 and 5 of ``clk``, and every transfer
between the two clocks is a timed path without a synchronizer.

7. Resets and initialization
============================

The block has two resets, which act independently and are listed below.

=================  ===============================  ===================================  ======================
Reset              Timing                           Minimum length                       Clears
=================  ===============================  ===================================  ======================
``rst_n``          Asynchronous, low active,        3 ``clk`` cycles                     Lanes, counters,
                   synchronized inside                                                   profile table,
                                                                                         registers
``s_axi_aresetn``  Synchronous to ``aclk``, timed   1 ``aclk`` edge with                 AXI slave, its held
                   as an AXI input                  ``s_axi_aclken`` running             beats and response
=================  ===============================  ===================================  ======================

The reset edges of the core reset are *e*\ :sub:`0` + 2 to *e*\ :sub:`1` + 1, where the reset synchronizer first
samples ``rst_n`` low at edge *e*\ :sub:`0` and first samples it high at edge *e*\ :sub:`1`.
Let *L* be its last edge. Each lane then writes zeros to its memories at edges *L* + 1 to *L* + 128, and
``a_ready`` and ``b_ready`` rise after edge *L* + 129. The AXI ready outputs change at ``aclk`` edges only. They
fall after the first ``aclk`` edge of the reset and rise after the first ``aclk`` edge after edge *L* + 129, and a
transfer whose execution falls in the reset or the initialization ends with SLVERR and writes nothing (the
Louise-AQM Interface, section 4.1).

After a core reset every pool size is 0, so every ``pfc_xoff`` bit is set from edge *L* + 1 until the pools are
configured. Lossy requests are dropped as ``POOL`` and lossless ones as ``HEADROOM`` until the pools and the
headroom limits are written. An AXI reset leaves the configuration, the counters and the traffic as they were.

8. Port budgets
===============

The chip must meet the port budgets below, which are the specification's limits. An input budget is the latest
arrival at the pin after the clock edge, and an output budget is the time that the path in the chip takes after the
pin before the capturing edge. Both are measured from the mean clock arrival at the block's registers. Every
minimum delay is 0. The block assumed a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

============================================  ========  ========  =====================
Ports                                         Input     Output    Clock
============================================  ========  ========  =====================
``a_req_*``, ``b_req_*``                      470 ps              ``clk``
``a_deq_*``, ``b_deq_*``                      590 ps              ``clk``
``a_rsp_*``, ``b_rsp_*``                                500 ps    ``clk``
``a_ready``, ``b_ready``                                500 ps    ``clk``
``pfc_xoff``                                            640 ps    ``clk``
``s_axi_aclken``                              850 ps              ``clk``
Other ``s_axi_*``                             850 ps    850 ps    ``aclk``
``rst_n``, ``scan_mode``, ``scan_en``,        590 ps              ``clk``
``scan_in``
``scan_out``                                            500 ps    ``clk``
Every port, shift mode                        4 ns      4 ns      ``clk`` at 10 ns
============================================  ========  ========  =====================

The clock arrivals of the port registers lie within 7.6 ps (``clk``) and 3.5 ps (``aclk``) of their mean at SS
(run 15). ``rst_n`` is sampled like data by the reset synchronizer, and its path there is bounded by one ``clk``
period from the outside clock edge, so the chip may assert and release it asynchronously to ``clk``.

9. AXI port in chip timing
==========================

The AXI registers are on ``aclk`` inside the block, but the timing models give every ``s_axi_*`` arc against the
``clk`` pin, since ``aclk`` has no pin. A chip-level analysis with a model therefore checks these paths in one
``clk`` cycle unless told otherwise. The chip gives the paths between its AXI master and every ``s_axi_*`` pin
except ``s_axi_aclken`` a setup multiplier of 2 and a hold multiplier of 1, counted in ``clk`` cycles, as below.
``s_axi_aclken`` stays a single-cycle path on ``clk``. The multiplier holds for every output because each
``s_axi_*`` output is driven from ``aclk`` registers alone and changes only after an ``aclk`` edge (the Louise-AQM
Interface, section 4.1).

.. code-block:: tcl

   set_multicycle_path -setup 2 -end   -to      $aqm_axi_inputs
   set_multicycle_path -hold  1 -end   -to      $aqm_axi_inputs
   set_multicycle_path -setup 2 -start -through $aqm_axi_outputs
   set_multicycle_path -hold  1 -start -through $aqm_axi_outputs

Here ``aqm_axi_inputs`` holds the ``s_axi_*`` input pins of the instance without ``s_axi_aclken``, and
``aqm_axi_outputs`` its ``s_axi_*`` output pins. The multipliers hold only while ``s_axi_aclken`` and the master's
clock share one divider phase (section 6). A flat analysis with the functional constraints of the views creates
``aclk`` on the gate and needs no multiplier.

10. Traffic manager
===================

The traffic manager that drives the lanes must keep the rules below (the Louise-AQM Interface, sections 3.4 and
3.5, and the Louise-AQM Specification, section 9).

1. When ``a_ready`` or ``b_ready`` falls, every request of the lane without a response is cancelled. The traffic
   manager discards every packet that the slice holds for the lane and sends no dequeue update for them.
2. Each dequeue update returns the ``pool`` and ``hdrm`` of the packet's response with the request's own fields,
   so every counter gets back exactly what it was charged.
3. The pool sizes and ``HDRM_POOL_SIZE`` leave the sum of the overshoots of the pools in use unallocated (the
   Louise-AQM Specification, section 9), because a decision does not see the packets that both lanes admitted in
   the cycles just before it. Lossless traffic uses only profiles whose pool is ``XOFF_POOL``.
4. ``HDRM_GROUP_LIMIT`` covers the data that the link delivers after the pause leaves the chip, and
   ``HDRM_POOL_SIZE`` covers the groups that can pause at once. The block sets a group's XOFF 7 edges after the
   request that crosses its threshold, and admits at most 11 further packets of the group (396 cells) to shared
   space before the XOFF output.
5. Each lane takes at most one request and one dequeue update a cycle, with lengths of 1 to 36 cells.

11. Scan
========

The block has full scan in eight chains of SDFH flops, from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by
location and balanced within 2%, then ordered by clock leaf after the tree. The 9,551 registers form seven chains
of 1,194 and one of 1,193, which take 1,194 shift edges to load or unload, and the shift test passed with 28,654
compares over the eight chains (run 15). Shift runs at 100 MHz with setup slack of +1,445.0 ps and hold slack of
+22.7 ps at SS, and +1,705.0 ps and +5.7 ps at FF (run 15).

``scan_mode`` forces every clock gate open, the ``aclk`` gate included, and bypasses the reset synchronizer.
``scan_en`` selects shift and drives the test enable of every clock gate. Both must be low in functional
operation, and ``rst_n`` stays steady while the chains shift. The value of ``scan_out`` in functional mode is not
specified.

12. Power and IR drop
=====================

The workload run, with a request and a dequeue update on both lanes in every cycle, gave 84.8 mW at TT over
3,000 ``clk`` cycles from 1,956.9 to 5,484.9 ns (run 15). The figure includes 69.7 mW for the macros, from their
planning power of 4 mW each and their Liberty view.

The static IR drop is limited to 2% of the supply on each rail, at 4 mW per macro. It is the block's share of the
chip's drop budget, and the drop of the chip's grid up to the M9 pins adds to it. Sign-off feeds the mesh at its
M9 pins and measured 0.92% on VDD and 0.84% on VSS, both at the lane macros (run 15).

13. Open items and estimates
============================

The items below are open or rest on estimates.

- The views were read back by the project's own parent script (``make check-views``), not by the chip's flow.
  The abstract has no cut layers, and the comparison of the timing models leaves out shift mode, for which no
  model is written, and the ``rst_n`` exceptions (run 08).
- The timing models give the early clock-to-output of ``s_axi_awready`` and ``s_axi_arready``, which have two
  launching registers each, in a separate table group that the open timers pass over, so a parent reads hold at
  these two outputs optimistic at FF: by 5.4 ps on release 1.0's layout, within the check's 10 ps, and by 11 ps on
  the layout of run 06 (run 08). On release 1.1 the models and flat timing of the AXI outputs differ by at most
  4.8 ps at SS and 0.3 ps at FF (run 15).
- Timing through the macros at every corner, the macro power and the IR drop rest on the macros' typical view and
  their planning power (section 2).
- The sign-off DRC samples 42 of the die's 208 windows a run; nine draws covered 165 of them (run 16). LVS traced the
  metal to the cells' pins with the macros as black boxes and no device extracted (run 15).
- Neither mode times capture, with ``scan_mode`` high and ``scan_en`` low.
- The block routes over the keep-out on M4 and above, and how the supply and output of the monitor leave the
  square is not yet specified.

14. Changes since release 1.0
=============================

Release 1.1 keeps every port, register field, timing budget and function of release 1.0, cycle for cycle, in a
smaller block. The changes that reach the chip are listed below.

=============================  ===============================  ===============================
Item                           Release 1.0                      Release 1.1
=============================  ===============================  ===============================
Die                            168.48 x 129.6 um                157.248 x 120.96 um
Keep-out (x, y)                50.16 to 62.16, 58.80 to 70.80   46.416 to 58.416, 54.48 to 66.48
Reserved M7 tracks             659                              615
Lane pin band (y)              52.8 to 76.8 um                  48.48 to 72.48 um
Clock and reset pins (x)       81.24 to 87.24 um                75.624 to 81.624 um
M8 and M9 straps a net         16 and 21                        15 and 19 or 20
clk insertion at SS, TT, FF    229.2, 167.4, 136.7 ps           235.0, 171.2, 140.2 ps
aclk insertion at SS, TT, FF   214.6, 158.2, 127.3 ps           223.5, 165.7, 134.1 ps
Power at TT (workload)         84.6 mW                          84.8 mW
IR drop, VDD and VSS           0.93%, 0.86%                     0.92%, 0.84%
=============================  ===============================  ===============================

The chip's clock tree must be balanced again against the new insertion delays, and its M8 and M9 straps and the
monitor's keep-out follow the new outline. Scan chains hold 9,551 flops instead of 10,065, so a chain takes 1,194
shift edges instead of 1,259. The M5 supply straps are centred on the new width, so the pin spans that they leave
free differ from release 1.0's.


15. Changes since release 1.1
=============================

Release 1.2 keeps release 1.1's RTL, ports, pins, outline, keep-out, reserved tracks and timing budgets, and adds
798 spare cells in 42 clusters to the base layers (Louise-AQM Specification, section 7.1). The changes that reach
the chip are listed below (Louise-AQM Runs, runs 18 and 20).

=============================  ===============================  ===============================
Item                           Release 1.1                      Release 1.2
=============================  ===============================  ===============================
Placed cells                   54,770                           55,605 (798 spares, 42 ties)
Scan flops, shift edges        9,551, 1,194                     9,635, 1,205
clk insertion at SS, TT, FF    235.0, 171.2, 140.2 ps           222.7, 165.1, 135.3 ps
aclk insertion at SS, TT, FF   223.5, 165.7, 134.1 ps           215.9, 158.8, 127.9 ps
Power at TT (workload)         84.8 mW                          85.1 mW
IR drop, VDD and VSS           0.92%, 0.84%                     0.92%, 0.84%
=============================  ===============================  ===============================

The chip's clock tree must be balanced again against the new insertion delays. Each scan chain holds about ten
more flops, the spare flops, which shift like any other and hold 0 in functional mode. The abstract, the pins and
the supply straps are those of release 1.1.

16. Changes since release 1.2
=============================

Release 1.2.1 is release 1.2's layout changed in metal and vias only (Louise-AQM Specification, section 7.2). It
adds the register ``CONTROL`` at 0x0034, whose bit ``AVG_RESTART`` resets to 1 and then keeps release 1.2's
average restart, and it keeps every response output other than ``rsp_valid`` at 0 while ``rsp_valid`` is 0 after
a core reset of any length with one reset edge (Louise-AQM Interface, sections 3.1, 3.5 and 4.2). Ports, pins,
outline, keep-out, reserved tracks, clock tree and port budgets are those of release 1.2. Its views are written
by ``make eco-views`` into ``build/louise_aqm_eco/views``. The chip takes the changes below (runs 24 and 26).

=============================  ===============================  ===============================
Item                           Release 1.2                      Release 1.2.1
=============================  ===============================  ===============================
Registers, scan flops          9,551, 9,635 in 8 chains         9,552, the same 9,635 and order
clk, aclk insertion at SS      222.7 ps, 215.9 ps               222.7 ps, 215.9 ps
Power at TT (workload)         85.1 mW                          85.1 mW
IR drop, VDD and VSS           0.92%, 0.84%                     0.92%, 0.84%
Masks                          all                              M1 to M7 and V1 to V6 new
=============================  ===============================  ===============================

A parent must read the new netlist, Liberty, SPEF and SDC, and the new LEF. The LEF's pins, size and supply pins
are release 1.2's; its obstructions on M3 to M7 follow the block's new wires, and the reserved M7 tracks stay free.
The new register is a spare scan flop that kept its place in its chain, so test patterns of release 1.2 shift
through the same chains and the same order, and the captured value of that flop now holds ``AVG_RESTART``.

17. The 1 GHz grade (release 2.0.1)
===================================

Release 2.0.1 is release 1.2.1's function laid out for a 1,000 MHz ``clk`` and a 2,000 ps ``aclk`` (Louise-AQM
Specification, section 14), with the AXI ready gate of sections 7 and 9. It is a new layout: the chip re-reads
every view, which ``make views`` writes into ``build/louise_aqm/views`` at 1,000 ps, one corner a session. The
sections above give release 1.2.1's figures; the ones that change are below (Louise-AQM Runs, run 41). Release
2.0.1 was released from a fresh clone in run 42 with run 41's layout. Release 2.0, the same grade without the ready
gate, is a layout of its own (run 28) whose views are not those of release 2.0.1.

=============================  ===============================  ===============================
Item                           Release 1.2.1 (850 MHz)          Release 2.0.1 (1,000 MHz)
=============================  ===============================  ===============================
Request, dequeue inputs        470 ps, 590 ps                   400 ps, 502 ps
Response, XOFF outputs         500 ps, 640 ps                   425 ps, 544 ps
AXI inputs and outputs         850 ps of ``aclk``               723 ps of ``aclk``
Other inputs, outputs          590 ps, 500 ps                   502 ps, 425 ps
clk insertion, skew at SS      222.7 ps, 25.3 ps                213.5 ps, 62.5 ps (macros counted)
aclk insertion, skew at SS     215.9 ps, 8.0 ps                 206.9 ps, 7.7 ps
clk insertion at TT, FF        n/a here                         159.0 ps, 129.2 ps
Power at TT (workload)         85.1 mW                          99.9 mW
IR drop, worst rail            0.92% (4 mW a macro)             1.08% (4.7 mW a macro)
Registers, scan flops          9,552, 9,635 in 8 chains         9,553, 9,637 in 8 chains
=============================  ===============================  ===============================

The budgets keep the 850 MHz grade's share of the period, and count from the mean clock arrival at the registers
as before. The outline, keep-out, reserved tracks, supply mesh and the pins' sides and layers are release 1.2's;
the view check finds all 318 ports on the side and layer of their group, but the pins' places within their bands
follow the layout and differ from release 1.2.1's and release 2.0's. The abstract's pins span y = 48.480 to
72.480 um on the west and east edges, x = 67.200 to 95.736 um (``pfc_xoff``) and 8.352 to 148.824 um
(``s_axi_*``) on the north edge, and x = 77.952 to 78.360 um (``clk``, ``rst_n``) and 8.352 to 148.824 um (scan)
on the south edge. The timing models are written with ``clk`` alone, since the model writer counts the generated
``aclk`` from the gate's own pin and so would leave out the tree up to the gate; the models agree with the flat
block within 1.0 ps (run 41). The configuration register ``CONTROL`` and the response rule of release 1.2.1 are
part of the RTL (section 16).

The macros' clock pins lead the registers by one tree level inside the block, which gives the 62.5 ps of skew, but
no port path starts or ends at a macro. At its clock root the chip sees the registers behind the ports clocked
179.0 to 206.9 ps after the ``clk`` pin at SS, 134.0 to 154.3 ps at TT and 109.6 to 126.4 ps at FF, and the
``aclk`` gate, whose enable is ``s_axi_aclken``, at 92.9 ps at SS (Louise-AQM Specification, section 14.5). The
timing views carry these arrivals in their arcs.

18. The 16-profile derivative (release 3.0.1)
=============================================

The derivative carries all 16 profiles of the shared profile table and is otherwise release 2.0.1 at the ports,
registers, clocks, modes and budgets of section 17. ``PARAMS`` reads 16, the table's pages run from 0x2000 to
0x27FF, and every value of a queue's four-bit profile index is legal, so no queue profile write is refused. It is
release 3.0.1. Its layout is run 41's, built again from the release commit to the same routed DEF (sha256
159b6e99..., Louise-AQM Runs, run 42), and the figures below are that layout's. The sign-off command passed on it
with its release bars and its locked outline (runs 41 and 42). ``make views`` writes its views into
``build/louise_aqm_p16/views``, one corner a session, as for release 2.0.1 (section 2), and ``make check-views``
read them back (run 41).

Release 3.0.1 gates the AXI ready outputs with an ``aclk`` register, so that every ``s_axi_*`` output changes at
``aclk`` edges only (sections 7 and 9). Release 3.0 did not, and a chip that applies the multipliers of section 9
to it can read a stale ready around a core reset. Release 3.0.1 is a new layout: every view changes, and the pins
keep their sides, layers and bands but not their places within a band (section 18.2).

=============================  ===============================  ===============================
Item                           Release 2.0.1                    Release 3.0.1
=============================  ===============================  ===============================
Outline                        157.248 x 120.96 um              171.288 x 131.76 um
Reserved M7 tracks             615                              670
clk insertion, skew at SS      213.5 ps, 62.5 ps                230.7 ps, 27.5 ps
aclk insertion, skew at SS     206.9 ps, 7.7 ps                 219.4 ps, 3.8 ps
Power at TT (workload)         99.9 mW                          102.6 mW
IR drop, worst rail            1.08%                            1.07%
Registers, scan flops          9,553, 9,637 in 8 chains         12,835, 12,919 in 8 chains
Placed cells                   57,620                           67,985
=============================  ===============================  ===============================

18.1 Slot
---------

The outline is the derivative's own at 52% utilization at RTL freeze, and is the locked outline goal of its
limits (at most 22,569 um2). It does not fit release 2.0.1's slot of 168.48 x 129.6 um: it is 2.81 um wider,
2.16 um taller and 733 um2 larger (Louise-AQM Specification, section 15.3). The chip must give the derivative a
slot of 171.288 x 131.76 um. The keep-out stays at one third of the width and half the height, so it moves with
the outline to x = 51.096 to 63.096 um and y = 59.88 to 71.88 um.

18.2 Pins
---------

The 318 signal pins keep the sides, layers and groups of section 3 and move with the outline. The lane pins lie in a
band 24 um high at mid-height of their edge (y = 53.88 to 77.88 um), and the clock and reset pins within 6 um of
the middle of the south edge (x = 82.644 to 88.644 um). The spans below are the extent of each group's pin shapes
along its edge in the abstract (run 41's views); the view check found every port on the side and layer of its
group.

==================================================  ========  ==========  =====  ===========================
Group                                               Side      Layer       Pins   Span along the edge
==================================================  ========  ==========  =====  ===========================
``a_req_*``                                         west      M4, M6      24     y = 53.952 to 77.880 um
``a_deq_*``                                         west      M4, M6      25     y = 70.272 to 77.600 um
``a_rsp_*``, ``a_ready``                            west      M4, M6      10     y = 53.888 to 75.672 um
``b_req_*``                                         east      M4, M6      24     y = 53.888 to 77.880 um
``b_deq_*``                                         east      M4, M6      25     y = 71.424 to 77.856 um
``b_rsp_*``, ``b_ready``                            east      M4, M6      10     y = 54.144 to 75.680 um
``pfc_xoff[63:0]``                                  north     M5          64     x = 67.392 to 99.672 um
``s_axi_*``                                         north     M5          116    x = 8.352 to 133.560 um
``clk``, ``rst_n``                                  south     M5          2      x = 84.768 to 84.984 um
``scan_mode``, ``scan_en``, ``scan_in``,            south     M5          18     x = 8.352 to 100.248 um
``scan_out``
==================================================  ========  ==========  =====  ===========================

18.3 Supply
-----------

The M8 and M9 mesh keeps the widths, pitch and offsets of section 4 (VSS at 2.0 + 8k um, VDD at 6.0 + 8k um). On
the larger outline it has 17 VSS and 16 VDD straps on M8, and 22 VSS and 21 VDD straps on M9; the abstract's
supply pins equal the routed straps (view check, run 41's views).

18.4 Keep-out, reserved tracks and the abstract
-----------------------------------------------

The keep-out of 12 x 12 um at x = 51.096 to 63.096 um and y = 59.88 to 71.88 um holds no cell, row, rail, wire or
via of the block on M1 to M3, as in section 5. The reserved M7 tracks are centred at x = 0.016 + 0.256k um for
k = 0 to 669, 670 tracks over the full height. The last, at x = 171.280 um, lies 0.008 um inside the east edge, so
a chip wire one track wide on it crosses the edge by 0.008 um; the block's obstruction of that track ends at the
edge. The project's rule check found no block wire on any of the 670 tracks (run 41).

The abstract's obstructions follow the block's metal layer by layer, as in section 5: 513 rectangles on M1, 452 on
M2, 4,382 on M3, 6,328 on M4, 7,682 on M5, 4,954 on M6 and 11,029 on M7, and none on M1 to M3 in the keep-out. The
view check found that they cover every shape of the GDS on M1 to M7, that the 669 reserved tracks lying wholly
inside the outline keep 0.032 um from every obstruction and pin, and that a parent routes a wire straight across
the block on each of those 669 tracks with the router held to M7 and no violation. The 670th track, cut by the
east edge, is not routed by that check, since its wire would leave the block.

18.5 Clocks
-----------

Insertion delay from the ``clk`` pin and skew at every corner, as late arrivals with the derates of the
constraints (``make clock-corners``, run 41). The limits of the specification apply at SS.

======  ========  ===================  ===================  ========  ===============
Corner  Clock     Earliest sink        Latest sink          Skew      Limits
======  ========  ===================  ===================  ========  ===============
SS      ``clk``   203.2 ps             230.7 ps             27.5 ps   350 ps, 80 ps
SS      ``aclk``  215.6 ps             219.4 ps             3.8 ps    420 ps, 80 ps
TT      ``clk``   151.6 ps             172.6 ps             21.0 ps
TT      ``aclk``  157.2 ps             160.8 ps             3.6 ps
FF      ``clk``   122.1 ps             141.3 ps             19.2 ps
FF      ``aclk``  125.3 ps             128.9 ps             3.6 ps
======  ========  ===================  ===================  ========  ===============

The macros' clock pins hang one tree level ahead of the registers, at the fourth level against the fifth, and are
the earliest ``clk`` sinks at SS and TT. At its clock root the chip sees the registers behind the ports and the
``aclk`` gate clocked as below (``make clock-sinks``, run 41); the mean arrival at the block's registers, from
which the port budgets count, is the sign-off command's (run 41).

======  ============================  ============================  ================  =================
Corner  Registers behind inputs       Registers behind outputs      ``aclk`` gate     Mean, clk / aclk
        (184)                         (131)
======  ============================  ============================  ================  =================
SS      208.5 to 224.4 ps             210.1 to 229.1 ps             109.4 ps          203.4 / 201.9 ps
TT      155.6 to 167.8 ps             157.0 to 170.7 ps             80.7 ps           150.9 / 148.2 ps
FF      125.4 to 137.5 ps             125.3 to 139.4 ps             65.6 ps           122.8 / 119.0 ps
======  ============================  ============================  ================  =================

The ``aclk`` gate's enable is ``s_axi_aclken``, a single-cycle path on ``clk`` (section 6). Its setup slack at SS
is the block's worst, +6.4 ps (run 41). The timing views carry these arrivals in their arcs.

18.6 Port budgets
-----------------

The port budgets are release 2.0.1's (section 17) and count from the mean clock arrival above: requests 400 ps and
dequeue updates 502 ps in, responses and ready 425 ps and ``pfc_xoff`` 544 ps out, the AXI ports 723 ps of ``aclk``
and ``s_axi_aclken`` 723 ps on ``clk``, other inputs 502 ps and outputs 425 ps, and 4 ns on every port in shift
mode at 10 ns. The driver and load are those of section 8 (``BUFx4_ASAP7_75t_R``, 10 fF). The sign-off command's
slack check, which times the port paths against these budgets in both modes at every corner, passed (run 41).

18.7 Power and drop
-------------------

The workload run gave 102.6 mW at TT, with 1.25 mW of leakage. The figure includes 81.7 mW for the macros, from
their planning power of 4.7 mW each and their Liberty view. The static drop is 1.07% on the worst rail against the
limit of 2% (run 41). Both rest on the macros' planning power and typical view (section 2).

18.8 Timing models against the flat block
-----------------------------------------

The view check compared each port group's setup and hold (inputs) and clock-to-output (outputs) in the timing model
with the flat block's own timing at each corner, within a tolerance of 10 ps (run 41's views). The largest
difference is 1.0 ps, at ``rst_n`` and at the scan inputs; the lane, AXI and XOFF groups differ by 0.9 ps or less.
Timing through the macros is an estimate at every corner, in the models as in the sign-off (section 2). As for
release 2.0.1, the models are written with ``clk`` alone, and shift mode has no model.
