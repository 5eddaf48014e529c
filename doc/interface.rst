..
   ===========================================================================
   interface.rst  Louise-AQM ports, registers and ordering rules
   ===========================================================================

##########################################
Louise-AQM Interface
##########################################

Louise-AQM decides, for every packet that a traffic-manager slice wants to buffer, whether it is admitted,
marked or dropped. It has two lanes, A and B, each with its own request, dequeue and response ports, and a
shared part with the PFC XOFF outputs and an AXI4-Lite configuration port. This document gives what is seen at
the ports and registers, cycle by cycle, fully enough to build a testbench and a reference model from it.

Times are counted in rising edges of ``clk``. "After edge *e*" means the value that a register holds in the
cycle that starts at edge *e*. A request or update is *taken* at edge *e* when it is presented in the cycle
that ends at edge *e* while the lane's ready output is high.

1. Ports
========

1.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

==================  =====  =====  ==================================================================
Port                Dir    Bits   Function
==================  =====  =====  ==================================================================
``clk``             in     1      Core clock, 850 MHz (1,176 ps)
``rst_n``           in     1      Core reset, low active, asynchronous, synchronized inside
``scan_mode``       in     1      Test mode: forces every clock gate open, bypasses the reset synchronizer
``scan_en``         in     1      Scan shift enable, also the test enable of every clock gate
``scan_in[7:0]``    in     8      Scan chain inputs
``scan_out[7:0]``   out    8      Scan chain outputs, not specified in functional mode
==================  =====  =====  ==================================================================

``scan_mode`` and ``scan_en`` must be low in functional operation. The RTL ties ``scan_out`` low, and the
scan-inserted netlist drives it from the last register of each chain, so its value in functional mode is not
specified.

1.2 Lane ports
--------------

Each lane has the ports below. Lane B has the same ports with the prefix ``b_`` in place of ``a_``.

=======================  =====  =====  ===========================================================
Port                     Dir    Bits   Function
=======================  =====  =====  ===========================================================
``a_ready``              out    1      Lane accepts requests and dequeue updates
``a_req_valid``          in     1      Enqueue request present
``a_req_queue``          in     8      Queue; bits 7 to 4 give the egress port of the lane
``a_req_port``           in     5      Ingress port
``a_req_lossless``       in     1      Packet belongs to a lossless priority group
``a_req_pg``             in     1      Lossless priority group (0 or 1)
``a_req_color``          in     2      0 green, 1 yellow, 2 red, 3 treated as red
``a_req_cells``          in     6      Length in 256-byte cells, 1 to 36
``a_deq_valid``          in     1      Dequeue update present
``a_deq_queue``          in     8      Queue of the departing packet
``a_deq_port``           in     5      Ingress port, as in the request
``a_deq_lossless``       in     1      As in the request
``a_deq_pg``             in     1      As in the request
``a_deq_cells``          in     6      Cells released, as in the request
``a_deq_hdrm``           in     1      The response's ``hdrm``
``a_deq_pool``           in     2      The response's ``pool``
``a_rsp_valid``          out    1      Decision present, for one cycle
``a_rsp_admit``          out    1      Packet admitted
``a_rsp_mark``           out    1      Admitted packet is to be ECN marked
``a_rsp_hdrm``           out    1      Admitted packet is charged to headroom
``a_rsp_pool``           out    2      Service pool of the packet's profile
``a_rsp_reason``         out    3      Drop reason (table 4), 0 when admitted
=======================  =====  =====  ===========================================================

1.3 Shared ports
----------------

The PFC and AXI4-Lite ports are listed below. The AXI port is an AXI4-Lite slave with 16-bit byte addresses
and 32-bit data. It has no protection or cache signals.

=======================  =====  =====  ===========================================================
Port                     Dir    Bits   Function
=======================  =====  =====  ===========================================================
``pfc_xoff``             out    64     Bit 2p+g pauses lossless group g of ingress port p
``s_axi_aclken``         in     1      Phase of ``aclk``, on ``clk``
``s_axi_aresetn``        in     1      AXI reset, low active, synchronous to ``aclk``
``s_axi_awvalid``        in     1      Write address channel
``s_axi_awready``        out    1
``s_axi_awaddr``         in     16
``s_axi_wvalid``         in     1      Write data channel
``s_axi_wready``         out    1
``s_axi_wdata``          in     32
``s_axi_wstrb``          in     4
``s_axi_bvalid``         out    1      Write response channel
``s_axi_bready``         in     1
``s_axi_bresp``          out    2      0 OKAY, 2 SLVERR
``s_axi_arvalid``        in     1      Read address channel
``s_axi_arready``        out    1
``s_axi_araddr``         in     16
``s_axi_rvalid``         out    1      Read data channel
``s_axi_rready``         in     1
``s_axi_rdata``          out    32
``s_axi_rresp``          out    2      0 OKAY, 2 SLVERR
=======================  =====  =====  ===========================================================

