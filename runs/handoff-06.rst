..
   ===========================================================================
   handoff-06.rst : hand-off views of both variants, and the derivative's own
   ===========================================================================

######################################################
Run handoff-06: hand-off views of the four-lane block
######################################################

The hand-off was written for the two-lane block alone. Its files were
named ``lychee_orx``, each grade's sign-off configuration was fixed in
``mk/handoff.mk``, the constraints were read without the variant's layout
settings, and the LEF was held to release 1.3's. Run as it stood for the
derivative, it would have named the views as release 1.4's, read
``signoff/lychee_orx.toml`` for sign-off's slack, and written shift-mode
files without the receiver inputs' 50 ps hold, because
``ORX_SHIFT_RX_HOLD`` never reached ``flow/handoff/sdc.tcl``.

``mk/handoff.mk`` now takes the file names from ``VARIANT``
(``lychee_orx_l4.lef``, ``900m/lychee_orx_l4_900m_shift_ss.sdc``), with the
cell ``lychee_orx`` in every view. The sign-off configuration of each grade
is the variant's ``SIGNOFF_CONFIG_<grade>``. The layout settings reach every
constraint read, the sign-off run and the checks. The release-1.3 LEF check
binds the two-lane block alone, and the abstract check of every variant
also holds the LEF and DEF to the die of its pinned core. The SDC check
reads, in each shift-mode file, the receiver inputs' ``-min`` input delay
less the early ``scan_clk`` arrival at the reference register that the
file names, as OpenSTA times that arrival, and holds it to
``ORX_SHIFT_RX_HOLD`` within 0.5 ps. It also holds every clock arrival
that a file names beside its port budgets to the timer's at that register
(section 4.1). ``make handoff_fail_release`` puts release 1.4's views in
the derivative's place, and ``make handoff_fail_once`` of the derivative
runs it after the spoilt copies.

1. How the run was made
=======================

The layouts were read from copies, so that a later run of the flow could
not change them under the views. Release 1.4's ``final.odb``,
``.def``, ``.gds``, ``.v`` and ``.spef`` were copied from ``build/pnr`` to
``build/handoff_test/from_two_lane`` (DEF ``ec99d5726cb3``, the DEF of run
handoff-05). The derivative's flow first wrote a routed layout at 19:29
and then started again from the floorplan. Its second layout, whose
``18_gds`` step ended at 19:50, was copied to
``build/handoff_test/from_l4`` (DEF ``d096243d7fc0``), and the SHA-256 of
each copy was compared with its original. No run was started on the first
layout. The flow wrote a third layout at 20:25, from its hold repair on,
after the sign-off run had ended and while the views were being made
(DEF ``53acb926c547``). The views and figures of this run are those of the
second layout, not of the third. The two DEFs have the same ``DIEAREA``,
``PINS`` and ``SPECIALNETS`` sections and macro places, compared by
SHA-256 of each, so the die, pins, macros and grid of the integration
notes hold for both. Every command ran on at most three
threads.

.. code-block:: sh

   # release 1.4, views only
   make -j 3 handoff_views THREADS=1 HANDOFF_FROM=build/handoff_test/from_two_lane \
       HANDOFF_DIR=build/handoff_test/two_lane HANDOFF_SLACK=build/handoff_test/two_lane_slack

   # the derivative: sign-off's slack, views, checks, then the checks on bad inputs
   L4="VARIANT=lychee_orx_l4 HANDOFF_FROM=build/handoff_test/from_l4 \
       HANDOFF_DIR=build/handoff_test/l4 HANDOFF_SLACK=build/handoff_test/l4_slack"
   make $L4 THREADS=3 build/handoff_test/l4_slack/900m/report.json
   make $L4 -j 3 THREADS=1 handoff_views build/handoff_test/l4/unheld/900m/lychee_orx_l4_900m_shift_ss.sdc \
       build/handoff_test/l4/unheld/900m/lychee_orx_l4_900m_shift_ff.sdc
   make $L4 -j 3 THREADS=1 handoff_checks
   make $L4 -j 2 THREADS=1 RELEASE_VIEWS=build/handoff handoff_fail_once

``make l4_handoff`` makes the same views and checks in ``build/l4/handoff``.
Release 1.4's checks and the SDC check in its final form ran as follows.

