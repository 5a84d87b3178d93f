..
   ===========================================================================
   release-02.rst : whole sign-off of the release constraints
   ===========================================================================

###################################################
Run release-02: whole sign-off, release constraints
###################################################

Commit f9542ba moved the case analysis of the functional modes from the
deselected AND gate's enable pin to the deselected input of the rate mux's
OR gate. With the AND gate held, the open timer warned that the deselected
rate clock had no path from its receiver clock (warning 1062), which the
hand-off SDC check does not accept. Holding the OR input keeps both rate
clocks' paths and both AND gates' gating checks, and still stops the
deselected rate clock before any register. Since the constraints feed
synthesis and every stage, the release was run again.

A fresh clone of commit 33e21cf, with an empty build folder, ran
``make signoff SIGNOFF_OPTIONS=--record``: synthesis and every layout stage
to GDS at eight threads, the whole sign-off at eight cores (42 minutes on a
shared machine) and the project's own checks. Its figures are in
runs/signoff.csv, and runs/release-02-signoff.txt holds the check lines of
its log.

1. Verdict
==========

The run ended as follows.

::

   SIGNOFF OPEN lychee_orx (not signed off): 27 passed; open: exceptions;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

As in release-01, every check passed but exceptions, which is open on its
pending row: the exclusive group of cap_w and cap_n matches no path in any
mode (runs/route-03-crossings.rst, section 1). Holding the OR gate's input
in place of the AND gate's enable pin is the second form of the case
analysis tried, and it leaves the group without a path just the same, since
either form stops the deselected rate clock before the capture tree. Only a
mode without that case analysis would give the group a path, and the
requirements (item 9) ask for it in every mode. The design is therefore not
signed off.

2. Figures
==========

Sign-off's main figures are given in the following table, beside those of
release-01.

======================================== ================ ================
figure                                   release-01       release-02
======================================== ================ ================
setup WNS at SS, wide and narrow         +45.0 ps         +38.1 ps
setup WNS at SS, shift                   +1010.1 ps       +1024.1 ps
hold WNS at FF, every mode               +10.3 ps         +4.6 ps
hold WNS at SS, wide and narrow          +25.3 ps         +25.1 ps
hold WNS at SS, shift                    +25.3 ps         +18.0 ps
clock slew at register pins, TT          42.2 ps          42.0 ps
static IR drop, VDD                      2.39%            2.39% (16.7 mV)
static IR drop, VSS                      2.05%            2.05% (14.3 mV)
power, workload in wide mode at TT       63.76 mW         63.74 mW
placed cells, cell area                  70,080, 10,571   70,819, 10,628
                                         um2              um2
gate-level runs                          24 of 24         24 of 24
mutants, all and control                 28 of 30, 16/20  28 of 30, 16/20
coverage, lines and branches             99.50%, 98.62%   99.50%, 98.62%
fold_cycles x lanes                      77,884           77,884
DRC, LVS                                 pass, pass       pass, pass
======================================== ================ ================

The worst hold path at FF, in every mode, is a scan link from
u_cap_writer.wr_data_obs[20] to the scan input of
u_solver.full_product[41]. The link has no logic, and its capture flop sits
behind the solver's clock gate, clocked 29.9 ps after the launch flop. Route
repair had left it at 12 ps or more on the global-route estimate, and the
flow's own extraction read 4.80 ps after detailed routing, within 0.2 ps of
sign-off. The margin is positive but thin. A hold ECO on the routed
database against the extracted parasitics would restore it, and was not
run for this release.

3. Own checks
=============

After the sign-off command, ``make -k own_checks`` ran the scan flush of
the routed netlist, the four-state reset simulation, the capture-domain
simulation and ``make measures``. Every own check passed. Their results
are given in the following table.

==================================== =========================================
check                                result
==================================== =========================================
scan flush, routed netlist           all 12 chains, no mismatch
four-state reset simulation          13 passed, 0 failed
capture-domain simulation            4 runs, 22 checks each passed, shortest
                                     capture clock phase 1.0010 ns
floorplan holder                     every check passes, starting utilisation
                                     53.98%, aspect 1.5000
SLVT share                           3.43% (2,430 of 70,819 cells)
scan chains                          12 of 1,018 to 1,020 flops (0.20%)
clock trees, SS                      core 265.9 ps / 19.6 ps, capture 208.7
                                     ps (wide) and 239.3 ps (narrow) / 19.0
                                     ps, ring 139.6 ps / 9.8 ps
clock trees, FF                      core 172.9 ps / 16.9 ps, capture 136.4
                                     and 155.6 ps / 14.3 ps, ring 90.9 ps /
                                     6.0 ps
scan_clk over the three trees        48.3 ps at SS, 37.7 ps at FF (limit 80)
clock reach (1)                      cap_w alone at the 938 capture registers
                                     in wide mode, cap_n alone in narrow,
                                     scan_clk in shift; each enable chain on
                                     its receiver clock
exception report (1)                 26 exceptions in wide and in narrow, 12
                                     in shift, 5,064 endpoints added up
==================================== =========================================

(1) Run on the release database after the release run, with the scripts of
commit 33e21cf, since ``make signoff`` of that commit did not run them.

Clock figures are insertion over skew, from the clock pin and through the
mux, on the routed database with the flow's extraction. The capture tree
from obs_n_clk runs 30.6 ps later than from obs_w_clk at SS, all of it
ahead of the mux (the mux output is reached at 119.5 ps against 88.9 ps).
Its cause was not examined, since both stay well within 350 ps.
``make signoff`` exited 0: SIGNOFF OPEN exits 0 and every own check passed.
