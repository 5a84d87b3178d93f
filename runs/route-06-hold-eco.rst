..
   ===========================================================================
   route-06-hold-eco.rst : hold repair on the routed database
   ===========================================================================

##############################################
Run route-06: hold repair on the routed layout
##############################################

Hold at FF fell from +10.3 ps in run release-01 to +4.6 ps in run
release-02, the same in all three modes. Route repair holds 12 ps of hold
slack on the estimate from global routes, and detailed routing took the
rest. The worst path was a scan link without logic,
u_cap_writer.wr_data_obs[20] to the scan input of u_solver.full_product[41],
whose capture flop sits behind the solver's clock gate and is clocked
29.9 ps after the launch flop.

Stage 15_hold_eco now repairs hold on the routed database, against the
flow's own extraction of the routes, and routes the changed nets again.
Fill, the final database and the GDS follow it as stages 16 to 18.

1. How the run was made
=======================

The run started from the routed layout of run release-02 (commit 33e21cf,
whose flow and constraints equal those of commit 9d30385). A copy of its
build folder served as the build folder of a work tree of 9d30385 with the
new stage. The stages are stamped by content, and the stamps showed only
15_hold_eco, 16_fill and final as changed, so the stages up to detailed
routing were those of release-02. ``make route THREADS=4`` then ran the
last four stages in 4 min 54 s. A second run, with the files of commit
6143bee, differed from the first in comments alone and rebuilt
15_hold_eco.odb the same, byte for byte. The RTL, synthesis script and
constraints were those of 9d30385. The rate mux changes of commits 4bbf376
to 92c1ad7 came later and were not run with this stage.

Sign-off's slack, electrical and clocks checks then ran on the new layout
(``signoff run --only slack,electrical,clocks -j 4``, 45 minutes on a
shared machine).

2. The stage
============

The stage extracts the routed database with the kit's rules and reads the
result for each of the six scenes (three modes at SS and FF). Each mode's
constraints stand as a mode of their own in that session, as in every
repair stage since the clock trees, so one repair sees hold and setup of
all three modes at once. A buffer added for one mode is timed in the other
two as it is placed, and the check after the repair reads all six scenes.

Where a scene misses the margin, hold is repaired in an incremental global
route session. The cells that the repair did not add or resize are locked
while the new ones are legalised. Every net whose pins changed or moved
loses its wires before the changed nets are routed again, globally and in
detail. Antenna violations get up to three rounds of repair and detailed
routing. The database is saved, extracted again, and the stage fails if a
router or antenna violation remains, if hold lies under the margin in any
scene, or if setup fails in any scene.

The following lines come from the stage's log.

::

   hold eco: hold margin of 8.0 ps missed in {wide_ff narrow_ff shift_ff}
   hold eco: 715 cells added, 177 resized, 1716 nets to route again
   hold eco: 0 router violations, 0 antenna violations
   slack 15_hold_eco routed, extracted, after repair wide_ff        329.83         0.00      11.40         0.00
   slack 15_hold_eco routed, extracted, after repair shift_ss       616.99         0.00      25.49         0.00

The repair found 15 endpoints under 8 ps but added 715 buffers
(709 BUFx2_ASAP7_75t_R and 6 BUFx4_ASAP7_75t_R), 511 of them in front of
scan inputs, and resized 177 cells (176 hold buffers of route repair from
BUFx2 to BUFx4). The router's hold repair also pads endpoints that meet the
margin narrowly, so the worst hold came out at 11.40 ps, not 8. Setup is
unchanged in the flow's figures and 0.28 ps lower at sign-off. The stage
took 98 s at four threads in the second run (116 s in the first), of which
27 s were the repair and 5 s the detailed routing of the changed nets.

3. Hold margin
==============

