..
   ===========================================================================
   release-06.rst : whole sign-off of release 1.4 at both speed grades
   ===========================================================================

###########################################################
Run release-06: whole sign-off, release 1.4, both grades
###########################################################

Release 1.4 is one layout signed off at two speed grades of the core
clock, 900 MHz (``lychee_orx``) and 1 GHz (``lychee_orx_1g``). A fresh
clone of commit f044b01, with an empty build folder and the lock beside
it, ran ``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_THREADS=12``:
synthesis and every layout stage to GDS at eight threads (12 min 5 s),
the whole sign-off of ``lychee_orx``, then that of ``lychee_orx_1g``, and
the project's own checks at both grades. It took 141 min 13 s on a
machine shared with the hand-off views and sign-off runs of release 1.3's
layout, and ended with no failed part. The figures that ``--release``
compared are those of commits 1586977 and f044b01, written by the whole
sign-offs of run grade-01 with ``--record``. runs/release-06-signoff.txt
holds the check lines and the own checks' summary lines.

The run's synthesis netlist, routed netlist and final DEF are equal byte
for byte to those of run grade-01 (MD5 d50c1053..., cc3c6ff6... and
3679bd96...). The GDS differs from the work tree's only in the date stamps
of its structures.

1. Verdicts
===========

Both sign-offs ended as follows, each with its record check finding all
25 figures equal within its bar.

::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: the scan flush of all 12 chains on the routed
netlist, the four-state and capture-domain simulations at 1.111 and
1.000 ns, the floorplan holder with the clock gate and scan measures, the
clock tree, gate enable and synchroniser measures at both grades, and the
clock reach and exception reports.

2. Figures against release 1.3
==============================

Release 1.3's layout was rebuilt from commit 5fbbac8 in a checkout with
no lock beside it (``make route``, 21 min at eight threads); its
``final.odb`` and ``final.spef`` equal those of run hold-trace-01 by
SHA-256 (3b52c58b..., ab1e9500...). Sign-off's slack, power, ir and clocks
checks then ran on it in a work tree of commit ca26ee9, whose constraints
and configurations are those of release 1.4, once for each configuration
(``signoff run CONFIG --only slack,power,ir,clocks -j 2``). Release 1.3
is so timed at both grades with release 1.4's constraints, which at the
standard grade equal release 1.3's in every value. Its columns are
therefore not a whole sign-off: at 900 MHz its figures equal those of run
release-05, and at 1 GHz its slack check fails.

``tests/analysis/grade_table.py`` (``make grade_table``) gave the
following table from the four runs, with the starting utilisation measured
on each layout's scan-swapped floorplan. Release 1.3's verdicts are those
of its partial runs.

========================================= ============== ============== ============== ==============
figure                                    1.3, 1.111 ns  1.3, 1.000 ns  1.4, 1.111 ns  1.4, 1.000 ns
========================================= ============== ============== ============== ==============
configuration                             lychee_orx     lychee_orx_1g  lychee_orx     lychee_orx_1g
core period                               1.111 ns       1.000 ns       1.111 ns       1.000 ns
verdict                                   PARTIAL        FAIL           PASS           PASS
setup WNS, wide at SS                     +41.41 ps      -66.26 ps      +136.72 ps     +29.05 ps
setup WNS, wide at TT                     +264.35 ps     +206.63 ps     +291.77 ps     +234.05 ps
setup WNS, wide at FF                     +331.57 ps     +273.85 ps     +358.43 ps     +300.71 ps
setup WNS, narrow at SS                   +41.41 ps      -66.26 ps      +136.72 ps     +29.05 ps
setup WNS, narrow at TT                   +264.35 ps     +206.63 ps     +291.77 ps     +234.05 ps
setup WNS, narrow at FF                   +331.57 ps     +273.85 ps     +358.43 ps     +300.71 ps
setup WNS, shift at SS                    +986.11 ps     +875.11 ps     +1001.47 ps    +890.48 ps
setup WNS, shift at TT                    +946.53 ps     +835.53 ps     +956.25 ps     +845.25 ps
setup WNS, shift at FF                    +924.38 ps     +813.38 ps     +930.72 ps     +819.72 ps
hold WNS, wide at SS                      +26.84 ps      +26.84 ps      +22.66 ps      +22.66 ps
hold WNS, wide at TT                      +18.57 ps      +18.57 ps      +15.54 ps      +15.54 ps
hold WNS, wide at FF                      +11.57 ps      +11.57 ps      +6.09 ps       +6.09 ps
hold WNS, narrow at SS                    +26.84 ps      +26.84 ps      +22.66 ps      +22.66 ps
hold WNS, narrow at TT                    +18.57 ps      +18.57 ps      +15.54 ps      +15.54 ps
hold WNS, narrow at FF                    +11.57 ps      +11.57 ps      +6.09 ps       +6.09 ps
hold WNS, shift at SS                     +26.84 ps      +26.84 ps      +4.83 ps       +4.83 ps
hold WNS, shift at TT                     +18.57 ps      +18.57 ps      +9.07 ps       +9.07 ps
hold WNS, shift at FF                     +11.57 ps      +11.57 ps      +6.09 ps       +6.09 ps
standard cells                            69,466         69,466         67,724         67,724
cell area                                 10,587.5 um2   10,587.5 um2   10,433.3 um2   10,433.3 um2
starting utilisation                      53.53 %        53.53 %        53.53 %        53.53 %
SLVT share of cells                       3.90 %         3.90 %         5.17 %         5.17 %
power_mw                                  47.27 mW       49.16 mW       47.28 mW       49.19 mW
macro IR estimate                         28.0 mW        28.0 mW        28.0 mW        28.0 mW
core_power_mw                             19.27 mW       21.16 mW       19.28 mW       21.19 mW
core tree at SS, mean and skew            217.2, 27.0 ps 217.2, 27.0 ps 231.2, 18.7 ps 231.2, 18.7 ps
core tree at FF, mean and skew            140.0, 19.8 ps 140.0, 19.8 ps 153.3, 16.0 ps 153.3, 16.0 ps
capture, wide tree at SS, mean and skew   185.1, 12.3 ps 185.1, 12.3 ps 194.1, 8.5 ps  194.1, 8.5 ps
capture, wide tree at FF, mean and skew   121.7, 7.4 ps  121.7, 7.4 ps  125.7, 4.5 ps  125.7, 4.5 ps
capture, narrow tree at SS, mean and skew 183.8, 13.2 ps 183.8, 13.2 ps 192.7, 9.4 ps  192.7, 9.4 ps
capture, narrow tree at FF, mean and skew 120.8, 7.4 ps  120.8, 7.4 ps  124.8, 4.5 ps  124.8, 4.5 ps
ring tree at SS, mean and skew            127.4, 1.9 ps  127.4, 1.9 ps  127.7, 4.1 ps  127.7, 4.1 ps
ring tree at FF, mean and skew            84.8, 4.5 ps   84.8, 4.5 ps   83.9, 3.3 ps   83.9, 3.3 ps
scan tree at SS, mean and skew            239.7, 42.3 ps 239.7, 42.3 ps 251.2, 51.1 ps 251.2, 51.1 ps
scan tree at FF, mean and skew            148.3, 26.4 ps 148.3, 26.4 ps 159.9, 36.8 ps 159.9, 36.8 ps
static IR drop, VDD                       1.67 %         1.70 %         1.68 %         1.71 %
static IR drop, VSS                       1.43 %         1.50 %         1.55 %         1.64 %
========================================= ============== ============== ============== ==============

