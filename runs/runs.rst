..
   ===========================================================================
   runs.rst : table of the runs of lychee_orx
   ===========================================================================

######################
Lychee-ORX run table
######################

The following table lists the runs that decided something, with the stage
each reached. Slacks are worst setup and hold in ps, at SS for setup and FF
for hold, in wide mode, from sign-off where it ran and from the flow's own
report otherwise. Area is the synthesised or placed standard-cell count.

=========== ========== ========================= ======= ===== ====== ======== ===== =========
run         commit     stage reached             WNS     TNS   hold   overflow DRC   cells
=========== ========== ========================= ======= ===== ====== ======== ===== =========
synth-01    c2aad16    synthesis, LANES 2 to 4   +27 est 0     --     --       --    64,805 (2)
place-01    b687162    detailed placement, 4 ln  -1.8    -1.8  +0.7   --       --    77,243
route-01    3434fba    GDS, partial sign-off     +38.9   0     +8.9   0        0 (1) 70,936
route-02    0cc08b7    GDS, full sign-off        +36.9   0     +8.5   0        0     69,595
route-03    62b56c7    GDS, timing sign-off (3)  +36.9   0     +8.5   0        --    --
route-04    2b71f4f    GDS, sign-off (4)         +43.7   0     +10.5  0        0     70,875
route-05    8106733    GDS, flow and measures    +33.1f  0     +10.1f 0        0 (5) --
release-01  4bb7530    GDS, full sign-off (6)    +45.0   0     +10.3  0        0     70,080
release-02  33e21cf    GDS, full sign-off (6)    +38.1   0     +4.6   0        0     70,819
route-06    6143bee    GDS, timing sign-off (7)  +37.8   0     +11.1  0        0 (5) 71,534
route-07    92c1ad7    GDS, flow and measures    +29.1f  0     +9.9f  0        0 (5) --
release-03  7852583    GDS, full sign-off (8)    +39.4   0     +9.4   0        0     70,739
eco-01      c1a90a0    ECO, full sign-off (9)    +39.5   0     +9.4   0        0     70,745
release-04  87a69e7    both, full sign-off (10)  +39.5   0     +9.4   0        0     70,745
gating-01   cab85f2    GDS, full sign-off (11)   +41.4   0     +11.6  0        0     69,466
grade-01    8b73ee2    GDS, full sign-off (12)   +29.0   0     +6.1   0        0     67,724
release-06  f044b01    both, full sign-off (13)  +29.0   0     +6.1   0        0     67,724
l4-trial-01 ef15a88    global route, 4 ln (14)   +22.0f  0     +10.1f 0        --    77,167
l4-route-01 f89918a    GDS, full sign-off (15)   +16.1   0     +8.1   0        0     77,359
release-07  c6aab84    GDS, full sign-off (16)   +16.1   0     +8.1   0        0     77,359
release-08  31c8438    both, full sign-off (17)  +139.1  0     +6.1   0        0     69,028
release-08  dc5dea6    GDS, full sign-off, 4 ln  +16.4   0     +8.8   0        0     77,784
=========== ========== ========================= ======= ===== ====== ======== ===== =========

(1) Wires only. 442 markers lay between two abutting capture macros.
route-02's layout was built at commit 3434fba; commit 0cc08b7 keeps its
layout scripts and settings. Its cells are counted after the clock trees.
(2) Lanes 3 and 4: 69,981 and 75,827 cells.
(3) The constraints of commit a03506d on the layout of 62b56c7: sdc,
constrained, exceptions, slack and clocks only.
(4) The timing, layout, decks and logic groups; exceptions open.
(5) The router's violation count. Figures marked f are the flow's own, with
its extraction.
(6) ``make signoff`` from a clean checkout: SIGNOFF OPEN, exceptions open
alone. Hold is the worst over the three modes at FF.
(7) Sign-off's slack, electrical and clocks checks on the release-02 layout
after the hold repair stage. Hold is the worst over the three modes at FF.
(8) ``make signoff`` from a clean checkout: SIGNOFF PASS. Hold is the worst
over the three modes at FF.
(9) The freeze ECO on release 1.1's layout, in the work tree, with the
change's whole sign-off: SIGNOFF PASS. Hold is the worst over the three
modes at FF.
(10) ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout:
release 1.1's layout and the ECO, both configurations SIGNOFF PASS.
Figures are those of the ECO layout; release 1.1's equal run release-03's.
(11) The clock gating of release 1.3 in the work tree, layout built from
the sources of commit 001aa06 (the flow's inputs are unchanged up to
cab85f2): every check passed but the record, whose figures were release
1.2's. Hold is the worst over the three modes at FF.
(12) Release 1.4's layout, built from release 1.3's netlist with the fast
grade's constraints, in the work tree: whole sign-off of both
configurations with ``--record``, SIGNOFF PASS. Setup is at 1 GHz
(+136.7 ps at 900 MHz); hold is the worst over the three modes at FF.
(13) ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout:
the layout once, both configurations SIGNOFF PASS. Figures as in (12).
(14) The four-lane derivative's trial at 900 MHz: setup from the global
route's parasitics, hold at FF after the tree's repair, cells at the tree
stage. No detailed route and no sign-off timing.
(15) The derivative's routed layout in the work tree at 900 MHz: whole
sign-off, every check passed but the record, which had no row of the
derivative yet; a second whole sign-off with ``--record`` wrote it. Hold is
the worst over the three modes at FF.
(16) ``make l4_signoff SIGNOFF_OPTIONS=--release`` from a clean checkout:
the derivative's layout, SIGNOFF PASS, and release 1.4's layout rebuilt
byte-equal. Figures as in (15).
(17) Release 1.6 from a clean checkout: both layouts rebuilt with the reset
repair and the macro check derate, ``make signoff`` and ``make l4_signoff``
with ``--release``, all three configurations SIGNOFF PASS. The figures
were recorded in the work tree by sign-off's figure checks on the same
layouts. The first row is the two-lane layout at 900 MHz (+31.5 ps of
setup at 1 GHz), the second the derivative.