2. Clocks
=========

The AXI clock ``aclk`` is ``clk`` gated by ``s_axi_aclken``, so its rising edges are rising edges of ``clk``.
``s_axi_aclken`` is high in the ``clk`` cycle that ends with an ``aclk`` rising edge and must be high in every
second cycle, so that ``aclk`` runs at 425 MHz. The AXI ports change and are sampled at ``aclk`` edges only. The
chip drives ``s_axi_aclken`` from the same divider phase that clocks its AXI master.

3. Lanes
========

3.1 Requests and responses
--------------------------

A request taken at edge *t* is answered by a response that is driven after edge *t* + 5 and held for exactly one
cycle, so every decision returns six cycles after its request. Responses leave in request order. The other response outputs are 0 in
every cycle in which ``a_rsp_valid`` is low, also after a core reset of any length that gives at least one reset
edge (section 3.5; new in release 1.2.1, whose earlier releases keep the rule only after a reset of the minimum
length). A request is taken only while ``a_ready`` is high. Dequeue updates are taken under the same rule, independently of requests.
A lane takes one request and one dequeue update in every cycle.

The decision for a request of queue *q*, ingress port *p*, group *pg*, color *c* and *n* cells is made in the
steps below, with the values defined in section 3.2.

1. The occupancy is *raw* = (*C* − *D*) mod 2^17. If *raw* exceeds 65,536 the queue is taken as empty
   (*occ* = 0), the stored enqueue count is replaced by *D* and error bit ``QUEUE_UNDERFLOW`` of the lane is set.
   Otherwise *occ* = *raw*.
2. The average *A* is a 32-bit value with 15 fraction bits. *A* is taken as 0 (a restart) if *raw* exceeds
   65,536, or if *raw* is 0 while ``AVG_RESTART`` is 1. With ``AVG_RESTART`` at 0 an empty queue keeps its stored
   *A*. Its integer part is *avg* = *A* >> 15. ``AVG_RESTART`` is new in release 1.2.1. Earlier releases restart
   at every empty queue, as release 1.2.1 does at the bit's reset value.
3. The WRED events use the profile entry of the queue's profile and color (color 3 uses the red entry) and the
   lane's random value *r*:
   ``mark_event`` = (*avg* >= ``MARK_MAX``) or (*r* < ``MARK_PMAX`` and *avg* > ``MARK_MIN`` + (*r* >> ``MARK_SHIFT``)),
   and ``drop_event`` alike with the ``DROP_`` fields. The sum is computed without overflow (18 bits).
   This equals a drop probability of min((*avg* − ``MIN``) × 2^``SHIFT``, ``PMAX``) / 65,536 between ``MIN`` and
   ``MAX``, and 1 from ``MAX`` on.
4. The free pool is *F* = the clamped free space of the entry's service pool ``POOL``. The checks are:
   the queue check fails when *occ* + *n* > *F* >> ``QUEUE_ALPHA``; the egress-port check fails when
   *P* + *n* > *F* >> ``PORT_ALPHA``, with *P* the count of egress port *q*\ [7:4]; the pool check fails when
   *n* > *F*.
5. The decision, in this order of priority:

   - *n* = 0 or *n* > 36: drop with reason ``ILLEGAL``.
   - A lossless request while the group's XOFF state *X* is 0: admit, charged to the shared pool.
   - A lossless request while *X* is 1: admit, charged to headroom (``hdrm`` = 1), if the group's headroom
     count is below ``HDRM_GROUP_LIMIT`` and the headroom pool's count is below ``HDRM_POOL_SIZE``; otherwise drop
     with reason ``HEADROOM``.
   - A lossy request: drop with reason ``WRED`` on ``drop_event``, else ``POOL``, ``QUEUE`` or ``PORT`` when that
     check fails, in that order; otherwise admit. The pool check comes first because a packet that fails it
     would otherwise always fail the queue check too.

   A lossless packet is never dropped by WRED or by the queue, egress-port and pool checks. An admitted packet
   is marked when ``mark_event`` is set, and an admitted lossless packet also when ``drop_event`` is set. The
   response carries ``pool`` = ``POOL`` of the entry for every decision, and ``mark`` and ``hdrm`` only for an
   admitted packet.
