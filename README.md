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
fast. Release 1.5 signs it off at 900 MHz (commit c6aab84, run release-07). Release 1.4
remains the signed-off two-lane block at both grades, and stays buildable.

Release 1.4 signs off one layout at two speed grades of the core clock:
the standard grade at 900 MHz (`lychee_orx`, the requirements as they
stand) and the fast grade at 1 GHz (`lychee_orx_1g`: core_clk 1.000 ns,
30 ps of setup uncertainty, everything else unchanged). The layout is
built from release 1.3's netlist with the fast grade's constraints, on
release 1.3's die, pins, pin order, macro placement and power grid, and
its LEF equals release 1.3's. Function, cycle counts, the capture, ring and
scan clocks, modes and corners are those of release 1.3.

`SWEEPS = 0` freezes adaptation while captures, folds and status go on.
Each SRAM macro is clocked only in the cycles in which it reads or writes,
through a clock gate in its wrapper, and ten register banks of the core
clock that load rarely are gated (release 1.3).

![layout](runs/lychee_orx_small.png)

The picture shows the routed layout of release 1.4 (run grade-01, equal
to release-06's). The six capture macros
sit along the south edge in facing pairs, the two sums macros at the
north-east corner, and the receiver pins on the west edge.
runs/lychee_orx_gates.png marks the clock gates, and
runs/lychee_orx_grade.png the cells that the fast grade changed against
release 1.3's layout.

## Targets and results of release 1.4

The table gives each target of the requirements against the measured
figures of release 1.4 (commit f044b01) at both grades, with release
1.3's at 900 MHz for comparison. Figures come from run release-06
(runs/release-06.rst): `make signoff SIGNOFF_OPTIONS=--release` from a
clean checkout of commit f044b01 with an empty build folder, which
built the layout from synthesis, ran the whole sign-off of both
configurations and the project's own checks at both grades. Release 1.3's
figures are those of run release-05, and its slack at 1 GHz that of its
rebuilt layout timed in run release-06 (section 2).

| target | limit | 900 MHz, `lychee_orx` | 1 GHz, `lychee_orx_1g` | release 1.3, 900 MHz | source |
|---|---|---|---|---|---|
| core clock, setup | the grade's core clock at SS with 5% OCV | WNS +136.7 ps in wide and narrow, +1001 ps in shift (the reset's recovery) | WNS +29.0 ps in wide and narrow, +890 ps in shift | +41.4 ps, +986 ps; at 1 GHz -66.3 ps on 221 endpoints | sign-off slack |
| hold | SS and FF, every mode, with 8 ps of uncertainty | WNS +6.1 ps at FF in all three modes; +4.8 ps in shift and +22.7 ps in wide and narrow at SS | the same | +11.6 ps at FF, +26.8 ps at SS | sign-off slack |
| placed cells | about 50,000 (estimate) | 67,724, 1.35 times the plan (LANES = 2), of them 2,288 hold buffers | one layout | 69,466, of them 4,040 hold buffers | tests/measures, run hold-trace-01 |
| SLVT share | at most 35% of cells | 5.17% of cells | one layout | 3.90% | tests/measures |
| outline, starting utilisation | 3:2 at 54% | 223.56 x 149.04 um (1.50), release 1.3's; 53.53% of the scan-swapped netlist | one layout | the same | sign-off goals; tests/measures |
| layers | signals M1 to M7, power M8 and M9 | as stated | one layout | as stated | sign-off routing |
| static IR drop | at most 3% per rail | VDD 1.68%, VSS 1.55%, at 47.28 mW | VDD 1.71%, VSS 1.64%, at 49.19 mW | VDD 1.67%, VSS 1.43% | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 263.0 ps, capture 211.9 ps (wide) and 210.4 ps (narrow) at SS; 285.8 and 236.2 ps from scan_clk | one layout | core 251.1 ps, capture 203.1 ps at SS | tests/measures, routed database |
| clock skew per domain | at most 80 ps, to every register and macro clock pin | core 18.1 ps at SS, 15.1 ps at FF, 13.6 ps at most in the other trees; scan_clk over all three trees 58.5 ps at SS | one layout | core 28.1 ps at SS; scan_clk 53.2 ps | tests/measures, routed database |
| clock gate enables | setup and hold in every mode at SS and FF | all 22 gates timed; worst setup +603.4 ps, worst hold +77.0 ps (FF) | all 22 timed; worst setup +495.7 ps, worst hold +77.0 ps | +650.3 ps, +89.5 ps | tests/measures |
| synchronisers into core_clk | settling slack at SS (specification 9.5); stages side by side | worst +914.6 ps; stages at most 2.59 um apart | worst +807.0 ps | +901.6 ps (+793.9 ps at 1 GHz); up to 4.70 um apart | tests/measures |
| scan | 12 chains within 5% | 12 chains of 1,019 to 1,020 flops (0.10%); all 12 flushed on the routed netlist | one layout | the same | tests/measures, tests/scan_flush |
| throughput | fold_cycles x LANES at most 81,900 | 38,942 x 2 = 77,884, at the default SWEEPS | the same in core cycles | the same | bench run workload |
| shortest capture clock pulse | at least 1.0 ns | 1.0010 ns | 1.0010 ns | 1.0010 ns | capture-domain simulation |
| lost or repeated samples | 0 outside the flush | 0 and 0 (22 live switches in the bench) | 0 and 0 | 0 and 0 | bench run rate_switch; capture-domain simulation |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | sign-off drc, lvs |
| power, counted once (estimate) | 900 MHz: at most 20.87 mW (release 1.3's goal); 1 GHz: at most 21.41 mW (planned) | 19.28 mW; `power_mw` 47.28 mW | 21.19 mW; `power_mw` 49.19 mW | 19.27 mW; 47.27 mW | sign-off goals, power |

SRAM power and every path through a macro are estimates. The macros have
typical timing views only, so their paths carry a 10% derate, and the IR
analysis takes the requirements' 3 mW for each 256x64 macro and 5 mW for
each 256x128 macro, which sign-off adds to `power_mw`. Power is that of the
bench's sustained workload in wide mode at the typical corner, with the
core clock at the grade's period, and the figure judged (`core_power_mw`)
is `power_mw` less those 28.0 mW. The standard grade's goal is release
1.3's (20.87 mW). The fast grade's goal of 21.41 mW is the planned figure
of specification 15.4, set before the first routed layout (commit 3a0953d).

The power by group is given in the following table, in mW: release 1.3's
of run release-05, the planned figures of specification 15.4, and release
1.4's of run release-06 (`tests/analysis/power_groups.py` on each grade's
sign-off folder). Every figure is an estimate.

