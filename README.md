# Lychee-ORX

Lychee-ORX is the dual-band DPD observation analyzer of a multiband radio-unit
chip. It captures both bands' transmit references and one band's observation
from the feedback receivers, aligns the observation, builds a 16-term
polynomial basis, accumulates its correlation matrix in complex MAC lanes and
sends coefficient increments to the DPD actuators. It is one flat ASAP7 block,
`lychee_orx`, with a 900 MHz core clock, two capture rates (491.52 and
245.76 MHz) behind a glitch-free mux, scan shift and eight SRAM macros. The
lane count is 2.

`SWEEPS = 0` freezes adaptation while captures, folds and status go on.
Release 1.3 clocks each SRAM macro only in the cycles in which it reads or
writes, through a clock gate in its wrapper, and gates ten register banks
of the core clock that load rarely. Counted once, without the requirements'
IR estimate of the macros, the workload's power fell from 35.72 to
19.27 mW. Function, throughput, outline, pins and LEF are those of release
1.2.

![layout](runs/lychee_orx_small.png)

The picture shows the routed layout of release 1.3 (run release-05). The six
capture macros sit along the south edge in facing pairs, the two sums
macros at the north-east corner, and the receiver pins on the west edge.
runs/lychee_orx_gates.png marks the clock gates.

## Targets and results of release 1.3

The table gives each target of the requirements against the measured figure
of release 1.3 (commit 5fbbac8), with release 1.2's in brackets where it
differs. Figures come from run release-05 (runs/release-05.rst), `make signoff
SIGNOFF_OPTIONS=--record` from a clean checkout of commit 3ba5d3a, whose
design, flow and `make signoff` are those of commit 5fbbac8. The run rebuilt the
layout from synthesis and ran the whole sign-off and the project's own
checks on it.

