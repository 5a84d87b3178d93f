..
   ===========================================================================
   l4-route-01.rst : four-lane derivative routed, closed and signed off
   ===========================================================================

#####################################################################
Run l4-route-01: the four-lane derivative routed, closed, signed off
#####################################################################

The derivative ``lychee_orx_l4`` was taken from its trial's global route to
a routed, filled and extracted layout (``make l4_route``, 8 threads), with
the trial's netlist, die and settings. Its routed stages time on sign-off's
extraction, and a Vt recovery step runs ahead of the hold repair (section
1). The whole sign-off of the work tree at commit f89918a ran on that
layout (``make l4_signoff SIGNOFF_THREADS=8``), followed by the project's
own checks. A second whole sign-off with ``--record`` wrote the
derivative's row of runs/signoff.csv. Figures of release 1.4 are those of
run release-06.

1. Routed stages
================

Two settings of ``flow/variants/lychee_orx_l4.mk`` act on the routed
stages. The two-lane layout keeps neither, so that it rebuilds byte for
byte.

* ``EXTRACTION = signoff``: the hold repair and the final stage extract the
  routed DEF with sign-off's extractor and rules in a session of their own
  (``flow/extract.tcl``) and read the parasitics ahead of the constraints
  (specification 16.8). The route repair times on the global route's
  estimate as before, since no routed wire exists there, and the detailed
  route times nothing.
* ``VT_FLOOR = 15.0``: ahead of the hold repair, SLVT cells go back to LVT
  wherever setup at SS stays at 15 ps or more. The two flavours share
  footprint and pins, so no wire changes. Each round swaps the cells with
  slack over the floor and a reserve (60, 30, 10 and 0 ps), then puts back
  those of the round that now lie on a path under the floor. The 510 cells
  of the clock network, from each clock pin through the port buffers, rate
  and test muxes, trees and clock gates, keep their flavour. A first form
  that kept only the tree's nets took the scan_clk port buffer to LVT,
  which put 10 ps on every tree in shift mode (311.1 ps for the core tree
  at SS, against 301.5 ps without the recovery). It was corrected before
  the layout recorded here.

The detailed route ended with no violation and no antenna fault::

   detailed route: 0 violations, 0 more between macro obstructions alone, 0 antenna violations
   vt recovery: 510 cells of the clock network keep their flavour
   vt recovery: floor 15.0 ps, SLVT cells 7853 before, 2600 after
   hold eco: hold margin of 8.0 ps missed in {wide_ff narrow_ff shift_ff}
   hold eco: 9 cells added, 0 resized, 18 nets to route again

2. Timing through the stages
============================

The following table gives the flow's worst slack of each stage, in ps, at
900 MHz with 5% OCV and 3% setup uncertainty. Wide and narrow mode read
alike at every stage; shift mode is named where it differs.

============================== ======== ======== ======== ========== ==========
stage                          setup SS hold SS  hold FF  shift, SS  shift, FF
============================== ======== ======== ======== ========== ==========
global route                   +21.96   +22.74   +2.08    -9.21      -8.56
route repair                   +21.96   +26.26   +12.01   +26.26     +12.01
detailed route, extracted      +40.51   +24.08   +0.71    +15.19     +0.71
after the Vt recovery          +15.64   +26.69   +0.71    +19.65     +0.71
after the hold repair          +15.64   +26.69   +8.21    +21.87     +8.21
final, extracted               +15.64   +26.69   +8.21    +21.90     +8.21
sign-off                       +16.10   +26.67   +8.12    +21.70     +8.12
============================== ======== ======== ======== ========== ==========

Sign-off's extraction read 18.6 ps more setup slack than the global
route's estimate before the recovery, and the recovery spent 24.9 ps of
it. Shift-mode setup at SS is +1,008 ps at sign-off. Hold meets the 6 ps
kept for the chip's flat timing in every mode and corner, with the 8 ps
hold uncertainty (specification 16.8).

3. Hold difference by endpoint class
====================================

