..
   ===========================================================================
   eco-01-freeze.rst : the coefficient freeze ECO on release 1.1's layout
   ===========================================================================

######################################################
Run eco-01: coefficient freeze ECO on release 1.1
######################################################

The freeze of release 1.2 (specification, sections 6 and 13) was built as an
ECO on release 1.1's final, filled database, in the work tree. Release 1.1's
layout came from a copy of run release-03's build, whose stage stamps equal
those of the release commit, so ``make route`` rebuilt nothing. ``make eco``
then ran ``eco/freeze.tcl`` on it at eight threads (about 80 s), and the
change's sign-off ran on the result. The ECO stage of commit c1a90a0 made
the layout that this record describes.

The stage, its make targets and specification 13.2 are those of release 1.2
(commit b9b5798), and later commits no longer hold them.

1. The stage
============

The stage found the registers by their RTL names, connected the six gates
of specification 13.2 and placed each on the nearest run of filler cells
that covers its width. Its lines were the following.

::

   freeze: u_solver.freeze_idle_gate    AND4x1_ASAP7_75t_R   at (147.150, 79.920) R0, 0.4 um from its registers, 4 fillers out
   freeze: u_solver.freeze_zero_gate    AND4x1_ASAP7_75t_R   at (77.112, 96.660) R0, 0.8 um from its registers, 4 fillers out
   freeze: u_solver.freeze_start_gate   AND2x2_ASAP7_75t_R   at (147.474, 80.190) MX, 0.5 um from its registers, 3 fillers out
   freeze: u_solver.freeze_start_n_gate INVx1_ASAP7_75t_R    at (146.772, 80.190) MX, 0.3 um from its registers, 2 fillers out
   freeze: u_solver.freeze_phase0_gate  AND2x2_ASAP7_75t_R   at (147.528, 81.000) R0, 0.2 um from its registers, 3 fillers out
   freeze: u_solver.freeze_phase3_gate  AO21x1_ASAP7_75t_R   at (147.096, 81.540) R0, 0.2 um from its registers, 3 fillers out
   freeze: 6 gates, 19 fillers out, 16 nets to route
   freeze: 2 fillers added, 0 start cells moved, 0 router violations, 0 antenna violations

Legalisation left the six gates where they were placed, with every other
cell locked. The incremental global route had no overflow (639 tracks of
demand, 408 um of new guides), and the detailed route of the 16 nets ended
with no violation. The two one-site fillers close the gaps that an AND4x1
left in a run of two-site fillers. runs/lychee_orx_eco.png shows the gates,
their nets and the nine registers that they join, and
runs/lychee_orx_eco_solver.png the five gates by the phase register.

2. Figures
==========

The figures of release 1.1 (run release-03) and of the ECO layout (the
change's whole sign-off in the work tree) are given in the following table.

====================================== ================ ================
figure                                 release 1.1      ECO
====================================== ================ ================
placed cells (sign-off)                70,739           70,745
filler cells                           436,396          436,379
cell area                              10,615.9 um2     10,616.4 um2
wire length                            389,338 um       389,436 um
setup WNS at SS, wide and narrow       +39.42 ps        +39.46 ps
hold WNS at FF, every mode             +9.39 ps         +9.39 ps
power, workload in wide mode at TT     63.74 mW         63.74 mW
cells_added, cells_removed (frozen)    --               6, 0
nets_rerouted (frozen)                 --               16
====================================== ================ ================

The flow's own extraction read the same slack before and after the ECO in
every scene (+29.14 ps setup at SS, +9.94 ps hold at FF). The 16 rerouted
nets are the 6 new and 10 changed nets of the plan, and no other net's
wires changed: a comparison of the two DEFs net by net found 6 new nets,
10 with other pins and none with other wires alone. All three goals hold
(at most 12 added, 35 removed and 32 rerouted).

Synthesis of the patched RTL gave 65,041 cells against release 1.1's
64,517. The netlist changed throughout, with other generated names, which
is why the gates were placed by hand on the released layout and the
patched synthesis serves only as the reference of the equivalence proof.

3. Sign-off of the change
=========================

The whole sign-off of lychee_orx-freeze on this layout ended
``SIGNOFF PASS lychee_orx-freeze: 29 passed``, with ``--record``, which
added the change's rows to runs/signoff.csv. equiv proved the ECO netlist
equal to the patched synthesis, and rtl proved it against the patched RTL,
so the hand-made gates are those of the RTL change. The frozen check kept
ports, pins, pin order, outline, clock tree and placement. The bench passed
its 12 runs, coverage was 99.61% of lines and 98.85% of branches, and 27 of
30 and 15 of 20 mutants were caught. The 24 gate-level runs passed on the
patched synthesis and on the ECO netlist.

The project's own checks passed on the ECO layout (``make
eco_own_checks``): the scan flush of all 12 chains, the four-state and
capture-domain simulations of the patched RTL, the floorplan holder, the
clock tree and scan measures, and the clock reach and exception reports.

4. What failed on the way
=========================

The first ECO layout named each gate like its output net. Sign-off's
netlist reader stopped on it (``Cannot add cell `\u_solver.freeze_idle'
because a signal with the same name was already created``), and so did the
scan flush's simulator. The gates now carry a ``_gate`` suffix.

The frozen check could not read release 1.1's database (``incompatible
database schema revision 0.139 > 0.129``), since sign-off reads an older
schema than the flow writes. Its start is now release 1.1's final DEF.

The plan listed the removed filler cells under ``except``. Sign-off's
frozen comparison leaves filler cells out, so the 19 names matched no
change and the check failed (``19 frozen.except names that match no
change``). The entries were dropped, and the stage lists the removed
fillers in its report. The goals, derived with the fill, were not changed.

5. Checks of the stage and CI
=============================

``make eco_fail_once`` ran the stage on three spoilt copies of its script,
and each stopped with its error. The lines were the following.

::

   eco_fail_once: hold stops as it must: Error: freeze.tcl, 439 freeze: hold under 10.0 ps in {wide_ff narrow_ff shift_ff}, setup failing in {}
   eco_fail_once: moved stops as it must: freeze: 2 fillers added, 2 start cells moved, 0 router violations, 0 antenna violations
   eco_fail_once: violation stops as it must: freeze: 2 fillers added, 0 start cells moved, 1 router violations, 0 antenna violations

The placement, antenna, overflow and supply checks of the stage were not
seen to fail: the kit's LEF states no antenna rules, and the incremental
route had no overflow.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit 87a69e7)
passed in 785 s. The change's lock, design, bench, coverage and mutant
checks ran on the patched copy (mutants 499 s at six threads), beside
release 1.1's lock, design and bench checks.