.. code-block:: sh

   TWO="HANDOFF_FROM=build/handoff_test/from_two_lane HANDOFF_DIR=build/handoff_test/two_lane \
        HANDOFF_SLACK=build/handoff_test/two_lane_slack"
   make $TWO THREADS=1 build/handoff_test/two_lane_slack/900m/report.json
   make $TWO THREADS=1 build/handoff_test/two_lane/checks/{abstract,abstract_release,gds,netlist}.txt
   make $TWO THREADS=1 build/handoff_test/two_lane/checks/model_900m.txt

   # the SDC check alone, with the environment that make gives it (CHECK_ENV)
   python3 tests/handoff/sdc_check.py build/handoff_test/l4 900m build/handoff_test/l4_slack/900m/report.json \
       build/handoff_test/l4/900m/signoff_inputs.sha256 build/handoff_test/from_l4/final.def
   python3 tests/handoff/sdc_check.py build/handoff_test/two_lane 900m build/handoff_test/two_lane_slack/900m/report.json \
       build/handoff_test/two_lane/900m/signoff_inputs.sha256 build/handoff_test/from_two_lane/final.def

The first build of release 1.4's views was stopped after the standard
grade, so that the derivative's sign-off run could start while its DEF
was still the flow's, and the second build finished the fast grade.

Release 1.4's checks were then run on the rebuilt views of the standard
grade: the abstract, release LEF, GDS and netlist checks through make, and
the SDC and model checks of ``900m`` against a new slack-only run of
``lychee_orx`` into ``build/handoff_test/two_lane_slack/900m``. That run
read ``build/pnr/final.def``, still equal to the copy, and gave the figures
of run handoff-05 (``figures: period_ns=1.111 setup_slack_ns=0.13672
hold_slack_ns=0.004835``). A comment of ``flow/handoff/sdc.tcl`` was
reworded after the first build, so the model check's make wrote the
standard grade's SDC and Liberty views once more, and the comparison of
section 2 was made again on them.

2. Release 1.4's views
======================

The rebuilt views were compared with those of ``build/handoff``, which
run handoff-05's flow wrote from the same DEF. Both folders hold the same
view files under the same names. The comparison is given in the following
table.

====================================== ===== ==============================================
files                                  count outcome
====================================== ===== ==============================================
``lychee_orx.gds``, ``.lef``, ``.v``   3     byte for byte equal; the LEF is still release
                                             1.3's (SHA-256 d053cb9d...0714)
Liberty views and their notes          16    byte for byte equal
SPEF, SS and FF                        2     equal but for the writer's ``*DATE`` line
SDC, every grade, mode and corner      12    equal but for the writer's time stamp; in
                                             the first build's six SS files the two
                                             derates of ``fakeram_256x64`` also
                                             stood after those of ``fakeram_256x128``
====================================== ===== ==============================================

The SPEF and SDC files carry the time of their writing, so they never
repeated byte for byte between runs. Sorted, without the time stamp, every
SDC holds exactly the lines of run handoff-05's. The order of the macro
derates is the writer's own and changes between runs: the second build of
the standard grade's SS files kept run handoff-05's order. The shift-mode
files are equal although ``constraints/shift.sdc`` now sets the receiver
inputs' budgets apart, because the two-lane block's setting gives them the
scan inputs' hold of 0 ps.

Release 1.4's checks passed on the rebuilt views, as the following lines
give. The SDC check reads a receiver input hold of 0.00 ps at both
corners, the two-lane block's setting, and its slack table equals run
handoff-05's. The model check's figures equal that run's as well.

::

   abstract_check: pass: the die of the pinned core, 223.560 x 149.040 um, in the LEF and the DEF
   release_lef_check: pass: lychee_orx.lef equals release 1.3's LEF, SHA-256 d053cb9da1119be8afc25030e8da507877510478cf043497ec292496cfb40714
   gds_check: pass: 513826 cell instances in the GDS, 513826 in the DEF, each master alike
   netlist_check: pass: 67732 instances in the netlist, 67732 cells in the DEF without fill and taps
   sdc_check: shift    ss     rx hold +0.00 ps, setting +0.00 ps, early arrival 230.55 ps at u_aligner.product_2_q[20]$_DFF_P_/CLK
   sdc_check: shift    ff     rx hold +0.00 ps, setting +0.00 ps, early arrival 147.57 ps at u_aligner.fir_sum_i[16]$_DFF_P_/CLK
   sdc_check: every mode's file of grade 900m stands alone and gives sign-off's worst slack within 0.5 ps, and shift mode
              holds the receiver inputs 0.00 ps
   model_check:   lychee_orx_900m_wide_ss     351 paths    -11.38 ring_in[6] hold        +0.55 rx_data[79] hold
   model_check: every port path of every view agrees with flat timing, at most 1.0 ps optimistic and 20.0 ps pessimistic