6. The queue's new state is written for every request, admitted, dropped or illegal: the enqueue count becomes
   *C* (or *D* after an underflow) plus *n* if admitted, modulo 2^17. The average becomes 0 after a restart (step 2),
   else *A* + ((*occ* × 2^15 − *A*) >>> ``WEIGHT``), the difference taken signed and shifted arithmetically, also
   for an empty queue (*occ* = 0) while ``AVG_RESTART`` is 0.

The drop reasons are listed below.

=====  ============  ==========================================================
Code   Name          Meaning
=====  ============  ==========================================================
0      ``NONE``      Admitted
1      ``WRED``      Random early drop of a lossy packet
2      ``QUEUE``     Queue above its dynamic threshold
3      ``PORT``      Egress port above its dynamic threshold
4      ``POOL``      Service pool cannot hold the packet
5      ``HEADROOM``  XOFF is set and the group's or the pool's headroom is used up
6      ``ILLEGAL``   Length of 0 or more than 36 cells
=====  ============  ==========================================================

3.2 Values seen by a decision
-----------------------------

Each value that the decision for a request taken at edge *t* uses is defined below.

=============================  ====================================================================
Value                          Definition for a request taken at edge *t*
=============================  ====================================================================
*C*, *A*                       Queue state after every earlier request of the lane, with no gap
*D*                            Sum modulo 2^17 of the cells of every dequeue update of the queue taken
                               at edges up to *t* − 1, since the last core reset
Queue profile index            As held after edge *t*
Profile entry, ``WEIGHT``      As held after edge *t* + 1
*r*                            The lane's LFSR as held after edge *t* + 1
*F*                            ``POOL_SIZE`` − ``POOL_USAGE``, both as held after edge *t*, clamped at 0
*P*                            The lane's egress-port count as held after edge *t* + 2
*X*                            The group's XOFF state as held after edge *t* + 1
Headroom counts and limits     As held after edge *t*
``PORT_ALPHA``                 As held after edge *t* + 2
=============================  ====================================================================

Note that a dequeue update taken in the same cycle as a request of its queue is not seen by that request, and
is seen by the next one. The LFSR of each lane is 16 bits wide, loaded with 0xACE1 (lane A) or 0x5EED (lane B) by
the core reset and shifted at every edge outside reset as *lfsr* = {*lfsr*\ [14:0], *lfsr*\ [15] ^ *lfsr*\ [13] ^
*lfsr*\ [12] ^ *lfsr*\ [10]}.

3.3 Counters
------------

Every counter is 17 bits wide and counts cells. A counter takes every update that reaches it at an edge as one
sum, so the order of the updates never matters. A sum below 0 gives 0 and sets the counter's error bit, and a
sum above 131,071 gives 131,071. The table below gives the edge at which each event reaches a counter.

=========================================  =================================  ===================================
Counter                                    Admitted request taken at *t*      Dequeue update taken at *s*
=========================================  =================================  ===================================
Egress-port count of the lane (16)         edge *t* + 5, plus *n*             edge *s* + 1, minus *n*
``POOL_USAGE`` of the pool (4)             edge *t* + 6, if ``hdrm`` = 0      edge *s* + 1, if ``hdrm`` = 0
``INGRESS_SHARED`` of group 2p+g (64)      edge *t* + 6, if lossless and      edge *s* + 1, if lossless and
                                           ``hdrm`` = 0                       ``hdrm`` = 0
``INGRESS_HEADROOM`` of group 2p+g (64)    edge *t* + 6, if ``hdrm`` = 1      edge *s* + 1, if ``hdrm`` = 1
``HDRM_POOL_USAGE`` (1)                    edge *t* + 6, if ``hdrm`` = 1      edge *s* + 1, if ``hdrm`` = 1
=========================================  =================================  ===================================