``make l4_hold_difference`` timed every hold endpoint of the routed layout
as the flow's final stage does (the one SPEF of sign-off's extraction,
also read ahead of the constraints) and set it beside sign-off's figure
for the same endpoint. The following table gives, per class and scene,
the least difference (sign-off less the flow, ps) over the endpoints under
30 ps of flow slack, which is where a difference can cost the reserve,
and the difference between the two sides' worst slack of the class. A
dash stands where no endpoint of the class lies under 30 ps. The inputs
are the functional inputs in wide mode and the shift-mode inputs in shift
mode.

===================== ======= ======= ======= ======= ======= =======
class                 wide FF         shift FF        shift SS
--------------------- --------------- --------------- ---------------
..                    near    worst   near    worst   near    worst
===================== ======= ======= ======= ======= ======= =======
register to register  -0.05   -0.00   -0.14   +0.29   --      +0.02
scan links            -0.09   -0.01   -0.09   -0.01   -0.02   -0.02
macro pins            -0.11   -0.09   -0.11   -0.09   --      +0.04
synchronisers         -0.00   +0.00   -0.15   +0.00   --      -0.02
clock gate enables    --      +0.00   --      +0.00   --      -0.01
inputs                -0.18   +0.31   -0.06   +0.04   -0.20   -0.20
output ports          --      +12.90  +22.77  +22.77  --      +36.54
===================== ======= ======= ======= ======= ======= =======

Every difference near the margin lies within 0.2 ps, against 2.25 to
4.62 ps on release 1.4's layout with the router's extraction (run
hold-margin-01) and the 2 ps of specification 9.4. Over all endpoints the
largest negative difference is -5.69 ps, on register-to-register
endpoints at FF with more than 30 ps of hold. Output ports read up to
+36.5 ps more at sign-off, which counts its output budgets from another
reference point; that side is pessimistic in the flow and costs nothing.
Two endpoints, the rate mux's enable inputs (``u_clkrst.u_rate_and_w/B``
and ``u_rate_and_n/B``), are timed by the flow alone, at +147.6 ps or more.

4. Vt recovery
==============

The recovery took SLVT from 7,853 to 2,600 cells, from 10.15% to 3.36% of
the standard cells (``make l4_layout_measures``). ``make
l4_vt_recovery_power`` estimated the workload's power at TT on the routed
layout and on a copy of it with the 5,253 recovered cells put back to
SLVT, from one activity run of the routed netlist and the final SPEF. The
following table gives the estimate by group, in mW.

================= ========= ========= ========
group             SLVT back recovered change
================= ========= ========= ========
macros            5.172     5.172     0
core registers    9.733     9.699     -0.034
core clock tree   3.139     3.138     -0.001
core logic        5.474     5.340     -0.134
capture and ring  0.941     0.937     -0.004
total             24.459    24.287    -0.172
================= ========= ========= ========

Leakage fell from 1.144 to 1.098 mW and internal power from 16.438 to
16.324 mW. The flow's estimate of the recovered layout is within 0.015 mW
of sign-off's 24.302 mW.

5. Clock trees
==============

The project's clock tree measure (``make l4_clock_trees``) timed the
routed layout on its extracted parasitics in every mode at SS and FF. The
following table gives insertion from the clock pin, through the rate and
test muxes, and skew to every register and macro clock pin, in ps.

========================== ============ ======= ============ =======
domain, mode               insertion SS skew SS insertion FF skew FF
========================== ============ ======= ============ =======
core, wide and narrow      279.1        19.0    182.0        17.1
core, shift (scan_clk)     302.8        19.0    191.1        17.1
capture, wide (obs_w_clk)  207.7        16.0    135.5        11.6
capture, narrow (obs_n)    206.1        16.0    134.5        11.6
capture, shift (scan_clk)  259.6        16.0    158.1        11.6
ring, wide (ring_clk)      145.7        8.0     97.1         5.1
scan_clk over three trees  --           57.6    --           42.8
========================== ============ ======= ============ =======

