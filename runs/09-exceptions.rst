..
   ===========================================================================
   09-exceptions.rst  Reset exceptions narrowed to the synchronizer
   ===========================================================================

##########################################
Run 09: Exceptions
##########################################

1. Cause
========

The whole sign-off of run 06 counted 8 exceptions covering 16,526 of 41,770 timed endpoints. Four of them are
the case analysis of ``scan_mode`` and ``scan_en`` that defines each mode. The other four are the bound and the
cut hold check on ``rst_n``, which their comments give to the two-stage reset synchronizer alone. Each was
written with ``-from rst_n`` only, so it took every path that starts at the port. The timing audit of run 06
(``timing/MODE/SS/audit.tsv``) showed this.

.. code-block:: text

   covers  set_max_delay   constraints/func.sdc:127   6
   covers  set_false_path  constraints/func.sdc:130   6
   covers  set_max_delay   constraints/shift.sdc:71   8257
   covers  set_false_path  constraints/shift.sdc:74   8257

The core reset is ``scan_mode ? !rst_n : !rst_sync_n``, so in shift mode ``rst_n`` reaches the whole synchronous
reset tree and, through the ready gating, five outputs. Those 8,231 endpoints (8,226 register D pins and the five
outputs) were bounded by 10 ns from the outside clock edge, without the capture clock's latency and without any
hold check. In functional mode the exception matched the synchronizer's first stage and five inputs of the
synthesized core-reset select. ``scan_mode`` holds the other input of each of those gates, so no path passes
them. A ``set_max_delay`` that has no ``-to`` makes such a blocked pin an endpoint of its own, and the exception
counted it. The same happened to 25 inputs of the profile table's clock-gate enables in shift mode, where
``scan_mode`` forces the gates open.

2. Fix
======

Every ``rst_n`` exception now ends at the D pin of the synchronizer's first stage
(``u_shared.u_rst_sync.stage_q[0]$_DFF_P_/D``), in both modes. In functional mode this is the one real path,
and nothing is timed differently. In shift mode every other path from ``rst_n`` now has the port budget of the
other inputs (4 ns in and out, against the mean clock arrival, with uncertainty and a hold check). The first
stage keeps its bound because it loads its scan input in shift and never captures ``rst_n`` there. The reason
comments were rewritten to name that pin.

3. Exceptions
=============

The exception lines of both modes read as follows after the change. Before it, each ``rst_n`` line ended at
``-from $reset``, and they stood at ``func.sdc:127`` and ``:130`` and ``shift.sdc:71`` and ``:74``.

.. code-block:: tcl

   # func.sdc
   set_case_analysis 0 [get_ports scan_mode]
   set_case_analysis 0 [get_ports scan_en]
   set_max_delay    1176 -ignore_clock_latency -from $reset -to $synchronizer
   set_false_path   -hold                      -from $reset -to $synchronizer

   # shift.sdc
   set_case_analysis 1 [get_ports scan_mode]
   set_case_analysis 1 [get_ports scan_en]
   set_max_delay    10000 -ignore_clock_latency -from $reset -to $synchronizer
   set_false_path   -hold                       -from $reset -to $synchronizer

Here ``$reset`` is ``rst_n`` and ``$synchronizer`` is ``u_shared.u_rst_sync.stage_q[0]$_DFF_P_/D``. The table
below gives the endpoints that the sign-off audit counts for each exception at SS, before the change (run 06)
and after it (section 4), and the reason that the exception is true. Case analysis has no endpoint count in the
report. It fixes the mode and is unchanged.

=====  ==============  =========================  ======  =====  ====================================================
Mode   Line            Exception                  Before  After  Reason
=====  ==============  =========================  ======  =====  ====================================================
func   func.sdc:40     case analysis, scan_mode   n/a     n/a    Scan is off, so the clock gates and the core-reset
                                                                 select stay on their functional inputs.