3. The derivative's views
=========================

Every check passed. The SDC check's lines for shift mode and its table
were the following, long lines broken.

::

   sdc_check: pass: shift ss worst hold +18.53 ps, sign-off +18.54 ps
   sdc_check: pass: lychee_orx_l4_900m_shift_ss.sdc: receiver inputs held 50.00 ps past the early scan_clk arrival
              of 253.28 ps at u_solver.scaled_i[2]$_DFF_P_/CLK, the variant's setting 50.00 ps
   sdc_check: pass: lychee_orx_l4_900m_shift_ff.sdc: receiver inputs held 50.00 ps past the early scan_clk arrival
              of 157.49 ps at u_basis.error_line[7][19]$_DFF_P_/CLK, the variant's setting 50.00 ps
   sdc_check: mode     corner side     hand-off   sign-off
   sdc_check: wide     ss     setup      +16.10     +16.10
   sdc_check: wide     ss     hold       +26.67     +26.67
   sdc_check: wide     ff     setup     +333.33    +333.33
   sdc_check: wide     ff     hold        +8.12      +8.12
   sdc_check: narrow   ss     setup      +16.10     +16.10
   sdc_check: narrow   ss     hold       +26.67     +26.67
   sdc_check: narrow   ff     setup     +333.33    +333.33
   sdc_check: narrow   ff     hold        +8.12      +8.12
   sdc_check: shift    ss     setup    +1016.56   +1016.56
   sdc_check: shift    ss     hold       +18.53     +18.54
   sdc_check: shift    ff     setup     +936.84    +936.84
   sdc_check: shift    ff     hold        +8.12      +8.12
   sdc_check: every mode's file of grade 900m stands alone and gives sign-off's worst slack within 0.5 ps, and
              shift mode holds the receiver inputs 50.00 ps

Sign-off's slack-only run of ``lychee_orx_l4`` on the same DEF passed its
slack check in 1,260 s (``figures: period_ns=1.111 setup_slack_ns=0.016099
hold_slack_ns=0.008124``). The other checks gave the following lines.

::

   abstract_check: pass: the die of the pinned core, 234.144 x 155.520 um, in the LEF and the DEF
   abstract_check: pass: 72 supply pin shapes on M9 (VDD 36, VSS 36), none under the 4 obstruction rectangles on M9
   gds_check: pass: 577127 cell instances in the GDS, 577127 in the DEF, each master alike
   netlist_check: pass: 77367 instances in the netlist, 77367 cells in the DEF without fill and taps
   netlist_check: pass: 13651 scan flops; 12 of 12 chains start at a scan input pin and end at a register
   model_check:   lychee_orx_l4_900m_wide_ss  351 paths     -4.24 coef_ready setup       +0.67 coef_ready hold
   model_check:   lychee_orx_l4_900m_wide_ff  351 paths     -2.29 ring_in[3] setup       +0.24 ring_in_frame hold
   model_check:   lychee_orx_l4_900m_narrow_ss  351 paths     -4.24 coef_ready setup       +0.67 coef_ready hold
   model_check:   lychee_orx_l4_900m_narrow_ff  351 paths     -2.29 ring_in[3] setup       +0.24 ring_in_frame hold

The views' file names carry the variant, the LEF's ``MACRO``, the
netlist's module, the GDS's top cell and each Liberty view's cell are
``lychee_orx``, and each library is named as its file
(``lychee_orx_l4_900m_wide_ss``). The figures beside release 1.4's views
of run handoff-05 are given in the following table.

