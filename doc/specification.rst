..
   ===========================================================================
   specification.rst  Louise-AQM design specification
   ===========================================================================

##########################################
Louise-AQM Specification
##########################################

1. Design
=========

Louise-AQM is the admission controller of one traffic-manager slice of a 12.8 Tb/s switch. The slice serves 32
ingress ports of 100G and buffers packets in a shared memory of 65,536 cells of 256 bytes. For every packet that
the slice wants to buffer, the block decides whether it is admitted, marked for ECN or dropped, and it tells the
ingress ports when to pause lossless traffic with PFC XOFF.

The block has two lanes, A and B, one for each egress half of the slice, and a shared part between them. Each
lane takes one enqueue request and one dequeue update in every cycle of the 1,000 MHz core clock and answers each
request six cycles later. Two lanes give 2.0 billion decisions a second, which is line rate for the slice's
3.2 Tb/s at packets of 180 bytes and up (180 bytes plus 20 bytes of preamble and gap take 0.50 ns at 3.2 Tb/s,
against 1.0 ns per decision and lane, or 0.5 ns for the pair). Releases 1.0 to 1.2.1 are the 850 MHz grade of the
same block (1.7 billion decisions a second, packets of 216 bytes and up); release 2.0 is the 1,000 MHz grade of
release 1.2.1's function (section 14) and release 3.0 its 16-profile derivative (section 15). Releases 2.0.1 and
3.0.1 add the AXI ready gate of section 5.1 to them.

Each lane has three units:

- The queue-state unit keeps, for each of its 256 queues, the enqueue count, the exponentially weighted average
  occupancy and the profile index, and two copies of the dequeue counts, one read by each direction.
- The WRED unit turns the average into mark and drop events for the packet's color, with piecewise-linear curves
  whose slopes are powers of two, against a per-lane LFSR value.
- The threshold unit checks dynamic thresholds at the queue, egress-port and service-pool levels. Each is the
  free space of the packet's service pool shifted right by a configured alpha.

The shared part holds the ingress accounting (a shared-pool and a headroom counter for each of the 32 ingress
ports and two lossless groups, four service-pool counters and the headroom-pool counter), the PFC XOFF state,
the profile table and the configuration port. The profile table holds its entries in flops behind one clock
gate for each entry and byte group of two flops or more (336 gates at eight profiles), so that a write loads only
the bytes that its strobes select. Bit 16 of each 17-bit threshold, a group of one flop, loads through a select on
the free clock (section 14.3). A queue's profile index keeps as many bits as a legal index needs (three at eight profiles),
because the register file refuses an index of ``NUM_PROFILES`` or more, and reads return zeros above them. What is seen at the ports and registers is specified in the
Louise-AQM Interface document, which this specification does not repeat.

1.1 Admission policy
--------------------

A lossy packet passes WRED, then the queue, egress-port and pool checks, and is dropped by the first that fails.
A lossless packet is never dropped by these checks. WRED can only mark it, and its ingress group decides where it
is charged. While the group's XOFF is clear the packet takes shared-pool space. While XOFF is set it takes
headroom, and it is dropped only when the group's or the pool's headroom is used up. XOFF is set when the group's
shared usage reaches its dynamic threshold and cleared only when the usage is below the threshold by the
hysteresis and the group holds no headroom, so a second pause always starts with the group's full headroom.

Each queue has one average, updated on every request with the weight of the queue's profile. While
``AVG_RESTART`` (bit 0 of the ``CONTROL`` register, new in release 1.2.1, reset value 1) is 1, a request that finds its queue empty
restarts the average at zero before the WRED compare, so a queue that drained while idle is not judged by its last
burst. While it is 0, a request that finds its queue empty is judged by the stored average, which it then updates
with an occupancy of zero like any other request. A request that finds its queue below zero (an underflow, which
only a protocol error causes) restarts the average at zero whatever ``AVG_RESTART`` holds, because its occupancy
gives nothing to average. The bit is read by the loop stage directly, so a write takes effect from the requests
whose loop stage follows the write's execution edge (the Louise-AQM Interface, section 5). Releases 1.2 and earlier
have no ``CONTROL`` register and restart at every empty queue, as release 1.2.1 does at the reset value.

The response carries the service pool and the headroom flag that the packet was charged to. The traffic manager
keeps both with the packet and returns them with its dequeue update, so every counter is given back exactly what
it was charged even after the configuration has changed.

2. Clocks and modes
===================

The block has two functional clocks and a shift clock, listed below.

=========  ====================================  ==========  ======  =======================================
Clock      Source                                Period      Mode    Registers
=========  ====================================  ==========  ======  =======================================
``clk``    port ``clk``                          1,000 ps    func    lanes, counters, profiles, register file
``aclk``   clock gate on ``clk``, enable         2,000 ps    func    AXI4-Lite slave
           ``s_axi_aclken``
``clk``    port ``clk``, every gate forced open  10,000 ps   shift   all, as scan chains
=========  ====================================  ==========  ======  =======================================

``aclk`` is made by one ICG cell (``u_shared/u_aclk_gate``). ``s_axi_aclken`` gives the phase of ``aclk`` at the
boundary, as in the ACLKEN convention of AMBA. It is high in the ``clk`` cycle that ends with an ``aclk`` rising
edge and reaches the gate's enable through buffers only. Because both clocks come from one source, every transfer
between them is a timed path and needs no synchronizer. The register file learns the phase from a register of
``s_axi_aclken`` and acts on a command of the slave in the ``clk`` cycle after the ``aclk`` edge that issued it,
so that the command is stable for a full ``clk`` cycle on either side.

``scan_mode`` forces every clock gate open, the ``aclk`` gate included, and bypasses the reset synchronizer.
``scan_en`` selects shift and drives the test enable of every clock gate.

3. Pipeline
===========

3.1 Enqueue path
----------------

The enqueue path takes six edges from the request's input register to its response, as listed below. Edge 1 is
the edge at which the request is taken.

=====  ====================================================================================================
Edge   Enqueue path
=====  ====================================================================================================
1      Request registered at the lane edge
2      Memory read address taken (``u_qs_even`` or ``u_qs_odd`` by queue bit 0, ``u_deq_enq``), profile index
       read from the 256 queue-index registers
3      Memory data, profile entry and weight registered, LFSR sampled, shared free pools and XOFF registered in
       the lane
4      WRED thresholds, dynamic thresholds, group XOFF and headroom select, egress-port check, forwarding select
       of the queue state from the three older writes and of the dequeue count from the three latest dequeues
5      Loop register: state from the previous request when its queue matches, occupancy, average, compares,
       decision, new count and new average
6      Memory written from the loop register, response registered to the port, charge sent to the shared part
=====  ====================================================================================================