A dequeue update is applied with its own fields, whatever the configuration has become, so every counter is
given back exactly what it was charged. The queue's dequeue count is not a counter in this sense and wraps
modulo 2^17. Dequeue fields are not checked.

3.4 PFC XOFF
------------

The XOFF state of group 2p+g drives ``pfc_xoff``\ [2p+g]. Its threshold *T* is a register. After edge *e* it holds
*F*\ (``XOFF_POOL``) >> ``XOFF_ALPHA``, where *F* is the free pool ``POOL_SIZE`` − ``POOL_USAGE`` clamped at 0 as
computed at edge *e* − 1 (from values held after edge *e* − 2), and the configuration is as held after edge *e* − 1.
The XOFF state after edge *e* is set when ``INGRESS_SHARED`` >= *T*, cleared when ``INGRESS_SHARED`` +
``XOFF_HYSTERESIS`` < *T* (the sum computed without overflow) and ``INGRESS_HEADROOM`` is 0, and held otherwise,
with the counts, the hysteresis and *T* as held after edge *e* − 1. XOFF is therefore not cleared while the
group still holds headroom, so a second pause finds its headroom free.

Decisions use free pools and counts registered a few cycles before the loop stage. A request taken at edge *t*
does not see the packets that either lane admitted for requests taken at edges *t* − 5 to *t* − 1, nor the other
lane's packet taken at *t*. The XOFF state that a lossless request sees rests on pool usage as held after edge
*t* − 2, and so lacks the packets of both lanes taken at edges *t* − 7 to *t*, its own among them. A service pool,
a group's headroom and the headroom pool can therefore exceed their size or limit by the overshoots given in the
Louise-AQM Specification, section 9, and the pool sizes and the headroom configuration must leave room for them.
The threshold *T* measures ``XOFF_POOL`` alone, while a lossless packet is charged to the pool of its profile
entry, so lossless traffic must use profiles whose ``POOL`` is ``XOFF_POOL``. Its charges to any other pool are
not bounded.

3.5 Ready, reset and initialization
-----------------------------------

The core reset is in progress in every cycle in which the second stage of the reset synchronizer holds 0. With
``rst_n`` first sampled low by the synchronizer at edge *e*\ :sub:`0` and first sampled high at edge *e*\ :sub:`1`,
the first edge that ends a cycle of reset is *e*\ :sub:`0` + 2 and the last is *e*\ :sub:`1` + 1. Every ``clk``
register except the synchronizer takes its reset value at each edge that ends a cycle of reset. Let *L* be the
last such edge. Each lane then writes zeros to every word of its four memories at edges *L* + 1 to *L* + 128.
``a_ready`` is low in every cycle of reset and rises after edge *L* + 129. The lane ready outputs fall in the
first cycle of reset, so no request is taken at a reset edge.

When ``a_ready`` falls, every request that has no response yet is cancelled and gets none. If ``a_ready`` falls
after edge *t* + 5, the request taken at edge *t* still gets its response in that cycle, and edge *t* + 6, the
first reset edge, clears its charges. The traffic manager must then discard every packet that the slice holds for
the lane, that one included, and send no dequeue update for them. A dequeue update of a packet admitted before the
reset is a protocol error, and the block absorbs it: its counters saturate at 0 and set their error bits, and a
queue whose occupancy would fall below zero is read as empty.

After a core reset the pool sizes are 0, so every XOFF threshold is 0 and every ``pfc_xoff`` bit is set from edge
*L* + 1 until the pools are configured. Lossless requests are then dropped as ``HEADROOM`` until a headroom limit
is configured, and lossy ones as ``POOL``.

``rst_n`` must stay low for at least three ``clk`` cycles. A shorter pulse may be missed, or give a single reset
edge. From release 1.2.1 a single reset edge already clears every response output: from then on each response output other than
``rsp_valid`` is 0 in every cycle in which ``rsp_valid`` is 0. The core reset leaves the AXI slave running. The AXI
reset leaves configuration, counters and traffic as they were.

4. AXI4-Lite
============

4.1 Transfers
-------------