============================== ==================== ====================
figure                         release 1.4          derivative
============================== ==================== ====================
die (um)                       223.560 x 149.040    234.144 x 155.520
pins; M9 supply pin shapes     197; 69              197; 72
GDS instances, fillers         513,826, 441,732     577,127, 495,054
netlist instances              67,732               77,367
scan flops                     12,229               13,651
worst setup, wide SS (ps)      +136.72              +16.10
worst hold, shift FF (ps)      +6.09                +8.12
view minus flat, SS (ps)       -11.38 to +0.55      -4.24 to +0.67
============================== ==================== ====================

The receiver inputs carry no hold buffers in the derivative. Followed
from each of the 98 receiver input pins through the buffers that drive a
single load, release 1.4's final netlist holds 192 buffers between the
input buffers and the port registers, and the derivative's none.

4. Checks on bad inputs
=======================

``make handoff_fail_once`` of the derivative ran the spoilt copies of
``tests/handoff/fail_once.sh`` (16 cases, the release LEF and grade
cases being the two-lane block's alone) and ``tests/handoff/fail_release.sh``
(8 cases, as it then stood). Every case failed as it must. The lines of ``fail_release.sh``,
long lines broken or cut, were the following.

::

   fail_release: 900m/lychee_orx_l4_900m_shift_ss.sdc without the hold differs from the variant's own in 101 lines
   fail_release: release_abstract fails as it must (exit 1): abstract_check: MISS: size 223.560 x 149.040 um in the LEF,
                 234.144 x 155.520 um in the DEF
   fail_release:   abstract_check: MISS: the die of the pinned core, 234.144 x 155.520 um, in the LEF and the DEF
   fail_release: release_gds fails as it must (exit 1): gds_check: MISS: 513826 cell instances in the GDS, 577127 in the DEF, ...
   fail_release: release_netlist fails as it must (exit 1): netlist_check: MISS: 67732 instances in the netlist, 77367 cells in
                 the DEF without fill and taps
   fail_release: release_sdc fails as it must (exit 1): sdc_check: MISS: wide ss worst setup +136.72 ps, sign-off +16.10 ps
   fail_release: release_model fails as it must (exit 1): model_check: MISS: lychee_orx_l4_900m_wide_ss.lib holds library
                 lychee_orx_900m_wide_ss, the view's own
   fail_release: release_sdc_among_own fails as it must (exit 1): sdc_check: MISS: shift ss worst hold -39.21 ps, sign-off +18.54 ps
   fail_release:   sdc_check: MISS: lychee_orx_l4_900m_shift_ss.sdc: receiver inputs held -26.10 ps past the early scan_clk
                   arrival of 256.65 ps at u_aligner.product_2_q[20]$_DFF_P_/CLK, the variant's setting 50.00 ps
   fail_release: release_model_among_own fails as it must (exit 1): model_check: MISS: lychee_orx_l4_900m_wide_ss.lib holds
                 library lychee_orx_900m_wide_ss, the view's own
   fail_release: unheld_shift_sdc fails as it must (exit 1): sdc_check: MISS: shift ss worst hold -16.48 ps, sign-off +18.54 ps
   fail_release:   sdc_check: MISS: lychee_orx_l4_900m_shift_ss.sdc: receiver inputs held 0.00 ps past the early scan_clk
                   arrival of 253.28 ps at u_solver.scaled_i[2]$_DFF_P_/CLK, the variant's setting 50.00 ps
   fail_release:   sdc_check: MISS: shift ff worst hold -8.59 ps, sign-off +8.12 ps
   fail_release:   sdc_check: MISS: lychee_orx_l4_900m_shift_ff.sdc: receiver inputs held 0.00 ps past the early scan_clk
                   arrival of 157.49 ps at u_basis.error_line[7][19]$_DFF_P_/CLK, the variant's setting 50.00 ps
   fail_release: every hand-off check failed on release 1.4's views in the place of lychee_orx_l4

The shift-mode files without the hold differ from the derivative's own in
the 98 receiver input lines, the time stamp and the order of two macro
derates. They were written by ``flow/handoff/sdc.tcl`` on the derivative's
layout with ``ORX_SHIFT_RX_HOLD=0.0``, as release 1.4's settings give it.
They read -16.48 ps of worst hold in shift mode at SS and -8.59 ps at FF,
where the derivative's own files read +18.53 and +8.12 ps. The spoilt
copies failed as in run handoff-05, for instance::

   fail_once: abstract_covered_pin fails as it must (exit 1): abstract_check: MISS: 72 supply pin shapes on M9 (VDD 36, VSS 36),
              1 under obstructions on M9: ['VSS']
   fail_once: sdc_early_budget fails as it must (exit 1): sdc_check: MISS: shift ss worst hold -981.47 ps, sign-off +18.54 ps
   fail_once: model_short_setup fails as it must (exit 1): model_check: MISS: lychee_orx_l4_900m_wide_ss: ... but 1 do not:
              ['coef_ready setup: view +142.72, flat +96.96 ps']
   fail_once: every hand-off check failed on each bad input

4.1 Release 1.4's wide file among the derivative's views
--------------------------------------------------------

The case ``release_sdc_among_own`` failed on its shift file alone. Its
wide file at SS, release 1.4's, passed the first version of the SDC check
among the derivative's views, because its worst setup and hold on the
derivative's netlist are the derivative's (+16.10 and +26.67 ps). Its
coefficient and ring port budgets count from release 1.4's clock
arrivals, earlier than the derivative's by 5.19 to 15.63 ps in the three
that the check lists below, and no worst path runs through those ports.
The SDC check now also times, in every file, the clock arrival at each
reference register that the file names beside its port budgets, and holds
it to the named arrival within 0.5 ps. The derivative's own files and
release 1.4's standard grade files were checked again with it, and the
shift files without the hold ran with it. The wide file alone, with the
sign-off figures and DEF of the derivative, gave the following line.

::

   sdc_check: MISS: lychee_orx_l4_900m_wide_ss.sdc: 8 port budgets count from the clock arrivals that the timer reads at the
              file's reference registers (2), but not ['set_input_delay -min 210.67 ps at
              u_solver.u_divider_1.reciprocal[10]$_DFFE_PP_/CLK, timed 224.29 ps', 'set_input_delay -max 251.78 ps at
              u_solver.u_divider_1.reciprocal[10]$_DFFE_PP_/CLK, timed 267.41 ps', 'set_input_delay -min 116.45 ps at
              u_ring.ring_forget_k[0]$_SDFFE_PP0P_/CLK, timed 121.64 ps']

The outcome of each file before and after the change is given in the
following table.

=========================================== ====================== ======================
file                                        first version          with the arrivals
=========================================== ====================== ======================
derivative's own, six files                 pass                   pass
release 1.4's wide SS among the derivative  pass                   fail (arrivals 5.19 to
                                                                   15.63 ps early)
