..
   ===========================================================================
   handoff-05.rst : hand-off views of release 1.4, per speed grade
   ===========================================================================

####################################################
Run handoff-05: hand-off views, release 1.4
####################################################

The hand-off views of release 1.4 were built by ``make handoff THREADS=3``
in the work tree, at commit f044b01, from the layout that a clean clone of
commit ca26ee9 had rebuilt (final DEF, routed netlist and synthesis netlist
equal to those of run grade-01 and of the release run release-06 by MD5).
One GDS, LEF, netlist and SPEF serve both grades. The SDC of every mode
and corner and the Liberty views of wide and narrow mode at SS and FF were
written for each grade into ``build/handoff/900m`` and ``build/handoff/1g``,
each Liberty view in an OpenROAD session of its own corner and from its
SDC without the driving cells. Each grade's SDC check read sign-off's worst
slack from a slack-only run of that grade's configuration on the same DEF
and constraints (``build/handoff_slack/GRADE``). The whole target took
120 min on a machine shared with two sign-off runs.

1. Results
==========

Every check passed. The results are given in the following table.

============= ======== ==========================================================
check         result   figures
============= ======== ==========================================================
LEF           pass     223.560 x 149.040 um, 197 pins, directions, layers and
                       shapes equal to the DEF's, M1 to M7 blocked over the
                       core, M9 free for the 69 supply pin shapes and 1.0 um
                       around them
LEF, release  equal    byte for byte equal to release 1.3's LEF (SHA-256
                       d053cb9da1119be8afc25030e8da507877510478cf043497ec292496cfb40714)
GDS           pass     513,826 cell instances as in the DEF, 441,732 filler
                       cells, every cell but the SRAM macros with a layout
netlist       pass     67,732 instances, as the DEF without fill and taps,
                       12,229 scan flops in 12 chains, every loaded net
                       annotated at SS and FF
SDC, 900m     pass     core_clk at 1111.0 ps in every file; every mode and
                       corner equal to sign-off's worst slack of
                       ``lychee_orx`` (within 0.5 ps)
SDC, 1g       pass     core_clk at 1000.0 ps in every file; every mode and
                       corner equal to sign-off's worst slack of
                       ``lychee_orx_1g`` (within 0.5 ps)
Liberty, 900m pass     351 port paths of every view agree with flat timing
                       under the grade's SDC, at most 1.0 ps optimistic and
                       20.0 ps pessimistic
Liberty, 1g   pass     the same
============= ======== ==========================================================

The SDC checks' worst slacks are given in the following table, in ps, each
beside sign-off's figure of its own grade.

============ ==================== ====================
mode, corner 900m setup, hold     1g setup, hold
============ ==================== ====================
wide SS      +136.72, +22.66      +29.05, +22.66
wide FF      +358.43, +6.09       +300.71, +6.09
narrow SS    +136.72, +22.66      +29.05, +22.66
narrow FF    +358.43, +6.09       +300.71, +6.09
shift SS     +1001.47, +4.84      +890.47, +4.84
shift FF     +930.72, +6.09       +819.72, +6.09
============ ==================== ====================

Sign-off read +4.83 ps of hold in shift mode at SS at both grades and
+890.48 ps of setup in shift mode at SS at the fast grade. The model
check's summary lines, the differences between each view and flat timing,
were the same at both grades. The figures are the view's slack less flat timing's, so a negative figure is
pessimism.

::

   model_check:   lychee_orx_1g_wide_ss       351 paths    -11.38 ring_in[6] hold        +0.55 rx_data[79] hold
   model_check:   lychee_orx_1g_wide_ff       351 paths     -5.79 ring_in[6] hold        +0.29 coef_ready hold
   model_check:   lychee_orx_1g_narrow_ss     351 paths    -11.38 ring_in[6] hold        +0.55 rx_data[67] hold
   model_check:   lychee_orx_1g_narrow_ff     351 paths     -5.79 ring_in[6] hold        +0.29 coef_ready hold

2. Fail-once
============

``make handoff_fail_once THREADS=3`` then ran every check on spoilt copies
of the views (49 min 32 s), and each of the 21 cases failed as it must,
ending with the line below. The cases are a moved pin, M5 left open, a
supply pin covered, an obstruction too near a supply pin, M9 left open, a
missing LEF and technology LEF, an unfilled and a missing GDS, a netlist
with a foreign cell, a net without parasitics, a moved pin and a missing
reference for the release LEF, an SDC that sources a file of the
installation, an SDC with early port budgets, sign-off figures of another
layout, a view with a short setup arc, each grade's SDC against the other
grade's sign-off, the standard grade's SDC and its wide view in the fast
grade's place.

::

   fail_once: every hand-off check failed on each bad input