| group | release 1.3 | 900 MHz | planned, 1 GHz | 1 GHz |
|---|---|---|---|---|
| macros | 4.947 | 4.947 | 5.381 | 5.377 |
| core registers | 7.368 | 7.369 | 8.205 | 8.179 |
| core clock trees, with the gates | 2.464 | 2.549 | 2.692 | 2.828 |
| core logic | 3.548 | 3.526 | 4.005 | 3.909 |
| capture and ring | 0.938 | 0.890 | 0.906 | 0.892 |
| allowance for the routing stages' repair | -- | -- | 0.212 | -- |
| total | 19.265 | 19.281 | 21.400 | 21.186 |

## Four-lane derivative, release 1.5

The derivative is built by `make l4_TARGET` in build/l4 from
`design_l4.json`, which defines `ORX_LANES` as 4, with the settings of
flow/variants/lychee_orx_l4.mk (specification 16). Its layout is the
trial's netlist and die taken through routing with two settings of its own:
the hold repair and the final stage time on sign-off's extraction, read
ahead of the constraints, and SLVT cells go back to LVT ahead of the hold
repair wherever setup at SS keeps 15 ps (specification 16.10). The table
gives each target against the derivative's figures, with release 1.4's at
900 MHz beside them. The derivative's figures come from run l4-route-01
(runs/l4-route-01.rst) on commit f89918a, whose layout, netlists and
sign-off figures the release run (run release-07, commit c6aab84) rebuilt
equal, and from the runs that the last column names.

