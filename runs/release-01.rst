..
   ===========================================================================
   release-01.rst : whole sign-off from a clean checkout
   ===========================================================================

##############################################
Run release-01: whole sign-off, clean checkout
##############################################

A fresh clone of commit 4bb7530, with an empty build folder, ran
``make signoff SIGNOFF_OPTIONS=--record``. Make rebuilt synthesis and every
layout stage to GDS at eight threads, ran the whole sign-off at eight cores
(``signoff run signoff/lychee_orx.toml -j 8 --record``, 41 minutes on a
shared machine) and then the project's own checks. The layout scripts are
those of run route-05, whose flow figures the run repeated exactly. Its
figures are in runs/signoff.csv, and runs/release-01-signoff.txt holds the
check lines of its log.

1. Verdict
==========

The run ended as follows.

::

   SIGNOFF OPEN lychee_orx (not signed off): 27 passed; open: exceptions;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but one passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and goals. The exceptions check is open on its
pending row: the exclusive group of cap_w and cap_n matches no path in any
mode, because each mode's case analysis stops the deselected rate clock, as
the requirements (item 9) ask (runs/route-03-crossings.rst, section 1). The
design is therefore not signed off.

2. Figures
==========

Sign-off's main figures are given in the following table.

======================================== =====================================
figure                                   release-01
======================================== =====================================
setup WNS at SS, wide and narrow         +45.0 ps
setup WNS at SS, shift                   +1010.1 ps
hold WNS at FF, every mode               +10.3 ps
hold WNS at SS, every mode               +25.3 ps
clock slew at register pins, TT          42.2 ps (limit 60)
static IR drop, VDD                      2.39%, 16.7 mV at u_sums1
static IR drop, VSS                      2.05%, 14.3 mV at u_cap0_obs
power, workload in wide mode at TT       63.76 mW (macros estimated)
placed cells, cell area                  70,080, 10,571 um2
gate-level runs                          24 of 24
mutants, all and control                 28 of 30, 16 of 20
coverage, lines and branches             99.50%, 98.62%
fold_cycles x lanes                      38,942 x 2 = 77,884 (limit 81,900)
DRC, LVS                                 pass, pass
excepted endpoints, exceptions           5,064, 57
======================================== =====================================

The worst hold path at FF is a scan link inside a chain,
u_solver.operand_d_i[4] to the scan input of u_solver.u_mult_ii.p[21], in
every mode. The worst setup path at SS runs inside the solver's
multipliers. SRAM power and every path through a macro rest on estimates,
since the macros have typical views only and the requirements give their
power for the IR analysis.

3. Own checks
=============

After the sign-off command, ``make -k own_checks`` ran the scan flush of
the routed netlist, the four-state reset simulation, the capture-domain
simulation and ``make measures`` (floorplan holder, SLVT share, cell count,
scan chains and the clock trees on the routed database with its
extraction). Their results are in section 4 once the run has ended.