Loop 1 is the stage that ends at edge 5. A request reads the memory at edge 2 and misses the writes of the four
requests before it. The previous request's state is taken from the loop register, and the other three from a
history of the loop register (the oldest of them writes at the read's own edge, which returns the old word). The
selection among the three older writes is made one stage early, so the loop stage holds a 2-to-1 select, one
subtract, the compares and the count and average updates.

The WRED test *r* < (*avg* − ``MIN``) × 2^``SHIFT`` is rewritten as *avg* > ``MIN`` + (*r* >> ``SHIFT``), which is
computed before the loop stage from the profile entry and the LFSR value. The loop stage then compares the
average against this sum and against ``MAX``. The queue check compares the occupancy against the precomputed
threshold less the packet's length.

3.2 Dequeue path
----------------

The dequeue path is listed below, with edge 1 the edge at which the update is taken.

=====  =========================================================================================
Edge   Dequeue path
=====  =========================================================================================
1      Update registered at the lane edge, sent to the egress-port counter and the shared part
2      ``u_deq_deq`` read address taken
3      Data registered
4      Forwarding select by queue, count plus cells into the dequeue loop register
5      Both copies (``u_deq_deq`` and ``u_deq_enq``) written from the loop register under the half-word mask
=====  =========================================================================================

The read misses the writes of the three updates before it. The previous update's count comes from the loop
register when its queue matches, and the two before from its history, compared by queue. A pattern such as queue
5, queue 9, queue 5 therefore loses no update. The enqueue path takes the dequeue count of its queue from
``u_deq_enq`` and from the same three-entry history, so a request sees every dequeue update taken before its own
edge.

3.3 Loop 2
----------

Every shared counter adds and subtracts up to four updates in a cycle: both lanes' admitted enqueues, one edge
after their responses, and both lanes' dequeue updates, one edge after they are taken. The sum is applied at once
and saturates at 0 and 131,071. The free pools are registered from the counters and registered again at each
lane, so a decision uses pool usage as held after the edge at which its request was taken. Section 9 derives the overshoot that
this allows.

At most four group counters of a kind change in a cycle, so the shared and headroom counters share four update
engines of each kind rather than carrying an adder each. The four updates are compared by group once. The first
valid update of a group owns it and carries the net change of every update to that group (-126 to +126 cells).
Its engine reads the owned counter through a one-hot select, adds the change with saturation and writes the
result back, and a counter that no engine owns holds. The underflow flag of a kind is the OR of the owning
engines' flags. The egress-port counters of a lane use the same form with two engines, one for the admitted
request and one for the dequeue update, the first taking both when they name the same port.

4. Memories
===========

The queue state is held in eight ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, 8.36 x 33.6 um, pins
on one long edge on M4), four in each lane, each behind the wrapper ``aqm_sram_1r1w``. Their contents are listed
below.

===============  =====================================================  ============  ============
Instance         Word *w*                                               Read by       Written by
===============  =====================================================  ============  ============
``u_qs_even``    queue 2w: [16:0] enqueue count, [48:17] average        enqueue path  enqueue path
``u_qs_odd``     queue 2w + 1, as ``u_qs_even``                         enqueue path  enqueue path
``u_deq_enq``    [16:0] dequeue count of queue 2w, [48:32] of 2w + 1    enqueue path  dequeue path
``u_deq_deq``    the same dequeue counts                                dequeue path  dequeue path
===============  =====================================================  ============  ============

The average is 32 bits with 15 fraction bits, so a weight of 2^-15 still moves it. The macros have one Liberty
view, a typical one, which is used at every corner with a 10% derate, and figures that rest on it are estimates.
Memory contents cannot be read over AXI, because both read ports are busy in every cycle.

