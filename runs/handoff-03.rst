..
   ===========================================================================
   handoff-03.rst : hand-off views of the freeze ECO layout
   ===========================================================================

###############################################
Run handoff-03: hand-off views, freeze ECO
###############################################

The hand-off views of release 1.2 were built from the layout of the freeze
ECO (run eco-01) by ``make eco_handoff`` in the work tree, with the ECO
stage of commit c1a90a0 on release 1.1's final database. The target runs
the views and checks of mk/handoff.mk with the ECO's folder as
``HANDOFF_FROM`` and the change's configuration, lychee_orx-freeze, as the
source of sign-off's slack, and then compares the LEF with release 1.1's.

``make eco_handoff`` and the ECO stage are those of release 1.2 (commit
b9b5798), and later commits no longer hold them.

1. Results
==========

Every check passed, and the timer read every SDC file without a warning.
The results are given in the following table.

============= ======== ==========================================================
check         result   figures
============= ======== ==========================================================
LEF           pass     223.560 x 149.040 um, 197 pins, directions, layers and
                       shapes equal to the DEF's, M1 to M7 blocked over the
                       core, M9 free for the 69 supply pin shapes and 1.0 um
                       around them
LEF, release  equal    byte for byte equal to release 1.1's LEF, built from
                       release 1.1's final database in the same tree
                       (SHA-256 d053cb9da1119be8...)
GDS           pass     511,494 cell instances as in the DEF, 436,379 filler
                       cells, every cell but the SRAM macros with a layout
netlist       pass     70,753 instances, as the DEF without fill and taps,
                       12,229 scan flops in 12 chains, every loaded net
                       annotated at SS and FF
SDC           pass     every mode and corner within 0.5 ps of sign-off's
                       worst slack (section 2)
Liberty       pass     every port path of every view agrees with flat timing,
                       at most 1.0 ps optimistic and 20.0 ps pessimistic
============= ======== ==========================================================

The netlist holds six instances more than release 1.1's views (70,747), the
six gates of the change. The GDS holds 17 filler cells fewer than release
1.1's, since the stage took 19 out and put 2 in.

2. Slack of the SDC files
=========================

The SDC check read sign-off's worst slack from a slack-only run of
lychee_orx-freeze on the same DEF and constraints. Its lines for the
functional modes were the following.

::

   sdc_check: pass: wide ss worst setup +39.46 ps, sign-off +39.46 ps
   sdc_check: pass: wide ss worst hold +23.25 ps, sign-off +23.25 ps
   sdc_check: pass: wide ff worst setup +350.92 ps, sign-off +350.92 ps
   sdc_check: pass: wide ff worst hold +9.39 ps, sign-off +9.39 ps
   sdc_check: pass: narrow ss worst setup +39.46 ps, sign-off +39.46 ps
   sdc_check: pass: narrow ff worst hold +9.39 ps, sign-off +9.39 ps

Shift mode gave +978.39 ps of setup and +23.25 ps of hold at SS, and
+917.84 ps and +9.39 ps at FF, each equal to sign-off's.

The model check's summary lines were the following. The figures are the
view's slack less flat timing's, so a negative figure is pessimism.

::

   model_check:   lychee_orx_wide_ss      351 paths    -13.75 ring_in[0] setup       +0.48 rx_data[63] hold
   model_check:   lychee_orx_wide_ff      351 paths     -7.09 ring_in[5] setup       +0.17 ring_in_frame hold
   model_check:   lychee_orx_narrow_ss    351 paths    -13.75 ring_in[0] setup       +0.48 rx_data[65] hold
   model_check:   lychee_orx_narrow_ff    351 paths     -7.09 ring_in[5] setup       +0.17 ring_in_frame hold

In release 1.1's views the most pessimistic path at SS was coef_ready, at
-15.89 ps (run handoff-02). coef_ready ends a transfer and so reaches the
phase register, whose D inputs the ECO moved behind two new gates; why its
view and flat figures now differ by less was not read.

3. Not run
==========

The checks' fail-once cases (``make handoff_fail_once``) were not run on
these views. They ran on release 1.1's views (run handoff-02), and the
checks have not changed since. The views were built in the work tree, not
from a clean clone.