| target | limit | derivative, `lychee_orx_l4` | release 1.4, `lychee_orx` | source |
|---|---|---|---|---|
| lane count, throughput | `FIGURE lanes` 4; fold_cycles x LANES at most 81,900 | 4; 19,490 x 4 = 77,960 | 2; 38,942 x 2 = 77,884 | sign-off bench, workload |
| core clock, setup | 900 MHz at SS with 5% OCV | WNS +16.1 ps in wide and narrow, +1,008 ps in shift | +136.7 ps, +1,001 ps | sign-off slack |
| hold | SS and FF, every mode, 8 ps uncertainty; 6 ps kept for the chip (specification 16.8) | +8.1 ps at FF in every mode; +26.7 ps at SS, +21.7 ps in shift at SS | +6.1 ps at FF; +4.8 ps in shift at SS | sign-off slack |
| hold difference, sign-off less the flow | within 2 ps near the margin (specification 9.4) | -0.20 to +0.00 ps in every class, mode and corner | -4.62 to -1.35 ps (run hold-margin-01) | `make l4_hold_difference` |
| placed cells | about 50,000 (estimate) | 77,359 (1.55 times, LANES = 4), of them 1,672 hold buffers | 67,724, of them 2,288 hold buffers | tests/measures |
| SLVT share | at most 35% of cells | 3.36% (10.15% before the Vt recovery) | 5.17% | tests/measures |
| outline, starting utilisation | 3:2 at 54%; die 36,232 to 36,596 um2 | 234.144 x 155.520 um (1.5056), 36,414 um2; 53.50% | 223.56 x 149.04 um (1.50); 53.53% | sign-off goals |
| layers | signals M1 to M7, power M8 and M9 | as stated | as stated | sign-off routing |
| routing | no violation | 0 router violations, 0 antenna faults; read buses at 0.99 to 1.01 of their half-perimeter | 0 | detailed route, `make l4_bus_detour` |
| static IR drop | at most 3% per rail | VDD 1.41%, VSS 1.43%, at 52.30 mW | VDD 1.68%, VSS 1.55% | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 279.1 ps, capture 207.7 ps (wide) and 206.1 ps (narrow) at SS; 302.8 and 259.6 ps from scan_clk | core 263.0 ps, capture 211.9 ps at SS; 285.8 and 236.2 ps from scan_clk | tests/measures |
| clock skew per domain | at most 80 ps | core 19.0 ps at SS and 17.1 ps at FF, capture 16.0 ps, ring 8.0 ps; scan_clk over all three trees 57.6 ps at SS | core 18.1 ps at SS; scan_clk 58.5 ps | tests/measures |
| receiver port, wide mode | inputs valid at 65% and held 0.25 ns, outputs required at 65% and held 0.10 ns | input hold +41.6 ps and output setup +260.5 ps at SS, output hold +73.9 ps at FF; latency to the port registers 135.3 ps at FF | not given by run release-06 | sign-off slack tables, tests/measures |
| clock gate enables | setup and hold in every mode at SS and FF | all 22 timed; worst setup +629.2 ps, worst hold +82.3 ps (FF) | all 22; +603.4 ps, +77.0 ps | tests/measures |
| synchronisers into core_clk | settling slack at SS; stages side by side | worst +921.4 ps; stages at most 2.05 um apart | +914.6 ps; 2.59 um | tests/measures |
| scan | 12 chains within 5% | 12 chains of 1,137 to 1,138 flops (0.09%); all 12 flushed on the routed netlist | 12 chains of 1,019 to 1,020 flops; flushed | tests/measures, tests/scan_flush |
| shortest capture clock pulse, samples | at least 1.0 ns; none lost or repeated | 1.0010 ns; 0 and 0 over 16 and 12 live switches during captures in each of ten runs | the same (run rate-switch-02) | capture-domain simulation, run rate-switch-02 |
| DRC, LVS, gate-level simulation | no error beyond a stock block's | pass, pass, 24 of 24 | pass, pass, 24 of 24 | sign-off drc, lvs, gatesim |
| power, counted once (estimate) | goal 24.70 mW, set before the routed layout | 24.302 mW; `power_mw` 52.302 mW | 19.281 mW | sign-off goals, power |

