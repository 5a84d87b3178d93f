..
   ===========================================================================
   release-03.rst : whole sign-off of release 1.1
   ===========================================================================

####################################################
Run release-03: whole sign-off of release 1.1
####################################################

Release 1.1 holds the rate select after its synchronisers in every mode
(runs/route-07-rate-select.rst), adds the hold repair stage on the routed
database (runs/route-06-hold-eco.rst) and models the select buffers in the
project's own simulations. A fresh clone of commit 7852583, with an empty
build folder, ran ``make signoff SIGNOFF_OPTIONS=--record``: synthesis and
every layout stage to GDS at eight threads, the whole sign-off at eight
cores (51 minutes on a shared machine) and the project's own checks. Its
figures are in runs/signoff.csv, and runs/release-03-signoff.txt holds the
check lines of its log. ``signoff run signoff/lychee_orx.toml --release``
then ran on the same build, with its own output folder.

A first clone of commit 57756a3 was stopped during synthesis. The whole
sign-off of the same design in the work tree had shown that the four-state
and capture-domain simulations did not build, because they had no model of
the new select buffers. Commit 7852583 adds it.

1. Verdict
==========

The run ended as follows.

::

   SIGNOFF PASS lychee_orx: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The exceptions check, open in runs release-01 and release-02, passes:
0 of 71 exceptions match no path in any mode. signoff/pending is empty.
The run with ``--release`` passed as well (section 3).

2. Figures
==========

Sign-off's main figures are given in the following table, beside those of
release-02.

======================================== ================ ================
figure                                   release-02       release-03
======================================== ================ ================
setup WNS at SS, wide and narrow         +38.1 ps         +39.4 ps
setup WNS at SS, shift (reset recovery)  +1024.1 ps       +978.4 ps
hold WNS at FF, every mode               +4.6 ps          +9.4 ps
hold WNS at SS, every mode               +25.1, +18.0 ps  +23.3 ps
clock slew at register pins, TT          42.0 ps          44.9 ps
static IR drop, VDD                      2.39% (16.7 mV)  2.39% (16.7 mV)
static IR drop, VSS                      2.05% (14.3 mV)  2.05% (14.4 mV)
power, workload in wide mode at TT       63.74 mW         63.74 mW
placed cells, cell area                  70,819, 10,628   70,739, 10,616
                                         um2              um2
exceptions, endpoints under them         57, 5,064        71, 12,920
gate-level runs                          24 of 24         24 of 24
mutants, all and control                 28 of 30, 16/20  28 of 30, 16/20
coverage, lines and branches             99.50%, 98.62%   99.50%, 98.62%
fold_cycles x lanes                      77,884           77,884
DRC, LVS                                 pass, pass       pass, pass
======================================== ================ ================

The worst hold path at FF, in every mode, is now a scan link inside the
solver, u_solver.operand_d_q[2] to the scan input of
u_solver.u_mult_qq.low_product_reg[17]. The flow's own extraction read
+9.94 ps after detailed routing, above the hold repair's margin of 8 ps, so
stage 15_hold_eco found no endpoint to repair on this layout and left it
as it was (``hold eco: hold margin of 8.0 ps missed in {}``). Sign-off read
+9.39 ps.

3. Release bars
===============

``signoff run signoff/lychee_orx.toml --release -j 8`` ran the whole
sign-off again on the build of the run, into a folder of its own.

Every check passed again, and the record check compared the figures with
runs/signoff.csv of the run, 24 of 24 within their bounds. The report holds
``"release": true`` and nothing open or not run. It ended as follows
(44 minutes on a shared machine).

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lychee_orx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

4. Own checks
=============

After the sign-off command, ``make -k own_checks`` ran the scan flush of
the routed netlist, the four-state reset simulation, the capture-domain
simulation, ``make measures``, the clock reach report and the exception
report. Their results are given in the following table.

Every own check passed, and ``make signoff`` exited 0.

==================================== =========================================
check                                result
==================================== =========================================
scan flush, routed netlist           all 12 chains, no mismatch
four-state reset simulation          13 passed, 0 failed
capture-domain simulation            4 runs, 22 checks each passed, shortest
                                     capture clock phase 1.0010 ns
floorplan holder                     every check passes, starting utilisation
                                     53.93%, aspect 1.5000
SLVT share                           3.00% (2,122 of 70,739 cells)
scan chains                          12 of 1,019 to 1,020 flops (0.10%)
clock trees, SS                      core 239.3 ps / 15.8 ps, capture 215.3
                                     ps (wide) and 214.1 ps (narrow) / 23.5
                                     ps, ring 139.4 ps / 10.5 ps
clock trees, FF                      core 159.8 ps / 17.0 ps, capture 140.9
                                     and 140.0 ps / 15.6 ps, ring 92.3 ps /
                                     6.4 ps
scan_clk over the three trees        48.2 ps at SS, 35.4 ps at FF (limit 80)
clock reach                          each select held as expected and seen
                                     at its enable input; cap_w and cap_n
                                     together at the 938 capture registers
                                     in wide and narrow, scan_clk alone in
                                     shift; each enable chain on its
                                     receiver clock
exception report                     30 exceptions in wide and in narrow, 12
                                     in shift, 7,116 endpoints added up
==================================== =========================================

Clock figures are insertion over skew, from the clock pin and through the
mux, on the routed database with the flow's extraction. The capture tree
from ``obs_n_clk`` now reaches the capture registers within 1.2 ps of the
one from ``obs_w_clk`` at SS (release-02: 30.6 ps later), because the tree
builder sees both rate clocks at the mux and balances the obs_n branch.