Occupancy is the enqueue count minus the dequeue count modulo 2^17, so a dequeue never writes the enqueue memory.
A difference above 65,536 can arise only from a dequeue of cells counted before a core reset, which the port
contract forbids. It is read as an empty queue and the enqueue count is rewritten to the dequeue count.

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` is asynchronous and is sampled by a two-flop synchronizer on ``clk``. Every other register is reset
synchronously while the synchronizer's second stage holds 0, because the ASAP7 scan flops have no asynchronous
reset. A core reset alone clears the lanes, the counters, the profile table and the registers, and leaves the AXI
slave running. Both lanes then write zeros to their memories for 128 cycles and raise ready. The AXI slave gates
its ready outputs with a register on ``aclk`` that samples whether both lanes are ready, so they change at ``aclk``
edges only, and a transfer that executes while the core reset or this initialization lasts ends with SLVERR
without writing (Louise-AQM Interface, section 4.1). The gate samples the busy state that the second stage of the
synchronizer drives, since the first stage feeds nothing but the second, so the ready outputs fall after the first
``aclk`` edge of the reset rather than with the lanes' ready.

The minimum length of ``rst_n`` is three ``clk`` cycles. A low pulse of three cycles spans at least two edges that
sample it cleanly, which hold the second stage at 0 for two cycles and so give two reset edges. These clear every
pipeline register, every counter and the register file's handshake state. The same minimum holds in scan capture
mode, where ``rst_n`` reaches the core reset directly.

A shorter pulse may give one reset edge or none. From release 1.2.1, whatever its length, a core reset that gives at least one reset
edge leaves every response output of a lane other than ``rsp_valid`` at 0 in every cycle in which ``rsp_valid`` is
0: the response register takes the mark and headroom flags of the decision stage, which carry no reset, only
together with a valid decision, as it already did for the pool and the reason. Releases 1.1 and 1.2 take the two flags
unqualified, so that after a single reset edge ``rsp_hdrm`` or ``rsp_mark`` can read 1 while ``rsp_valid`` is 0.

5.2 AXI reset
-------------

``s_axi_aresetn`` is synchronous to ``aclk``, as AXI defines it, and is timed like the other AXI inputs. It clears
the slave, its held beats and its response at the first ``aclk`` edge at which it is sampled low, so ``BVALID`` and
``RVALID`` fall at that edge. Its minimum length is one ``aclk`` edge with ``s_axi_aclken`` running. A transfer
already issued to the register file is executed there one ``clk`` edge later, and its response is dropped. An AXI
reset alone leaves the configuration and traffic as they were.

6. Test
=======

The block has full scan in eight chains balanced within 2%, stitched by location after global placement, with SDFH
scan flops. Once the clock tree is built, each chain is ordered again so that the flops of one clock leaf follow
each other, which keeps the skew between leaves off most scan links and so saves hold buffers. A chain keeps its
flops, its first flop and its last flop, and never ends on the first stage of the reset synchronizer. The scan
ports stand in the RTL with the outputs tied low until the chains are stitched. Shift runs at 100 MHz.

In capture mode (``scan_mode`` high, ``scan_en`` low) only what the three changes of section 2 imply is specified.
A test program must not rely on the rest: what the profile table holds after a register write (every gate of the table
is open, so every gated group follows the write bus at each edge, with or without a write, while bit 16 of each
threshold loads only on a write to its byte), and so every decision that reads the table (admission to a shared
pool, its pool and mark, and whether a lossy drop is reported as WRED or POOL); the response fields of an AXI
transfer and the edge at which its response is raised; and a change of mode during operation.

7. Floorplan
============

The outline is a rectangle 1.3 times as wide as it is tall, sized for 52% utilization (cells and macros over the
core area, padding not counted) at the synthesis of each release, and then fixed. Release 1.1's outline is
157.248 x 120.96 um (19,021 um2, 51.7%), derived in the floorplan settings, and releases 1.2 and 2.0 keep it
(section 14.4).

Lane A's four macros stand upright at the west edge, two in the north-west corner and two in the south-west, flush
with the die edges. Each pair stands side by side with at least 10 um between the pins of the outer macro and the
back of the inner one, and all pins face the lane logic. Lane B mirrors lane A at the east edge. The lane pins sit
at mid-height of their edge between the macro pairs, on M4 and M6. The PFC XOFF and AXI pins use M5 on the north
edge, with the configuration logic below them. The clock and reset enter at the south middle, and the scan pins
sit on the south edge.

The regions are sized by the cell area of their units, not in thirds, so that each starts near the same density.
The lanes take the strips beside their macros and the shared part the middle, with the process-monitor keep-out
near its west end. The keep-out is 12 x 12 um, centred one third of the width from the west edge and at half the
height (x = 46.416 to 58.416 um, y = 54.48 to 66.48 um). The chip fills it with its process monitor, a ring
oscillator drawn on M1 to M3. The block has no shape on M1 to M3 inside it (no cell, row, rail, wire or via), and
its signal wires and supply straps on M4 and above may cross it.

7.1 Spare cells
---------------

From release 1.2 the base layers carry spare cells, so that a change of function after the masks are made needs new
metal and vias only. The kinds follow the gates that a typical change of this block takes. A new configuration
bit needs a scan flop and a 2-to-1 select, which is an AOI22 with an inverter because the library has no
multiplexer. A register decode of seven address bits takes three or four NAND2, NOR2 and AND2 gates. An enable or a
qualifier of an existing signal is an AND2 or OR2, or an AOI21 or OAI21 where it merges into a term. XOR2 and
XNOR2 serve a compare or a parity bit. Inverters and buffers come in two drives (x2 for a local net, x4 for a net
across the cluster pitch), and a delay cell (HB1xp67) mends hold on a new short path. Such a change takes 10 to 15
gates and one or two flops near each place that it touches, which one cluster holds.

Each cluster holds the cells below. The gates are RVT, the main flavour of the logic, and the flops are LVT like the
core's own flops.

=====================  =======  =======  ===========================================
Kind                   Cluster  Block    Use
=====================  =======  =======  ===========================================
INVx2, INVx4           1 + 1    84       Inversion, a select's second phase
BUFx2, BUFx4           1 + 1    84       Fan-out and long nets of a patch
NAND2x1, NOR2x1        2 + 2    168      Decodes
AND2x2                 2        84       Enables and qualifiers
OR2x2                  1        42       Merged conditions
AOI21x1, OAI21x1       1 + 1    84       An enable merged into a term
AOI22x1                1        42       A 2-to-1 select, with an inverter
XOR2x1, XNOR2x1        1 + 1    84       Compares and parity
HB1xp67                1        42       Hold delay
SDFHx1 (LVT)           2        84       New register bits
TIELOx1                1        42       The cluster's tie cell (not a spare)
=====================  =======  =======  ===========================================

The 42 clusters hold 798 spares and 42 tie cells, 1.4% of the placed cells (Louise-AQM Runs, run 18). Their
centres lie on a grid of 7 columns and 6 rows over the die (a pitch of 22.46 x 20.16 um), and a point on a macro, on
the keep-out or within 2 um of either is dropped. At this outline none is dropped: the points at the west and east
edges fall into the 10 um channels between the macros of a pair and into the band between the pairs. Every flop of
the core then lies within half a pitch in each direction of a cluster, 21.3 um by Manhattan distance, and the flow
stops if a placed flop lies more than 32 um from the nearest cluster (21.1 um in run 18).

The spares are added after the first global placement, legalized once with the rest and then fixed. Their inputs
are tied to the cluster's TIELO cell, never to a rail, and their outputs are left open. Spare gates and tie cells
are held (dont_touch) from the start, so repair never removes, resizes or moves them. Spare flops are held once the
clock tree is built, since the tree builder does not accept a held sink. AOI22 and the scan flops have five signal
pins and keep the padding of rule 2 (section 10) like any such cell, and an unused spare has no wire to break rules 1
and 3.

The spare flops are stitched into the eight chains by location, like every other flop, and hang on the clock leaf
nearest to them, fed from the ungated ``clk``. A flop that a metal-only change adds could neither join a chain nor
get a clock without changing the chains and the tree, so both are part of the base. Unused, a spare flop holds 0 in
functional mode, its D input on the tie cell, and its output loads only the next flop's scan input, so the netlist
stays equal to the RTL in functional mode. Used, it keeps its chain position and leaf, its D input takes the new
logic, and it is timed and counted like any register. The 84 spare flops add 0.9% to the chains' 9,551 flops.

7.2 Metal-only change of release 1.2.1
--------------------------------------

In release 2.0 the change below is part of the RTL, the model and the testbench, and its patch lists stay in
release 1.2.1's commit. The same flow (the patch generator, the apply and metal-only stages and their refusal
cases) serves a next metal-only change on release 2.0's layout, taken from a folder of its own that names the
routed DEF that it starts from by its checksum.

Release 1.2.1 is release 1.2's layout with new metal and vias only. The sources of release 1.2 stay in the
repository as they were, so that make builds release 1.2's layout again with the same DEF checksum, and the change
is kept as patches of the RTL, the model and the testbench, which make applies to a copy before it synthesizes
that copy. The patched layout is release 1.2's routed layout of the same build with two patch lists applied:
spare cells are connected, base pins are moved onto new nets, and only the touched nets are routed again. No cell
is added, removed, moved or resized, and the tie cells, taps, fill and the clock tree stay as they are.

The change is made where its function enters the existing logic. In the register file a decode of word 0x00D is
taken from two existing partial decodes (word address bits 13 to 4 at zero and bits 3 to 0 at 0xD), the write of
``CONTROL`` from the existing term for an executed write with the core idle, and the new bit is joined into
``response_data[0]`` through one OR2 behind the read tree, which is 0 at that word. The error term of the response
register is qualified by the same decode, and the bits above bit 0 keep the old error, so a read of 0x0034 returns
zeros there. ``CONTROL`` is held by a spare scan flop next to the write data, whose reset to 1 is a synchronous
set through its D input, because no spare flop has a reset pin. In each lane the occupancy test that selects
the loop stage's zero results becomes the restart term through one spare gate and one moved pin, and the two
response flags take the existing valid-qualified nets through moved pins. The register file's part is written by
hand, the lanes' part is generated, and spare buffers drive the new bit across the die. The patch uses the
spares below (Louise-AQM Runs, run 23).

=================  ======  ===============================================================
Part               Spares  Kinds
=================  ======  ===============================================================
Register file      14      AND2 3, NAND2 2, NOR2 4, AOI21 1, OR2 1, INVx2 1, INVx4 1, SDFHx1 1
Lanes              5       AND2 1, OR2 1, BUFx4 3
Moved base pins    9       on 8 cells: two lane OR2 inputs, four response-flag inputs, and
                           the response register's read term, error mask and error term
=================  ======  ===============================================================

The masks of M1 to M7 and V1 to V6 change, M1 only by the landing pads of new vias on cell pins. M8, M9, V7 and V8
and every base layer stay as they are, so the chip re-makes thirteen metal and via masks.

8. Power grid
=============

The grid has M1 and M2 rails under the rows, straps below M7 where the IR drop requires them, and a mesh on M8 and
M9 that carries the supply pins. Any M7 strap avoids the reserved M7 tracks. A macro grid reaches the macros' M4
supply pins. Static IR drop is held to 2% of the supply on each rail with 4.7 mW per macro at 1,000 MHz (4 mW at 850 MHz,
scaled with the clock). The limit is the block's
share of the chip's drop, which adds to it.

9. Sizes and margins
====================

The sizes below follow from the slice and the pipeline.

===============================  ==========  =============================================================
Size                             Value       Derivation
===============================  ==========  =============================================================
Counter width                    17 bits     The buffer holds 65,536 cells, so a count reaches 2^16
Packet length                    1 to 36     9,216-byte jumbo frames of 256-byte cells
Queues per lane                  256         16 egress ports of 16 queues, port = queue bits 7 to 4
Ingress groups                   64          32 ingress ports with two lossless groups
Average                          17.15       Weights to 2^-15 move the average by one count in 2^15
Probability                      16 bits     LFSR of 16 bits, PMAX of 16 bits
Profile entry                    114 bits    Two curves of 17 + 17 + 4 + 16 bits, alpha 4, pool 2
Service pool overshoot           396 cells   11 packets of 36 cells that a lossy decision does not see
``XOFF_POOL`` overshoot          575 cells   16 packets of 36 cells on a free pool of one cell
Headroom overshoot               431 cells   12 packets of 36 cells on a count one cell below its limit
XOFF reaction in the block       7 edges     Charge at edge 7 of the request, XOFF state at edge 8
===============================  ==========  =============================================================

``NUM_PROFILES`` is 8 in releases 1.0 to 2.0 and 16 in the derivative (section 15). The first synthesis measured 81,587 cells at 16 profiles and 69,141 at 8, against the plan's
50,000, because ingress accounting came to 28,500 cells and the table to 1,560 cells a profile. Eight is the
value nearest the plan and the lowest that the requirements accept (Louise-AQM Runs, run 01). Release 1.1 takes
the same function in 50,274 cells and 7,589 um2 at synthesis, against 69,466 cells and 9,062 um2 for release 1.0,
by the structures of sections 1 and 3.3 (Louise-AQM Runs, runs 13 and 14).

A lossy request is decided against pool usage as held after its own edge, which lacks the packets that both lanes
admitted at the five edges before it and the other lane's packet at its own edge (Louise-AQM Interface, section
3.4). Its own packet is checked against the free pool, so a service pool can exceed its size by the packets not
seen and no more. The headroom checks have the same timing but admit a packet while the count is still below the
limit, so the packet itself adds to their overshoot, less one cell. A lossless request in shared space is never
checked against the pool. It sees the pool only through its group's XOFF threshold, which rests on pool usage as
held two edges before its own edge, so the packets of both lanes at eight edges, its own among them, can be charged
to ``XOFF_POOL`` while its free pool still reads one cell. This bound holds because lossless traffic uses only
profiles whose pool is ``XOFF_POOL``, as the Louise-AQM Interface, section 3.4, requires. Every pool can be over
its size at the same time, so the pool sizes and ``HDRM_POOL_SIZE`` must leave the sum of the overshoots of the
pools in use unallocated, 2,194 cells with all four service pools and the headroom pool in use.

A lossless packet is charged to headroom from the cycle after its group's XOFF is set. Between a request that
pushes the group over its threshold and the XOFF output, the block admits at most 11 further packets of the group
to shared space (the other lane's request in the same cycle and both lanes' requests in the five cycles after,
396 cells). ``HDRM_GROUP_LIMIT`` must cover the data that the link delivers after the
pause leaves the chip, and the headroom pool must cover the groups that can pause at once.

10. Manufacturability rules
===========================

Three rules are added to the kit's rules for this part. They only restrict, so the kit's decks apply unchanged.
A project script builds them from the installed kit at build time, the flow applies them from the floorplan on,
and a second script checks them on the routed database.

1. Clock nets above the last buffer level route on M6 and M7 only. A clock net is exempt only when no clock buffer
   or inverter lies downstream of any of its sinks, tracing through clock gates. The net that feeds the ``aclk``
   clock gate is therefore bound by the rule.
2. Every cell with five or more signal pins, the scan flops among them, has one empty site on each side.
3. One M7 track in four is reserved for the chip's own routes across the block. The M7 tracks run north to south
   at a pitch of 0.064 um from x = 0.016 um, and every fourth from the first is reserved, 615 in all. No wire, via
   or pin of the block lies on a reserved track, and the router keeps the spacing to each of them, since it takes
   every reserved track as an obstruction one track wide.

The LEF abstract obstructs the block's own metal on every layer that it uses, but not the reserved tracks and not
the keep-out on M1 to M3 (section 7), so the chip can route on the first and place its monitor in the second.

11. Timing
==========

Setup is met at the SS corner (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the typical-only macros and
28 ps uncertainty, and hold at SS and FF with 8 ps. The port budgets are measured from the mean clock arrival at
the registers and are listed below.

===========================  ========  ========  ===============================================
Ports                        Input     Output    Clock
===========================  ========  ========  ===============================================
``a_req_*``, ``b_req_*``     400 ps              ``clk``
``a_deq_*``, ``b_deq_*``     502 ps              ``clk``
``a_rsp_*``, ``b_rsp_*``               425 ps    ``clk``
``pfc_xoff``                           544 ps    ``clk``
``s_axi_*``                  723 ps    723 ps    ``aclk`` (``s_axi_aclken`` on ``clk``)
Other ports                  502 ps    425 ps    ``clk``
Every port, shift mode       4 ns      4 ns      ``clk`` at 10 ns
===========================  ========  ========  ===============================================

``rst_n`` is asynchronous in functional mode and reaches only the first stage of the reset synchronizer. There
it is bounded to one ``clk`` period (1,000 ps) from the outside clock edge, its input budget included, and has no
hold check. In shift mode ``scan_mode`` bypasses the synchronizer, so ``rst_n`` has the 4 ns budget of the other
ports on every path except that first stage, which keeps a bound of one shift period because it loads its scan
input in shift.

The budgets keep the 850 MHz grade's share of the period (850 MHz budgets times 1,000 / 1,176). The request
budget leaves 600 ps less the uncertainty for the input register's setup and the wire from the pin,
which is why every port is registered at its lane's edge. The main timing risks are loop 1 after the memory's
218 ps read, the WRED and threshold stage, loop 2 across the die with the keep-out between lane A and the middle,
and the XOFF compare of 64 groups; section 14.1 gives their slack at both clocks.

12. Verification
================

The self-checking testbench compares every output of the block with the reference model after every edge, from
the first reset on, and checks the port rules itself. Its twelve runs are listed below. The workload run
measures the throughput and latency and gives the activity for power. Every run takes ``+period_ns=1.0``, so
that the bench's clock, and so the workload's power, is the 1,000 MHz clock.

=============================================  ===================================================================
Run                                            Covers
=============================================  ===================================================================
``+test=workload``                             A request and a dequeue update on both lanes in every cycle, mixed
                                               traffic with XOFF and headroom, decisions per cycle and latency
``+test=ordering``                             Back-to-back requests to one queue, dequeues A-B-A, A-B-C-A, A-A and
                                               round robin, enqueue and dequeue at one edge, queues sharing a word,
                                               ``AVG_RESTART`` written under full traffic on both lanes and the
                                               request from which each write takes effect
``+test=config``                               Register map, strobes, SLVERR cases, ``CONTROL``, profile, pool and
                                               alpha changes while packets are buffered, every counter back to zero,
                                               then at the configured count: queue profile indexes at and above
                                               the count on both lanes, every profile and color in decisions on
                                               both lanes (admit, mark and WRED drop each), every table word with
                                               half its strobes in both address orders, and the page past the
                                               table
``+test=core_reset``                           Core reset in mid-traffic, stray dequeues, a pool shrunk below its
                                               usage, a reset with a full buffer, resets of one and two reset edges
                                               under marked and headroom traffic
``+test=axi``                                  Access during and right after a core reset, a transfer taken just
                                               before one, AXI reset with BVALID or RVALID high, mixed colors
``+test=axi_phase``                            Core resets that begin and end at both phases of ``aclk``, with
                                               transfers in flight, beats offered at the first ``aclk`` edge of
                                               the reset and a write held through initialization
``+test=resets``, two variants                 Each reset alone and both together at their minimum length, swept
                                               over the cycles of a transfer, from a random start state
``+test=fields``                               Illegal lengths and colors, field extremes, counters at 0 and full
                                               scale, XOFF hysteresis and two pauses, lossless never dropped, a
                                               burst, an idle period and a single packet, drained queues with a
                                               high average and underflows at each value of ``AVG_RESTART``
``+test=random``, three seeds in two runs      Random configuration, traffic, AXI operations and resets
``+test=scan_capture``                         Capture mode: reset synchronizer bypassed, every clock gate and the
                                               ``aclk`` gate open, traffic, AXI transfers and resets
=============================================  ===================================================================

In every run the testbench checks, on both lanes and in every cycle from the first reset edge on, that each
response output other than ``rsp_valid`` is 0 while ``rsp_valid`` is 0, and from the second cycle on that no
``s_axi_*`` output changes at a ``clk`` edge that is not an ``aclk`` edge.

A directed testbench of its own stands beside the locked one, with the same model and the same every-cycle
comparison. It gives stimulus that the locked bench cannot take, found from mutants of the sign-off's mutant
check that survived the locked bench alone. The sign-off counts it for coverage and mutants outside a release,
and ``make directed-mutants`` sees each of its runs fail on the mutant it was written for. Its five runs are listed
below.

=============================================  ===================================================================
Run                                            Covers
=============================================  ===================================================================
``+test=group_borrow``                         A borrow through every bit of every ingress and headroom counter
                                               engine, for each owner of the engine's slot on both lanes, with the
                                               counts read back
``+test=group_limit``                          All 64 groups at one headroom count, and for each bit of
                                               ``HDRM_GROUP_LIMIT`` a limit that admits only with that bit
``+test=strobes``                              All 16 byte-strobe patterns on every configuration word, the
                                               entries and weights of profile 5 and of the last profile, and one
                                               queue profile index of each lane, with read-back, and an XOFF held
                                               through a partial write of ``XOFF_HYSTERESIS``
``+test=profile_reset``                        The profile table read back after core resets of three to six
                                               cycles, then decisions at thresholds with bit 16 set
``+test=capture_gates``                        A written word held on the table's write bus through five edges of
                                               capture mode, then the whole table read back in functional mode
=============================================  ===================================================================

The capture-mode run checks the table content that section 6 describes for capture mode, every gated group
holding the write bus and bit 16 of each threshold unchanged. Section 6 leaves that content open to a test
program, so this run holds the RTL to its present behaviour, and a change that section 6 allows may need the run
changed with it.

The RTL was frozen at commit e16cd59. Any later change to it names the report, review finding, failing test or
change request that calls for it, and CI holds line and branch coverage from then on.

13. Targets
===========

The targets below are the specification's limits. Each is measured by the sign-off command or by a project
script, as stated.

======================================  ================  ===========================================
Target                                  Limit             Measured by
======================================  ================  ===========================================
Clock                                   1,000 MHz         sign-off timing, both modes
Setup (SS, 5% OCV, 28 ps)               slack >= 0        sign-off timing
Hold (SS and FF, 8 ps)                  slack >= 0        sign-off timing
Decisions per cycle, both lanes         2.0               testbench workload run
Request to decision                     at most 8 cycles  testbench workload run (6 by design)
SLVT share                              at most 32%       project script
Clock insertion delay                   350 ps, 420 ps    project script
                                        to ``aclk``
Clock skew                              at most 80 ps     project script
Static IR drop per rail                 at most 2%        sign-off, 4.7 mW per macro
Manufacturability rules                 no violation      project script on the routed database
Utilization at floorplan                52%               project script
======================================  ================  ===========================================

14. The 1 GHz grade
===================

Release 2.0 is release 1.2.1's function at a 1,000 MHz core clock. The bench and the model fix every cycle at every
port and register, so latency stays six cycles and no pipeline stage is added: the 176 ps that the period loses
come from the logic within each stage, the cell flavours, the floorplan and the clock tree. The plan below is
derived from the trial runs of the grade (Louise-AQM Runs, run 27), whose figures it quotes.

14.1 Stage budget
-----------------

The stages are named by the registers that end them (``make stages``), and their slack is read after detailed
placement at SS with scan flops, clock gates, OCV and the 28 ps uncertainty in, on estimated wires. A stage whose
slack at 850 MHz is below 176 ps must gain the difference to meet 1,000 MHz. The first column is release 1.2.1's
RTL placed at 850 MHz, the second the same RTL synthesized and placed at 1,000 ps, the third with the profile table
change of section 14.3.

============================  ==========  ==========  ==========  ==========
Stage                         850 MHz     1,000 MHz   1,000 MHz   Gain
                              (ps)        step 1      step 2      needed
============================  ==========  ==========  ==========  ==========
Loop 1 (queue state)          +38.8       +30.2       +30.2       137.2
WRED and threshold            +30.2       -6.3        +23.2       145.8
Dequeue loop                  +131.2      +78.0       +77.7       44.8
Loop 2 (shared counters)      +46.9       +32.9       +33.2       129.1
XOFF                          +29.5       -17.2       +25.2       146.5
Profile read                  +274.9      +171.4      +136.8      none
Profile index                 +147.2      +221.6      +174.3      28.8
Profile table writes          +542.9      +323.0      +157.6      none
Egress-port counters          +123.1      +86.4       +88.4       52.9
Register file and AXI         +449.3      +375.0      +175.2      none
Whole block                   +29.5       -17.2       +23.2
============================  ==========  ==========  ==========  ==========

Synthesis for the 1,000 ps target gained most of what every stage needed in the first step: the block was within
17.2 ps of the period at placement (the bound for going on to layout is -50 ps), and the same RTL routed to
+13.3 ps at SS in the flow's view (+9.0 ps at sign-off). The two stages below zero in step 1 (XOFF and the WRED stage) came out 42 and 30 ps better in
step 2, whose RTL differs only in the profile table: that is the spread between two syntheses of nearly the same
RTL, not a gain of the change. So no stage is restructured:
the gains come from mapping for the shorter period and from the flavours below. With a spread of 42 ps a later
synthesis could take XOFF from -17.2 ps to about -60 ps at placement; a stage below -50 ps there is restructured
before layout, XOFF first (its set and clear compares of 64 groups against one threshold, whose 13-cell ripple
chain was the worst path at 850 MHz) and the WRED stage second, and the change is proved with the unit proof
or left to the locked bench where registers move.

The stages leave out the paths from and to ports. The worst path of step 1 at sign-off (+9.0 ps at SS) is
``s_axi_aclken`` into the enable of the ``aclk`` clock gate. Its input budget (723 ps) counts from the mean clock
arrival at the registers (204.6 ps there), while the gate stands near the root of the tree (83.4 ps) and needs
65.7 ps of setup, so every picosecond of mean insertion delay comes off this path. No RTL change within a stage
moves it. If it falls short, the gate is clocked later by a buffer on its clock input (useful skew: ``aclk``'s
insertion delay has about 200 ps to its limit of 420 ps), since moving the gate toward the north AXI pins gains
only the wire.

14.2 Cell flavours
------------------

The flavours keep the 850 MHz grade's roles. LVT, the first flavour, gives the flops and the taps; the clock tree's
buffers are SLVT, the fastest, for insertion delay; the clock gates are the RTL's RVT gates. Logic is mapped from
RVT, LVT and SLVT together, so that RVT serves paths with slack and SLVT only the paths that need it, and repair
may swap flavours within that set. Making SLVT the first flavour would put every flop in SLVT, about 17% of the
cells before any logic, and would raise leakage and the hold work at FF for no stage that needs it. The SLVT
clock buffers (563 in step 2) count toward the 32% limit like any cell.

The shares of the cells in the routed netlist (taps, fill and the macros not counted) compare as below.

=====================  ==================  ==================
Flavour                Release 1.2.1       Release 2.0 trial
                                           (run 27, step 2)
=====================  ==================  ==================
LVT                    30.7%               36.4%
RVT                    63.4%               53.1%
SLVT                   5.9%                10.5%
=====================  ==================  ==================

The expected SLVT share is 10 to 12% of cells, against the limit of 32%. The cost is leakage and hold: leakage at
TT in the workload run goes from 1.14 mW (release 1.2.1) to 1.19 mW (run 28), and hold buffers from 367 to
811 in step 2 and 1,030 in step 1. Before the routed repair FF hold was +4.8 ps in step 1 and +2.3 ps in step 2,
below the repair's trigger of 5 ps, so at 1,000 MHz every build takes the routed repair (release 1.2 did not),
which repairs hold to a 10 ps margin with 370 to 570 buffers.

14.3 RTL changes
----------------

No stage path is changed (section 14.1). One change is made for the clock tree: a clock gate of the profile table
serves at least two flops. Release 1.2 gave every entry and byte group a gate, and the group of bit 16 of each 17-bit
threshold, loaded by byte strobe 2 of its word, has one flop, so 96 gates drove one flop each. Those flops now load
through a select on the free clock under the same enable, which removes 96 gates from the tree (440 to 344 in the
synthesized block, weight gates included) and 10.4 um2 from the profile block (run 27). Cycle behaviour in
functional mode is unchanged: ``make unit-proof`` proves ``aqm_profiles`` equal to release 1.2.1's unit in both
directions with scan held off, and the locked bench passes. In capture mode the 96 flops load only on a write to
their byte, where a gate forced open loaded them at every edge; section 6 leaves that content unspecified.

14.4 Outline
------------

The synthesized standard-cell area is 7,584.9 um2 at 1,000 ps (step 1) and 7,611.9 um2 in step 2, against 7,581.8 um2
for the same RTL at 850 MHz, so cells and macros fill 51.8% of release 1.2's 157.248 x 120.96 um core, within the 52%
rule of section 7. The outline is kept, with its region sizes, pins, macro places and keep-out, and it stays within
the block's slot of 168.48 x 129.6 um.

Static IR drop was 0.92% on VDD with 4 mW a macro in release 1.2.1; scaled to 4.7 mW it would be about 1.1%,
against 2%, so the grid is kept. Run 28 measured 1.08%.

14.5 Clock tree, hold and ports
-------------------------------

The tree keeps release 1.2's settings and rules: M5 wire values, SLVT buffers, the macros' clock pins on the register
tree one level ahead of their leaf (their inputs need far more hold than a register's), the spare flops on the nearest
leaf of the free clock. The project's clock check counts the macros' clock pins among the sinks, so the macros' lead
is part of its skew: at SS, with late arrivals, step 1 gave 214.2 ps of insertion and 22.7 ps of skew and step 2
210.3 ps and 57.1 ps, the earliest sink in step 2 being lane B's macro ``u_qs_odd`` at 153.2 ps (release 1.2.1:
222.7 ps and 25.3 ps), against limits of 350 ps and 80 ps.

The lead is the same in both lanes. The table below gives the clock arrival of each macro and of the registers by
tree level on release 2.0's routed layout (run 28's database, read by ``make clock-sinks`` at SS with late arrivals).
Every macro's buffer stands at the third level, fed from the net that feeds the driver of its nearest leaf, and the
lanes' registers stand at the fourth. Lane B's queue-state pair is earliest, 5.4 ps ahead of lane A's, because its second-level net
(``clknet_2_3__f_clk``, 134 um of wire) is shorter than lane A's (``clknet_2_0__f_clk``, 214 um), whose driver
also switches 2.7 ps later. Lane B's dequeue pair hangs from a net that also clocks two registers. The skew of 57.1 ps is
therefore the earliest macro against the latest register, a profile-table flop behind its clock gate at the fifth
level. Among registers alone the spread is 35.3 ps (175.0 to 210.3 ps).

==============================  ======  ===============  ===============
Sinks                           Level   Count            SS arrival (ps)
==============================  ======  ===============  ===============
Lane A dequeue macros           3       2                165.6 to 166.2
Lane A queue-state macros       3       2                158.6 to 158.9
Lane B dequeue macros           3       2                159.3 to 159.5
Lane B queue-state macros       3       2                153.2 to 153.5
Lane A registers                4       2,007            175.5 to 192.1
Lane B registers                4       2,007            176.3 to 186.8
Shared part, free clock         4       2,645            175.0 to 192.1
Shared part, behind a gate      5, 6    2,893            179.8 to 210.3
Top level                       4, 5    84               176.3 to 191.2
==============================  ======  ===============  ===============

A parent sees none of this lead. No port path starts or ends at a macro, so the timing views carry only the
arrivals at the registers behind the ports: 177.5 to 203.4 ps for inputs and 175.9 to 203.0 ps for outputs at SS
(133.7 to 152.1 ps and 132.2 to 151.6 ps at TT, 109.5 to 124.0 ps and 108.6 to 123.5 ps at FF), and 89.1 ps at SS
(67.7 ps at TT, 56.4 ps at FF) at the ``aclk`` gate, whose enable is ``s_axi_aclken``. At its own clock root the
parent therefore sees one clock pin whose port registers are clocked 175.9 to 203.4 ps after it at SS, a spread of
27.5 ps, and never the 57.1 ps of the block's internal skew. How far a macro leads depends on the level above its leaf,
which differs from build to build, so the skew is read at every corner on each layout (``make clock-corners``) and
a lead that takes skew above 70 ps is cut by hanging the macro on its leaf. Hold is
repaired at SS and FF with a 5 ps margin after the tree and a 10 ps margin at the routed repair; the flow's FF hold
after routing was +12.4 ps in step 1 and +12.3 ps in step 2. The port budgets are those of section 11, the 850 MHz
budgets scaled with the period, and the timing views for the chip are written at 1,000 ps, one corner a session.

15. The 16-profile derivative
=============================

The derivative is release 2.0 with all 16 profiles that the requirements plan in the shared profile table. Its
function, ports, pin sides, register map, clocks, modes, port budgets and rules are release 2.0's, and it runs at
1,000 MHz on an outline of its own. The register map already reserves the pages of 16 profiles and reports the
count in ``PARAMS``, so nothing seen at the ports changes but the count. It is signed off by its own configuration,
whose level is ``louise_aqm_p16``. The plan below is derived from its trial synthesis and placement (Louise-AQM
Runs, run 33), whose figures it quotes.

15.1 Profile count by configuration
-----------------------------------

One RTL, one testbench, one directed testbench and one model serve both configurations. The count is the
``NUM_PROFILES`` constant of the package ``aqm_config_pkg``, which each configuration's design description lists
first among its RTL files. The top level takes its ``NUM_PROFILES`` parameter from the package and passes it down.
The benches also run on netlists, which carry no package, so the design description lists a bench package
(``louise_aqm_tb_config_pkg``) with the same count first among the bench files. Both benches hand that count to the
model and check it against ``PARAMS``, so two packages that disagree fail the first read of ``PARAMS``. The
sign-off bench cannot override parameters, so the count reaches the top and the benches only through the design
description.

=============  ======  ===================================  ===========================  ===================
Configuration  Count   Design description and RTL package   Bench package                Sign-off level
=============  ======  ===================================  ===========================  ===================
Release 2.0    8       ``design.json``, ``aqm_config_p8``   ``louise_aqm_tb_config_p8``  ``louise_aqm_1ghz``
Derivative     16      ``designs/louise_aqm_p16.json``,     ``louise_aqm_tb_config_p16`` ``louise_aqm_p16``
                       ``aqm_config_p16``
=============  ======  ===================================  ===========================  ===================

Make builds the derivative (release 3.0.1) by default and release 2.0.1 with ``CONFIG=louise_aqm``, each in its own
build folder and with its own layout settings. Release 2.0's synthesis from the package gives 51,063 cells and
9,859.1 um2 with the macros, the figures of run 27's step 2.

Every part that depends on the count follows it: the register file's profile pages and its refusal of a queue
profile index of ``NUM_PROFILES`` or more, the four bits of each queue's profile index in both lanes, the lanes'
48-entry profile selects, the table's 688 clock gates (344 at eight profiles) and its 16 weights, and the read-back
select of the register file. The first address past the table is 0x2800 at 16 profiles, and at eight profiles the
pages from 0x2400 to 0x27FF are not mapped. The queue profile index is the four-bit field [3:0] in both
configurations, and the bits above it are ignored before the check (Louise-AQM Interface, section 4.1). At 16
profiles every value of the field is legal, so no queue profile write is refused and the refusal logic is constant.
A write of 16 sets index 0 there, as the reference model gives.

15.2 Size
---------

The trial synthesis at 1,000 ps is compared with release 2.0's by unit below (``scripts/area_table.py``). The lanes'
areas leave out their macros, which synthesis counts at their Liberty area (275.2 um2 each) and the outline at their
footprint (280.9 um2).

==========================  =============  =============  =============  =============
Unit                        Release 2.0    Release 2.0    Derivative     Derivative
                            (cells)        (um2)          (cells)        (um2)
==========================  =============  =============  =============  =============
Ingress and XOFF            21,127         3,053.5        20,866         3,028.2
Profile table               3,846          963.9          7,554          1,915.8
Lane A                      9,708          1,428.4        11,772         1,751.6
Lane B                      9,722          1,427.6        11,741         1,748.4
Register file and AXI       6,605          777.2          8,608          1,054.3
Top level                   55             7.0            51             7.0
Standard cells              51,063         7,657.6        60,592         9,505.5
Eight macros                8              2,247.2        8              2,247.2
==========================  =============  =============  =============  =============

The eight extra profiles add 9,529 cells and 1,847.9 um2, 19% more cells and 24% more cell area. The table doubles
(2,768 more entry and weight flops and 344 more gates). Each lane gains 323 um2, one bit more for each of its 256
profile indexes and twice the inputs of its profile select. The register file gains 277 um2 in its read-back
select. The area table gives a register's input logic to the register's unit, so each lane's 48-entry profile
select counts to the lane, although it is instantiated in the profile table (``aqm_profiles``) and placed in the
shared region (section 15.4).

The requirements give "about 50,000 cells" for the planned 16 profiles. The measured size at 16 profiles is 60,592
synthesized cells and, as placed with scan, clock tree, taps, spares and repair, 69,388 cells in the sign-off's
count of the first full pass (run 34). The planned size of the derivative is corrected to these figures. No function is padded or cut
to meet the old estimate.

15.3 Outline
------------

At 52% and 1.3:1 the derivative's cells and macros (9,505.5 + 2,247.2 = 11,752.7 um2) need a core of 22,601 um2,
171.4 x 131.9 um. As
in release 2.0, the height is set on a 2.16 um step (rows and the macros' north pin tracks) and the width on the
0.054 um site. The outline is 171.288 x 131.76 um (22,569 um2, 52.1%), the nearer step (168.48 x 129.6 um gives
53.8%).

It does not fit the chip's slot of 168.48 x 129.6 um (21,836 um2). It is 733 um2 (3.4%) larger, 2.81 um wider and
2.16 um taller. The slot is release 1.0's outline, 2,814 um2 larger than release 2.0's outline of 19,021 um2 after
release 1.1's area recovery. The eight extra profiles add 1,848 um2 of cells, which at 52% need 3,554 um2 more core,
about 740 um2 more than that margin before the outline is set on its steps. In the slot the derivative would start
at 53.8%, above the requirements' starting utilization, and fewer profiles is not what the derivative is for (at
52% the slot would hold about 14, estimated from the mean area of a profile, not synthesized). The derivative
therefore keeps its 52% outline, and the chip gives it a slot of 171.288 x 131.76 um. The outline is the locked
outline goal of the derivative's limits (die area at most 22,569 um2), which the release run passed (Louise-AQM
Runs, run 37).

15.4 Floorplan
--------------

The floorplan follows the data flow as in release 2.0, with its settings derived again for the new outline. The
lanes' request, dequeue and response pins stay at mid-height of the west and east edges, the macros of each lane in
its two corners with all pins facing the lane logic, PFC XOFF and AXI on the north edge, clock and reset at the
south middle and scan on the south edge. The regions are sized by unit cell area at one density, as the table
below shows (run 33).

==============  =================  =========  ===============  ============================================
Region          x (um)             Width      Cells (um2)      Holds
==============  =================  =========  ===============  ============================================
Lane A          0 to 32.292        32.292     1,475.5          Lane A logic beside its four macros
Shared          32.292 to 138.996  106.704    6,556.1          Ingress, XOFF, profile table, register file
Lane B          138.996 to 171.288 32.292     1,473.9          Lane B logic beside its four macros
==============  =================  =========  ===============  ============================================

Both lanes read the profile table in every cycle and the register file writes it only on a configuration write,
so the table belongs between the lanes, at equal distance from both. It stays in the shared region with no fence
of its own. The lanes' 48-entry selects are part of the table's unit, so they sit beside the entries, and one
114-bit entry a lane crosses to the lane in place of 48. The regions are sized by this hierarchy, which is why their
cell areas differ from the area table of section 15.2 by one select a lane. Placement puts it in the north half of that region (y above 65 um), beside the register file, whose
read-back select also takes every entry, and its 48-entry selects then reach each lane's stage-2 registers. The
profile read stage keeps 123.9 ps of slack at placement, so nothing is gained by pulling the table south.

The process-monitor keep-out is 12 x 12 um, centred at one third of the width and half the height (x = 51.096 to
63.096 um, y = 59.88 to 71.88 um), inside the shared region and blocked on M1 to M3 as in section 7. One M7 track in
four is reserved from x = 0.016 um at a pitch of 0.064 um, 670 tracks across the width (615 in release 2.0). The
power grid keeps release 2.0's layers, widths and pitches. The M5 pairs are centred again on the new width (63
pairs, offset 1.848 um), and the M6 offset is kept, because the height grows by two M6 pitches. The flow's
estimate of the static drop at placement, with 4.7 mW a macro, is 0.94% on VDD and 1.15% on VSS, against 2%.

The requirements name the risk of this table: its two read ports fan a wide select out to both lanes, and padding
raises the real density around its flops. After scan every flop of the table is a padded scan flop. The table
below gives the density in bins of 10.8 um over the globally routed trial (``make table-density``), where a table
bin is one in which the table holds more than half of the cell area, and the global route's cells that end above
their adjusted capacity.

==================================  ===================  ===================
Figure                              Release 2.0          Derivative
==================================  ===================  ===================
Block density, cells                55.3%                57.2%
Block density, with padding         61.4%                63.3%
Table bins, cells                   61.1%                59.9%
Table bins, with padding            67.3%                65.5%
Worst table bin, with padding       71.6%                76.4%
Global-route overflow (tracks)      19 on 22 gcells      42 on 40 gcells
Overflow in table bins (tracks)     0                    30
==================================  ===================  ===================

The table's bins are no denser than release 2.0's on average, but 30 of the 42 tracks of overflow lie in them,
along the table's south edge (y = 75.6 to 97.2 um), where its selects leave for the lanes and the register file.
Every overflowing gcell still has free tracks inside the share that the global route keeps back (25% a layer), but
release 2.0's clean route says nothing about a concentration along one edge. The detailed route of the first full
pass is the test (run 34 routed it with no violation). Should it fail there, the table's region gets a lower
placement density first.

15.5 Stage budget
-----------------

The stages are those of section 14.1, read after detailed placement at SS with scan flops, clock gates, OCV and the
28 ps uncertainty in, on estimated wires (``make stages``). The first column is release 2.0 (section 14.1, step 2).

============================  ============  ============
Stage                         Release 2.0   Derivative
                              (ps)          (ps)
============================  ============  ============
Loop 1 (queue state)          +30.2         +48.5
WRED and threshold            +23.2         +25.1
Dequeue loop                  +77.7         +96.6
Loop 2 (shared counters)      +33.2         +26.3
XOFF                          +25.2         +15.0
Profile read                  +136.8        +123.9
Profile index                 +174.3        +185.6
Profile table writes          +157.6        +187.6
Egress-port counters          +88.4         +80.3
Register file and AXI         +175.2        +386.1
Whole block                   +23.2         +15.0
============================  ============  ============

No stage is below -50 ps, so no stage is restructured. The three profile stages move by -12.9 to +30.0 ps, within the
spread of two syntheses of nearly the same RTL (section 14.1). The worst stage is now XOFF, where release 2.0's was
the WRED stage. XOFF and loop 2, whose logic takes both lanes' updates and does not depend on the count, lose 10.2
and 6.9 ps, the cost of an outline 14 um wider between the lanes. The register file and AXI stage ends in both
builds at ``arready`` on the fan-out of the core reset and initialization, whose buffering differs between the two
syntheses, so its 210.9 ps are no gain of the table.

15.6 Clock tree
---------------

The tree keeps release 2.0's settings (section 14.5). The derivative's clock reaches 12,918 sinks against 9,636, and
the trial's tree has 1,101 leaf buffers and seven levels against 541 and six. In the flow's estimate at SS after the
global route, its latest sink (a table flop) is clocked at 268.7 ps against 209.5 ps for release 2.0 from the same
flow, within the 350 ps limit. The rise moves the mean arrival that the port budgets count from (section 14.1), so
the ``s_axi_aclken`` path into the ``aclk`` gate is the first port path to watch at sign-off.

15.7 First full pass
--------------------

The derivative was laid out on this plan without a change of setting between the trial and the routed layout,
and the sign-off command passed every check in both modes on it (Louise-AQM Runs, run 34). The detailed route ended with no violation, so the trial's overflow at the table's
south edge did not carry into the routed layout. At sign-off the worst setup path at SS is ``s_axi_aclken`` into
the ``aclk`` gate at +15.2 ps (release 2.0: +22.1 ps), as section 15.6 expected, and the worst FF hold +7.1 ps. The
project's clock check gives ``clk`` 265.1 ps of insertion and 64.6 ps of skew at SS with late arrivals (earliest
sink lane A's macro ``u_qs_odd`` at 200.4 ps, latest a table flop), and ``aclk`` 245.0 ps and 4.8 ps, against
limits of 350, 420 and 80 ps. The SLVT share is 11.2%, the static drop 1.07% on the worse rail and the routed
utilization 60.8%.

15.8 RTL freeze
---------------

The derivative's RTL is frozen at the state of this section: the RTL of release 2.0 with the configuration package
of 16 profiles, on the outline of 171.288 x 131.76 um (22,569 um2) at 52.1% utilization by synthesis (cells and
macros over the core, padding not counted). A later change of the RTL needs a reason from a report, a review or a
failing test. The outline goal joined the derivative's locked limits with the freeze. The derivative is release 3.0
(Louise-AQM Runs, run 40).