The power by group is given in the following table, in mW: the planned
figures of specification 16.7 and the routed layout's
(`tests/analysis/power_groups.py` on the sign-off folder of run
l4-route-01). Every figure is an estimate.

| group | planned | routed |
|---|---|---|
| macros | 5.170 | 5.172 |
| core registers | 9.740 | 9.714 |
| core clock trees, with the gates | 3.145 | 3.138 |
| core logic | 5.450 | 5.341 |
| capture and ring | 0.944 | 0.937 |
| allowance for the routing stages' repair | 0.244 | -- |
| total | 24.694 | 24.302 |

Closed for the derivative:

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

- Sign-off counts mutants 93, 97, 109, 110 and 111 of the four-lane
  control draw as survivors, and mutant 100 (the divider's active flag)
  too in a run where its own proof does not end within its time-out: 14
  of 20 caught, the bar, in runs l4-route-01 and release-07, against 15 in
  run l4-function-01. The configuration doubles sign-off's time-outs
  (`patience = 2`), and mutant 100's proof still did not end in run
  release-07, on a machine shared with other runs. Mutant 100 is the
  change of release 1.4's mutant 101 in the divider, which has no lane
  parameter, and `make l4_mutant_divider_proof` proves it equal to the
  design in 6 s with the equivalence checker. The project's proofs of 93,
  110 and 111, and `make gram_plan` for 97, answer the others outside
  sign-off's count, as `make mutant_power_proof` answers mutant 3, the
  survivor of the draw over all modules (29 of 30 caught).
- Mutant 109's proof assumes that both receiver clocks keep running
  through every switch, as the integration notes ask, and that ring_clk's
  period is over 6.2 ns (10 ns in the specification); it covers
  `test_mode` 0 and joins two proofs through the top's nets by reasoning.
- The proofs of mutants 93, 110 and 111 by the equivalence checker end
  undecided (`make mutant_row_sum_proof`, `mutant_last_write_proof`,
  `mutant_select_proof`), and stay listed misses.
- The counted rate switches of the capture-domain simulation never switch
  the mux while a capture is requested, since the specified order flushes
  the capture first; the mux changes during a capture only on the direct
  CAP_RATE writes, four each way a run (run rate-switch-02).
- The route repair times on the global route's estimate, not on sign-off's
  extraction, since it runs before detailed routing.
- The survivors' proofs, the Vt recovery's power estimate, the hold
  difference, the rate-switch record, the read-bus measure and the
  hand-off views run outside CI. In the runs that recorded them they took
  about 10, 20, 5, 7 and 1 minutes, and the hand-off about 70 minutes
  with 50 more for its fail-once run.

## Status

Release 1.5 signs off the four-lane derivative `lychee_orx_l4` at 900 MHz.
Run release-07 (runs/release-07.rst), `make l4_signoff
SIGNOFF_OPTIONS=--release SIGNOFF_THREADS=10` in a clean clone of commit
c6aab84 with an empty build folder and the lock beside it, built the
derivative's layout, ended `SIGNOFF PASS` for `lychee_orx_l4` (29 checks,
its record equal) and passed every own check, in 94 min 13 s.
runs/release-07-signoff.txt holds the check lines. Its layout and netlists
equal those of run l4-route-01 in the work tree, whose whole sign-off with
`--record` wrote the derivative's row of runs/signoff.csv. In the same
clone release 1.4's layout was rebuilt byte-equal to run release-06's, so
release 1.4's sign-off stands. CI checks both variants: .ci/run with an empty HOME in a clean clone of
commit 6e9188e, whose code the release and the later commits share,
passed with `make test` in 1,082 s, beside the hand-off checks alone, and
in 1,611 s while the release run, release 1.4's rebuild and the hand-off
views shared the machine.

