# Lychee-ORX

Lychee-ORX is the dual-band DPD observation analyzer of a multiband radio-unit
chip. It captures both bands' transmit references and one band's observation
from the feedback receivers, aligns the observation, builds a 16-term
polynomial basis, accumulates its correlation matrix in complex MAC lanes and
sends coefficient increments to the DPD actuators. It is one flat ASAP7 block,
`lychee_orx`, with a 900 MHz core clock, two capture rates (491.52 and
245.76 MHz) behind a glitch-free mux, scan shift and eight SRAM macros. The
lane count is 2.

The four-lane derivative, `lychee_orx_l4`, is the same block with
`LANES = 4` on an outline of its own, for the chip that adapts twice as
fast (release 1.5).

Release 1.6 mends the resets across the clock domains and the SRAM
macros' check derate, and signs off both layouts again: the two-lane
layout at both speed grades of the core clock, the standard grade at
900 MHz (`lychee_orx`, the requirements as they stand) and the fast grade
at 1 GHz (`lychee_orx_1g`: core_clk 1.000 ns, 30 ps of setup uncertainty,
everything else unchanged), and the derivative at 900 MHz. Register writes
made while the core is held in reset now apply when it leaves reset,
`coef_valid` falls at once with `rst_n`, and the macros' setup and hold
times carry their 10% derate. Each layout was built again from synthesis
with the flow and settings of its last release: the two-lane layout with
the fast grade's constraints on release 1.3's die, pins, pin order, macro
placement and power grid, and the derivative on its own die.

`SWEEPS = 0` freezes adaptation while captures, folds and status go on.
Each SRAM macro is clocked only in the cycles in which it reads or writes,
through a clock gate in its wrapper, and ten register banks of the core
clock that load rarely are gated (release 1.3).

![layout](runs/lychee_orx_small.png)

The picture shows the routed two-lane layout of release 1.6 (run
release-08). The six capture macros
sit along the south edge in facing pairs, the two sums macros at the
north-east corner, and the receiver pins on the west edge.
runs/lychee_orx_gates.png marks the clock gates, and
runs/lychee_orx_grade.png the cells that the fast grade changed against
release 1.3's layout (run grade-01).

## Targets and results of the two-lane block

The table gives each target of the requirements against the measured
figures of release 1.6's two-lane layout at both grades, with release
1.4's at 900 MHz for comparison. Figures come from run release-08
(runs/release-08.rst) on commit 31c8438, whose sign-off of each
configuration and own checks ran on a layout built from synthesis in a
clean clone, and release 1.4's from run release-06.

