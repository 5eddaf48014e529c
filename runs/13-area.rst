..
   ===========================================================================
   13-area.rst  Area of release 1.0 by block, and the recovery plan
   ===========================================================================

##########################################
Run 13: Where the Area Goes
##########################################

1. Method
=========

Release 1.0's synthesized netlist (commit daac254, 69,466 cells, 10,065 registers, 11,263.0 um2 of which
2,201.5 um2 are the eight macros) was split into blocks by ``scripts/area_table.py`` with the rules of
``scripts/area_blocks.tsv``. Every register, clock gate, macro and output port belongs to one block by its name.
A combinational cell belongs to the fan-in cone of each block whose inputs it reaches, and a cell in the cones of
k blocks adds 1/k of its count and area to each. The kinds are cell families, so they only approximate the RTL
functions: selects, saturation and clamps map mostly to AND-OR cells, adders and compares to full-adder, majority
and XOR cells. The tables add up to the netlist's figures exactly, and the script fails on an unmatched register,
an unread line or a cell without an area (it was seen to fail on each of these once).

Standard-cell area in this record excludes the macros. Release 1.0 has 9,061.5 um2 of standard cells, so the
goal of 15% less is 7,702.3 um2 or below.

2. Units by Cell Kind
=====================

The units of release 1.0 are listed below by cell kind, in cells, with the area of each unit.

==============  =========  ======  =========  =======  ======  ==========  ========  ========
Unit            Registers  Gates   Adders     AND-OR   Simple  Buffers     Cells     um2
                                   compares   selects  gates   inverters
==============  =========  ======  =========  =======  ======  ==========  ========  ========
Ingress         2,479      0       4,425      7,846    8,019   5,308       28,077    3,483.7
Profile table   2,768      25      0          2,820    187     2,597       8,397     1,194.7
Lane A          2,264      0       530        4,025    1,768   2,630       11,222    1,621.3
Lane B          2,264      0       499        4,199    1,758   2,682       11,407    1,635.3
Register file   279        0       0          6,985    1,181   1,862       10,308    1,119.6
Top level       11         1       0          14       7       22          55        6.9
Total           10,065     26      5,454      25,889   12,921  15,101      69,466    9,061.5
==============  =========  ======  =========  =======  ======  ==========  ========  ========

The lanes' areas leave out their four macros each (their cell counts hold them). Inverters are one cell in five. The library's scan-capable
flops have only an inverted output, so most registers carry an inverter, and that count is the same in every
build below.

3. Blocks Against What They Need
================================

Each main block is set against a bottom-up estimate of what its function needs. The estimate counts 0.334 um2 a
state bit (flop and output inverter), 0.20 um2 an adder bit, 0.045 um2 a select input (hold and reset count as
inputs), 0.09 um2 a compare or decode bit and 0.262 um2 a clock gate. It assumes the cheapest structure that keeps
every register value: a counter takes one net change a cycle, because at most four counters of a kind change; the
XOFF clear compare needs one subtract of the hysteresis from the threshold, not one adder a group; a queue
profile index needs three bits, since the register file refuses an index of 8 or more; and a table entry needs
a clock gate a byte group rather than a hold select a bit.

============================================  ======  =========  ========  ========  ========
Block                                         State   Function   Measured  Estimate  Excess
                                              bits    needed     um2       um2       um2
============================================  ======  =========  ========  ========  ========
Ingress counters and underflow flags          2,265   133 x add  2,876.4   2,124.0   +752.4
Register file read-back                       33      selects    992.5     372.5     +620.0
Queue profile indexes (both lanes)            2,056   256 x 3 b  1,244.9   732.0     +512.9
XOFF flags                                    64      128 cmp    375.2     229.0     +146.2
Profile table entries                         2,736   432 gates  1,164.1   1,037.0   +127.1
Lane pipeline and profile reads (both)        680     2 x 24:1   616.6     500.4     +116.2
Queue state and thresholds (both lanes)       850     loop       702.6     613.3     +89.3
Headroom flags                                65      65 cmp     171.5     124.1     +47.4
Egress-port counters (both lanes)             546     32 x add   507.2     525.2     -18.0
Profile weights, gates, configuration, AXI    278     small      157.7     145.0     +12.7
Other (dequeue, LFSR, init, free pools)       492     small      252.7     238.7     +14.0
Total of standard cells                       10,065             9,061.5   6,641.2   +2,420.3
============================================  ======  =========  ========  ========  ========

