# Louise-AQM

Louise-AQM is the shared-buffer admission controller of one traffic-manager slice of a 12.8 Tb/s switch. Two
lanes, one per egress half of the slice, each take an enqueue request and a dequeue update in every cycle of an
850 MHz clock and answer with an admit, mark or drop decision six cycles later, from queue state held in eight
1R1W SRAM macros, color-aware WRED and dynamic thresholds. A shared part keeps the ingress, headroom and pool
counters, drives the PFC XOFF outputs and holds the profile table and an AXI4-Lite configuration port. The block
is one flat ASAP7 level of about 70,000 cells.

![Placed layout](doc/pictures/trial-placed.png)

## Targets and results

The figures below come from commit 01c3702 (run 01 in runs/). The block is **not signed off**: it has been
placed, and clock tree, routing and the sign-off run are still open.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) | setup WNS +33.2 ps, placed, ideal clocks | run 01 |
| Hold (SS and FF) | slack >= 0 | −9.4 ps, placed, ideal clocks (open) | run 01 |
| Decisions per cycle, both lanes | 2.0 | open | testbench workload run |
| Request to decision | at most 8 cycles | 6 by design (open) | testbench workload run |
| SLVT share | at most 32% | 3.3% of cells, placed | run 01 |
| Clock insertion delay | 350 ps, 420 ps to `aclk` | open | |
| Clock skew | at most 80 ps | open | |
| Static IR drop per rail | at most 2% | 0.65% VDD, 0.60% VSS, placed estimate | run 01 |
| Manufacturability rules | no violation | open (no routed database) | |
| Utilization at floorplan | 52% | 51.7% | run 01 |
| Cells | about 50,000, at most 100,000 | 69,141 synthesized, 74,892 placed | run 01 |

## Closed and open

Closed: the specification (doc/specification.rst), the interface (doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the full RTL at `NUM_PROFILES` = 8, the constraints of both modes,
and the flow through detailed placement with the floorplan, power grid, scan stitching and the three
manufacturability rules in force.

Open: the testbench runs, clock tree, routing, GDS, hand-off views and the sign-off run. signoff/pending lists
every open item of the sign-off command.

## Building and testing

The project needs the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`), the sign-off command `signoff`, KLayout
and OpenROAD for pictures and the GDS merge, and the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design and bench, the flow through global placement, equivalence, early sign-off and the floorplan check |
| `make place` | Synthesis through detailed placement under build/louise_aqm |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Reference model and the memory macro's model |
| tb/ | Self-checking top-level testbench |
| constraints/ | SDC of the functional and shift modes |
| flow/ | Tcl flow library (flow/lib) and the block's settings (flow/louise_aqm) |
| scripts/ | Rule builder, floorplan, rule, stage and picture scripts |
| tools/ | Tool commands, synthesis script and tool notes |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, design review, pictures |
| runs/ | Table of runs and a record of each |