func   func.sdc:41     case analysis, scan_en     n/a     n/a    Scan is off, so the clock gates' test enables are
                                                                 low.
func   func.sdc:129    max delay, 1,176 ps        6       1      ``rst_n`` is asynchronous, and the first stage
                                                                 samples it like data. Before, the five blocked gate
                                                                 inputs were counted as well.
func   func.sdc:132    hold cut                   6       1      The second stage resolves a sample taken while
                                                                 ``rst_n`` changes.
shift  shift.sdc:37    case analysis, scan_mode   n/a     n/a    Shift opens every clock gate and bypasses the
                                                                 synchronizer.
shift  shift.sdc:38    case analysis, scan_en     n/a     n/a    Shift selects the scan input of every flop.
shift  shift.sdc:74    max delay, 10,000 ps       8,257   1      The first stage loads its scan input in shift, so
                                                                 ``rst_n`` at its D pin is never captured. Before,
                                                                 the whole reset tree was bounded instead of timed.
shift  shift.sdc:76    hold cut                   8,257   1      As for the bound. Before, the reset tree had no hold
                                                                 check at all.
=====  ==============  =========================  ======  =====  ====================================================

Each bound and its hold cut covered the same endpoints, which are grouped by kind below, from the same two
reports.

======  ======  ======  ======  ==============================================================================
func            shift           Endpoints of the ``rst_n`` exceptions
--------------  --------------  ------------------------------------------------------------------------------
Before  After   Before  After   Kind
======  ======  ======  ======  ==============================================================================
1       1       1       1       Synchronizer first stage, D
5       0       0       0       Core-reset select inputs held by ``scan_mode`` = 0 (``_64884_/B``,
                                ``_65453_/A2`` and ``/A3``, ``_67973_/A2``, ``_67974_/A``)
0       0       2,768   0       Profile table flops (``u_shared.u_profiles``), D
0       0       2,479   0       Ingress shared state (``u_shared.u_ingress``), D
0       0       2,048   0       Queue profile registers of both lanes, D
0       0       546     0       Port counters of both lanes, D
0       0       171     0       Register file (``u_shared.u_regs``), D
0       0       73      0       AXI slave (``u_shared.u_axi``), D
0       0       132     0       Other lane registers (LFSR, queue state, initialization, pipeline valid bits,
                                response fields, ready), D
0       0       9       0       Shared initialization counter and done flag, D
0       0       25      0       Profile clock-gate enable inputs held by ``scan_mode`` = 1 (``_85322_/A2`` to
                                ``_85353_/A2``, 24 entry gates and the weight gate)
0       0       5       0       Outputs ``a_ready``, ``b_ready``, ``s_axi_arready``, ``s_axi_awready``,
                                ``s_axi_wready``
6       1       8,257   1       Total
======  ======  ======  ======  ==============================================================================

The count of each exception is the audit's ``covers`` row. The endpoints are the report's slack rows whose
startpoint is ``rst_n``, which before the change were all excepted, and which add up to the same counts. After
the change the shift report has 8,232 such rows (8,227 D pins, the first stage among them, and the five
outputs), and only the first stage is excepted. They can be listed again on a new layout after the same run.