A tree's mean is sign-off's clock arrival figure and its skew the spread
of the sink arrivals in the run's timing table. The project's own measure
of the trees (``make clock_trees``, insertion from the clock pin and skew
over the registers and macro clock pins of each domain) and the other own
measures gave the figures of the following table.

Figures are in ps unless a unit is given.

================================ ================ ======== ================ ========
figure                           1.3, 900m        1.3, 1g  1.4, 900m        1.4, 1g
================================ ================ ======== ================ ========
core tree at SS, insertion, skew 251.1, 28.1      the same 263.0, 18.1      the same
core tree at FF, insertion, skew 160.0, 20.3      the same 172.8, 15.1      the same
capture tree, wide, at SS        203.1, 11.2      the same 211.9, 13.6      the same
capture tree, wide, at FF        134.0, 7.9       the same 137.2, 8.5       the same
ring tree at SS                  139.9, 10.8      the same 140.9, 8.3       the same
scan_clk over three trees, skew  53.2 SS, 31.9 FF the same 58.5 SS, 40.9 FF the same
gate enables, worst setup at SS  +650.3           +542.7   +603.4           +495.7
gate enables, worst hold at FF   +89.5            +89.5    +77.0            +77.0
synchronisers, worst settling    +901.6           +793.9   +914.6           +807.0
synchronisers, farthest pair     4.70 um          the same 2.59 um          the same
hold buffers                     4,040            the same 2,288            the same
================================ ================ ======== ================ ========

Release 1.3's measures were taken on its rebuilt layout with release
1.4's measure scripts, except the synchroniser figures, which are those
of run synchronisers-01 (the script now fails on stages more than 3 um
apart, which release 1.3's layout has).

At 1 GHz release 1.3's layout misses on 221 endpoints in wide and narrow
mode at SS, by up to 66.3 ps and 4.811 ns in all, on a path from
``u_gram.raised_q[0]`` to ``u_gram.write_data[80]``. Release 1.4's
layout meets 1 GHz with +29.0 ps; at 900 MHz it holds +136.7 ps against
release 1.3's +41.4 ps. Its hold is less: +4.8 ps in shift mode at SS,
where release 1.3 held +11.6 ps at FF and +26.8 ps at SS, since the hold
repair now adds no buffer at an endpoint that already meets its margin
(run grade-01, section 3).

3. Power by group
=================

``tests/analysis/power_groups.py`` summed sign-off's power of each
instance by group for both grades of the release run, in mW. Release
1.3's figures are those of run release-05 and the planned figures those
of specification 15.4. Every figure is an estimate.

================ =========== ======= ============= ======
group            release 1.3 900 MHz planned 1 GHz 1 GHz
================ =========== ======= ============= ======
macros           4.947       4.947   5.381         5.377
core registers   7.368       7.369   8.205         8.179
core clock trees 2.464       2.549   2.692         2.828
core logic       3.548       3.526   4.005         3.909
capture and ring 0.938       0.890   0.906         0.892
route allowance  --          --      0.212         --
core_power_mw    19.265      19.281  21.400        21.186
power_mw         47.27       47.281  --            49.186
================ =========== ======= ============= ======

The standard grade stays within release 1.3's goal of 20.87 mW and the
fast grade within its planned figure and goal of 21.41 mW. The core clock
trees draw 0.136 mW more than planned at 1 GHz, and the other groups less.

4. Layout
=========

runs/lychee_orx_grade.png marks the cells of release 1.4's layout that are
new or of another master than in release 1.3's (runs/grade_picture.tcl).
runs/lychee_orx_small.png, runs/lychee_orx_layout.png,
runs/lychee_orx_clock.png and runs/lychee_orx_gates.png show the routed
layout.
