..
   ===========================================================================
   design_review.rst  Findings against the plan and their fixes
   ===========================================================================

##########################################
Louise-AQM Design Review
##########################################

1. Findings
===========

The plan was read against the requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below names its failing case, its severity, the fix that the specification now carries and
the testbench run or flow run that covers it. Runs of the testbench are named by their ``+test`` argument.

1.1 First reading
-----------------

The findings of the first reading are listed below.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
R1    A queue moves to a profile with another pool      high      The response carries ``pool``, and the        ``+test=config``
      while 100 cells are buffered. The dequeue, with               dequeue update returns it with ``hdrm``
      no pool of its own, charges the new pool, which
      wraps, and the old pool keeps 100 cells
R2    Dequeues of queue 5, 9, 5: the second read of     high      Dequeue reads are forwarded from every write  ``+test=ordering``
      queue 5 misses the first write, and 4 cells are              that they missed, compared by queue
      lost
R3    The shared part fills the middle third at 74 to   high      Regions sized by cell area, lanes about 32    Trial placement run,
      83% while the lanes sit at 27 to 41%                         um wide and the middle about 85 um            region densities
R4    Loop 1 in series comes to about 1,196 ps at SS,   high      The memory is written one edge after the      Trial placement run,
      1,360 ps with the memory written from it                     loop register from a three-entry history;     loop 1 paths
                                                                   WRED slopes are powers of two
R5    A core reset in mid-traffic, then the dequeues    high      Occupancy above 65,536 reads as empty and     ``+test=core_reset``
      of earlier packets: occupancy wraps to 131,022,              rewrites the count; counters saturate at 0
      a counter wraps and holds XOFF, and a shrunk                 with an error bit; free pools are clamped
      pool reads as 126,072 cells free
R6    The AXI slave answers SLVERR during a core        medium    An ``aclk`` register gates the AXI ready      ``+test=axi``,
      reset, which completes handshakes while the                  outputs low from the first ``aclk`` edge of   ``+test=axi_phase``
      logic behind the port is in reset                            a core reset to the end of initialization
R7    A two-flop synchronizer on the AXI reset keeps    medium    ``s_axi_aresetn`` is synchronous to ``aclk``  ``+test=axi``,
      BVALID and RVALID high for two edges, and never              and timed; one ``aclk`` edge is its minimum   ``+test=resets``
      acts with ``s_axi_aclken`` stopped
R8    A core reset drops up to six accepted requests    medium    Every request without a response is           ``+test=core_reset``
      per lane, and an in-order traffic manager then               cancelled when ready falls
      shifts every later decision
R9    Ingress accounting needs 16,000 to 22,000 cells,  medium    The plan carries 18,000 cells and             Trial synthesis run,
      not 10,000                                                   ``NUM_PROFILES`` follows the measured count   cells per unit
R10   A WRED threshold with a multiplier takes about    medium    Power-of-two slopes turn the inversion into   Trial placement run,
      1,200 ps in one stage                                        a shift                                       WRED stage paths
R11   One average updated with three colors' weights    low       One EWMA weight per profile                   ``+test=axi``
      jumps from 39 to about 1,020 on one red packet
R12   The lane ready named ``a_req_ready`` falls under  low       ``a_ready`` and ``b_ready`` stand outside     Early sign-off run
      the request group's input budget                             the groups, held to 500 ps
====  ================================================  ========  ============================================  ============================

1.2 Second reading
------------------

The second reading found the cases below, each of which held for the plan.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
S1    XOFF clears at 949 shared cells while the         high      XOFF clears only below the hysteresis with    ``+test=fields``
      group's 200 cells of headroom are still held,                the group's headroom count at 0
      so the next pause finds no headroom
S2    Lossless packets are dropped by the queue         high      Lossless packets are never dropped by WRED    ``+test=fields``
      threshold and WRED while no group reaches its                or the queue, port and pool checks; the
      XOFF threshold                                               group's XOFF selects shared pool or
                                                                   headroom, and only exhausted headroom drops