The core tree in shift mode reads 302.8 ps at SS against 329.6 ps on the
tree stage's estimate, so 47.2 ps remain under the limit of 350 ps and the
path from scan_clk to the test mux was left as it is (review L-8).
``scan_clk`` reaches the core tree's root 70.4 ps after its pin. The
capture tree reaches the receiver port registers 135.3 ps after obs_w_clk
at FF (limit 220 ps), with the port registers within 4.3 ps of the mean.
The following table gives sign-off's worst slack of the receiver port in
wide mode, where the port leaves the block about 0.65 ns (requirements,
item 7), from the timing tables of the whole sign-off.

=================================== ======== ======== =============================
check                               SS       FF       worst endpoint
=================================== ======== ======== =============================
input hold (0.25 ns at the pin)     +41.6    +108.9   ``u_rx_front.port_data[33]``
input setup (valid at 65%)          +652.9   +683.6   ``u_rx_front.rx_cap_req``
output setup (required at 65%)      +260.5   +432.2   ``rx_gain_step[3]``
output hold (0.10 ns)               +205.5   +73.9    ``rx_cap_req``
=================================== ======== ======== =============================

Input hold binds at SS, where the capture tree's latency of 207.6 ps to
the port registers comes closest to the 250 ps that the receivers hold.

6. Routing at the first capture pair
====================================

The trial's congestion map showed track shares of 1.09 on M4 and 1.12 on
M6 just north of the channel between ``u_cap0_ref0`` and ``u_cap1_ref0``.
The detailed route left no violation there or elsewhere. ``make
l4_bus_detour`` sums the routed wire of every read bus net of the capture
macros against its half-perimeter, which the following table gives by
macro.

===================== ======= ===== ========== ========= ====== ======
macro                 x, um   nets  routed, um HPWL, um  ratio  worst
===================== ======= ===== ========== ========= ====== ======
``u_cap0_ref0``       22.19   64    324.5      326.3     0.994  1.09
``u_cap1_ref0``       50.92   64    317.4      319.3     0.994  1.04
``u_cap0_ref1``       68.15   64    912.9      902.7     1.011  1.03
``u_cap1_ref1``       96.88   64    548.7      551.0     0.996  1.02
``u_cap0_obs``        114.10  64    348.3      351.4     0.991  1.01
``u_cap1_obs``        142.83  64    310.5      313.1     0.991  1.03
===================== ======= ===== ========== ========= ====== ======

The half-perimeter counts pins at their LEF positions and cells at their
centres, so a ratio a little under 1 is within its accuracy. No bus of the
first pair takes a detour, so the channel and the blockages stay as the
floorplan set them (review L-11). ``make l4_bus_detour_fail_once`` sees a
DEF cut inside its nets and one with a read bus net's wire taken out fail.

7. Power and IR
===============

Sign-off's power check gives ``power_mw`` 52.302 mW, so ``core_power_mw``
is 24.302 mW against the goal of 24.70 mW, which was not changed. The
following table gives it by group against the plan of specification 16.7
(``tests/analysis/power_groups.py`` on the sign-off folder), in mW.

================= ======== ======= ========
group             planned  routed  change
================= ======== ======= ========
macros            5.170    5.172   +0.002
core registers    9.740    9.714   -0.026
core clock trees  3.145    3.138   -0.007
core logic        5.450    5.341   -0.109
capture and ring  0.944    0.937   -0.007
route allowance   0.244    --      --
core_power_mw     24.694   24.302  -0.392
================= ======== ======= ========

The core logic comes out under the plan by the Vt recovery, and the route
allowance was not spent: route repair and the hold repair added 186 hold
cells on top of the tree stage's 1,486. Static IR drop is 1.41% on VDD and
1.43% on VSS, with the requirements' 3 and 5 mW for each macro, fed at the
20 VDD and 19 VSS bump points of ``signoff/lychee_orx_l4.layout.toml``.