.. code-block:: text

   grep -P '^covers' build/signoff-timing/timing/*/SS/audit.tsv
   awk -F'\t' '$1=="slack" && $2=="max" && $7=="rst_n" {print $6}' build/signoff-timing/timing/shift/SS/sta.tsv

After the change the audit gives the following.

.. code-block:: text

   covers  set_max_delay   constraints/func.sdc:129   1
   covers  set_false_path  constraints/func.sdc:132   1
   covers  set_max_delay   constraints/shift.sdc:74   1
   covers  set_false_path  constraints/shift.sdc:76   1

The blocked gate inputs depend on how synthesis builds the core-reset select. With the old constraints on the
rebuilt layout of section 4, a separate OpenROAD timing session counted 4 endpoints in functional mode (the
first stage and ``_68278_/A1``, ``_68845_/B``, ``_68851_/B``) and again 8,257 in shift mode.

4. Slack
========

The sign-off command ran the timing checks with the constraints of commit ``8853ee3``. The layout is
the one rebuilt for run 10 (commit 4c2d42e), newer than run 06's.

.. code-block:: text

   signoff run signoff/louise_aqm.toml --only slack,constrained,exceptions,sdc -j 3 --out build/signoff-timing

   PASS  slack        36 of 36 items passed, 292 s
   PASS  constrained  19 of 19 items passed, 834 s
   PASS  exceptions   3 of 3 items passed, 834 s
   PASS  sdc          20 of 20 items passed, 834 s
   figures: period_ns=1.176 setup_slack_ns=0.061157 hold_slack_ns=0.009049 timed_endpoints=41740
            exceptions=8 excepted_endpoints=4 max_delays_ns=11.176

The same command had run once before the rebuild, on the layout of run 06, with the same exceptions. The
worst slack of each mode and corner is listed below for run 06, for that run and for the final one. Each cell
gives the register setup, output setup and register hold slack in ps.

=====  ======  ===========================  ===========================  ===========================
Mode   Corner  Run 06                       Narrowed, run 06 layout      Narrowed, rebuilt layout
=====  ======  ===========================  ===========================  ===========================
func   SS      +32.5, +128.1, +27.7         +32.5, +128.1, +27.7         +61.2, +115.4, +26.4
func   TT      +111.8, +175.5, +16.4        +111.8, +175.5, +16.4        +123.2, +165.8, +16.0
func   FF      +155.2, +201.0, +9.2         +155.2, +201.0, +9.2         +163.1, +194.2, +9.0
shift  SS      +4,843.6, +1,308.0, +27.7    +5,018.8, +1,512.1, +27.7    +5,049.7, +1,595.2, +25.9
shift  TT      +5,187.1, +1,510.9, +16.4    +5,312.3, +1,656.7, +16.4    +5,341.2, +1,702.0, +15.5
shift  FF      +5,379.6, +1,623.3, +9.2     +5,478.1, +1,737.4, +9.2     +5,505.8, +1,764.1, +9.0
=====  ======  ===========================  ===========================  ===========================

On the same layout the change leaves functional timing as it was. The worst shift setup paths are still from
``rst_n`` (to ``u_shared.u_regs.response_data[7]`` and to ``a_ready`` in the final run), now timed against the
4 ns budgets with the clock latency and 28 ps of uncertainty. In the final run one endpoint's worst hold path
starts at ``rst_n`` (``u_shared.init_count[7]``, +225.1 ps at SS and +106.8 ps at FF). Every other hold check
from ``rst_n`` is at least the mode's worst, +25.9 ps at SS and +9.0 ps at FF. A separate OpenROAD timing session
on the final layout put the worst of them at +195.2 ps (SS) and +101.5 ps (FF), to ``s_axi_wready``. The timed endpoints fell from
41,770 to 41,740, since the 30 blocked gate inputs are no longer endpoints.

5. Not Checked
==============

Only the four timing checks above ran, and crossings on its own on the rebuilt layout (PASS, ``reset/rst_n``
with 1 crossing, shift mode not searched). The record check was not run. It is expected to fail on the next
whole run until runs/signoff.csv is recorded again, because excepted_endpoints falls from 16,526 to 4
(timed_endpoints moves by 0.07%). The audit runs at SS only, so the counts above are those of SS.

In shift mode the D pins of the synchronously reset flops are timed although the flops load their scan inputs,
because the scan flop's Liberty view has setup and hold arcs on D with no condition on SE. This adds margin and
no exception. No mode times scan capture (``scan_mode`` high, ``scan_en`` low), in which ``rst_n`` drives the
core reset and the D pins are captured.