S3    After a core reset the pool counter restarts at   medium    The traffic manager discards the slice's      ``+test=core_reset``
      0 while 50,000 cells are still stored, and old               packets when ready falls and sends no
      dequeues then cancel new charges                             dequeue update for them
S4    A queue's average stays at 4,000 after it         medium    An empty queue restarts its average at 0      ``+test=fields``
      drains, so about 710 red packets to the empty                before the WRED compare
      queue are dropped
S5    An AXI transfer accepted just before a core       medium    The slave keeps its state through a core      ``+test=axi``
      reset has no defined completion, and the master              reset and completes every transfer; one
      can hang                                                     whose execution falls in the reset is
                                                                   SLVERR and writes nothing
S6    The clock-layer rule exempts every net that       high      A net is exempt only when no clock buffer     Rule checker on the routed
      drives a clock-gate pin, so the trunk into the               lies downstream of its sinks, through clock   database
      ``aclk`` gate may route on M3                                gates, in the router setup and the checker
====  ================================================  ========  ============================================  ============================

1.3 Found during design
-----------------------

The faults below were found while the RTL and its model were written and placed.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
D1    A lossy packet of 30 cells with 20 cells free:    low       The pool check comes before the queue check,  ``+test=fields``,
      the queue check (occ + n > F >> alpha) always                so ``POOL`` is reported                       ``+test=random``
      fails first, so reason ``POOL`` can never occur
D2    The AXI ready outputs were gated by the lanes'    medium    The shared part keeps its own copy of the     Trial placement run,
      ready registers at the west and east edges,                  129-edge initialization count                 ``+test=axi``
      35 to 50 ps short of the 850 ps output budget
D3    The XOFF threshold was a subtract, a select and   medium    The threshold is a register fed by the        Trial placement run,
      a shift in front of 64 compares, 258 ps short                free-pool register                            ``+test=fields``
D4    Response pool and reason kept stale values in     low       Both are 0 in every cycle without a           Every run (all fields
      cycles without a response                                    response                                      compared in every cycle)
D5    At the 157.248 um outline the last M5 supply      medium    The M5 straps are centred on the width, 1.52  Routed layout of release
      pair ended 0.1 um from the east edge, and its M4            um from each edge                             1.1, 0 router violations
      via pads left 23 router violations at lane B's
      pins
D6    A port buffer and a repair buffer in series on    low       The scan-order pass looks for a chain's       Clock-tree stage of release
      ``scan_in[0]`` hid the chain's first flop from              first flop behind any number of buffers       1.1, scan shift simulation
      the scan-order pass, which stopped the flow
====  ================================================  ========  ============================================  ============================

1.4 Area recovery reading
-------------------------

The recovery plan of release 1.1 (Louise-AQM Runs, run 13, section 5) was read against the RTL, the
specification and the timing budget by a reviewer who had no part in it. Each change was built alone and with
the others, proved against release 1.0 and placed. The findings are listed below.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
A1    The six changes together gave 7,794 um2 of        medium    The ingress and egress-port counters share    Run 14 (7,589 um2,
      standard cells, 92 um2 above the goal of 7,702              update engines in place of an adder each      equivalence both ways)
      um2
A2    The single XOFF clear level saved no area (the    medium    Dropped, the XOFF compares stay as in         Run 14, fault
      block grew by 15 um2) and no longer took the                release 1.0                                   ``xoff_clear_with_headroom``
      release's XOFF fault patch
A3    At 12 profiles a profile index of floor(log2)     high      The width is ``$clog2(NUM_PROFILES)``         Equivalence to release 1.0
      bits stores 2 for a write of 10 that the                                                                  at 12 profiles
      register file accepts
A4    A medium-effort build gave 109 um2 less after a   medium    High effort is set in the synthesis script    Run 14 (synthesis notes
      high-effort build of the same text, so an area                                                            quoted)
      record could depend on what ran before
