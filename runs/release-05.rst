..
   ===========================================================================
   release-05.rst : whole sign-off of release 1.3
   ===========================================================================

###########################################
Run release-05: whole sign-off, release 1.3
###########################################

Release 1.3 is built from its sources with the freeze folded in, and gates
the clocks of the eight SRAM macros and of ten register banks of the core
(specification 14). A fresh clone of commit 3ba5d3a, with an empty build
folder and the lock beside it, ran ``make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_THREADS=10``: synthesis and every layout stage to GDS at eight
threads, the whole sign-off of lychee_orx, and the project's own checks on
its layout. It took 60 min 49 s on a shared machine and ended with exit
code 0. The figures it recorded in runs/signoff.csv were committed
(commit a47f51e), and ``signoff run --release`` then ran on the same build
in the same clone, updated to that commit. runs/release-05-signoff.txt
holds the check lines and the own checks' summary lines.

The run's synthesis netlist, routed netlist and final DEF are equal byte
for byte to those of run gating-01 in the work tree.

1. Verdicts
===========

The whole sign-off ended as follows.

::

   SIGNOFF PASS lychee_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable, since the run wrote the figures.
``signoff run --release`` on the same build, with the committed record,
ended as follows, its record check finding all 25 figures equal within its
bar.

::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
==========

Sign-off's main figures are given in the following table against release
1.2's of run release-04.

======================================== ================ ================
figure                                   release 1.2      release 1.3
======================================== ================ ================
setup WNS at SS, wide and narrow         +39.46 ps        +41.41 ps
setup WNS at SS, shift (reset recovery)  +978.39 ps       +986.11 ps
hold WNS at SS, every mode               +23.25 ps        +26.84 ps
hold WNS at FF, every mode               +9.39 ps         +11.57 ps
core tree at SS, insertion and skew      239.3, 15.8 ps   251.1, 28.1 ps
capture tree at SS (wide), same          215.3, 23.5 ps   203.1, 11.2 ps
ring tree at SS, same                    139.4, 10.5 ps   139.9, 10.8 ps
starting utilisation, SLVT share         53.93%, 3.00%    53.53%, 3.90%
static IR drop, VDD and VSS              2.39%, 2.05%     1.67%, 1.43%
power_mw, workload in wide mode at TT    63.74 mW         47.27 mW
core_power_mw (power_mw less 28.0 mW)    35.74 mW         19.27 mW
placed cells, cell area                  70,745, 10,616   69,466, 10,588
                                         um2              um2
wire length                              389,436 um       381,097 um
synthesised cells                        65,033 (1)       62,448
clock gates                              4                22
hold buffers of the hold repair          3,185            4,040
exceptions, endpoints under them         71, 12,920       71, 12,920
gate-level runs                          24 of 24         24 of 24
mutants, all and control                 27 of 30, 15/20  27 of 30, 15/20
coverage, lines and branches             99.61%, 98.85%   99.61%, 98.85%
fold_cycles x lanes                      77,884           77,884
DRC, LVS                                 pass, pass       pass, pass
======================================== ================ ================

(1) The patched RTL's synthesis of release 1.2, its equivalence reference.
Release 1.1's synthesis, which release 1.2's layout kept, had 64,509 cells.

``core_power_mw`` is 46.1% below the baseline of 35.723 mW and within the
goal of 20.87 mW (specification 14.4 and 14.7). Power, IR drop and every
path through a macro rest on the macros' typical-only views and are
estimates.

3. Own checks
=============

Every own check passed on the layout. The scan flush passed on all 12
chains. The four-state and capture-domain simulations passed, with a
shortest capture clock phase of 1.0010 ns. The floorplan holder and the
layout measures passed, with a starting utilisation of 53.53%, an SLVT
share of 3.90% and 69,466 placed cells (1.39 times the plan). The clock
gate measure found 4 unit, 8 macro and 10 inferred gates, one level deep,
with every SE on ``scan_en``. The clock trees were within their limits in
every mode at SS and FF (core at SS: insertion 251.1 ps, skew 28.1 ps), and
all 22 gate enables were timed, with at least +650.3 ps of setup and
+89.5 ps of hold. The clock reach and exception reports were unchanged
(938 capture registers, 30, 30 and 12 exceptions).

4. Not run
==========

The hand-off views were built from the layout of run gating-01, which this
run rebuilt byte for byte (run handoff-04). The macro clock watch on the
routed netlist is not part of ``make signoff`` and ran on the same netlist
in run macro-clock-01. CI is not part of ``make signoff`` and ran apart
(section 5).

5. CI
=====

.ci/run ran with an empty HOME in a clean clone of commit 5fbbac8, whose
design, flow and checks are those of this run, with the lock beside it. It
passed, and ``make test`` took 759 s (12 min 41 s in all), within the 20
minutes that CI is given.