| target | limit | 900 MHz, `lychee_orx` | 1 GHz, `lychee_orx_1g` | release 1.4, 900 MHz | source |
|---|---|---|---|---|---|
| core clock, setup | the grade's core clock at SS with 5% OCV | WNS +139.1 ps in wide and narrow, +994 ps in shift (the reset's recovery) | WNS +31.5 ps in wide and narrow, +883 ps in shift | +136.7 ps, +1,001 ps | sign-off slack |
| hold | SS and FF, every mode, with 8 ps of uncertainty | WNS +6.1 ps at FF in all three modes (a capture macro's address input); +23.5 ps at SS in all three | the same | +6.1 ps at FF; +4.8 ps in shift and +22.7 ps in wide and narrow at SS | sign-off slack |
| placed cells | about 50,000 (estimate) | 69,028, 1.38 times the plan (LANES = 2), of them 2,545 hold buffers | one layout | 67,724, of them 2,288 hold buffers | tests/measures, routed DEF |
| SLVT share | at most 35% of cells | 5.17% of cells | one layout | 5.17% | tests/measures |
| outline, starting utilisation | 3:2 at 54% | 223.56 x 149.04 um (1.50), release 1.3's; 53.83% of the scan-swapped netlist | one layout | the same outline; 53.53% | sign-off goals; tests/measures |
| layers | signals M1 to M7, power M8 and M9 | as stated | one layout | as stated | sign-off routing |
| static IR drop | at most 3% per rail | VDD 1.68%, VSS 1.50%, at 47.19 mW | VDD 1.70%, VSS 1.58%, at 49.09 mW | VDD 1.68%, VSS 1.55%, at 47.28 mW | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 252.1 ps, capture 212.2 ps (wide) and 210.8 ps (narrow) at SS; 274.6 and 234.9 ps from scan_clk | one layout | core 263.0 ps, capture 211.9 ps at SS; 285.8 and 236.2 ps from scan_clk | tests/measures, routed database |
| clock skew per domain | at most 80 ps, to every register and macro clock pin | core 14.5 ps at SS and 15.0 ps at FF, capture 23.7 ps, ring 10.2 ps at SS; scan_clk over all three trees 60.6 ps at SS | one layout | core 18.1 ps at SS; scan_clk 58.5 ps | tests/measures, routed database |
| clock gate enables | setup and hold in every mode at SS and FF | all 22 gates timed; worst setup +591.1 ps, worst hold +86.5 ps (FF) | all 22 timed; worst setup +483.5 ps, worst hold +86.5 ps | +603.4 ps, +77.0 ps | tests/measures |
| synchronisers into core_clk | settling slack at SS (specification 9.5); stages side by side | worst +912.7 ps; stages at most 2.70 um apart | worst +805.0 ps | +914.6 ps; 2.59 um | tests/measures |
| scan | 12 chains within 5% | 12 chains of 1,019 to 1,020 flops (0.10%); all 12 flushed on the routed netlist | one layout | the same | tests/measures, tests/scan_flush |
| throughput | fold_cycles x LANES at most 81,900 | 38,942 x 2 = 77,884, at the default SWEEPS | the same in core cycles | the same | bench run workload |
| shortest capture clock pulse | at least 1.0 ns | 1.0010 ns | 1.0010 ns | 1.0010 ns | capture-domain simulation |
| lost or repeated samples | 0 outside the flush | 0 and 0 (22 live switches in the bench) | 0 and 0 | 0 and 0 | bench run rate_switch; capture-domain simulation |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | sign-off drc, lvs |
| power, counted once (estimate) | 900 MHz: at most 20.87 mW (release 1.3's goal); 1 GHz: at most 21.41 mW (planned) | 19.19 mW; `power_mw` 47.19 mW | 21.09 mW; `power_mw` 49.09 mW | 19.28 mW; 47.28 mW | sign-off goals, power |

SRAM power and every path through a macro are estimates. The macros have
typical timing views only, so their paths carry a 10% derate, and the IR
analysis takes the requirements' 3 mW for each 256x64 macro and 5 mW for
each 256x128 macro, which sign-off adds to `power_mw`. Power is that of the
bench's sustained workload in wide mode at the typical corner, with the
core clock at the grade's period, and the figure judged (`core_power_mw`)
is `power_mw` less those 28.0 mW. The standard grade's goal is release
1.3's (20.87 mW). The fast grade's goal of 21.41 mW is the planned figure
of specification 15.4, set before the first routed layout (commit 3a0953d).

The power by group is given in the following table, in mW: release 1.4's
at 900 MHz (run release-06), the planned figures of specification 15.4,
and release 1.6's at both grades (`tests/analysis/power_groups.py` on the
work tree's sign-off folders of the same layout, whose power figures equal
run release-08's). The row of the capture and ring domains holds the 184
cells of no domain (0.008 mW). Every figure is an estimate.

| group | release 1.4, 900 MHz | 900 MHz | planned, 1 GHz | 1 GHz |
|---|---|---|---|---|
| macros | 4.947 | 4.949 | 5.381 | 5.379 |
| core registers | 7.369 | 7.377 | 8.205 | 8.189 |
| core clock trees, with the gates | 2.549 | 2.402 | 2.692 | 2.666 |
| core logic | 3.526 | 3.567 | 4.005 | 3.955 |
| capture and ring | 0.890 | 0.895 | 0.906 | 0.897 |
| allowance for the routing stages' repair | -- | -- | 0.212 | -- |
| total | 19.281 | 19.191 | 21.400 | 21.086 |

## Four-lane derivative

The derivative is built by `make l4_TARGET` in build/l4 from
`design_l4.json`, which defines `ORX_LANES` as 4, with the settings of
flow/variants/lychee_orx_l4.mk (specification 16). Its layout is taken
through routing with two settings of its own: the hold repair and the
final stage time on sign-off's extraction, read ahead of the constraints,
and SLVT cells go back to LVT ahead of the hold repair wherever setup at
SS keeps 15 ps (specification 16.10). The table gives each target against
release 1.6's figures of the derivative, from run release-08 on commit
dc5dea6 and from the runs that the last column names, with release
1.5's of run release-07 beside them.

| target | limit | release 1.6, `lychee_orx_l4` | release 1.5, `lychee_orx_l4` | source |
|---|---|---|---|---|
| lane count, throughput | `FIGURE lanes` 4; fold_cycles x LANES at most 81,900 | 4; 19,490 x 4 = 77,960 | the same | sign-off bench, workload |
| core clock, setup | 900 MHz at SS with 5% OCV | WNS +16.4 ps in wide and narrow, +1,008 ps in shift (the reset's recovery) | +16.1 ps, +1,008 ps | sign-off slack |
| hold | SS and FF, every mode, 8 ps uncertainty; 6 ps kept for the chip (specification 16.8) | +8.8 ps at FF in every mode; +22.7 ps at SS in every mode | +8.1 ps at FF; +26.7 ps at SS, +21.7 ps in shift at SS | sign-off slack |
| hold difference, sign-off less the flow | within 2 ps near the margin (specification 9.4) | -0.57 ps at the least, shift-mode inputs at FF; the output ports read up to 22.6 ps more at sign-off | -0.20 to +0.00 ps in every class, mode and corner | `make l4_hold_difference` |
| placed cells | about 50,000 (estimate) | 77,784 (1.56 times, LANES = 4), of them 1,810 hold buffers | 77,359, of them 1,672 hold buffers | tests/measures, routed DEF |
| SLVT share | at most 35% of cells | 1.39% (2,996 SLVT cells before the Vt recovery, 1,079 after) | 3.36% (10.15% before the Vt recovery) | tests/measures, hold stage log |
| outline, starting utilisation | 3:2 at 54%; die 36,232 to 36,596 um2 | 234.144 x 155.520 um (1.5056), 36,414 um2; 53.51% | the same outline; 53.50% | sign-off goals |
| layers | signals M1 to M7, power M8 and M9 | as stated | as stated | sign-off routing |
| routing | no violation | 0 router violations, 0 antenna faults; read buses at 0.99 to 1.01 of their half-perimeter | the same | detailed route, `make l4_bus_detour` |
| static IR drop | at most 3% per rail | VDD 1.41%, VSS 1.44%, at 52.19 mW | VDD 1.41%, VSS 1.43%, at 52.30 mW | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 270.1 ps, capture 211.7 ps (wide) and 210.4 ps (narrow) at SS; 295.4 and 244.6 ps from scan_clk | core 279.1 ps, capture 207.7 ps at SS; 302.8 and 259.6 ps from scan_clk | tests/measures |
| clock skew per domain | at most 80 ps | core 19.2 ps at SS and 18.0 ps at FF, capture 16.0 ps, ring 11.2 ps; scan_clk over all three trees 62.3 ps at SS | core 19.0 ps at SS; scan_clk 57.6 ps | tests/measures |
| receiver port, wide mode | inputs valid at 65% and held 0.25 ns, outputs required at 65% and held 0.10 ns | input hold +33.6 ps and output setup +239.6 ps at SS, output hold +82.8 ps at FF; latency to the port registers 138.7 ps at FF | +41.6 ps, +260.5 ps, +73.9 ps; 135.3 ps | sign-off timing tables, tests/measures |
| clock gate enables | setup and hold in every mode at SS and FF | all 22 timed; worst setup +657.3 ps, worst hold +89.3 ps (FF) | all 22; +629.2 ps, +82.3 ps | tests/measures |
| synchronisers into core_clk | settling slack at SS; stages side by side | worst +902.0 ps; stages at most 1.94 um apart | +921.4 ps; 2.05 um | tests/measures |
| scan | 12 chains within 5% | 12 chains of 1,138 flops (0.00%); all 12 flushed on the routed netlist | 12 chains of 1,137 to 1,138 flops; flushed | tests/measures, tests/scan_flush |
| shortest capture clock pulse, samples | at least 1.0 ns; none lost or repeated | 1.0010 ns; 0 and 0 over 16 and 12 live switches during captures in each of ten runs (run rate-switch-02, whose RTL files this release did not change) | the same | capture-domain simulation, run rate-switch-02 |
| DRC, LVS, gate-level simulation | no error beyond a stock block's | pass, pass, 24 of 24 | pass, pass, 24 of 24 | sign-off drc, lvs, gatesim |
| power, counted once (estimate) | goal 24.70 mW, set before the routed layout | 24.190 mW; `power_mw` 52.190 mW | 24.302 mW; 52.302 mW | sign-off goals, power |

The power by group is given in the following table, in mW: the planned
figures of specification 16.7 and the routed layouts' of releases 1.5
(run l4-route-01) and 1.6 (`tests/analysis/power_groups.py` on the work
tree's sign-off folder of the same layout, whose power figures equal run
release-08's). The row of the capture and ring domains holds the 171
cells of no domain (0.011 mW). Every figure is an estimate.

| group | planned | release 1.5 | release 1.6 |
|---|---|---|---|
| macros | 5.170 | 5.172 | 5.172 |
| core registers | 9.740 | 9.714 | 9.719 |
| core clock trees, with the gates | 3.145 | 3.138 | 3.177 |
| core logic | 5.450 | 5.341 | 5.234 |
| capture and ring | 0.944 | 0.937 | 0.886 |
| allowance for the routing stages' repair | 0.244 | -- | -- |
| total | 24.694 | 24.302 | 24.190 |

Closed for the derivative in release 1.5 (run l4-route-01 unless another run is named):

- Its locked limits, copied unchanged, with the die area of 36,232 to
  36,596 um2 (commit f8144be), `signoff/lychee_orx_l4.toml`,
  `signoff/lychee_orx_l4.layout.toml` and `design_l4.json`.
- The routed layout (run l4-route-01): the trial's netlist and die, no
  global-route overflow, a detailed route with no violation, setup and
  hold met in every mode at SS and FF on sign-off's extraction, with hold
  at least 8.1 ps, so the 6 ps kept for the chip's flat timing are whole.
- The parasitics correction (review L-12): sign-off's hold and the flow's
  differ by 0.2 ps at most near the margin in every endpoint class.
- The Vt recovery (review L-10): SLVT from 7,853 to 2,600 cells, 0.172 mW
  less in the flow's estimate (`make l4_vt_recovery_power`).
- Power within its goal at its causes, the goal unchanged (review L-9).
- The capture macros' read buses route without detours and the detailed
  route left no violation at the first capture pair (review L-11), so the
  floorplan was kept.
- The core tree's shift-mode insertion on the routed layout (review L-8):
  the path from scan_clk to the test mux was not changed.
- The rate-switch record on the current receiver model, for both grades of
  release 1.4 and for the derivative (run rate-switch-02, `make
  rate_switch`).
- Mutant 111's proof no longer rests on an assumption: the launch rule is
  proved (`make launch_rule_proof`). Mutant 109 is proved to change no
  launch while both receiver clocks run (`make rate_interlock_proof`),
  under the assumptions stated below (run survivors-01).
- doc/design_review.rst, section 8, holds review items L-1 to L-13.
- Hand-off views of the derivative (run handoff-06): `lychee_orx_l4.gds`,
  `.lef`, `.v` and SPEF at SS and FF, the SDC of every mode and corner and
  the Liberty views of wide and narrow mode at SS and FF, with the cell
  named `lychee_orx`. Each is checked against the derivative's own
  sign-off, the shift-mode SDC holds the receiver inputs 50 ps, and every
  check fails on release 1.4's views in the derivative's place.
- Release 1.4 stays buildable: at commit c6aab84 its rebuilt layout equals
  run release-06's (synthesised netlist, stitched DEF, final.v, final DEF
  and SPEF by MD5, run release-07, section 3).

Open for the derivative:

- The four-lane draws of release 1.6 catch 29 of 30 mutants over all
  modules and 14 of 20 in control logic, the bar (run release-08).
  Sign-off counts as survivors mutant 3 of all modules and 93, 96, 98,
  101, 110 and 111 in control logic. Each is answered outside sign-off's
  count, by the answer to the same change in release 1.5's draw or by a
  new test: mutant 3 by `make mutant_power_proof`, 93 by `make
  row_sum_proof`, 96 by `make ring_transfer`, 98 (release 1.5's 97) by
  `make gram_plan_mutant`, 101 (release 1.5's 100, the divider's active
  flag) by `make l4_mutant_divider_proof`, 110 (release 1.5's 109) by
  `make rate_interlock_proof` and 111 (release 1.5's 110) by `make
  setup_clear_proof`. Mutant 101 survives whenever sign-off's own proof
  of it does not end within its time-out, even with `patience = 2`.
- Mutant 110's proof (release 1.5's 109, the two-lane draw's 111)
  assumes that both receiver clocks keep running through every switch,
  as the integration notes ask, and that ring_clk's period is over 6.2 ns
  (10 ns in the specification); it covers `test_mode` 0 and joins two
  proofs through the top's nets by reasoning.
- The equivalence checker's proofs of the row-sum, aligner set-up and
  Gram select mutants (four-lane 93 and 111 and two-lane 93 and 107 of
  release 1.6) end undecided (`make mutant_row_sum_proof`,
  `mutant_last_write_proof`, `mutant_select_proof`), and stay listed
  misses.
- The counted rate switches of the capture-domain simulation never switch
  the mux while a capture is requested, since the specified order flushes
  the capture first; the mux changes during a capture only on the direct
  CAP_RATE writes, four each way a run (run rate-switch-02).
- The route repair times on the global route's estimate, not on sign-off's
  extraction, since it runs before detailed routing.
- The survivors' proofs, the ring transfer and Gram lane tests, the Vt
  recovery's power estimate, the hold difference, the rate-switch record,
  the read-bus measure and the hand-off views run outside CI. In the runs
  that recorded them they took about 10 minutes, 5 and 8 seconds, 20, 5,
  7 and 1 minutes, and the hand-off about 70 minutes with 50 more for its
  fail-once run.

## Status

Release 1.6 signs off all three configurations again on their rebuilt
layouts. Run release-08 (runs/release-08.rst) was made in a clean clone
with an empty build folder and the lock beside it: `make signoff
SIGNOFF_OPTIONS=--release SIGNOFF_THREADS=12` built the two-lane layout,
ran the whole sign-off of `lychee_orx` and of `lychee_orx_1g` and the
project's own checks at both grades, and `make l4_signoff` did the same
for the derivative. It ended `SIGNOFF PASS` for `lychee_orx`,
`lychee_orx_1g` and `lychee_orx_l4` (29 checks each, with the record
equal), and every own check passed at each grade of each layout, in
119 min 31 s for the two-lane block and 64 min 27 s for the derivative.
runs/release-08-signoff.txt holds the check lines. The layouts and
netlists equal those of the work tree, where sign-off's figure checks with
`--record` wrote runs/signoff.csv for the three configurations. The
reset repair's bench runs before and after the repair are in run
core-late-01, and `make ring_transfer` tests the ring's transfers across
domain resets alone. CI checks both variants: .ci/run with an empty HOME
in a clean clone of commit 061550a passed with `make test` in 858 s on an
idle machine, and in 1,764 s on commit 6dc104b while the derivative's
release run shared the machine.

Closed in release 1.6:

- Register writes made while the core domain is held in reset take effect
  when it leaves reset, whatever their number (specification 8.2). The
  ring synchronises the core's and the capture domain's resets, holds each
  domain's configuration toggle while it sees the domain in reset, and
  sends the registers again once the domain is out of reset. The gain
  step transfer to the capture domain takes the same repair.
- `coef_valid` resets asynchronously from the core's reset synchroniser,
  so it is 0 from the fall of `rst_n` and no `core_clk` edge in reset is a
  transfer. It has no scan twin, like `rx_cap_req`.
- The bench run `+test=ring,resets,core_late` of the locked testbench
  fails on release 1.5's RTL in all three configurations and passes on
  release 1.6's (run core-late-01).
- The SRAM macros' setup and hold times carry the 10% derate, 55 ps in
  place of 50 ps at SS and FF (`set_timing_derate -cell_check`, 1.10 on
  the early and the late side). The flow's hold repair met them, and the
  two-lane layout's worst hold is now at a macro input.
- Both layouts were rebuilt from synthesis, with no other change to the
  flow, constraints or settings. Setup and hold are met in every mode at
  SS and FF in all three configurations: setup +139.1 ps at 900 MHz and
  +31.5 ps at 1 GHz on the two-lane layout and +16.4 ps on the
  derivative, hold +6.1 and +8.8 ps at FF. Power is 19.19, 21.09 and
  24.19 mW against goals of 20.87, 21.41 and 24.70 mW. Both detailed
  routes left no violation.
- The documents say when a capture stops being in progress, that a held
  coefficient transfer also stops the other band, what CLEAR and a rate
  change keep, what STATUS reads during the first clear and while the
  core is in reset, the band order after a CLEAR or rate change, how the
  actuator applies the coefficients, and that `scan_en` is held by case
  analysis in every mode.

Release 1.5 (commit c6aab84, run release-07) signed off the derivative's
first layout, and release 1.4 (commit f044b01, run release-06) the
two-lane layout at both grades. Their figures stand in the last column of
each table above.

Closed in release 1.4 (commit f044b01, run release-06 unless another run is named):

- The fast grade's locked limits, `signoff/lychee_orx_1g.limits.toml`, with
  the configuration `signoff/lychee_orx_1g.toml` and the design description
  `design_1g.json` (core_clk 1.000 ns). Both configurations share
  `signoff/lychee_orx.common.toml`. The testbench and its cases are the
  locked ones of release 1.3.
- The trial (run trial-01): release 1.3's netlist under the fast grade's
  constraints missed 1 GHz on 44 endpoints at the tree stage (worst
  -59.6 ps), 23 by logic depth and 21 by fanout, none through a macro, a
  clock gate enable, a long wire or a hold buffer. The flow's repair closed
  them at that stage, so synthesis mapping and RTL retiming were not used
  (specification 15.2). Release 1.3's layout timed at 1 GHz misses by
  66.3 ps on 221 endpoints (run release-06, section 2).
- The hold buffers (run hold-trace-01): 2,258 of release 1.3's 4,040 were
  padding at endpoints that already met the margin. The hold repairs of the
  tree, routing and hold stages now repair only the endpoints under their
  margin, and release 1.4 holds 2,288 hold buffers.
- Coverage and mutants of both configurations on release 1.3's RTL (run
  mutants-04) and in the release run: 99.61% of lines and 98.85% of
  branches, 27 of 30 mutants and 15 of 20 in control logic, at both grades.
- Constraints per grade (specification 15.1). The grade files set the core
  period alone, and the setup uncertainty, the coefficient port's delays and
  the crossing bounds follow it. Every layout stage reads the fast grade's
  constraints, and each configuration times the layout with its own.
- Synchronisers (specification 9.5, run synchronisers-01): each pair's two
  stages stand within 2.59 um, with at least +807.0 ps of settling slack
  at 1 GHz and +914.6 ps at 900 MHz (`make synchronisers`).
- Area (specification 15.3): die, core, pins, macro placement and grid are
  release 1.3's, and the starting utilisation is 53.53%, within 54 +- 1% and
  the budget of 55.0%. The hand-off LEF equals release 1.3's byte for byte
  (run handoff-05).
- Power: `core_power_mw` 19.28 mW at 900 MHz against the goal of 20.87 mW,
  and 21.19 mW at 1 GHz against its planned figure and goal of 21.41 mW
  (commit 3a0953d), with `power_mw` 47.28 and 49.19 mW.
- Clock trees within 350 ps and 80 ps per domain at SS and FF, every clock
  gate's enable timed in all three modes at both grades, hold met with the
  8 ps hold uncertainty in every mode and corner, and 12 scan chains within
  0.10%, flushed on the routed netlist.
- CI checks both configurations' lock, design and bench, the fast grade's
  constraints at placement and equivalence. .ci/run with an empty HOME in a
  clean clone of commit f044b01 passed, `make test` in 1,038 s.
- Release 1.3's review items: the routed-netlist macro watch's extra edge
  per macro is the netlist's start state before the first reset release,
  now counted apart, and the bench's zeros come from Verilator 5.046
  dropping the model generator's initial value (run review-13-01); the
  aligner's latched fraction has a test of its own (`make
  aligner_fraction`); mutant 101's divider proof passes with no bound on
  the number of cycles (`make mutant_divider_proof`, run mutants-04); and
  runs/signoff.csv holds only `lychee_orx` and `lychee_orx_1g`.
- doc/design_review.rst, section 7, holds review items S-1 to S-6 with their
  tests and runs.
- Hand-off views per grade (run handoff-05): one GDS, LEF, netlist and SPEF,
  and for each grade the SDC of every mode and corner and the Liberty views
  of wide and narrow mode at SS and FF, each checked against its own
  grade's sign-off.

Open:

- Sign-off's mutation check draws its mutants from the RTL, so release
  1.6 has draws of its own, with new numbers. The two-lane draws (the
  same at both grades) catch 27 of 30 over all modules and 15 of 20 in
  control logic (2 more proved equivalent), above both bars. Sign-off
  counts as survivors mutants 2, 14 and 29 of all modules and 93, 96,
  102, 107 and 111 in control logic. Each is answered outside sign-off's
  count (run release-08, section 3): mutant 2 by `make
  mutant_power_proof`, 29 by `make mutant_aligner_proof`, 93 by `make
  row_sum_proof`, 102 by `make mutant_divider_proof`, 107 by `make
  next_select_proof` and 111 by `make rate_interlock_proof`, each the
  answer to the same change in an earlier draw, and the two new ones by
  the tests below.
- Mutant 14 (lane 0's stage-3 active flag stuck at 0, so that the lane
  never raises its own overflow flag) cannot be caught by any bench of
  the whole block: a pass adds at most 2^32 to a lane's 40-bit
  accumulator, so the flag is never raised in use, and the SAT bit comes
  from the fold. The accumulator's saturation of specification 5.1 is
  therefore never reached in use. `make lane_saturation` drives the lane alone to both
  limits and catches the mutant. The lane also adds whatever its basis
  input holds in cycles without `acc_valid`, so its sums are right only
  while the basis input is zero in gaps or a pass has none; this was not
  checked in `orx_basis`, beyond the bench's Gram results, which match the
  model in every run.
- Mutant 96 of the two-lane control draw (the configuration resend
  without its wait for a committing write) changes nothing at the
  specified core clock, where the core copies before the next ring edge.
  `make ring_transfer` catches it with the core clock slowed to 5.555 ns
  (run core-late-01); sign-off's bench cannot.
- By the ring's toggle scheme, a domain whose clock stops while it is out
  of reset sees an even number of writes made meanwhile only as the
  toggle's parity. The specification does not say whether the core clock
  may stop outside reset.
- The hand-off views of release 1.6's layouts were not built. Those of
  runs handoff-05 and handoff-06 describe the layouts of releases 1.4 and
  1.5, whose timing differs from release 1.6's.
- Sign-off's hold of the two-lane layout is +6.1 ps at FF in every mode,
  at a capture macro's address input, with the 8 ps hold uncertainty,
  where the flow read +8.18 ps on the router's extraction. Every mode
  meets hold and the 6 ps that specification 9.4 keeps for the chip's flat
  timing are whole, but the difference between the two extractions near
  the margin (-4.17 to -0.58 ps, `make hold_difference` on the work tree's
  layout, equal to run release-08's) is over the 2 ps that specification
  9.4 allows. Run hold-margin-01 traced it to the router's extraction; the
  two-lane layout keeps the router's, and the derivative takes the
  correction (specification 16.8).
- Of the 2,545 hold buffers of the two-lane layout, the causes that run
  hold-trace-01 found on release 1.3's besides the padding were not fixed
  in the two-lane layout: scan links between two clock branches, the
  macros' hold time (55 ps with the derate) against a macro clock after
  the launch clock, the receiver ports in shift mode with no tester hold,
  and the inferred RVT clock gates whose branches cannot track the tree at
  both corners. The derivative fixes the first and the third at their
  causes (specification 16.8); the other two stand in both.
- The bench's macro model starts and idles on zero words in Verilator
  5.046 builds, where its source describes random words (run
  review-13-01). This is a weakness of the locked bench, which stays as it
  is. The project's own test `make macro_words` runs the workload of both
  variants with models that start and idle on random words, and passes
  (run macro-words-01); the bench's other eleven runs were not run so.
- The capture-domain simulation drew, at seeds 6 and 32 of the standard
  grade, a point of progress that a capture never reached. Its receiver
  model now holds back a capture's last sample until the drawn point is
  reached. Seeds 6 and 32 pass at both grades and both lane counts, and
  seeds 5 to 44 at both grades (run l4-function-01). The standard runs' switch counts changed with it, and
  run rate-switch-02 records them on the current model at both grades:
  16 and 12 live switches each way during captures in every run, 1.0010 ns
  as the shortest pulse, and no sample lost or repeated.
- The clock reach and exception reports, the scan flush and the floorplan
  holder run at the layout's grade alone, since none depends on the core
  period but through the bounds that follow it.
- The hand-off scripts and checks serve both variants. Release 1.4's
  views rebuilt with them kept their names and contents (run handoff-06),
  but its fail-once run and its 1 GHz SDC and model checks were not run
  again after that change.
- Placed cells are 1.38 times the requirements' estimate of 50,000 at
  LANES = 2 (69,028) and 1.56 times at LANES = 4 (77,784). Nothing was
  padded or cut.
- Synthesis maps at the standard grade and reads the wide constraints
  without the receiver port's exclusive group, which is a fault of
  synthesis (tools/README.rst 3.1). Every layout stage and sign-off read
  the constraints whole.
- The rate mux is not protected against a receiver clock that stops during
  a rate switch, which the specification forbids (`make rate_mux_stop`,
  integration notes section 3).
- The flow's power estimate was run at the tree stage for the plan; the
  routed layouts were judged by the flow's timing and tree reports and by
  sign-off's power check.

## Releases

Each release is named by its commit. The following table gives each release
with the run that signed it off or tried to, and the command that rebuilds
it from a clean checkout of that commit with build/ empty and the installed
tools.

| release | commit | state | run | rebuild |
|---|---|---|---|---|
| 1.0 | 9d30385 | not signed off: `SIGNOFF OPEN`, with the exceptions check open alone | release-02, on commit 33e21cf | `git checkout 9d30385 && make signoff` |
| 1.1 | 830d19a | signed off, `lychee_orx` | release-03, on commit 7852583 (`SIGNOFF PASS`, 28 checks) | `git checkout 830d19a && make signoff` |
| 1.2 | b9b5798 | signed off, `lychee_orx` and `lychee_orx-freeze` | release-04, on commit 87a69e7 (`SIGNOFF PASS`, 29 and 30 checks) | `git checkout b9b5798 && make signoff`, which builds release 1.1's layout and the ECO on it and signs off both configurations |
| 1.3 | 5fbbac8 | signed off, `lychee_orx` | release-05, on commit 3ba5d3a (`SIGNOFF PASS`, 28 checks) | `git checkout 5fbbac8 && make signoff` |
| 1.4 | f044b01 | signed off, `lychee_orx` (900 MHz) and `lychee_orx_1g` (1 GHz) | release-06, on the same commit (`SIGNOFF PASS`, 29 checks each, with `--release`) | `git checkout f044b01 && make signoff`, which builds the layout once and signs it off under both configurations |
| 1.5 | c6aab84 | signed off, `lychee_orx_l4` (900 MHz) | release-07, on the same commit (`SIGNOFF PASS`, 29 checks, with `--release`) | `git checkout c6aab84 && make l4_signoff`, which builds the derivative's layout and signs it off; release 1.4's layout is rebuilt there by `make signoff` or `make route` |
| 1.6 | dc5dea6 | signed off, `lychee_orx` (900 MHz), `lychee_orx_1g` (1 GHz) and `lychee_orx_l4` (900 MHz) | release-08, on commits 31c8438 (two-lane) and dc5dea6 (four-lane) (`SIGNOFF PASS`, 29 checks each, with `--release`) | `git checkout dc5dea6 && make signoff && make l4_signoff`, which build both layouts and sign off all three configurations |

Each run was made from a clean checkout of the commit that the table names,
whose design, constraints and flow equal those of the release commit. The
later commits add run records and documents, and besides them the clock
reach and exception reports to the own checks (release 1.0), the figures
that `signoff run --release` compares and the script of the timing views
(release 1.1), and the ECO stage's fail-once target and spoilt inputs
(release 1.2), and the record of release 1.3's figures, the macro clock
watch's netlist run and the run records (release 1.3), and the run
records, the specification's result and the review table's states
(release 1.4), and the unit tests of the ring transfer and of a Gram
lane's overflow flag, the single-clock proofs' model of an asynchronous
reset, the pictures, the run records, interface 4.3's outcome of a
CLEAR that meets the core's late release and the aligner's abort test
in CI (release 1.6). Run release-03
added `SIGNOFF_OPTIONS=--record` to `make signoff`, and run release-04
added `SIGNOFF_OPTIONS=--release`.

Sign-off compares the project's copy of the locked limits with the lock
that stands beside the checkout. A release before 1.4 has no copy of the
fast grade's limits, so it is rebuilt in a checkout with its own locked
files beside it, or with no lock beside it, where the lock check is not
applicable; beside the lock of release 1.4 its lock check fails. Release
1.3's layout was rebuilt so from commit 5fbbac8 (`make route` in a
checkout with nothing beside it), and its final
database and parasitics equal those of run hold-trace-01 by SHA-256.
Its slack, power, IR and clock checks at both grades are those of run
release-06, section 2.

Release 1.6 keeps the die, outline, pins, pin order, macro placement and
power grid of each layout, on new layouts of the changed netlists. Its
hand-off views were not built.

Release 1.4 keeps release 1.3's die, outline, pins, pin order, macro
placement and power grid, pinned in the floorplan stage, on a new layout
of release 1.3's netlist built with the fast grade's constraints. Its
hand-off views were built from the layout of the work tree, equal to
release-06's, and checked per grade, with a LEF byte-equal to release 1.3's
(runs/handoff-05.rst).

Release 1.3 keeps release 1.2's outline, pins, pin order and macro
placement on a new layout of the gated design. Its hand-off views were
built from the layout of run gating-01, equal to release-05's, and checked,
with a LEF byte-equal to release 1.2's (runs/handoff-04.rst).

Release 1.2 is release 1.1's layout with the freeze ECO. It keeps the
outline, pins, LEF, clock trees and placement, and adds six gates. Its
hand-off views were built from the ECO layout and checked
(runs/handoff-03.rst). The hand-off views of release 1.1 were built and
checked by `make handoff` (runs/handoff-02.rst). They are the LEF with the
supply pins free on M9, the filled GDS, the netlist with scan, SPEF at SS
and FF, Liberty views of wide and narrow mode at SS and FF, and a
stand-alone SDC file for each mode and corner, whose slacks equal
sign-off's.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs (.ci/run), for both variants side by side. After a check that every tool is installed, the model's tests, the check that the committed bench cases are the model's, and for each variant the capture-domain and four-state simulations at each grade, the macro clock watch on the RTL, the Gram entry test, the aligner abort test with its spoilt copies, and synthesis with the flow through global placement and scan stitching and the floorplan holder (with the area budget and the clock gate measure). Then sign-off's lock, design and bench checks of `lychee_orx`, `lychee_orx_1g` and `lychee_orx_l4`, with the coverage and mutant checks of `lychee_orx` and `lychee_orx_l4`, the early check of each layout's grade on its stitched design and the equivalence proof of each stitched netlist against the RTL with its defines |
| `make l4_TARGET` | TARGET of the four-lane derivative (`make VARIANT=lychee_orx_l4 TARGET`), in build/l4: for example `make l4_place`, `make l4_cts`, `make l4_global_route`, `make l4_early`, `make l4_hold_floorplan`, `make l4_capture_domain`, `make l4_power_estimate` |
| `make global_route`, `make placed_pictures` | the global route after the tree stage; the placed layout picture and congestion map of a variant without a routed layout (runs/VARIANT_placed_layout.png, runs/VARIANT_congestion.png) |
| `make gram_plan` | every Gram entry from reset and after an abort in each pass, at the variant's lane count; `make gram_plan_mutant` runs it on the four-lane mutant 97, which it catches |
| `make mutant_aligner_proof`, `make mutant_power_proof` | the proofs that mutant 29 (the aligner's latched FRAC_SEL) and the basis power mutant (four-lane 3, two-lane 2) change no output; each has a `_fail_once` target on a spoilt copy. `make mutant_row_sum_proof`, `mutant_last_write_proof` and `mutant_select_proof` are the four-lane survivors' proofs that end undecided (listed misses) |
| `make macro_words` | the workload of both variants with macro models that start and idle on random words; `make macro_words_fail_once` runs it on a copy that leaves a sums word out of the clear |
| `make capture_domain_draw`, `make lane_defines_fail_once` | the capture-domain seeds 6 and 32 at each grade of the variant; the own simulations on a lane count that differs from the define, each must fail |
| `make hold_difference HOLD_DIFF_BUILD=dir HOLD_DIFF_SOURCE=checkout` | sign-off's hold against the flow's on a routed layout, by endpoint class, mode and corner; `make hold_difference_fail_once` runs it on spoilt inputs |
| `make power_plan_l4` | the derivative's planned power by group (specification 16.7) from the workload activity of both variants and four power estimates; `make power_plan_l4_fail_once` runs it on spoilt inputs |
| `make route` | the layout from synthesis to GDS; `make l4_route` the derivative's, whose hold repair and final stage time on sign-off's extraction after its Vt recovery |
| `make l4_signoff` | the derivative's layout, its whole sign-off (build/l4/signoff/lychee_orx_l4) and its own checks at 900 MHz; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make l4_handoff` | the derivative's hand-off views (`lychee_orx_l4.gds`, `.lef`, `.v`, SPEF, and SDC and Liberty per mode and corner, the cell named `lychee_orx`) and their checks; `make l4_handoff_fail_once` runs the checks on spoilt views and on release 1.4's views in the derivative's place, with a shift-mode SDC without the receiver inputs' 50 ps hold |
| `make ring_transfer` | the ring's register transfers to the core and capture domains across their resets, alone with the reset synchronisers, and the core's race at five times its period; `make ring_transfer_fail_once` runs it on four spoilt copies (not in CI) |
| `make lane_saturation` | a Gram lane's overflow flag and fold against a model, with the accumulators at both limits; `make lane_saturation_fail_once` runs it on two spoilt copies (not in CI) |
| `make rate_switch` | the rate-switch record: ten capture-domain runs at each grade of the variant, each with its live switches during captures, shortest pulse and lost or repeated samples; `make rate_switch_fail_once` runs it on spoilt inputs |
| `make launch_rule_proof`, `make rate_interlock_proof`, `make row_sum_proof`, `make setup_clear_proof`, `make next_select_proof` | the proofs of the control survivors of the mutant draws: the Gram select (with the launch rule; two-lane 107 of release 1.6), the rate interlock (four-lane 110, two-lane 111), the row sum (93) and the aligner's set-up (four-lane 111); each has a `_fail_once` target on a spoilt copy |
| `make bus_detour`, `make vt_recovery_power` | the capture macros' read buses against their half-perimeter on the routed DEF; the workload power with and without the Vt recovery |
| `make pictures` | the routed layout, clock tree, congestion and clock gate pictures of the variant (runs/VARIANT_*.png) |
| `make signoff` | the layout, then the whole sign-off of `lychee_orx` and after it that of `lychee_orx_1g` (in build/signoff/NAME), then the project's own checks on the layout (scan flush, four-state and capture-domain simulations at both grades, measures with the clock trees and gate enables at both grades, clock reach and exception reports). It fails when any part fails. `SIGNOFF_OPTIONS=--record` renews runs/signoff.csv, and `--release` applies the release bars, for both configurations |
| `make capture_domain`, `make four_state` | the capture-domain rate-switch and four-state simulations at the core period of each grade (build/checks/NAME/GRADE); `make capture_domain_fail_once` and `make four_state_fail_once` run them on spoilt inputs |
| `make handoff` | the hand-off views of the layout and their checks: one GDS, LEF (held to release 1.3's), netlist and SPEF, and for each grade the SDC of every mode and corner and the Liberty views, each checked against a slack-only sign-off run of its own grade; `make handoff_fail_once` runs the checks on spoilt views |
| `make grade_table GRADE_TABLE_RUNS="LABEL=DIR ..."` | sign-off's figures of several finished sign-off folders side by side, one column per release and grade; `make grade_table_fail_once` runs it on spoilt copies |
| `make macro_clock`, `make macro_clock_netlist` | every macro clock pin watched through the workload run on the RTL or on a netlist (`NETLIST=`, default the routed one); `make macro_clock_fail_once` runs it on a gate held open |
| `make power_estimate` | the flow's workload power estimate of a stage by group (`POWER_STAGE=`, default the placed stage), from a gate-level run of the workload at each grade's core period; `make power_estimate_fail_once` runs it on spoilt inputs |
| `make power_plan PLAN_BEFORE=... PLAN_AFTER=...` | the fast grade's planned power by group (specification 15.4) from two tree-stage power estimates; `make power_plan_fail_once` runs it on a spoilt estimate |
| `make failing_paths` | every failing setup path of a stage (`FAILING_STAGE=`, `FAILING_GRADE=`) at SS in wide mode, classed by unit and cause; `make failing_paths_fail_once` runs the classifier on spoilt reports |
| `make synchronisers` | settling slack and stage spacing of every synchroniser into core_clk at both grades, on the routed layout (part of `make measures`) |
| `make hold_buffers HOLD_TRACE_BUILD=dir` | every hold buffer of a routed build traced to its path, class and stage; `make hold_buffers_fail_once` runs it on bad inputs |
| `make aligner_abort` | the aligner alone, aborted at every edge of a job: its traffic ends within 8 cycles with no done and its results held, and the next job equals the model; `make aligner_abort_fail_once` runs it on three spoilt copies, one of them the operand tag's clear limited to the filter mode (both in CI, run aligner-abort-01) |
| `make aligner_fraction` | the aligner alone against a model of its error words at every FRAC_SEL; `make aligner_fraction_fail_once` runs it on spoilt copies, and `make aligner_fraction_mutant` on sign-off's mutant 29, which it does not catch, since the mutant changes no output (run mutants-05) |
| `make mutant_divider_proof` | the proof that sign-off's mutant of the divider's active flag (two-lane 102 and four-lane 101 of release 1.6) equals the design; `make mutant_divider_proof_fail_once` runs it on a changed copy |
| `make power_baseline RELEASE_BUILD=dir` | release 1.2's baseline and the planned figures of specification 14 from that release's sign-off folder; `make power_baseline_fail_once` runs it on spoilt inputs |
| `make rate_mux_stop` | the rate mux with a receiver clock stopped during a switch, outside the specification (not in CI) |
| `make measures`, `make gate_enables`, `make clock_reach`, `make exceptions`, `make analysis` | the project's own measurements and reports on the routed layout, the clock trees and gate enables with the constraints of each grade; `make clock_reach_fail_once` runs the clock reach report on spoilt constraints |

A stage runs again only when the content of its inputs changes. build/ may be
a link to a cache folder, and every result is rebuilt from committed files.

The project needs the sign-off command `signoff`, a synthesis tool, a place
and route tool, a four-state simulator, an equivalence checker, Verilator 5,
OpenSTA, KLayout and OpenROAD, Python 3 with NumPy, SymbiYosys with Yosys
and Z3 for the proof of mutant 29 (outside CI), and the ASAP7 kit with its
OpenROAD platform. tools/README.rst names each tool, its version and the
step it runs.

## Documents

- doc/specification.rst: the plan, with data flow, formats, clocking and floorplan.
- doc/interface.rst: ports, protocols and registers.
- doc/integration.rst: what the chip must provide, and the hand-off views.
- doc/design_review.rst: review findings and their state.
- runs/: the table of runs and a record of each run that decided something.