A5    At the old outline the new netlist fills 45.6%,   medium    The outline is derived again from the         Run 15, integration notes
      off the 52% that the floorplan holds                        synthesis of release 1.1
A6    In capture mode every table entry follows the     low       The specification (section 6) says so         ``+test=scan_capture``
      write bus at each edge, not only after a write
====  ================================================  ========  ============================================  ============================


1.5 Spare cells, change request and metal-only change reading
-------------------------------------------------------------

Before the metal-only work of release 1.2.1, the spare-cell plan (Louise-AQM Specification, section 7.1), the
change request (CONTROL and the response outputs) and the method of the metal-only change were read by a reviewer
who had no part in them, against release 1.2's layout and timing. The findings are listed below, most severe
first.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
B1    A trial patch cut the write path of the new       high      Vector segments that give buses a common      Run 21: the same changed
      register and left 0x0034 unmapped, and still                word, small words with single bits mostly     points for every seed, and
      matched the new netlist on fresh random                     high, and one-hot words; no leaf is taken     the patch proved equal to
      vectors: the write enable needs 19 conditions               as a constant unless the new netlist ties     the new RTL
      at once, which no uniform vector met                        it; every patch is proved before use
B2    A trial patch put two to nine RVT x1 spare        high      The RTL takes one restart select for every    Run 21: each lane's select
      gates on loop-stage paths with 52 to 69 ps of               select of the loop stage, so the occupancy    is one spare gate and one
      setup slack                                                 test's net becomes it through one gate and    rewire, and the lanes meet
                                                                  one rewire per lane                           setup after routing
B3    The new register's spare flop drove both lanes    high      New gates are placed by the drivers and       Run 21 (lanes met; the
      over about 190 um of unbuffered wire, and gates             loads they join, never by a flop still to     register file's cones still
      were placed near that flop                                  be placed; a spare BUFx4 goes on any new      miss by 398 ps)
                                                                  connection over 40 um
B4    The patch was six times the size planned in       high      Whole-net replacement before pin rewires,     Run 21: lanes and responses
      section 7.1, and moved between seeds                        ranked by the points that it mends; the       in 2 gates and 6 rewires;
                                                                  changed points no longer move with the seed   the register file's 70
                                                                                                                gates are open
B5    Edits made before the incremental global          medium    The edits go in between the start and the     Metal stage of run 21: 206
      route's start were not marked, so touched nets              end of the incremental route, and the stage   nets rerouted, 0 router
      kept no wire, and the stage could not tell                  fails on a touched net without a wire and     violations
                                                                  on any cell added, moved or resized
B6    The base was named by a placeholder and its       medium    The base is rebuilt from commit 3803c70 in    Run 20 and ``make base``
      rebuild could differ with the thread count                  a tree of its own at four threads and must    (the same DEF checksum)
                                                                  give the DEF checksum of run 18
B7    Lane B's east clusters were legalized 1.2 um      low       None in release 1.2: the base layers are      The router's DRC of any
      from the outer macros' pin edge                             fixed. A patch that uses those clusters is    patch, and sign-off
                                                                  judged by the router and the sign-off DRC
B8    A spare flop has no reset and only QN, so a       low       Section 7.1's count of a register bit         Run 21 (the new register
      register with a reset value costs gates; the                allows for it; hold of a patch is judged by   took one flop and its reset
      delay cell has no step that uses it                         the sign-off                                  gate)
====  ================================================  ========  ============================================  ============================

1.6 Register-file patch and repository structure of release 1.2.1
-----------------------------------------------------------------