The margin is made of two parts. First, the flow's extraction was compared
with sign-off's on the same layout (release-02). For 61 of the endpoints
that sign-off's hold reports at FF list (24 in wide mode, 24 in narrow and
13 in shift), the flow read hold between 0.04 ps below and 1.66 ps above
sign-off. The largest differences are given in the following table (ps, at
FF, sign-off's figures to 0.1 ps).

================================================ ====== ======== ==========
endpoint (mode)                                  flow   sign-off difference
================================================ ====== ======== ==========
u_solver.full_product[41], scan input (all)      4.80   4.6      +0.16
u_solver.new_r_q[23] (all)                       5.86   5.9      -0.04
u_solver.full_product[40], scan input (all)      6.29   6.0      +0.29
u_cdc_fifo.storage[5][56] (wide, narrow)         19.26  18.5     +0.76
u_ring.last_index[1] (wide, narrow)              21.28  20.5     +0.78
u_basis.stream_flags[8][1], from scan_in[5]      6.36   4.7      +1.66
================================================ ====== ======== ==========

Register-to-register paths differ by 0.8 ps at most. The input path of
shift mode differs by 1.66 ps because its input delay counts from a
reference register near the mean clock arrival. Sign-off picks that
register in each corner's own session
(u_aligner.u_mult_ii.high_product_reg[16] at FF, clocked at 149.0 ps),
while the flow's session reads each mode's constraints once for both
corners and picks u_basis.slots[0].other_power[10] (151.1 ps at FF).
The flow's figures are therefore taken as up to 2 ps optimistic.

Second, a block's hold reads 4 to 6 ps worse in flat timing at the chip's
top than in the block alone, so 6 ps are kept for the top. The margin is
2 + 6 = 8 ps, on top of the 8 ps hold uncertainty that both timers count.
After the repair the flow read 11.40 ps and sign-off 11.06 ps, 0.34 ps
apart.

4. Figures
==========

Sign-off's figures and the flow's, before and after the repair, are given
in the following table by mode, in ps. Before is run release-02.

====== ============ ========= ========= ======== ========
mode   figure       sign-off  sign-off  flow     flow
                    before    after     before   after
====== ============ ========= ========= ======== ========
wide   setup at SS  +38.07    +37.79    +25.92   +25.92
wide   hold at FF   +4.64     +11.06    +4.80    +11.40
narrow setup at SS  +38.07    +37.79    +25.92   +25.92
narrow hold at FF   +4.64     +11.06    +4.80    +11.40
shift  setup at SS  +1024.11  +1025.52  +616.99  +616.99
shift  hold at FF   +4.64     +11.06    +4.80    +11.40
====== ============ ========= ========= ======== ========

Hold at SS rose in shift mode from +17.97 to +25.06 ps at sign-off (flow
+16.55 to +25.49), and at TT from +9.95 to +17.44 ps. The other modes kept
+25.06 ps at SS and +17.44 ps at TT. The check lines were the following.

::

   PASS  electrical   19 of 19 items passed, 1186 s
   PASS  slack        69 of 69 items passed, 1191 s
   PASS  clocks       27 of 27 items passed, 2671 s
   figures: period_ns=1.111 setup_slack_ns=0.03779 hold_slack_ns=0.011059

The layout now holds 71,534 placed cells (70,819 before), with an SLVT
share of 3.40% (tests/measures on the final DEF). Clock skew at sign-off
is 36.3 ps (37.0 before).

5. Checks of the stage
======================

Three spoilt copies of the stage ran on the release-02 database, and each
stopped with its error. The copy that wrote the parasitics elsewhere
stopped with "no parasitics at .../15_hold_eco_before.spef". The copy
without the repair call stopped with "hold under 8.0 ps in {wide_ff
narrow_ff shift_ff}". The copy that added one entry to the router's report
stopped with "1 router violations and 0 antenna violations remain". The
antenna and overflow checks were not seen to fail, since the kit's LEF
states no antenna rules and the incremental route had no overflow.

6. Nets that the router changed
===============================

The DEFs of the detailed route and of the repair were compared net by net
afterwards, to size the allowance of the freeze ECO's goals (specification,
section 13). Of 78,238 nets after the repair, 715 are new (the buffers'
outputs) and 707 have other pins. Those 1,422 nets and 294 more, whose
pins were unchanged but whose cells moved or were resized, make the 1,716
nets that the stage unrouted. Only 239 nets with unchanged pins have other
wires, fewer than the 294 unrouted ones of that kind. The comparison
cannot name the nets that the stage unrouted, so it does not show that the
router left every other net alone, only that it changed at most 239 nets
beyond those with new pins.

7. Not run
==========

The other sign-off checks did not run on this layout: placement, routing,
antenna, grid, IR drop, power, DRC, LVS, equivalence, the gate-level runs,
sdc, constrained and exceptions. Nor did the project's own checks (scan
flush, clock tree measures, clock reach), and the hand-off views were not
rebuilt. The whole sign-off did not run.

Two hazards of ECOs on routed blocks did not occur in this run: a detailed
route that stops on a pin without an access point, on nets that the ECO
did not touch, and hold endpoints that the repair leaves under the margin.
The stage has no workaround for the first and stops on it, and it stops on
the second through its check after extraction. The repair added 715
buffers where 15 endpoints missed the margin, and that padding was kept.