| target | limit | measured, release 1.3 (release 1.2) | source |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with 5% OCV | WNS +41.4 ps (+39.5) in wide and narrow, +986 ps in shift (the reset's recovery) | sign-off slack |
| hold | SS and FF, every mode | WNS +11.6 ps (+9.4) at FF in all three modes; +26.8 ps at SS | sign-off slack |
| placed cells | about 50,000 (estimate) | 69,466 (70,745), 1.39 times the plan (LANES = 2) | tests/measures |
| SLVT share | at most 35% of cells | 3.90% (3.00%) of cells | tests/measures |
| outline, starting utilisation | 3:2 at 54% | 223.56 x 149.04 um (1.50), as release 1.2; 53.53% (53.93%) of the scan-swapped netlist | sign-off goals; tests/measures |
| layers | signals M1 to M7, power M8 and M9 | as stated | sign-off routing |
| static IR drop | at most 3% per rail | VDD 1.67% (2.39%), VSS 1.43% (2.05%), at 47.27 mW | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 251.1 ps (239.3), capture 203.1 ps (wide) and 201.7 ps (narrow) at SS; 274.9 and 228.5 ps from scan_clk | tests/measures, routed database |
| clock skew per domain | at most 80 ps, to every register and macro clock pin | core 28.1 ps (15.8) at SS, 20.3 ps at FF, 11.2 ps at most in the other trees; scan_clk over all three trees 53.2 ps at SS | tests/measures, routed database |
| clock gate enables | setup and hold in every mode at SS and FF | all 22 gates timed; worst setup +650 ps, worst hold +89.5 ps (FF) | sign-off slack; tests/measures |
| scan | 12 chains within 5% | 12 chains of 1,019 to 1,020 flops (0.10%); all 12 flushed on the routed netlist | tests/measures, tests/scan_flush |
| throughput | fold_cycles x LANES at most 81,900 | 38,942 x 2 = 77,884, at the default SWEEPS | bench run workload |
| shortest capture clock pulse | at least 1.0 ns | 1.0010 ns | capture-domain simulation |
| lost or repeated samples | 0 outside the flush | 0 and 0 (22 live switches in the bench) | bench run rate_switch; capture-domain simulation |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off drc, lvs |
| power, counted once (estimate) | at least 25% below 35.72 mW (26.79 mW), planned 20.87 mW | 19.27 mW, 46.1% below; `power_mw` 47.27 mW (63.74) | sign-off goals, power |

SRAM power and every path through a macro are estimates. The macros have
typical timing views only, so their paths carry a 10% derate, and the IR
analysis takes the requirements' 3 mW for each 256x64 macro and 5 mW for
each 256x128 macro, which sign-off adds to `power_mw`. Power is that of the
bench's sustained workload in wide mode at the typical corner, and the
figure judged (`core_power_mw`) is `power_mw` less those 28.0 mW. Its
baseline is release 1.2's 35.74 mW less 0.018 mW that the bench's macro
model drew on idle edges (specification 14).

The power by group is given in the following table, in mW, against release
1.2's baseline and the planned figure of specification 14.4. Every figure
is an estimate.

| group | release 1.2 baseline | planned | release 1.3 |
|---|---|---|---|
| macros | 20.456 | 4.951 | 4.947 |
| core registers | 7.935 | 7.670 | 7.368 |
| core clock trees, with the gates | 2.673 | 3.350 | 2.464 |
| core logic | 3.775 | 3.964 | 3.548 |
| capture and ring | 0.884 | 0.928 | 0.938 |
| total | 35.723 | 20.863 | 19.265 |

## Status

Release 1.3 is signed off. Run release-05 ended `SIGNOFF PASS` for
`lychee_orx` (28 checks) and every own check passed, in 60 min 49 s from
an empty build folder. Its figures renewed runs/signoff.csv, and
`signoff run --release` on the same build then ended `SIGNOFF PASS` (29
checks, the record equal). runs/release-05-signoff.txt holds the check
lines. The layout, netlists and hand-off LEF equal those of run gating-01
in the work tree.

Closed in release 1.3 (commit 5fbbac8, run release-05 unless another run is named):

- The freeze is built from the sources (commit 3e0217b). The bench run
  freeze and its case are part of the locked testbench, and the decode of
  `SWEEPS = 0` into `sweeps_latched`, which the freeze had left unused, is
  gone. Coverage and mutants on the sources equal the patched copy's of
  release 1.2: 99.61% of lines and 98.85% of branches, 27 of 30 mutants and
  15 of 20 in control logic.
- Macro clock gates (specification 14.2). Each wrapper clocks its macro
  through `orx_clock_gate`, enabled by its `request_ce` register with SE
  on `scan_en`. The macros' own power fell from 20.46 to 4.95 mW.
- Register clock gates (specification 14.3 and 14.5). Synthesis puts one
  RVT ICG on each of ten named banks of the ungated core clock, 701 bits
  (the read registers of the eight wrappers and the start-latched settings
  of the aligner and solver), one level deep, none behind a unit gate or in
  the capture or ring domain. The clock gate measure holds that on the
  stitched and on the routed layout.
- Power goal (review P-1, P-2). `core_power_mw` is 19.265 mW against the
  goal of 20.87 mW, set before the first layout (commit afe2879), and the
  bar of 26.79 mW.
- The macro clock watch (review P-3, run macro-clock-01). `make
  macro_clock` and `make macro_clock_netlist` watch every macro clock pin
  through the workload, on the RTL and on the routed netlist, and found no
  edge without `ce_in`. Both count the same enabled edges, and the
  netlist's one edge per macro before the first reset release, which its
  flops' start value opens, is listed apart (run review-13-01). With a
  gate held open the testbench still passes, and the watch fails:
  2,135,508 idle edges on the RTL copy, 353,756 on the netlist copy. The
  netlist watch takes about 18 minutes and is not part of `make signoff`.
- Timing in wide, narrow and shift mode at SS with OCV and at FF on one
  routed database, with every clock gate's enable timed, and the clocks,
  electrical, sdc, constrained and exceptions checks.
- Floorplan, placement, routing, grid, static IR drop, DRC and LVS. The
  outline, pins, pin order and macro placement are release 1.2's, and the
  hand-off LEF is byte-equal to release 1.2's (runs/handoff-04.rst).
- CI (.ci/run with an empty HOME in a clean clone of commit 5fbbac8):
  pass, `make test` in 759 s.
- The project's own checks: the scan flush of all 12 chains, the
  four-state reset simulation, the capture-domain simulation, the
  floorplan holder with the clock gate measure, the clock-tree, gate enable
  and scan measures, and the clock reach and exception reports.

Open:

- The flow's own power estimate (`make power_estimate`) ran end to end
  only after the gated layout had been routed and signed off, so the
  gating was judged at placement by the flow's timing and clock tree
  reports. Run afterwards, it read 17.995 mW on the placed stage, against
  sign-off's 19.265 mW after routing, and came within 0.6% of sign-off on
  release 1.2's routed layout (run power-01). Its placed-stage run was
  finished by hand after a stopped build.
- The hold repair placed 4,040 buffers, against 3,185 in release 1.2, while
  the core clock skew rose from 15.8 to 28.1 ps at SS. The buffers are
  spread over every unit of the core; the cause was not traced.
- The capture and ring group drew 0.010 mW more than its planned share.
  Only the total is a goal.
- The bench's macro model drove zeros on `rd_out` after idle edges in
  release 1.2's activity, where its source describes random words. The
  baseline's noise share (0.018 mW) rests on that activity. In the
  builds that were read, Verilator 5.046 drops the initial value of the
  model's generator state, which then stays at zero, so the macros also
  start with every word zero (run review-13-01). This is a weakness of the locked bench: a read whose
  correct word is zero, such as a sums read of the first fold after a
  clear, cannot be told from a read of the wrong edge or of a word never
  written.
- Placed cells are 1.39 times the requirements' estimate of 50,000 at
  LANES = 2 (69,466). Nothing was padded or cut.
- Synthesis reads the wide constraints without the receiver port's
  exclusive group, which is a fault of synthesis (tools/README.rst 3.1).
  Every layout stage and sign-off read the constraints whole.
- The capture-domain simulation can draw a point of progress that a capture
  never reaches. It waits for the core to hold 511 samples while
  `rx_cap_req` is still high, and in wide mode with samples on successive
  edges the core takes the 511th only after the request has fallen, so the
  run ends on its 40 us timeout and fails. The four standard runs and the
  sweep pass at both grades. With the default duty cycles (obs_w at 49.2%,
  obs_n at 50.8%), seeds 6 and 32 of seeds 5 to 44 fail this way at the
  standard grade, and none at the fast grade. The testbench's draw is
  unchanged.
- The rate mux is not protected against a receiver clock that stops during
  a rate switch, which the specification forbids (`make rate_mux_stop`,
  integration notes section 3).
- Mutants 101 (the divider, an undecided proof) and 30 (the aligner's
  fraction latch) survive, as in release 1.2. The survivor probe and the
  module proofs behind mutants 93, 106 and 111 ran once outside the
  repository and were not kept (runs/mutants-03.rst).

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

Each run was made from a clean checkout of the commit that the table names,
whose design, constraints and flow equal those of the release commit. The
later commits add run records and documents, and besides them the clock
reach and exception reports to the own checks (release 1.0), the figures
that `signoff run --release` compares and the script of the timing views
(release 1.1), and the ECO stage's fail-once target and spoilt inputs
(release 1.2), and the record of release 1.3's figures, the macro clock
watch's netlist run and the run records (release 1.3). Run release-03
added `SIGNOFF_OPTIONS=--record` to `make signoff`, and run release-04
added `SIGNOFF_OPTIONS=--release`.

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
| `make test` | what CI runs (.ci/run). After a check that every tool is installed, the model's tests, the check that the committed bench cases are the model's, the capture-domain and four-state simulations at both grades, the macro clock watch on the RTL, and synthesis with the flow through global placement and scan stitching and the floorplan holder (with the clock gate measure) run side by side. Then sign-off's lock, design and bench checks of `lychee_orx` and `lychee_orx_1g`, with the coverage and mutant checks of `lychee_orx`, sign-off's early check of `lychee_orx_1g` on the stitched design and the equivalence proof of the stitched netlist against the RTL run side by side |
| `make route` | the layout from synthesis to GDS |
| `make signoff` | the layout, then the whole sign-off of `lychee_orx` and after it that of `lychee_orx_1g` (in build/signoff/NAME), then the project's own checks on the layout (scan flush, four-state and capture-domain simulations at both grades, measures with the clock trees and gate enables at both grades, clock reach and exception reports). It fails when any part fails. `SIGNOFF_OPTIONS=--record` renews runs/signoff.csv, and `--release` applies the release bars, for both configurations |
| `make capture_domain`, `make four_state` | the capture-domain rate-switch and four-state simulations at the core period of each grade (build/checks/NAME/GRADE); `make capture_domain_fail_once` and `make four_state_fail_once` run them on spoilt inputs |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the layout and their checks |
| `make macro_clock`, `make macro_clock_netlist` | every macro clock pin watched through the workload run on the RTL or on a netlist (`NETLIST=`, default the routed one); `make macro_clock_fail_once` runs it on a gate held open |
| `make power_estimate` | the flow's workload power estimate of a stage by group (`POWER_STAGE=`, default the placed stage), from a gate-level run of the workload at each grade's core period; `make power_estimate_fail_once` runs it on spoilt inputs |
| `make power_plan PLAN_BEFORE=... PLAN_AFTER=...` | the fast grade's planned power by group (specification 15.4) from two tree-stage power estimates; `make power_plan_fail_once` runs it on a spoilt estimate |
| `make failing_paths` | every failing setup path of a stage (`FAILING_STAGE=`, `FAILING_GRADE=`) at SS in wide mode, classed by unit and cause; `make failing_paths_fail_once` runs the classifier on spoilt reports |
| `make synchronisers` | settling slack and stage spacing of every synchroniser into core_clk at both grades, on the routed layout (part of `make measures`) |
| `make hold_buffers HOLD_TRACE_BUILD=dir` | every hold buffer of a routed build traced to its path, class and stage; `make hold_buffers_fail_once` runs it on bad inputs |
| `make aligner_fraction` | the aligner alone against a model of its error words at every FRAC_SEL; `make aligner_fraction_fail_once` runs it on spoilt copies, and `make aligner_fraction_mutant` on sign-off's mutant 29, which it does not catch (a listed miss) |
| `make mutant_divider_proof` | the proof that sign-off's mutant 101 of the divider equals the design; `make mutant_divider_proof_fail_once` runs it on a changed copy |
| `make power_baseline RELEASE_BUILD=dir` | release 1.2's baseline and the planned figures of specification 14 from that release's sign-off folder; `make power_baseline_fail_once` runs it on spoilt inputs |
| `make rate_mux_stop` | the rate mux with a receiver clock stopped during a switch, outside the specification (not in CI) |
| `make measures`, `make gate_enables`, `make clock_reach`, `make exceptions`, `make analysis` | the project's own measurements and reports on the routed layout, the clock trees and gate enables with the constraints of each grade; `make clock_reach_fail_once` runs the clock reach report on spoilt constraints |

A stage runs again only when the content of its inputs changes. build/ may be
a link to a cache folder, and every result is rebuilt from committed files.

The project needs the sign-off command `signoff`, a synthesis tool, a place
and route tool, a four-state simulator, an equivalence checker, Verilator 5,
OpenSTA, KLayout and OpenROAD, Python 3 with NumPy, and the ASAP7 kit with
its OpenROAD platform. tools/README.rst names each tool, its version and the
step it runs.

## Documents

- doc/specification.rst: the plan, with data flow, formats, clocking and floorplan.
- doc/interface.rst: ports, protocols and registers.
- doc/integration.rst: what the chip must provide, and the hand-off views.
- doc/design_review.rst: review findings and their state.
- runs/: the table of runs and a record of each run that decided something.
