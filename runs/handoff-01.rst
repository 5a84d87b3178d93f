..
   ===========================================================================
   handoff-01.rst : hand-off views of the release-02 layout and their checks
   ===========================================================================

###########################################
Run handoff-01: hand-off views, release-02
###########################################

The hand-off views were built and checked on the layout of run release-02,
which a clean clone of commit 33e21cf built with
``make signoff SIGNOFF_OPTIONS=--record``. The scripts of the views and
their checks were those of commit c419a5e, whose flow, constraints and
checks are those of 33e21cf. The last run of the views before this one was
on the layout of run route-04.

1. How the run was made
=======================

The release run still owned its build folder, so the views were built from
a copy. ``final.odb``, ``final.def``, ``final.gds`` and ``final.v`` were
copied into a folder of their own once the GDS step had ended, and their
SHA-256 sums were compared with the originals. ``HANDOFF_FROM`` named that
copy, and ``PNR_DIR`` and ``BUILD_DIR`` named an empty folder. Make then
has no rule for the copied files and reads them as they stand. Pointing
``PNR_DIR`` at the release folder itself would have rebuilt synthesis and
every layout stage, as ``make -n`` showed.

The views were built with ``make -j 4 handoff_views THREADS=1`` (8 minutes
20 seconds). The SDC check read sign-off's figures from the
``report.json`` of run release-02 (``HANDOFF_SLACK`` named its folder).
Make would otherwise have started a slack-only sign-off run into that
folder, so the report was held as it stood with ``make -o``. The hashes of
the DEF and constraints that release-02 read were written from the clone
with ``sha256sum build/pnr/final.def constraints/*.sdc`` after its run, as
the rule of ``mk/handoff.mk`` writes them before a run of its own. The DEF
hash equals that of the copy (``daac5d55``) and the constraints equal those
of the work tree.

2. Results
==========

Every check passed, and the timer read every SDC file without a warning.
The results are given in the following table.

============= ======== ==========================================================
check         result   figures
============= ======== ==========================================================
LEF           pass     223.560 x 149.040 um, 197 pins, directions, layers and
                       shapes equal to the DEF's, M1 to M7 blocked over the
                       core (2.16, 2.16) to (221.40, 146.88) um
GDS           pass     top cell ``lychee_orx`` alone, 511,110 instances as in
                       the DEF, 435,921 fillers, extent within the die
netlist, SPEF pass     70,827 instances, as the DEF without fill and taps,
                       12,229 scan flops on 12 chains, 0 nets without
                       parasitics at SS and FF, 348 drivers without a load
SDC           pass     six files stand alone, read without a warning, worst
                       setup and hold equal to sign-off's within 0.001 ps
Liberty       pass     351 port paths in each of the four views, view minus
                       flat slack from -14.99 to +0.59 ps
============= ======== ==========================================================

The SDC check's table against run release-02 was the following.

::

   sdc_check: mode     corner side     hand-off   sign-off
   sdc_check: wide     ss     setup      +38.07     +38.07
   sdc_check: wide     ss     hold       +25.06     +25.06
   sdc_check: wide     ff     setup     +335.49    +335.49
   sdc_check: wide     ff     hold        +4.64      +4.64
   sdc_check: narrow   ss     setup      +38.07     +38.07
   sdc_check: narrow   ss     hold       +25.06     +25.06
   sdc_check: narrow   ff     setup     +335.49    +335.49
   sdc_check: narrow   ff     hold        +4.64      +4.64
   sdc_check: shift    ss     setup    +1024.11   +1024.11
   sdc_check: shift    ss     hold       +17.97     +17.97
   sdc_check: shift    ff     setup     +938.01    +938.01
   sdc_check: shift    ff     hold        +4.64      +4.64
   sdc_check: every mode's file stands alone and gives sign-off's worst slack within 0.5 ps

On route-04 the wide and narrow files each drew warning 1062, because the
case analysis held the deselected AND gate of the rate mux closed and its
rate clock lost every path from its master. The constraints of commit
f9542ba hold the deselected input of the mux's OR gate instead, both rate
clocks keep their paths, and the warning is gone in all four files. The
worst hold at FF (+4.64 ps) is lower than route-04's +10.48 ps but met, and
it is sign-off's own figure of release-02.

The model check's summary lines were the following.

::

   model_check:   lychee_orx_wide_ss      351 paths    -14.99 ring_in[6] hold        +0.54 coef_data[1] setup
   model_check:   lychee_orx_wide_ff      351 paths     -8.34 ring_in[6] hold        +0.20 rx_data[50] hold
   model_check:   lychee_orx_narrow_ss    351 paths    -14.99 ring_in[6] hold        +0.59 rx_data[6] hold
   model_check:   lychee_orx_narrow_ff    351 paths     -8.34 ring_in[6] hold        +0.27 rx_data[50] hold
   model_check: every port path of every view agrees with flat timing, at most 1.0 ps optimistic and 20.0 ps pessimistic

The same five ports as on route-04 stand out. ``ring_in[6]`` (hold),
``ring_in[0]``, ``ring_in[5]`` and ``coef_ready`` (setup) are 8.34 to
14.99 ps pessimistic in every view, and ``ring_in[7]`` (setup) 3.15 ps at
FF. Every other port path agrees within 2 ps. The check's bounds are those
of commit f9542ba, and each of these paths lies within them.

The changes against the last run of the views are given in the following
table.

============================== ==================== ====================
figure                         route-04             release-02
============================== ==================== ====================
GDS instances, fillers         510,449, 435,204     511,110, 435,921
netlist instances              70,883               70,827
SDC warnings, wide and narrow  1 a file (1062)      none
SDC setup at SS, wide          +43.72 ps            +38.07 ps
SDC hold at FF, every mode     +10.48 ps            +4.64 ps
SDC check                      fail (4 warnings)    pass
view minus flat, SS            -15.25 to +0.87 ps   -14.99 to +0.59 ps
view minus flat, FF            -9.12 to +0.36 ps    -8.34 to +0.27 ps
model check                    fail (bound 5 ps)    pass (1 ps up,
                                                    20 ps down)
============================== ==================== ====================

3. Each check on spoilt inputs
==============================

``make handoff_fail_once`` with the same settings ran every check on a
spoilt copy of its view, and on sign-off hashes of another layout. Every
check failed on each of the eleven bad inputs, and the target ended with
code 0. Its lines were the following, long lines cut.

::

   fail_once: abstract_moved_pin fails as it must (exit 1): abstract_check: MISS: pin layers and shapes equal the DEF's but for ['coef_band']
   fail_once: abstract_open_m5 fails as it must (exit 1): abstract_check: MISS: obstructions on M5 cover the core (2.16, 2.16) to (221.40, 146.88) um
   fail_once: abstract_missing fails as it must (exit 2): abstract_check: cannot check: cannot read views/fail_once/none.le...
   fail_once: gds_unfilled fails as it must (exit 1): gds_check: MISS: top cells ['lychee_orx', 'FILLER_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_L', 'FILLER...
   fail_once: gds_missing fails as it must (exit 2): gds_check: cannot check: no GDS file views/fail_once/none.gds
   fail_once: netlist_other_cell fails as it must (exit 1): netlist_check: MISS: lychee_orx_ss.spef: the timer read the netlist and parasitics without...
   fail_once: spef_missing_net fails as it must (exit 1): netlist_check: MISS: lychee_orx_ss.spef annotates every net with a load: 1 nets without para...
   fail_once: sdc_install_path fails as it must (exit 1): sdc_check: MISS: lychee_orx_shift_ss.sdc stands alone, but holds ['/opt/', 'source']
   fail_once: sdc_early_budget fails as it must (exit 1): sdc_check: MISS: shift ss worst hold -982.03 ps, sign-off +17.97 ps
   fail_once: sdc_other_layout fails as it must (exit 2): sdc_check: cannot check: sign-off's run read another build/pnr/final.def than the copy ...
   fail_once: model_short_setup fails as it must (exit 1): model_check: MISS: lychee_orx_wide_ss: ... but 1 do not:
       ['coef_ready setup: view +170.11, flat +128.45 ps']
   fail_once: every hand-off check failed on each bad input

4. What the timing views leave out
==================================

The view writer left out 29 exceptions with ``-through`` or ``-to`` in the
wide and narrow views, as its warning beside each view says. They are the
``set_max_delay -ignore_clock_latency`` bounds between core_clk, ring_clk, obs_w, obs_n and
the rate clock of the mode, their ``set_false_path -hold`` cuts, and the
10000 ps bound and hold cut on ``scan_out[*]``. Each view also keeps 20
commands on the block's inner pins and on ``cap_w`` or ``cap_n`` inside
the block. The delay arcs carry no on-chip variation, so the chip derates
the instance by 5%. Shift mode has no view and is timed flat. The macros'
timing views are typical only, so every path through a macro, and the views
built on them, are estimates.

5. Not checked
==============

The hand-off checks compare the views with the DEF and with OpenSTA. They
do not run DRC or LVS on the GDS. Sign-off's drc and lvs checks passed on
the same GDS in run release-02, whose verdict was SIGNOFF OPEN with the
exceptions check open alone (signoff/pending). The abstract check does not
look at M8 and M9 beyond the supply pins, and the SPEF of FF is the one extraction of SS, since the kit has one
set of extraction rules. The views were not read by another timer than
OpenSTA and the router, and no view was built or checked at TT.