Release 1.4 is signed off at both grades. Run release-06 ended `SIGNOFF
PASS` for `lychee_orx` (29 checks) and for `lychee_orx_1g` (29
checks), each with `--release` and its record equal, and every own check
passed at both grades, in 141 min 13 s from an empty build folder.
runs/release-06-signoff.txt holds the check lines. The layout, netlists and
hand-off LEF equal those of run grade-01 in the work tree, whose whole
sign-offs with `--record` wrote runs/signoff.csv (commits 1586977 and
f044b01).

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

- Mutant 29 (the 30th of the draw over all modules, the aligner's latched
  FRAC_SEL) survives sign-off's check at both grades, whose own proof ends
  undecided. The project's proof now shows that it changes no output of
  the aligner, from an idle or reset start, with no bound on cycles (`make
  mutant_aligner_proof`, run mutants-05), so no test can catch it, and
  `make aligner_fraction_mutant` fails for that reason. Sign-off still
  counts 27 of 30.
- Sign-off reads +4.8 ps of hold in shift mode at SS and +6.1 ps at FF, with
  the 8 ps hold uncertainty, where the flow read +9.46 and +8.20 ps on its
  own extraction. Every mode meets hold, but the difference between the two
  extractions (3.4 to 4.7 ps) is over the 2 ps that specification 9.4
  allows, and the 6 ps that it keeps for the chip's flat timing are not
  whole in shift mode at SS (run grade-01, section 3). Run hold-margin-01
  traced the difference to the router's extraction and to the shift-mode
  budgets' reference register; the two-lane layout keeps its figures, and
  the derivative takes the correction (specification 16.8).
- Of the 2,288 hold buffers, the causes that run hold-trace-01 found besides
  the padding were not fixed in the two-lane layout: scan links between two
  clock branches, the macros' 50 ps hold time against a macro clock after
  the launch clock, the receiver ports in shift mode with no tester hold,
  and the inferred RVT clock gates whose branches cannot track the tree at
  both corners. The derivative fixes the first and the third at their
  causes (specification 16.8); the other two stand in both.
- The core clock trees drew 2.828 mW at 1 GHz against the planned 2.692 mW;
  the total is within its figure, and only the total is a goal.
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
- The hand-off scripts and checks now serve both variants. Release 1.4's
  views rebuilt with them keep their names and contents (run handoff-06),
  but its fail-once run and its 1 GHz SDC and model checks were not run
  again after that change.
- Placed cells are 1.35 times the requirements' estimate of 50,000 at
  LANES = 2 (67,724). Nothing was padded or cut.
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

