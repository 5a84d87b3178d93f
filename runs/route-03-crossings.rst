..
   ===========================================================================
   route-03-crossings.rst : rate clocks behind the mux, shift hold
   ===========================================================================

#############################################
Run route-03: crossing constraints on the mux
#############################################

``make route`` rebuilt every stage of commit 62b56c7 (layout scripts of
42e5b54) at eight threads in 10 min 22 s. Sign-off's timing checks then ran
on that routed database with the reworked constraints of the working tree
(``signoff run --only sdc,constrained,exceptions,slack,clocks``,
build/lead_sdc1). The layout itself was not changed for this run.

1. Crossing constraints
=======================

The old constraints joined obs_w and obs_n in one logically exclusive group
with ``-allow_paths``. The timer cuts every path of such a group, so the
bounds on the two enable chains' cross paths were never seen. The new
constraints give each gated branch of the rate mux a generated clock
(``cap_w`` on the obs_w AND gate, ``cap_n`` on the obs_n AND gate),
declare the two logically exclusive, and join obs_w and obs_n by no group.
Every crossing of the capture domain is bounded on its rate clock.

The check lines of the trial run are given below.

::

   PASS  constrained  26 of 26 items passed
         note: nothing fails under the pending row lychee_orx:constrained:crossings/wide ...
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 57 exceptions match no path in any mode: set_clock_groups at constraints/clocks.sdc:38
   FAIL  sdc          31 of 33 items passed
         fail read/wide: constraints/wide.sdc:34, ... : -source_latency_included and
         -network_latency_included are not supported

The constrained check passes in all three modes, so the three pending rows
of the old group were removed.

The receiver port was tried in three forms on this database. The figures in
the following table are for rx_data[61] (input hold) and rx_cap_req (output
setup) in wide mode at SS with placement parasitics.

=========================================== ============ ============== =====================
port delays on                              input hold   output setup   outcome
=========================================== ============ ============== =====================
cap_w with -source_latency_included         +64.3 ps     +234.4 ps      sign-off reads no
                                                                        such option
cap_w                                       +104.0 ps    +274.0 ps      launch moves by the
                                                                        mux entry (34.2 ps)
obs_w, the receiver clock at the pin        +64.3 ps     +234.4 ps      kept
=========================================== ============ ============== =====================

On cap_w alone, each port delay counts from the output of the AND gate, so
input hold reads 39.7 ps better than the pin allows. The port delays
therefore stay on obs_w and obs_n, the receivers' clocks at the pin. The
timer takes cap_w as obs_w's own clock, so each port path is timed from the
edge at the pin to the capture registers through the mux and the tree.

The exclusive group of cap_w and cap_n matches no path. Each mode holds the
deselected AND gate closed, as the requirements (item 9) ask, so the
deselected rate clock reaches no register, and in shift mode the test mux
passes scan_clk alone. The group can only match paths in a mode without
that case analysis. It stays, as item 9 asks, and signoff/pending lists
``exceptions:paths`` with this reason.

2. Clock reach
==============

flow/report_clock_reach.tcl reads the clocks at every register clock pin
(``make clock_reach``). It fails where a register has no clock or two, where
the deselected rate clock reaches one, or where an enable chain flop or a
receiver port register leaves its own clock. With the case analysis of the
obs_n AND gate taken out of wide mode, it failed as it should, on 938
registers clocked by both cap_w and cap_n. The counts on the routed
database of run route-04 are given in the following table.

=========== ======== ======== ========= ============= =========================
mode        core_clk ring_clk rate      obs_w, obs_n  scan_clk
=========== ======== ======== ========= ============= =========================
wide        11,102   238      cap_w 938 7 and 7       none
narrow      11,102   238      cap_n 938 7 and 7       none
shift       none     none     none      7 and 7       12,278
=========== ======== ======== ========= ============= =========================

The 938 capture registers are the receiver port (120), the FIFO's write
side (800), the gain steps in the ring unit (15), the capture reset
synchroniser (2) and the lockup latch that leaves the capture tree. Each
enable chain's seven flops (five of the chain and two of its reset
synchroniser) stay on their receiver clock in every mode.

