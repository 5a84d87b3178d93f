..
   ===========================================================================
   route-07-rate-select.rst : rate select held after its synchronisers
   ===========================================================================

###################################################
Run route-07: rate select held after synchronisers
###################################################

Runs release-01 and release-02 held a clock pin of the rate mux by case
analysis in each functional mode. The deselected rate clock then reached no
register, no register saw both rate clocks, and sign-off's exceptions check
found that the logically exclusive group of cap_w and cap_n matched no path
in any mode. The constraints now hold the synchronised select instead, at
the select input of each enable chain's enable logic. The enable flops lie
between that pin and the AND gates, so both rate clocks stay live at the
capture registers and the group separates them.

1. Forms tried
==============

Three forms of the case analysis have been timed by sign-off. Their
results in the exceptions check are given in the following table.

====================== ============ ==========================================
case analysis          run          sign-off's exceptions check
====================== ============ ==========================================
deselected AND enable  release-01   fails: 1 of 57 exceptions match no path
pin held at 0                       in any mode, the group at clocks.sdc:38
deselected OR input    release-02   fails: 1 of 57 exceptions match no path
held at 0                           in any mode, the group at clocks.sdc:38
synchronised select    route-07     passes: 0 of 71 exceptions match no path
held after the         trial        in any mode
synchronisers
====================== ============ ==========================================

The lines of the first two runs (runs/release-01-signoff.txt and
runs/release-02-signoff.txt) were the following.

::

   OPEN  exceptions   2 of 3 items passed, 1923 s
           fail paths: 1 of 57 exceptions match no path in any mode: set_clock_groups at constraints/clocks.sdc:38
   OPEN  exceptions   2 of 3 items passed, 2226 s
           fail paths: 1 of 57 exceptions match no path in any mode: set_clock_groups at constraints/clocks.sdc:38

The first two forms are one idea, to stop the deselected clock at the mux,
and fail for the same reason. The third leaves the mux free.

2. Trial on the release-02 layout
=================================

The new constraints were first timed on the routed layout of run release-02
(commit 33e21cf), which has no kit buffer at the select. There the select
was held on the output of the second select flop of each chain. Synthesis
maps that flop to an inverting cell with a generated name
(``u_clkrst.wide_select_stage2$_DFF_N_/QN``), so the trial held the inverse
value on it. Commit 4bbf376 adds the kit buffers
``u_clkrst.u_wide_select_buf`` and ``u_clkrst.u_narrow_select_buf`` at the
enable logic's select input, whose output pin keeps its name and polarity,
and the committed constraints hold those.

Sign-off ran ``--only sdc,constrained,exceptions,slack,clocks,crossings``
(52 minutes on a shared machine). Every check passed, with the following
lines.

::

   PASS  crossings    13 of 13 items passed, 244 s
   PASS  slack        69 of 69 items passed, 1391 s
   PASS  constrained  26 of 26 items passed, 3092 s
   PASS  clocks       33 of 33 items passed, 3092 s
   PASS  sdc          33 of 33 items passed, 3093 s
   PASS  exceptions   3 of 3 items passed, 3093 s
   figures: period_ns=1.111 setup_slack_ns=0.038065 hold_slack_ns=0.004636
   timed_endpoints=75990 exceptions=71 excepted_endpoints=12920
   max_delays_ns=17.215

The exceptions rose from 57 to 71, with the bounds of the second rate
clock's crossings in each functional mode and the receiver port groups.
The endpoints under an exception rose from 5,064 to 12,920, because every
capture crossing is now counted for both rate clocks. The crossing entry of ``u_ring.cap_rate`` into both first select
stages stayed live in every mode (crossings passes, with its
``[[crossing]]`` entries unchanged).

The receiver port kept its budgets. With both rate clocks at the port
registers, sign-off's clocks check reads the port-register spread for each.
The following lines are those of wide mode at SS, and narrow mode read the
same.

::

   port_skew/wide/SS/cap_w  0.005912 ns (at most 0.10173), 0 of 106 port registers over
   port_skew/wide/SS/cap_n  0.0059139 ns (at most 0.20345), 0 of 106 port registers over