Runs eco-01 and release-04 used the ECO stage, the patched copy of the
sources and the lychee_orx-freeze configuration of release 1.2, and run
handoff-03 used the ECO layout and that configuration. Commit b9b5798 holds
them. From release 1.3 on, the block is built from its sources and these are
no longer in the tree. The pictures runs/lychee_orx_eco.png and
runs/lychee_orx_eco_solver.png were drawn by runs/eco_picture.tcl through
``make eco_pictures`` of that commit.

Records up to run release-04 name signoff/pending, where sign-off's open
items stood then. They now stand in tb/pending.

route-07 timed the held rate select on the release-02 layout first, with
sign-off's sdc, constrained, exceptions, slack, clocks and crossings checks,
all passing (runs/route-07-rate-select.rst).

place-01 ran on the working tree before commit b687162, at four lanes, with
the stage files of that commit. It showed that placed timing met the trial
bar of -56 ps (-1.8 ps on core_clk) with scan flops, clock gates, OCV and
uncertainty in.

Runs of the analyses, the rate switch, the mutant check and the hand-off
views have records of their own, listed in the following table.

================ ========== ===================================================
record           layout     contents
================ ========== ===================================================
rate-switch-01   --         capture-domain simulation, ten runs of live switches
analysis-01      route-03   Vt mix, power, IR drop, clock trees
analysis-02      release-01 the same, on the first release layout
analysis-03      release-02 the same, on the release-02 layout
handoff-01       release-02 hand-off views and their checks
handoff-02       release-03 hand-off views and their checks
handoff-03       eco-01     hand-off views of the ECO layout, LEF against release 1.1's
handoff-04       gating-01  hand-off views of the gated layout, LEF against release 1.2's
mutants-03       --         mutant check, the four control-logic survivors
macro-clock-01   gating-01  macro clock pins watched through the workload, RTL and routed netlist
power-01         gating-01  the flow's workload power estimate at placement, calibrated on release 1.2
synchronisers-01 1.3, trial settling slack and spacing of the core synchronisers at both grades
hold-trace-01    fea51de    hold buffers of release 1.3, rebuilt, by cause, stage and setup slack at 900 MHz
trial-01         --         release 1.3's netlist placed under the fast grade, failing paths by cause, tree-stage power
mutants-04       --         coverage and mutants at both grades, survivors 29 and 101
review-13-01     gating-01  macro watch start edge and macro model zeros
handoff-05       grade-01   hand-off views of release 1.4 per speed grade, LEF against release 1.3's
hold-margin-01   release-06 sign-off's hold against the flow's by endpoint class, causes, correction, hold-buffer causes
l4-function-01   --         four-lane bench, coverage and mutants, own simulations at both lane counts, seeds 6 and 32
mutants-05       --         mutant 29 proved to change no output, by induction
macro-words-01   --         workload of both variants with macros on random start and idle words
l4-trial-01      --         four-lane synthesis, derived die, placement, trees, global route, power plan, release 1.4 rebuilt
rate-switch-02   --         capture-domain simulation on the current receiver model, release 1.4 at both grades and the derivative
survivors-01     --         survivor proofs at both lane counts, mutant 111's launch rule, mutant 109 with running receiver clocks
handoff-06       release-07 hand-off views of both variants, the derivative's checked against its own sign-off and on release 1.4's views
core-late-01     --         the reset bench run before and after the reset repair in all three configurations, the ring transfer test
aligner-abort-01 --         the aligner aborted at every edge of a job, on the RTL and three spoilt copies
================ ========== ===================================================
