..
   ===========================================================================
   handoff-02.rst : hand-off views of the release-03 layout and their checks
   ===========================================================================

###########################################
Run handoff-02: hand-off views, release-03
###########################################

The hand-off views were built and checked on the layout of run release-03
(commit 7852583). The layout was first built by ``make signoff`` in the
work tree with the design, constraints and flow of that commit, and its
``final.odb``, ``final.def``, ``final.gds`` and ``final.v`` were copied into
a folder of their own. Run release-03 then rebuilt the layout from a clean
clone. Its ``final.odb``, ``final.def`` and ``final.v`` equal the copies
byte for byte (DEF ``2aa5b745``). The two GDS files differ in 1,362 bytes,
all of them inside the date fields of the library and structure headers, so
the views are those of the release layout.

1. How the run was made
=======================

``HANDOFF_FROM`` named the copy, and ``PNR_DIR`` and ``BUILD_DIR`` named an
empty folder, as in run handoff-01. The SDC check read sign-off's figures
from the ``report.json`` of the work tree's sign-off run on the same layout
and constraints, held as it stood with ``make -o``, and the hashes of the
DEF and constraints that the run read were written beside it. Its slacks
equal those of run release-03.

The first build, with the scripts of commit 7852583, failed in the model
check alone. Both rate clocks now reach the receiver port registers, and
the view writer gave each rx port arcs from both receiver clock pins. A
view has no internal clock to carry the exclusive group of the receiver
clock and the other rate clock, so the check timed narrow mode's outputs
against the arcs of ``obs_w_clk``. Its lines were the following.

::

   model_check:   lychee_orx_narrow_ss    351 paths   -1913.48 rx_gain_step[5] setup   +0.48 rx_data[65] hold
   model_check:   lychee_orx_narrow_ff    351 paths   -1913.52 rx_gain_step[5] setup   +0.17 ring_in_frame hold
   model_check: 2 misses

Commit 58c1dec keeps in each view the rx arcs of the mode's receiver clock
alone, and leaves out those of the other receiver clock (212 of 424 arcs in
each view). The views and checks were then built again with
``make -j 4 handoff THREADS=1`` (23 minutes on a shared machine).

2. Results
==========

Every check passed, and the timer read every SDC file without a warning.
The results are given in the following table.

============= ======== ==========================================================
check         result   figures
============= ======== ==========================================================
LEF           pass     223.560 x 149.040 um, 197 pins, directions, layers and
                       shapes equal to the DEF's, M1 to M7 blocked over the
                       core, M8 over the die, M9 over the die but for the 69
                       supply pin shapes and 1.0 um around them
GDS           pass     top cell ``lychee_orx`` alone, 511,505 instances as in
                       the DEF, 436,396 fillers, extent within the die
netlist, SPEF pass     70,747 instances, as the DEF without fill and taps,
                       12,229 scan flops on 12 chains, 0 nets without
                       parasitics at SS and FF, 364 drivers without a load
SDC           pass     six files stand alone, read without a warning, worst
                       setup and hold equal to sign-off's within 0.01 ps
Liberty       pass     351 port paths in each of the four views, view minus
                       flat slack from -15.89 to +0.48 ps
============= ======== ==========================================================

The SDC check's table was the following.

::

   sdc_check: mode     corner side     hand-off   sign-off
   sdc_check: wide     ss     setup      +39.42     +39.42
   sdc_check: wide     ss     hold       +23.25     +23.25
   sdc_check: wide     ff     setup     +350.58    +350.58
   sdc_check: wide     ff     hold        +9.39      +9.39
   sdc_check: narrow   ss     setup      +39.42     +39.42
   sdc_check: narrow   ss     hold       +23.25     +23.25
   sdc_check: narrow   ff     setup     +350.58    +350.58
   sdc_check: narrow   ff     hold        +9.39      +9.39
   sdc_check: shift    ss     setup     +978.39    +978.39
   sdc_check: shift    ss     hold       +23.25     +23.25
   sdc_check: shift    ff     setup     +917.84    +917.84
   sdc_check: shift    ff     hold        +9.39      +9.39
   sdc_check: every mode's file stands alone and gives sign-off's worst slack within 0.5 ps

The model check's summary lines were the following.

::

   model_check:   lychee_orx_wide_ss      351 paths    -15.89 coef_ready setup       +0.48 rx_data[63] hold
   model_check:   lychee_orx_wide_ff      351 paths     -7.09 ring_in[5] setup       +0.17 ring_in_frame hold
   model_check:   lychee_orx_narrow_ss    351 paths    -15.89 coef_ready setup       +0.48 rx_data[65] hold
   model_check:   lychee_orx_narrow_ff    351 paths     -7.09 ring_in[5] setup       +0.17 ring_in_frame hold
   model_check: every port path of every view agrees with flat timing, at most 1.0 ps optimistic and 20.0 ps pessimistic

The abstract check's lines on the supply pins were the following.

::

   abstract_check: pass: 69 supply pin shapes on M9 (VDD 34, VSS 35), none under the 4 obstruction rectangles on M9
   abstract_check: pass: obstructions on M9 keep 1.000 um from them, the spacing of M9 for the widest shapes at a parallel run of 144.738 um
   abstract_check: pass: obstructions on M8 cover the die (0, 0) to (223.56, 149.04) um, in 1 RECT
   abstract_check: pass: obstructions on M9 cover the die (0, 0) to (223.56, 149.04) um but for the 69 supply pin shapes and their clearance, in 4 RECT

The changes against run handoff-01 are given in the following table.

============================== ==================== ====================
figure                         handoff-01           handoff-02
============================== ==================== ====================
GDS instances, fillers         511,110, 435,921     511,505, 436,396
netlist instances              70,827               70,747
M9 in the LEF                  blocked over the     blocked but for the
                               die, pins included   supply pins
SDC setup at SS, wide          +38.07 ps            +39.42 ps
SDC hold at FF, every mode     +4.64 ps             +9.39 ps
rx arcs in each view           one receiver clock   one receiver clock
                               (the other stopped   (the other's arcs
                               by case analysis)    left out)
view minus flat, SS            -14.99 to +0.59 ps   -15.89 to +0.48 ps
view minus flat, FF            -8.34 to +0.27 ps    -7.09 to +0.17 ps
============================== ==================== ====================

3. Each check on spoilt inputs
==============================

``make handoff_fail_once`` with the same settings ran every check on a
spoilt copy of its view. Its lines on the abstract were the following,
long lines cut.

::

   fail_once: abstract_moved_pin fails as it must (exit 1): abstract_check: MISS: pin layers and shapes equal the DEF's but for ['coef_band']
   fail_once: abstract_open_m5 fails as it must (exit 1): abstract_check: MISS: obstructions on M5 cover the core (2.16, 2.16) to (221.40, 146.88) um
   fail_once: abstract_covered_pin fails as it must (exit 1): abstract_check: MISS: 69 supply pin shapes on M9 (VDD 34, VSS 35), 1 under obstructions on M9: ['VSS']
   fail_once: abstract_near_pin fails as it must (exit 1): abstract_check: MISS: obstructions on M9 keep 1.000 um from them, ...
   fail_once: abstract_open_m9 fails as it must (exit 1): abstract_check: MISS: obstructions on M9 cover the die (0, 0) to (223.56, 149.04) um but ...

4. Not checked
==============

No chip was built with these views. The abstract leaves each M9 supply pin
free with the layer's spacing to wide shapes, but no chip router was run
against it as a check. The Liberty views carry no OCV, so the chip must
derate the block's instance. The GDS has fillers but no metal density fill.