release 1.4's shift SS among the derivative fail (hold -26.10 ps)  not run again
derivative's shift files without the hold   not run                fail (hold 0.00 ps)
release 1.4's own, six files of ``900m``    not run                pass (hold 0.00 ps)
=========================================== ====================== ======================

The spoilt copies of ``fail_once.sh`` and the cases of
``fail_release.sh`` before ``unheld_shift_sdc`` ran with the first
version. Each of them failed on a line that the new version keeps.
``fail_release.sh`` now holds the wide file's case on its own
(``release_wide_sdc_among_own``, which must miss on the arrivals). It was
run by hand with the command above, not through the script.

5. Not run
==========

The following were not run or not checked.

* Release 1.4's fast grade was rebuilt and compared, but its SDC and model
  checks were not run, since no slack-only run of ``lychee_orx_1g`` was
  made. ``make handoff_fail_once`` of release 1.4 was not run after the
  change, so its release LEF and grade cases, which the derivative lacks,
  have not run with the changed ``fail_once.sh``. Its fast grade's SDC and
  Liberty views are older than the reworded comment of
  ``flow/handoff/sdc.tcl``, so make will write them again.
* Sections 1 to 4 read the derivative's second routed layout. The views
  and checks were made again on the third, which release 1.5 signs off
  (section 6).
* The derivative's fail-once ran the spoilt copies at the standard grade,
  its only one. No chip was built with the derivative's abstract, so the
  placement grid of 0.048 um is untried for it.
* The SDC check takes the reference registers from the lines that
  ``flow/handoff/sdc.tcl`` writes beside the port delays. A file without
  them cannot be checked, and the check then stops with exit code 2. The
  check holds the hold and the arrivals to 0.5 ps, the tolerance of its
  slack comparison.