The register-file patch written at its endpoints, the generated lanes' part and the way the repository keeps
release 1.2 beside the change were read by a reviewer who had no part in them. The reviewer traced the reused base
nets with a netlist reader on the Liberty functions (16,384 random states, with ``scan_mode`` and ``rst_n`` free
and half of them at word 0x00D), simulated the patched netlists and timed the routed patch at SS and FF. The
findings are listed below, most severe first.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
C1    The first patch joined the new bit into           high      The bit joins through one OR2 behind the      Run 23 (+21.4 ps in the
      ``response_data[0]`` by an AOI22 and an                     read tree, which is 0 at word 0x00D (the      flow's timing); run 24's
      inverter behind the read tree: 84 ps of setup               proof confirms it), and the response          sign-off
      became −0.02 ps in the flow's timing (+19.2 ps              register's error input takes the new error
      at sign-off)                                                term's complement
C2    The metal-only stage passed that layout, since    medium    The stage fails on negative setup at SS or    Run 24 (``metal eco: setup
      it reported slack but never judged it                       hold at SS and FF                             21.42 ps``)
C3    A change to tools.mk, an input of the base's      medium    The change's tool command moves to its own    Run 24: base rebuilt from
      synthesis, rebuilt release 1.2's layout, and                make include; the stages of the change start  this checkout with run 18's
      nothing compared the rebuilt base with the one              only from a base DEF with release 1.2's       checksum
      that was signed off                                         SHA-256 sum
C4    CI no longer draws mutants or measures coverage   low       None: CI measures both on the change's        README, section Building
      on release 1.2's own RTL                                    copy, a superset of release 1.2's RTL, to     and testing
                                                                  stay near 20 minutes; release 1.2's own
                                                                  figures stand from its release run