In narrow mode, the logically exclusive group of obs_n and cap_w removes
the port paths that cannot occur there. Without it, the inputs would be
captured at the next cap_w edge (about -0.5 ns) and the outputs launched
by cap_w (about -1.2 ns). The worst output setup of narrow mode is a
coefficient port (+326 ps), so every receiver port output keeps at least
that much, and no receiver port input is the worst path of any check.
Setup, hold and the gating checks equal those of release-02, because the
layout is the same.

3. Synthesis and the receiver port group
========================================

The first synthesis with the new constraints missed core_clk by 183 ps by
its own estimate (release-02: 170 ps to spare), and the estimate timed the
capture FIFO's pointer crossing against the clock edges rather than its
bound. Three more syntheses of the same RTL isolated the cause. The results
are given in the following table.

==================================================== ========== ===========
constraints read by synthesis                        cells      estimate
==================================================== ========== ===========
new, whole                                           63,106     -183 ps
old (OR input held), new RTL                         64,551     +92 ps
new, without the receiver port group                 64,517     +167 ps
new, with the OR input also held                     64,441     +167 ps
==================================================== ========== ===========

The receiver port group, with cap_n live at the capture registers, is the
cause. Synthesis now drops it after reading
the constraints (``tools/synth.tcl``, commit 0511134). In wide mode the
paths that it cuts, obs_w into cap_n and cap_n to the outputs, have the
same edge relation as those of cap_w, so synthesis loses no constraint.
Every layout stage and sign-off read the group.

4. Clock trees
==============

The tree builder now sees both rate clocks at the OR gate. It builds the
capture tree once, under ``obs_w_clk`` (945 sinks, the capture registers
and the wide chain), and balances ``obs_n_clk``'s own branch against it.
The following table gives the tree builder's lines for ``obs_n_clk``.

=================== ======= ======= =====================================
layout              sinks   buffers levels
=================== ======= ======= =====================================
release-02          8       3       2
route-07            8       13      10
=================== ======= ======= =====================================

In release-02 the capture tree from ``obs_n_clk`` arrived 30.6 ps later
than from ``obs_w_clk`` at SS. On this layout the clock tree measure reads
the following figures at SS.

::

   clock_tree wide ss capture   from obs_w_clk sinks 938 ... insertion 215.3 ps, skew 23.5 ps
   clock_tree narrow ss capture from obs_n_clk sinks 938 ... insertion 214.1 ps, skew 23.5 ps

The two receiver pins now reach the capture registers within 1.2 ps of
each other. The flow's constraints are those of sign-off from the
floorplan on, so the tree builder and the repair stages time both rate
clocks as sign-off does.

5. Clock reach
==============

``flow/report_clock_reach.tcl`` reads, in each mode, the value held at
each select pin and the value that arrives at each enable flop's input. It
expects cap_w and cap_n together at exactly the registers below the
capture test mux, scan_clk alone at every register in shift mode, and each
enable chain on its receiver clock. On the route-07 layout every mode
passed, with the following lines for wide mode.

::

   clock_reach final wide: wide select held 1, enable input X
   clock_reach final wide: narrow select held 0, enable input 0
   clock_reach final wide: cap_n, cap_w    938 registers
   clock_reach final wide: core_clk      11102 registers
   clock_reach final wide: obs_n             7 registers
   clock_reach final wide: obs_w             7 registers
   clock_reach final wide: ring_clk        238 registers

``make clock_reach_fail_once`` spoils the wide constraints in two ways.
Both runs failed, as they must.

::

   clock_reach_fail_once: mux_pin fails as it must
   clock_reach fault: narrow select u_clkrst.u_narrow_select_buf/Y held at X, expected 0
   clock_reach fault: narrow enable input u_clkrst.en_n$_DFF_N_/D at X, expected 0
   clock_reach fault: u_cdc_fifo.u_read_pointer_sync.stage1[0]$_DFF_PN0_: clocked by {cap_w}, expected {cap_n cap_w}
   clock_reach_fail_once: polarity fails as it must
   clock_reach fault: wide select u_clkrst.u_wide_select_buf/Y held at 0, expected 1
   clock_reach fault: wide enable input u_clkrst.en_w$_DFF_N_/D at 0, expected X

6. Not run here
===============

The route-07 layout (commit 92c1ad7, before the hold repair stage) was
measured by the flow, the clock tree measure and the clock reach report
only. A subset sign-off started on it was stopped after its crossings and
slack checks had passed, in favour of the whole sign-off on the layout with
the hold repair.