The following table classes what the flow and sign-off report on the
routed layout, over wide, narrow and shift mode at SS with OCV and at FF.
Nothing was left for an ECO beyond the hold repair stage, which is the
scripted ECO of the routed database.

==================== ============================================ ==================================================================
class                flow, final stage                            sign-off
==================== ============================================ ==================================================================
setup                none in any scene; +15.64 ps at SS           none; +16.10 ps in wide and narrow at SS, +1,008 ps in shift
hold                 none; +8.21 ps at FF after 9 hold cells      none; +8.12 ps at FF, +21.70 ps in shift at SS
slew                 none reported by the final stage             0 pins over in every mode at SS, TT and FF; worst 0.222 ns of 0.32
capacitance          none reported by the final stage             0 pins over; worst 13.53 fF of 23.04 (FF)
fanout               no limit given                               no limit given by Liberty or the SDC
routing and antenna  0 router violations, 0 antenna faults        routing 6 of 6, drc 3 of 3; the kit has no antenna rules
IR                   --                                           VDD 1.41%, VSS 1.43% (limit 3%)
clock figures        every tree figure within its limit (section  clocks 33 of 33
                     5)
==================== ============================================ ==================================================================

8. Cells, sign-off and own checks
=================================

The routed layout holds 77,359 cells (1.55 times the estimate of 50,000),
of them 1,672 hold buffers against release 1.4's 2,288, and 13,706
registers. The whole sign-off ended as follows::

   SIGNOFF FAIL lychee_orx_l4 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for lychee_orx_l4: run once with --record, and commit it

Every check but the record passed, drc, lvs and the gate-level simulation
(24 items) among them. The record check failed because the derivative had
no row yet; the run with ``--record`` wrote it (section 9).

The project's own checks then ran on the routed layout and all passed:
the scan flush of all 12 chains (1,137 to 1,138 flops, 0.09% spread) on
the routed netlist, the four-state and capture-domain simulations at
900 MHz, the floorplan holder and the scan and clock gate measures, the
clock tree, gate enable and synchroniser measures, and the clock reach and
exception reports. The summary lines read::

   scan_flush: all 12 chains pass
   four_state 900m: PASS
   capture_domain 900m: PASS
   floorplan_size: cell area 11568.7 um2 of the budget 12089 um2, 520.3 um2 left (pass)
   gate_enables 900m wide ff: 22 gates timed, worst setup 852.58 ps, worst hold 82.32 ps, 0 held open by SE, core_clk 1111.0 ps
   synchronisers 900m: every pair within its limits
   slvt_share: SLVT 3.36 % (limit 35 %, pass)

Every clock gate's enable is timed in the three modes, with its worst
setup at +629.2 ps at SS and its worst hold at +82.3 ps at FF. The
synchronisers into core_clk have at least +920.9 ps of settling slack at
SS, with each pair's stages at most 2.05 um apart.

9. Record
=========

A second whole sign-off of the same layout ran with ``--record`` on the
work tree at commit d6855d0, whose flow, constraints and configuration
are those of f89918a (``signoff run signoff/lychee_orx_l4.toml -j 8
--record``). It passed every check and wrote the derivative's 23 figures
to runs/signoff.csv::

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lychee_orx_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs caught 29 of 30 mutants over all modules and 14 of 20 in control
logic, the bar. Mutant 100 (the divider's active flag) was a survivor in
both, where run l4-function-01 had proved it to change no output, because
sign-off's proof of it did not end within its time-out on the loaded
machine. The configuration now doubles sign-off's time-outs (``patience =
2``). runs/l4-route-01-signoff.txt holds the check lines of both runs.

10. Not checked or open
=======================

* The route repair times on the global route's estimate, since the
  correction needs routed wires.
* The hold difference was measured on the derivative's own layout only;
  the two-lane layout keeps the router's extraction and the difference of
  run hold-margin-01.
* The Vt recovery's power was estimated by the flow at TT with one
  workload seed; sign-off's power check ran on the recovered layout alone.