The slave handles one transfer at a time. Its ready outputs are register outputs ANDed with a gate register on
``aclk``, which each ``aclk`` edge loads with whether both lane ready outputs were high in the cycle that ends at
that edge. Every ``s_axi_*`` output therefore changes at ``aclk`` edges only. With the edges *e*\ :sub:`0` and *L*
of a core reset as in section 3.5, the ready outputs fall after the first ``aclk`` edge of the reset (the first
that ends a cycle of reset, *e*\ :sub:`0` + 2 or *e*\ :sub:`0` + 3) and rise again after the first ``aclk`` edge
after edge *L* + 129, which is *L* + 130 or *L* + 131. A beat can thus be taken at the first ``aclk`` edge of a
core reset. The handshakes follow the rules below.

1. The slave is busy from the edge at which it issues a transfer to the edge at which the response is accepted.
2. ``AWREADY`` is high while the slave is not busy and holds no write address, and ``WREADY`` while it is not
   busy and holds no write data. ``ARREADY`` is high while it is not busy and holds no read address and no part
   of a write. A read address and a write beat can therefore be taken at the same edge.
3. At each edge at which the slave is not busy, or at which the response is accepted, it issues the held write
   if both its address and its data are held after that edge, and otherwise the held read if there is one. A
   write thus goes first when both are complete.
4. The register file executes the transfer at the ``clk`` edge after the issue edge. A write changes the register
   at that edge. A read returns the value as held before that edge.