3. Exceptions
=============

flow/report_exceptions.tcl (``make exceptions``) reads each mode's
exceptions back from the timer and counts the endpoints that each covers.
Wide mode's exceptions are given in the following table. Narrow mode has
the same list on cap_n. Shift mode has the enable chains' bounds against
scan_clk and each other, and the reset (36 endpoints).

============ ========= ========================= ========================= =====
exception    bound     from                      to                        ends
============ ========= ========================= ========================= =====
max delay    1.111 ns  cap_w                     core_clk                  197
max delay    1.111 ns  core_clk                  cap_w                     815
max delay    2.035 ns  ring_clk                  cap_w                     13
max delay    2.035 ns  cap_w                     ring_clk                  1
max delay    1.111 ns  core_clk, ring_clk        ring_clk, core_clk        86, 103
max delay    2.035 ns  ring_clk                  obs_w                     1
max delay    4.069 ns  ring_clk                  obs_n                     1
max delay    2.035 ns  obs_w                     ring_clk                  1
max delay    4.069 ns  obs_n                     ring_clk                  1
max delay    1.111 ns  obs_w, obs_n              core_clk                  1, 1
max delay    2.035 ns  obs_w, obs_n              obs_n, obs_w              1, 1
max delay    1.111 ns  rst_n                     reset synchronisers       10
max delay    10 ns     scan_in[11:0]             first flops of chains     12
max delay    10 ns     last flops of chains      scan_out[11:0]            12
false, hold            each pair above, rst_n,   as above                  1,257
                       scan ports
============ ========= ========================= ========================= =====

Each max delay removes nothing. It replaces the clock relation of a
crossing or an asynchronous port by a bound, and its ``set_false_path
-hold`` removes the hold check of the same endpoints. Wide mode counts
1,257 endpoints on each side, narrow mode the same, and shift mode 18.
Added up, that is the 5,064 excepted endpoints that sign-off records
(5,070 in route-02). No exception lies inside one clock, so none needs a
proof or a testbench assertion. The figure max_delays_ns (17.215 ns) is
the sum of the four distinct bounds (1.111, 2.0345, 4.069 and 10 ns). The
longest bound, 10 ns, holds the scan ports in the functional modes, where
the tester leaves them static.

4. Shift hold at FF
===================

The worst hold in shift mode at FF was +2.65 ps (sign-off). The path ran
from scan_in[7] through the port buffer and two hold buffers to the scan
input of u_gram.lanes[0].u_lane.operand_qq_a[11]. The scan ports' budget
counts from the scan tree's mean arrival (142.7 ps at FF), and the chain's
first flop sat behind the Gram unit's clock gate, clocked at 167.2 ps. The
path had to cover those 24.5 ps, the 8 ps of uncertainty and the flop's
hold time. Route repair had sized it on the global-route estimate to its
6 ps margin, and routing and sign-off's extraction took 3 ps more off. The
second worst, scan_in[10] to u_solver.r_raw_q[7] (+8.3 ps), had the same
cause.

Two changes followed (commit 0ddae55). Scan stitching now starts every
chain on a flop that no clock gate drives, the nearest in the chain's own
walk, so the entry path no longer pays the gate's delay. Route repair keeps
12 ps of hold in hand in place of 6 ps, since the worst hold read 10.97 ps
after repair, 5.84 ps in the flow's own extraction and 2.65 ps at sign-off.
Run route-04 gives the result.

5. Figures
==========

The flow's and sign-off's figures of this run are given in the following
table, in ps.

================================= ============
figure                            route-03
================================= ============
setup WNS, wide, SS (sign-off)    +36.9
hold WNS, wide, FF (sign-off)     +8.5
hold WNS, shift, FF (sign-off)    +2.65
hold WNS, shift, FF (flow)        +5.84
global route overflow             0
================================= ============

Only sdc, constrained, exceptions, slack and clocks were run on this
layout.