Each run was made from a clean checkout of the commit that the table names,
whose design, constraints and flow equal those of the release commit. The
later commits add run records and documents, and besides them the clock
reach and exception reports to the own checks (release 1.0), the figures
that `signoff run --release` compares and the script of the timing views
(release 1.1), and the ECO stage's fail-once target and spoilt inputs
(release 1.2), and the record of release 1.3's figures, the macro clock
watch's netlist run and the run records (release 1.3), and the run
records, the specification's result and the review table's states
(release 1.4). Run release-03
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
| `make test` | what CI runs (.ci/run), for both variants side by side. After a check that every tool is installed, the model's tests, the check that the committed bench cases are the model's, and for each variant the capture-domain and four-state simulations at each grade, the macro clock watch on the RTL, the Gram entry test, and synthesis with the flow through global placement and scan stitching and the floorplan holder (with the area budget and the clock gate measure). Then sign-off's lock, design and bench checks of `lychee_orx`, `lychee_orx_1g` and `lychee_orx_l4`, with the coverage and mutant checks of `lychee_orx` and `lychee_orx_l4`, the early check of each layout's grade on its stitched design and the equivalence proof of each stitched netlist against the RTL with its defines |
| `make l4_TARGET` | TARGET of the four-lane derivative (`make VARIANT=lychee_orx_l4 TARGET`), in build/l4: for example `make l4_place`, `make l4_cts`, `make l4_global_route`, `make l4_early`, `make l4_hold_floorplan`, `make l4_capture_domain`, `make l4_power_estimate` |
| `make global_route`, `make placed_pictures` | the global route after the tree stage; the placed layout picture and congestion map of a variant without a routed layout (runs/VARIANT_placed_layout.png, runs/VARIANT_congestion.png) |
| `make gram_plan` | every Gram entry from reset and after an abort in each pass, at the variant's lane count; `make gram_plan_mutant` runs it on the four-lane mutant 97, which it catches |
| `make mutant_aligner_proof`, `make mutant_power_proof` | the proofs that mutant 29 (the aligner's latched FRAC_SEL) and the four-lane mutant 3 change no output; each has a `_fail_once` target on a spoilt copy. `make mutant_row_sum_proof`, `mutant_last_write_proof` and `mutant_select_proof` are the four-lane survivors' proofs that end undecided (listed misses) |
| `make macro_words` | the workload of both variants with macro models that start and idle on random words; `make macro_words_fail_once` runs it on a copy that leaves a sums word out of the clear |
| `make capture_domain_draw`, `make lane_defines_fail_once` | the capture-domain seeds 6 and 32 at each grade of the variant; the own simulations on a lane count that differs from the define, each must fail |
| `make hold_difference HOLD_DIFF_BUILD=dir HOLD_DIFF_SOURCE=checkout` | sign-off's hold against the flow's on a routed layout, by endpoint class, mode and corner; `make hold_difference_fail_once` runs it on spoilt inputs |
| `make power_plan_l4` | the derivative's planned power by group (specification 16.7) from the workload activity of both variants and four power estimates; `make power_plan_l4_fail_once` runs it on spoilt inputs |
| `make route` | the layout from synthesis to GDS; `make l4_route` the derivative's, whose hold repair and final stage time on sign-off's extraction after its Vt recovery |
| `make l4_signoff` | the derivative's layout, its whole sign-off (build/l4/signoff/lychee_orx_l4) and its own checks at 900 MHz; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make l4_handoff` | the derivative's hand-off views (`lychee_orx_l4.gds`, `.lef`, `.v`, SPEF, and SDC and Liberty per mode and corner, the cell named `lychee_orx`) and their checks; `make l4_handoff_fail_once` runs the checks on spoilt views and on release 1.4's views in the derivative's place, with a shift-mode SDC without the receiver inputs' 50 ps hold |
| `make rate_switch` | the rate-switch record: ten capture-domain runs at each grade of the variant, each with its live switches during captures, shortest pulse and lost or repeated samples; `make rate_switch_fail_once` runs it on spoilt inputs |
| `make launch_rule_proof`, `make rate_interlock_proof`, `make row_sum_proof`, `make setup_clear_proof`, `make next_select_proof` | the proofs of the four-lane control survivors 111 (with the launch rule), 109, 93 and 110; each has a `_fail_once` target on a spoilt copy |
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
| `make aligner_fraction` | the aligner alone against a model of its error words at every FRAC_SEL; `make aligner_fraction_fail_once` runs it on spoilt copies, and `make aligner_fraction_mutant` on sign-off's mutant 29, which it does not catch, since the mutant changes no output (run mutants-05) |
| `make mutant_divider_proof` | the proof that sign-off's mutant 101 of the divider equals the design; `make mutant_divider_proof_fail_once` runs it on a changed copy |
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
