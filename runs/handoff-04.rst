..
   ===========================================================================
   handoff-04.rst : hand-off views of the gated layout
   ===========================================================================

###############################################
Run handoff-04: hand-off views, release 1.3
###############################################

The hand-off views of release 1.3 were built from the gated layout of run
gating-01 by ``make handoff THREADS=2`` in the work tree. The clean run
release-05 rebuilt that layout byte for byte (final DEF, routed netlist and
synthesis netlist equal by SHA-256), so the views are those of the release
layout. The SDC check read sign-off's worst slack from a slack-only run of
``lychee_orx`` on the same DEF and constraints.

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
LEF, release  equal    byte for byte equal to release 1.2's LEF of run
                       handoff-03 (SHA-256 d053cb9da1119be8...)
GDS           pass     510,569 cell instances as in the DEF, 436,733 filler
                       cells, every cell but the SRAM macros with a layout
netlist       pass     69,474 instances, as the DEF without fill and taps,
                       12,229 scan flops in 12 chains, every loaded net
                       annotated at SS and FF
SDC           pass     every mode and corner equal to sign-off's worst slack
                       (within 0.5 ps)
Liberty       pass     351 port paths of every view agree with flat timing,
                       at most 1.0 ps optimistic and 20.0 ps pessimistic
============= ======== ==========================================================

The SDC check's lines for the functional modes were the following.

::

   sdc_check: pass: wide ss worst setup +41.41 ps, sign-off +41.41 ps
   sdc_check: pass: wide ss worst hold +26.84 ps, sign-off +26.84 ps
   sdc_check: pass: wide ff worst setup +331.57 ps, sign-off +331.57 ps
   sdc_check: pass: wide ff worst hold +11.57 ps, sign-off +11.57 ps

Shift mode gave +986.11 ps of setup (the reset's recovery) and +26.84 ps of
hold at SS, and +924.38 ps and +11.57 ps at FF, each equal to sign-off's.
The model check's summary lines were the following. The figures are the
view's slack less flat timing's, so a negative figure is pessimism.

::

   model_check:   lychee_orx_wide_ss      351 paths     -8.49 ring_in[6] hold        +0.47 rx_valid hold
   model_check:   lychee_orx_wide_ff      351 paths     -4.22 ring_in[6] hold        +0.20 ring_in_frame hold
   model_check:   lychee_orx_narrow_ss    351 paths     -8.49 ring_in[6] hold        +0.47 rx_valid hold
   model_check:   lychee_orx_narrow_ff    351 paths     -4.22 ring_in[6] hold        +0.20 ring_in_frame hold

Each Liberty view was written in a session of its own corner, so the fast
views carry the fast corner's delays alone.

2. Not run
==========

``make handoff_fail_once`` was not run on these views. The checks are
unchanged since run handoff-02, where each failed on its spoilt inputs.
