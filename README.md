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
fast. It has been synthesised, placed, given its clock trees and globally
routed in its trial, and its power goal is set. It has no routed layout
yet and is not signed off. Release 1.4 remains the signed-off release.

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

## Four-lane derivative: the trial

The derivative is built by `make l4_TARGET` in build/l4 from
`design_l4.json`, which defines `ORX_LANES` as 4, with the settings of
flow/variants/lychee_orx_l4.mk (specification 16). The table gives its
targets against the trial's figures. Layout figures come from run
l4-trial-01 (runs/l4-trial-01.rst) on commit ef15a88, and function figures
from run l4-function-01. The routed and signed-off figures wait for its
routed layout.

| target | limit | derivative, trial | source |
|---|---|---|---|
| lane count | `FIGURE lanes` 4 | 4 | sign-off bench, run l4-function-01 |
| throughput | fold_cycles x LANES at most 81,900 | 19,490 x 4 = 77,960 | sign-off bench, workload |
| lock, design, bench, coverage, mutants | sign-off's bars | pass: 99.61% of lines, 98.85% of branches, 29 of 30 mutants and 15 of 20 in control logic | sign-off, run l4-function-01 |
| synthesised cells | about 50,000 placed (estimate, made for four lanes) | 72,903 synthesised, 77,167 at the tree stage, about 79,000 planned placed (1.58 times the estimate) | run l4-trial-01 |
| outline | 3:2 die (1.49 to 1.51) at 54% | 234.144 x 155.520 um (1.5056), 36,414 um2, derived and pinned; 53.50% | floorplan stage, tests/measures |
| area budget | up to 55.0% | 12,089 um2 of cells, 520 um2 above the trial's 11,569 um2 | floorplan holder |
| placed setup at SS, 900 MHz | within 5% of the period (-56 ps) | +43.1 ps placed, +33.4 ps after the tree, +22.0 ps at global route; no failing path | flow timing |
| hold, tree stage | every mode, SS and FF | +23.4 ps at SS, +10.1 ps at FF, +9.4 ps in shift at FF | flow timing |
| global route | no overflow | 0 tracks | flow |
| SLVT share | at most 35% of cells | 10.62% placed, 10.18% after the tree | tests/measures |
| clock trees (estimate, tree stage) | 350 ps insertion, 80 ps skew | core 299.5 ps and 15.1 ps at SS; 329.6 ps from scan_clk | tests/measures |
| scan | 12 chains within 5% | 12 chains of 1,137 to 1,138 flops (0.09%) | tests/measures |
| power, counted once (estimate) | no target; planned goal 24.70 mW | planned 24.694 mW; the flow's placed estimate 23.03 mW | make power_plan_l4 |
| early check | constraints, exceptions, SDC, taps | pass (26, 3 and 33 items) | `make l4_early` on the stitched design |

Closed for the derivative:

- Its locked limits, copied unchanged, with `signoff/lychee_orx_l4.toml`,
  `signoff/lychee_orx_l4.layout.toml` (its bump points and the receiver
  inputs' hold in shift mode) and `design_l4.json`. The top's `LANES`
  takes its default from `ORX_LANES`, and synthesis, the equivalence proof
  and the own simulations take the define from the description.
- Release 1.4's layout rebuilt from commit 33e093b with an empty build
  folder is byte-equal to run release-06's: synthesised and routed
  netlists, stitched and final DEF and SPEF (run l4-trial-01, section 7).
  Release 1.4's sign-off stands.
- The trial: the four-lane bench (`FIGURE lanes 4`, `fold_cycles` 19,490
  against the plan's 19,486), coverage and mutants pass; cells by unit
  against run synth-01; the die derived at 53.50% and pinned with the area
  budget; floorplan, pins and grid computed from the die; placement,
  trees and global route with no failing setup path and no overflow.
- The power plan by group (specification 16.7) and its goal of 24.70 mW,
  set in a commit of its own (3e1696a) before any routed layout.
- The hold difference of release 1.4 by endpoint class (run
  hold-margin-01): the router's extraction reads 11% more wire capacitance
  than sign-off's, and the shift-mode budgets pick their reference
  register before the parasitics. The derivative's routed stages are to
  time on sign-off's extraction with the 8 ps margin (specification 16.8).
- Hold buffers at their causes in the derivative: chains stitched one
  clock branch after another, and a 50 ps hold of the receiver inputs in
  shift mode asked of the chip (integration notes, section 10). The tree
  stage's hold buffers fell from 1,892 to 1,486.
- Release 1.4's open test items: mutant 29 is proved to change no output
  (run mutants-05); an own test runs the workload of both variants with
  macros that start and idle on random words (run macro-words-01); the
  capture-domain seeds 6 and 32 pass at both grades and lane counts (run
  l4-function-01).
- Four-lane survivors with a test or proof of the project's own: mutant 97
  (the Gram column search after an abort) is killed by `make gram_plan`,
  and mutant 3 (a low product bit of the envelope powers) is proved equal
  (`make mutant_power_proof`, run l4-function-01).
- doc/design_review.rst, section 8, holds review items L-1 to L-7.
- CI checks the derivative as it checks the released block, beside it:
  lock, design, bench, coverage and mutants of `lychee_orx_l4`, its
  synthesis and flow through scan stitching with the floorplan holder and
  the area budget, its early check and its equivalence proof, with the own
  simulations and the Gram entry test of both variants. .ci/run with an
  empty HOME in a clean clone passed on commit f41858b, `make test` in
  922 s, and again on commit 9870895, in 938 s (run l4-trial-01, section
  8). Later commits change run records and documents alone.

Open for the derivative:

- Its die area joins its locked limits (review L-2) before its first
  routed layout. The trial's die is 36,414.1 um2.
- Closure, routing, sign-off, hand-off and release. The parasitics
  correction of the routed stages is stated, not yet built.
- Four control-logic survivors of the four-lane draw stay survivors in
  sign-off's count (15 of 20 caught). Mutants 93, 110 and 111 are proved to
  change no output from a zero start, with no bound on cycles, by the
  project's own property proofs (`make row_sum_proof`,
  `setup_clear_proof`, `next_select_proof`); the proof of 111 assumes,
  from the RTL and not proved, that the Gram engine never starts while
  busy, and the proofs of the same three by the equivalence checker end
  undecided (listed misses). Mutant 109 has neither a test nor a proof: it
  acts only while a receiver clock is stopped during a rate switch, which
  the specification forbids, and no stated behaviour exposes it (run
  l4-function-01, section 8).
- The shift-mode insertion of the core tree, 329.6 ps against 350 ps on
  the tree stage's estimate, is the closest clock figure.
- The mutant 29 proof, the survivors' proofs, the macro start-words test
  and the power plan run outside CI (`make mutant_aligner_proof`,
  `row_sum_proof`, `setup_clear_proof`, `next_select_proof`,
  `macro_words`, `power_plan_l4`), about 5 minutes in all besides the
  plan's gate-level estimates.

## Status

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
  seeds 5 to 44 at both grades (run l4-function-01). The standard runs' switch counts changed with it, so
  run rate-switch-01's counts are those of the earlier model.
- The clock reach and exception reports, the scan flush and the floorplan
  holder run at the layout's grade alone, since none depends on the core
  period but through the bounds that follow it.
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
| `make route` | the layout from synthesis to GDS |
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