C5    The generator puts a long net's spare buffer at   low       None in release 1.2.1: the net's slew is      Run 24 (electrical and
      the far end: the spare flop's output runs about             271 ps against the limit of 320 ps, and its   timing checks of the
      70 um to lane B's buffer, and its load rose                 paths have at least 136 ps of setup           sign-off)
      from 2.7 to 20.8 fF
====  ================================================  ========  ============================================  ============================

The reviewer also worked the cases below through the patch and found each sound. ``CONTROL`` resets to 1 after a
core reset of one or two reset edges, also in capture mode, through the synchronous set of its D input. A write
needs an executed write, an idle core, the decode and byte strobe 0, so a write while the core is busy is answered
with SLVERR and writes nothing, and a read of 0x0034 in the cycle after a write returns the new bit. No address
with one of word address bits 0 to 13 flipped from 0x0034 hits the decode (0x0030, 0x0038, 0x003C, 0x0134 and
0x8034 among them), and their responses equal the base's. The least hold on a new path at FF is +63.4 ps, so no
delay cell is needed. The used spare flop keeps its chain place, clock leaf and scan input, its next flop's scan
input has +72.1 ps of hold, and the shift test passes on the routed netlist. The testbench's twelve runs pass on
the routed netlists of both versions, and release 1.2's netlist fails them at the first read of ``CONTROL``.
The reviewer ran no sign-off extraction, DRC, LVS or IR drop, which run 24 covers, and no capture-mode timing,
which no mode of the sign-off has.

1.7 Plan of the 1 GHz grade
---------------------------

The plan of the 1 GHz grade (Louise-AQM Specification, section 14) was read with the requirements and the grade's
request by a reviewer who had no part in it, who checked its figures against the trial's reports, ran the
project's clock check on both trial layouts and counted the cell flavours of the second. The reviewer stopped at
five findings, listed below, most severe first.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
D1    The plan gave the tree of step 1 only (22.7 ps    high      Section 14.5 gives both steps by the          Run 28: ``make checks`` and
      of skew in the project's check), while step 2,              project's check, names the macros' lead as    ``make clock-corners`` at
      the RTL that lands, gives 57.1 ps against the               part of the skew, and sets a rule: a lead     SS, TT and FF;
      limit of 80 ps, lane B's macro ``u_qs_odd``                 that takes skew above 70 ps is cut by         ``make clock-sinks`` on its
      leading at 153.2 ps                                         hanging the macro on its leaf                 layout for the levels
D2    The worst path at sign-off, ``s_axi_aclken``      high      Section 14.1 names the path, why the mean     Run 28: the worst setup
      into the ``aclk`` gate's enable (+9.0 ps in                 insertion delay comes off it one for one,     path at SS is this one,
      step 1), lies in no stage of the budget, and                and the remedy (a later clock on the gate),   +22.1 ps
      no change within a stage moves it                           since the budget is locked
D3    The decision to restructure no stage rests on     low       Section 14.1 gives the spread (up to 42 ps),  Run 27 alone, on its two
      one synthesis: XOFF moved by 42 ps between two              the bound, and the order and way of           syntheses (steps 1 and 2);
      syntheses, so another could take it to about                restructuring if a stage falls below it       no third synthesis was run,
      -60 ps at placement                                                                                       so the spread is a sample
                                                                                                                of two
D4    The flavour plan said that LVT gives the clock    low       Section 14.2 gives the roles as the flow and  Run 28: ``make checks``
      buffers and clock gates; the flow's tree buffers            the RTL set them, counts the 563 SLVT clock   (SLVT 10.5% of 57,004
      are SLVT and the RTL's gates RVT, and the share             buffers into the share, and the table says    cells)
      table counted no taps, as it claimed                        what it counts
D5    Hold at FF and IR drop at 4.7 mW rested on        low       Section 14.2 gives FF hold before the routed  Run 28: hold +12.2 ps
      figures that hid the risk or had not run: FF                repair (+4.8 and +2.3 ps) and its buffers;    (func) and +10.0 ps (shift)
      hold before the routed repair was +2.3 ps, and              section 14.4 the drop scaled to 4.7 mW        at FF, IR drop 1.08%,
      no power or IR run had been made at 1 GHz                                                                 power 100.0 mW
====  ================================================  ========  ============================================  ============================

D1 names lane B's macro because it is the earliest sink. Reading the tree levels on run 28's layout later showed
that all eight macros, in both lanes, stand one level ahead of their registers, and that lane B's queue-state pair
is earliest by 5.4 ps on a shorter second-level net (Louise-AQM Specification, section 14.5).

The reviewer found no difference in functional mode between the profile table's load selects and release
1.2.1's gates, by reading both units; the proof of that is ``make unit-proof``. The reviewer ran no sign-off,
proof or simulation.

A further fault was found by the project's view check on run 28's layout, not by the reviewer: the timing models
gave ``s_axi_arready``, ``s_axi_awready`` and ``s_axi_wready`` up to 96 ps less clock-to-output than the flat
block at SS, because the model writer counts a generated clock from its own pin and so left out the tree up to
the ``aclk`` gate. At 850 MHz a path from a ``clk`` register hid it (5.1 ps at most). The models are now written
with ``clk`` alone, which the gate passes on; the view check then passed with 0.3 ps at most on the AXI outputs.

1.8 Plan of the 16-profile derivative
-------------------------------------

The plan of the 16-profile derivative (Louise-AQM Specification, section 15) was read with the requirements alone
by a reviewer who had no part in it. The reviewer recomputed its areas, outline, regions, keep-out, reserved tracks
and strap centring by hand and worked the count through the register map, and ran no project tool. The findings
are listed below, most severe first, with the assessment that followed where it differs from the reviewer's.

====  ================================================  ========  ============================================  ============================
ID    Failing case                                      Severity  Fix                                           Covered by
====  ================================================  ========  ============================================  ============================
P1    The outline at 52% (171.288 x 131.76 um,          high      Section 15.3 decides: the derivative keeps    Run 34: laid out and
      22,569 um2) is 733 um2 larger than the chip's               its 52% outline, now the locked outline       checked on the derived
      slot; in the slot it would start at 53.8%, and              goal, and the chip gives it a slot of         outline (``make
      the plan left the choice open                               171.288 x 131.76 um (integration notes,       check-floorplan``); run
                                                                  section 18.1)                                 37: the outline goal
                                                                                                                passes
P2    The regions' cell areas (lanes 1,475.5 um2,       high      Not a fault of the regions: the area table    Run 33: ``make stages``
      shared 6,556.1 um2) differ from the area table              gives each lane its 48-entry select, which    gives placed densities of
      (lanes 1,751.6 um2), so the lanes would start at            the hierarchy puts in the profile table and   54.2%, 54.2% and 54.0% in
      55.9% against 43.2% in the shared region                    so in the shared region. Sections 15.2 and    the three regions
                                                                  15.4 now say so