5. ``BVALID`` or ``RVALID`` rises at the ``aclk`` edge after execution and stays high until accepted.
6. The response is SLVERR for an address that is not mapped, a write to a read-only register, a queue profile
   index of ``NUM_PROFILES`` or more, or a transfer whose execution edge ends a cycle of core reset or
   initialization (a cycle in which either lane's ready is low). Nothing is written then, and a read returns 0.
   A beat taken at the first ``aclk`` edge of a core reset is handled like any other, so a transfer issued at that
   edge executes inside the reset and ends this way.

Byte strobes are honoured: a byte with its strobe low keeps its old value, also for the W1C bits of ``ERRORS``.
The two low address bits are ignored. A write to a read-only register is SLVERR whatever its strobes, and the
check of a queue profile index applies to the value after the strobes are merged. It reads the index field [3:0]
alone, the bits above it being ignored as in every register, so a write of 0x10 sets index 0. At 16 profiles every
value of the field is a legal index and no queue profile write is refused. ``BRESP``, ``RRESP`` and
``RDATA`` are defined only while their valid is high. The AXI reset takes effect at the first
``aclk`` edge at which ``s_axi_aresetn`` is sampled low. It clears ``BVALID``, ``RVALID``, the ready outputs and
any beat taken, and needs one such edge with ``s_axi_aclken`` running. A transfer already issued is executed and its
response is discarded.

4.2 Register map
----------------

The registers are listed below. Reads of unused bits return 0 and writes to them are ignored. Every register
resets to 0 at a core reset except where a reset value is given.

================  ======  ======================  ============================================================
Address           Access  Name                    Contents
================  ======  ======================  ============================================================
0x0000            RO      ``ID``                  0x4C41514D
0x0004            RO      ``PARAMS``              [4:0] ``NUM_PROFILES``
0x0008            RO      ``STATUS``              [0] lane A ready, [1] lane B ready
0x000C            W1C     ``ERRORS``              Underflow bits (table below)
0x0010 + 4k       RW      ``POOL_SIZE``\ [k]      [16:0] size of service pool k, k = 0 to 3
0x0020            RW      ``HDRM_POOL_SIZE``      [16:0]
0x0024            RW      ``HDRM_GROUP_LIMIT``    [16:0] headroom of each group
0x0028            RW      ``XOFF_CONFIG``         [3:0] ``XOFF_ALPHA``, [5:4] ``XOFF_POOL``
0x002C            RW      ``XOFF_HYSTERESIS``     [16:0]
0x0030            RW      ``PORT_ALPHA``          [3:0]
0x0034            RW      ``CONTROL``             [0] ``AVG_RESTART``, reset 1 (section 3.1, step 2), from 1.2.1
0x0100 + 4k       RO      ``POOL_USAGE``\ [k]     [16:0]
0x0110            RO      ``HDRM_POOL_USAGE``     [16:0]
0x0200 + 4g       RO      ``INGRESS_SHARED``\ [g]  [16:0], g = 2p + pg, 0 to 63
0x0300 + 4g       RO      ``INGRESS_HEADROOM``\ [g]  [16:0]
0x0400 + 4e       RO      ``PORT_COUNT_A``\ [e]   [16:0], egress port e = 0 to 15 of lane A
0x0440 + 4e       RO      ``PORT_COUNT_B``\ [e]   [16:0]
0x0500            RO      ``XOFF_LOW``            ``pfc_xoff``\ [31:0]
0x0504            RO      ``XOFF_HIGH``           ``pfc_xoff``\ [63:32]
0x1000 + 4q       RW      ``QUEUE_PROFILE_A``\ [q]  [3:0] profile of queue q of lane A
0x1400 + 4q       RW      ``QUEUE_PROFILE_B``\ [q]  [3:0]
0x2000 + 0x80i    RW      Profile *i*             Table below, *i* < ``NUM_PROFILES``
================  ======  ======================  ============================================================

Each profile holds three color entries at offsets 0x00 (green), 0x20 (yellow) and 0x40 (red) and its weight at
0x60, as listed below.

=======  ====================================================================  ===========
Offset   Contents                                                              Reset
=======  ====================================================================  ===========
0x00     [16:0] ``MARK_MIN``                                                   0x1FFFF
0x04     [16:0] ``MARK_MAX``                                                   0x1FFFF
0x08     [16:0] ``DROP_MIN``                                                   0x1FFFF
0x0C     [16:0] ``DROP_MAX``                                                   0x1FFFF
0x10     [15:0] ``MARK_PMAX``, [31:16] ``DROP_PMAX``                           0
0x14     [3:0] ``MARK_SHIFT``, [7:4] ``DROP_SHIFT``, [11:8] ``QUEUE_ALPHA``,   0
         [13:12] ``POOL``
0x60     [3:0] ``WEIGHT`` (the average moves by 2^-``WEIGHT`` of the
         difference)                                                           0
=======  ====================================================================  ===========

The bits of ``ERRORS`` are set one edge after the counter update that saturates, or for bits 6 and 7 one edge after
the response of the request that found the underflow (edge *t* + 6). They are cleared by writing 1. A set in the
same edge as a clear wins. Offsets 0x18 and 0x1C of each color entry (0x18, 0x1C, 0x38, 0x3C, 0x58 and 0x5C) and
0x64 to 0x7C of a profile are not mapped.

=====  =================================================
Bit    Set when
=====  =================================================
0      A ``POOL_USAGE`` counter saturates at 0
1      ``HDRM_POOL_USAGE`` saturates at 0
2      An ``INGRESS_SHARED`` counter saturates at 0
3      An ``INGRESS_HEADROOM`` counter saturates at 0
4      An egress-port count of lane A saturates at 0
5      An egress-port count of lane B saturates at 0
6      Lane A reads a queue occupancy above 65,536
7      Lane B reads a queue occupancy above 65,536
=====  =================================================

5. Ordering rules
=================

Where two requests or updates meet on one address or resource, the outcome is as listed below.

=================================================  ==============================================================
Meeting                                            Outcome
=================================================  ==============================================================
Back-to-back requests to one queue                 Each sees the count and average left by the one before
Enqueue and dequeue of one queue, same cycle       The request does not see the dequeue, the next request does
Dequeue within three cycles before a request        Seen by the request (forwarded, section 3.2)
Dequeues A-B-A, A-A on one queue                   Every update counted, none lost
Both lanes and both directions on one counter      One sum, order free (section 3.3)
AXI write to a profile entry, queue in flight      Requests taken at edge *t* use it when it executes at an edge
                                                   up to *t* + 1, the old entry otherwise
AXI write to a queue's profile index               Requests taken at edge *t* use it when it executes at an edge
                                                   up to *t*
AXI write to ``CONTROL`` (``AVG_RESTART``)         Requests taken at edge *t* use the new bit when it executes at
                                                   an edge up to *t* + 3, the old bit otherwise
Memory read and write of one word at one edge      The read returns the old word
Counter at 0 and a dequeue                         Saturates at 0, error bit set
Counter at 131,071 and an enqueue                  Saturates at 131,071
Color 3                                            Treated as red
Length 0 or above 36                               Dropped as ``ILLEGAL``, state written as for a drop
Core reset alone                                   Lanes, counters and registers cleared, AXI slave untouched
AXI reset alone                                    AXI slave cleared, everything else untouched
Both resets together                               Each acts as when alone
Ready falls with requests in flight                No response, but for one due in that cycle (section 3.5)
=================================================  ==============================================================