* The count of buffers on the receiver inputs (192 in release 1.4, none in
  the derivative) was made with a short script that is not part of the
  project, and counts only buffers that drive a single load.
* ``tests/analysis/floorplan_tables.py`` printed the pin map and macro
  table of both DEFs used in the integration notes, and then stopped on its
  bump table (``TypeError: 'dict' object is not callable``), because the
  loop variable ``table`` of ``bump_points`` hides the function of that
  name. The bump table of the notes was taken from
  ``signoff/lychee_orx_l4.layout.toml``.

6. The derivative's views on the released layout
================================================

The third layout (DEF ``53acb926c547``) is the one that run release-07
rebuilt from a clean clone of commit c6aab84 and signed off: its final
DEF, routed netlist and synthesised netlist equal the work tree's by MD5.
The views were made from it in the work tree at commit 9b13fea, whose
hand-off scripts and checks are those described above, with ``make
l4_handoff THREADS=2 -j 2`` (views, the slack-only sign-off run and every
check), and then ``make l4_handoff_fail_once THREADS=2 -j 2
RELEASE_VIEWS=build/handoff``. Every check passed::

   abstract_check: pass: the die of the pinned core, 234.144 x 155.520 um, in the LEF and the DEF
   gds_check: pass: 577127 cell instances in the GDS, 577127 in the DEF, each master alike
   netlist_check: pass: 77367 instances in the netlist, 77367 cells in the DEF without fill and taps
   sdc_check: shift    ss     rx hold +50.00 ps, setting +50.00 ps, early arrival 246.85 ps at u_cap_writer.wr_data_ref0[46]$_DFFE_PP_/CLK
   sdc_check: shift    ff     rx hold +50.00 ps, setting +50.00 ps, early arrival 155.29 ps at u_basis.error_line[7][19]$_DFF_P_/CLK
   sdc_check: every mode's file of grade 900m stands alone and gives sign-off's worst slack within 0.5 ps, and shift mode holds the receiver inputs 50.00 ps
   model_check: every port path of every view agrees with flat timing, at most 1.0 ps optimistic and 20.0 ps pessimistic

The slack-only sign-off run read +16.10 ps of setup and +8.12 ps of hold,
as the whole sign-off of run release-07 did, and each SDC file gave
sign-off's worst slack of its mode and corner within 0.5 ps (+21.70 ps of
hold in shift mode at SS, +8.12 ps at FF). The views' port paths read
-4.24 to +0.67 ps against flat timing.

The fail-once run then saw every check fail on each of its 15 spoilt
copies and on each of the 9 cases of release 1.4's views in the
derivative's place, and printed::

   fail_once: every hand-off check failed on each bad input
   fail_release: every hand-off check failed on release 1.4's views in the place of lychee_orx_l4
   fail_release: release_abstract fails as it must (exit 1): abstract_check: MISS: size 223.560 x 149.040 um in the LEF, 234.144 x 155.520 um in the DEF
   fail_release: release_sdc fails as it must (exit 1): sdc_check: MISS: wide ss worst setup +136.72 ps, sign-off +16.10 ps
   fail_release: unheld_shift_sdc fails as it must (exit 1): sdc_check: MISS: shift ss worst hold -13.31 ps, sign-off +21.70 ps
   fail_release:   sdc_check: MISS: lychee_orx_l4_900m_shift_ff.sdc: receiver inputs held -0.00 ps past the early scan_clk arrival of 155.29 ps ...

Release 1.4's shift-mode file among the derivative's views reads its
receiver inputs held -18.82 ps past the early arrival at SS, and the
derivative's own shift-mode files written without the hold read 0.00 ps
and a worst hold of -13.31 ps at SS and -8.30 ps at FF. A chip that takes
the derivative with release 1.4's shift-mode budget therefore misses hold
at both corners, which is why the integration notes ask for the 50 ps
(section 10.5).

The views are the GDS, LEF, netlist and SPEF at SS and FF, the SDC of each
of the three modes at SS and FF, and the Liberty views of wide and narrow
mode at SS and FF, as for release 1.4. Shift mode has an SDC file at each
corner and no Liberty view, as in release 1.4.
