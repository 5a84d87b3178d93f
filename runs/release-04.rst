..
   ===========================================================================
   release-04.rst : whole sign-off of releases 1.1 and 1.2
   ===========================================================================

########################################################
Run release-04: whole sign-off of releases 1.1 and 1.2
########################################################

Release 1.2 is release 1.1 with the coefficient freeze, made as an ECO on
its final database (run eco-01). A fresh clone of commit 87a69e7, with an
empty build folder and the lock beside it, ran ``make signoff
SIGNOFF_OPTIONS=--release SIGNOFF_THREADS=10``: synthesis and every layout
stage of release 1.1 to GDS at eight threads, the patched copy, its
synthesis and the ECO stage, then the whole sign-off of lychee_orx with the
release bars and the project's own checks on its layout, and the same for
lychee_orx-freeze on the ECO layout. The whole run took 1 h 44 min on a
shared machine. runs/release-04-signoff.txt holds the check lines of
both sign-offs.

The release bars include the record check, which compares each run's
figures with runs/signoff.csv. Its lychee_orx rows come from run release-03
and its lychee_orx-freeze rows from run eco-01, each on a layout that this
run rebuilt.

1. Verdicts
===========

The two sign-offs ended as follows.

::

   SIGNOFF PASS lychee_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lychee_orx-freeze: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 24 of 24 figures for release 1.1, all equal to run
release-03's, and 24 of 24 for lychee_orx-freeze against run eco-01's. The
change's frozen and goals checks passed (6 cells added, 0 removed, 16 nets
rerouted). signoff/pending is empty. ``make signoff`` ended with exit code
0, so every own check passed on both layouts.

2. Figures
==========

Sign-off's main figures are given in the following table, for release 1.1
and for the ECO layout of release 1.2.

======================================== ================ ================
figure                                   release 1.1      release 1.2
======================================== ================ ================
setup WNS at SS, wide and narrow         +39.42 ps        +39.46 ps
hold WNS at FF, every mode               +9.39 ps         +9.39 ps
clock slew at register pins, TT          44.9 ps          44.9 ps
static IR drop, VDD                      2.39% (16.7 mV)  2.39% (16.7 mV)
power, workload in wide mode at TT       63.74 mW         63.74 mW
placed cells, cell area                  70,739, 10,616   70,745, 10,616
                                         um2              um2
wire length                              389,338 um       389,436 um
synthesised cells                        64,509           65,033
exceptions, endpoints under them         71, 12,920       71, 12,920
gate-level runs                          24 of 24         24 of 24
mutants, all and control                 28 of 30, 16/20  27 of 30, 15/20
coverage, lines and branches             99.50%, 98.62%   99.61%, 98.85%
fold_cycles x lanes                      77,884           77,884
cells added, removed, nets rerouted      --               6, 0, 16
DRC, LVS                                 pass, pass       pass, pass
======================================== ================ ================

Release 1.1's figures equal run release-03's, and the ECO layout's equal
run eco-01's. The synthesised cells of release 1.2 are the patched RTL's
synthesis, the equivalence reference of the change; the layout keeps
release 1.1's netlist and adds six gates. The change's mutant draw differs
from release 1.1's in two places: mutant 28, the decode of ``SWEEPS = 0``
into ``sweeps_latched``, is now proved to change no output, since the
freeze leaves that branch unused, and its replacement, mutant 30 (a bit of
the aligner's latched fraction), survives. Mutant 101 of the divider
survives because its proof stopped undecided, where release 1.1's draw had
proved it.

3. Own checks
=============

The project's own checks ran on each layout after its sign-off. Their
outcomes are given in the following table.

=============================== ================================ ================================
check                           release 1.1                      release 1.2
=============================== ================================ ================================
scan flush                      12 of 12 chains                  12 of 12 chains
four-state simulation           13 passed, 0 failed              13 passed, 0 failed (patched RTL)
capture-domain simulation       4 runs of 22, 1.0010 ns          4 runs of 22, 1.0010 ns (patched
                                                                 RTL)
floorplan holder, scan chains   pass, 12 chains of 1,019 to      pass, the same, and the holder
                                1,020 flops                      on the ECO's final DEF
SLVT share, cell count          3.00%, 1.41 times the plan       3.00%, 1.41 times the plan
clock trees, SS and FF          every figure within its limit    every figure within its limit,
                                                                 the same figures
clock reach                     938 capture registers under      the same
                                cap_w and cap_n in wide and
                                narrow
exception report                30, 30 and 12 exceptions         the same
=============================== ================================ ================================

4. Not run
==========

The hand-off views were not rebuilt from this run's layouts. They were
built from the ECO layout of run eco-01 (run handoff-03), whose DEF this
run rebuilt byte for byte (DEF, netlist and the patched synthesis equal
those of the work tree). CI is not part of ``make signoff``. It ran on the
same commit in a clean clone and passed in 785 s (run eco-01).
