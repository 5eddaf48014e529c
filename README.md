# Louise-AQM

Louise-AQM is the shared-buffer admission controller of one traffic-manager slice of a 12.8 Tb/s switch. Two
lanes, one per egress half of the slice, each take an enqueue request and a dequeue update in every cycle of an
850 MHz clock and answer with an admit, mark or drop decision six cycles later, from queue state held in eight
1R1W SRAM macros, color-aware WRED and dynamic thresholds. A shared part keeps the ingress, headroom and pool
counters, drives the 64 PFC XOFF outputs and holds the profile table and an AXI4-Lite configuration port. The
block is one flat ASAP7 level of 78,479 cells and eight `fakeregfile_128x64` macros on a 168.48 x 129.6 um die.

![Routed layout](doc/pictures/routed.png)

## Targets and results

The block is signed off: `make signoff` in a fresh clone of commit e74f858 rebuilt it to GDS and gave SIGNOFF
PASS, and the project's own checks passed on the same database (run 06 in runs/). The figures below come from
that run and the identical layout of commit b10183d. The RTL is frozen at commit e16cd59.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) | setup +32.5 ps at SS, +155.2 ps at FF | sign-off, func and shift |
| Hold (SS and FF, 8 ps) | slack >= 0 | +27.7 ps at SS, +9.2 ps at FF | sign-off |
| Decisions per cycle, both lanes | 2.0 | 2.0 | testbench workload run |
| Request to decision | at most 8 cycles | 6 | testbench workload run |
| SLVT share | at most 32% | 3.9% of cells | `make check-slvt` |
| Clock insertion delay | 350 ps, 420 ps to `aclk` | 254.9 ps, 243.4 ps | `make check-clock` (SS, late) |
| Clock skew | at most 80 ps | 37.0 ps (`clk`), 12.0 ps (`aclk`) | `make check-clock` |
| Static IR drop per rail, 4 mW per macro | at most 2% | 0.93% VDD, 0.87% VSS | sign-off |
| Manufacturability rules 1, 2, 3 | no violation | 0, 0, 0 | `make check-rules` on the routed database |
| Utilization at floorplan | 52% | 51.7% (58.2% routed, taps and buffers in) | `make check-utilization` |
| Cells | at most 100,000 | 69,251 synthesized, 78,479 placed | sign-off |
| Router violations, DRC, LVS | none | 0, PASS, PASS | sign-off |

Timing through the macros rests on their typical-only Liberty view with a 10% derate, so those paths are
estimates. The sign-off DRC ran on 45 of the die's 221 windows, as the command samples them, and ASAP7's LVS
traces metal to the cells' pins without extracting devices. The drop is the block's own share of the chip's drop.

## Closed and open

Closed: the specification, interface and review table under doc/, the reference model, the RTL at
`NUM_PROFILES` = 8, the testbench with its twelve runs, both modes' constraints, the flow from synthesis to the
routed ECO stage, the hand-off views (`make views`), and sign-off.

Open items and known weaknesses:

- Ingress accounting came to 28,500 cells against a plan of 18,000, so the block is 69,000 cells at synthesis
  against the planned 50,000, at the lowest profile count that the requirements accept (Louise-AQM Runs, run 01).
- With another draw of mutants (`--seed 2`) three of 30 survive: two act only when `scan_mode` is high, which the
  functional bench never drives, and one changes a register that its own reset already clears.
- The hand-off views have not been read back by a parent level.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the sign-off command `signoff`,
OpenROAD and KLayout for the pictures and the GDS merge, and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, which also gives their versions and which tool runs each step. build/ is made by
the flow.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by .ci/run: sign-off of the design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | The whole block from its sources to GDS and views, the sign-off command on every check, then the project's own checks |
| `make eco` | Synthesis through the routed ECO stage under build/louise_aqm |
| `make views` | GDS, LEF abstract, Liberty and SPEF per corner, SDC per mode, the scan-inserted netlist |
| `make checks` | Rules, SLVT share, utilization, insertion delay and skew, scan shift through all chains |
| `make check-xprop` | Four-state simulation: no control output unknown after reset |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Reference model and the memory macro's model |
| tb/ | Self-checking top-level testbench and the reset check bench |
| constraints/ | SDC of the functional and shift modes |
| flow/ | Tcl flow library (flow/lib) and the block's settings (flow/louise_aqm) |
| scripts/ | Rule builder and the layout, scan, stage and picture scripts |
| tools/ | Tool commands, synthesis script and tool notes |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, design review, pictures |
| runs/ | Table of runs and a record of each |