The five largest excesses are the ingress counters (+752 um2), the register file's read-back (+620 um2), the
lanes' queue profile indexes (+513 um2), the XOFF flags (+146 um2) and the profile table's entries (+127 um2).

Each counter of the ingress unit sums four gated updates with a carry-save tree in front of its 10-bit adder, so
the 133 counters hold 266 rows of carry-save adders that a shared net change would make unnecessary. The XOFF
clear compare adds the hysteresis to each of the 64 shared counts. The read-back reads its largest source, the 128
ingress counters, as an indexed array: synthesis builds that as a binary tree of selects of 0.22 um2 an input,
and a build with the same read written as a one-hot AND-OR select came out 255 um2 and 2,700 cells smaller. The
queue profile indexes keep a fourth bit that is never set. The profile entries hold each bit with a select inside a
clock gate that already opens only for a write to the entry.

4. Mapping Against Structure
============================

The synthesis script was run with other settings on the same RTL to separate the share of the mapping from that
of the RTL. The results are listed below.

=================================================  ========  ===========  ===============
Build                                              Cells     Area um2     Estimated slack
=================================================  ========  ===========  ===============
Release 1.0 settings (medium effort, 1,176 ps)     69,466    11,263.0     -69 ps
Goal area                                          69,466    11,263.0     -69 ps
Period 1,400 ps                                    68,185    11,150.3     +2 ps
Period 3,000 ps                                    67,436    11,074.5     +171 ps
Registers of either polarity                       69,466    11,263.0     -69 ps
Register policy free, registers not kept           70,649    11,332.2     -72 ps
High effort                                        66,027    10,989.5     -75 ps
=================================================  ========  ===========  ===============

Synthesis already trades spare time for area, so even a period 2.5 times longer saves only 1.7%. The miss by its
estimate lies on the AXI ready outputs (``init_done`` to ``s_axi_wready``), which layout meets with room. The
internal paths closest to the clock are the queue-state loop (+25 ps by the estimate). Release 1.0's placed
slack at SS (``make stages``, ideal clocks, scan flops and clock gates in, OCV and 28 ps uncertainty) is listed
below.

=============================  =======  =========
Stage                          WNS ps   Endpoints
=============================  =======  =========
Loop 1 (queue state)           +34.0    160
WRED and threshold stage       +38.4    458
Dequeue loop                   +171.1   300
Loop 2 (shared counters)       +82.0    2,261
XOFF                           +35.1    81
Profile read                   +266.2   228
Profile index                  +163.3   2,056
Profile table writes           +389.4   2,768
Egress-port counters           +54.1    546
Register file and AXI          +540.5   279
=============================  =======  =========

About 2.4% of the area comes from the mapping, and high effort takes it back. The rest comes from the RTL's
structure. No setting of the mapping reaches 15%.

5. Recovery Plan
================

The plan keeps every port, register field, counter width, latency and throughput. Each item is listed below
with the check that decides it.

====  =========================================================  ===========  =============================
Item  Change                                                     Registers    Decided by
====  =========================================================  ===========  =============================
R1    Ingress counters: per kind, the four updates are compared  kept         equivalence to release 1.0
      pairwise once; the first valid update of each index
      carries the net change of all updates to that index, and
      each counter adds at most one change with one adder
R2    XOFF clear: threshold minus hysteresis is formed once,     kept         equivalence to release 1.0
      with a flag for a threshold at or below the hysteresis,
      and each group compares its shared count against it
R3    Register file read-back: the ingress, egress-port and      kept         equivalence to release 1.0
      queue profile reads become one-hot AND-OR selects with
      decoders shared across the bits
R4    Queue profile indexes hold log2(NUM_PROFILES) bits; the    bit 3 goes   bench, random runs and mutants
      upper read bits are 0
R5    Profile entries: one clock gate for each entry and byte    kept         equivalence to release 1.0
      group, so a flop takes the write bus with no hold select
R6    Synthesis at high effort                                   kept         equivalence of the netlist
====  =========================================================  ===========  =============================

R1 and R2 sit in loops that must close in one cycle: R1 adds the pairwise compares and a small sum ahead of the
counters' adders in loop 2 (+82 ps placed), and R2 puts a subtract and a fan-out of 64 ahead of the XOFF compare
(+35 ps placed). Each is judged by its placed slack at SS. R5 adds 408 clock gates, which the clock tree has to
balance and the scan mode has to hold open. The plan was read by a reviewer who had no part in it; the findings
are in the design review's table (section 3 of the design review).