P3    At 16 profiles no four-bit queue profile index    note      Not a fault: the index field is [3:0] and     Run 35: the testbench
      can reach 16, so the refusal of an index of                 the check reads it alone (interface, section  writes 15 and 16 at 16
      ``NUM_PROFILES`` or more never fires, and a test            4.1), so at 16 profiles every value is a      profiles on both lanes and
      that writes 16 and expects SLVERR fails                     legal index and no write is refused; a write  expects OKAY with index 15
                                                                  of 16 sets index 0. Section 15.1 and the      and 0
                                                                  interface say so; no RTL change
P4    The slot was said to be sized from an             low       Section 15.3 gives the slot as release 1.0's  This document
      eight-profile synthesis, but release 2.0 at 52%             outline and the shortfall against release
      needs 2,814 um2 less than the slot                          2.0's outline
P5    "24% of release 2.0's cells" is the area ratio;   low       Section 15.2: 19% more cells, 24% more area   This document
      the cells grow by 18.7%
P6    "The worst stage is again XOFF, which does not    low       Section 15.5: XOFF is now the worst stage,    Run 33: ``make stages`` on
      depend on the count": release 2.0's worst stage             and XOFF and loop 2 lose 10.2 and 6.9 ps      both builds
      was the WRED stage, and XOFF and loop 2 lose                with the 14 um wider outline
      slack with the wider outline
P7    The clock conclusions rest on the latest sink     low       Section 15.6 gives the project's clock check  Run 34: ``make checks``
      alone: no earliest sink, skew, mean arrival or              on the routed layout for both clocks and the  and the sign-off's timing
      ``aclk`` insertion, and no slack for the port               ``s_axi_aclken`` slack at sign-off
      path named
P8    The register file and AXI stage gains 210.9 ps    note      Both builds end that stage at ``arready`` on  Run 33: the worst path to
      while its read-back select doubles                          the core-reset and initialization fan-out,    ``arready`` read on both
                                                                  buffered differently by each synthesis;       placed layouts
                                                                  section 15.5 says so
P9    ``PARAMS``, the table's last word, 0x2800 and     note      ``PARAMS`` [4:0] holds 16; the table page     Run 35: the testbench at
      the pages that eight profiles leave unmapped                decode covers 0x2000 to 0x27FF, so 0x2800 is  both counts
      are not specified at 16                                     not mapped and does not alias profile 0;
                                                                  section 15.1 gives both counts
P10   The overflow concentrated at the table's south    low       Section 15.4 keeps the detailed route as the  Run 34: detailed route with
      edge was argued from release 2.0's clean route              test and names the fallback (a lower          no violation
                                                                  placement density in the table's region)
P11   The bench imports the RTL's configuration         note      A bench package with the count, listed in     Run 34: gate simulation in
      package, which a netlist does not carry;                    the bench files; release 2.0's build is       the sign-off; runs 33 and
      release 2.0's RTL changed with no proof of                  shown unchanged by its routed DEF, equal to   36: routed DEF sha256
      equivalence; no SLVT share at 1 GHz                         run 28's; section 15 gives the SLVT share     4384999a...
====  ================================================  ========  ============================================  ============================

The reviewer judged P2 and P3 serious. P2 rested on the area table's way of giving a register's input logic to its
unit. P3 rested on a request to refuse an index of 16, which the register map does not specify: the index is the
four-bit field, every value of which is legal at 16 profiles, so the reviewer's failing case is the specified
behaviour and P3 is a note.
