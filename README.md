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
Release 1.2 added this coefficient freeze as an ECO, six gates on release
1.1's routed and filled layout. From release 1.3 on, the freeze is part of
the sources, and the block is built from them alone. Release 1.3 is in
progress and not yet released, so the latest signed-off release is 1.2.

![layout](runs/lychee_orx_small.png)

The picture shows the routed layout of release 1.1 (run release-03), which
release 1.2 keeps but for six gates. The six capture macros sit along the
south edge in facing pairs, the two sums macros at the north-east corner,
and the receiver pins on the west edge. runs/lychee_orx_eco.png shows the
gates of release 1.2's ECO.

## Targets and results of release 1.2

The table gives each target of the requirements against the measured figure
of release 1.2 (commit b9b5798), with release 1.1's where it differs. It
stands until a run of release 1.3 replaces it. Figures come from run
release-04 (runs/release-04.rst), `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of commit 87a69e7, whose design, flow and checks are
those of commit b9b5798. The run rebuilt release 1.1's layout from
synthesis, made the ECO on it, and ran the whole sign-off of both
configurations and the project's own checks on both layouts.

| target | limit | measured, release 1.2 (release 1.1) | source |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with 5% OCV | WNS +39.5 ps (+39.4) in wide and narrow, +978 ps in shift (the reset's recovery) | sign-off slack |
| hold | SS and FF, every mode | WNS +9.4 ps at FF in all three modes; +23.3 ps at SS | sign-off slack |
| placed cells | about 50,000 (estimate) | 70,745 (70,739), 1.41 times the plan (LANES = 2) | sign-off placement; tests/measures |
| SLVT share | at most 35% of cells | 3.00% of cells | tests/measures |
| outline, starting utilisation | 3:2 at 54% | 223.56 x 149.04 um (1.50), 53.93% of the scan-swapped netlist | sign-off goals; tests/measures |
| layers | signals M1 to M7, power M8 and M9 | as stated | sign-off routing |
| static IR drop | at most 3% per rail | VDD 2.39% (16.7 mV), VSS 2.05% (14.4 mV), at 63.74 mW | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 239.3 ps, capture 215.3 ps (wide) and 214.1 ps (narrow) at SS; 260.2 and 235.8 ps from scan_clk | tests/measures, routed database |
| clock skew per domain | at most 80 ps | 23.5 ps at most within a tree; scan_clk over all three trees 48.2 ps at SS, 35.4 ps at FF | tests/measures, routed database |
| scan | 12 chains within 5% | 12 chains of 1,019 to 1,020 flops (0.10%); all 12 flushed on the routed netlist | tests/measures, tests/scan_flush |
| throughput | fold_cycles x LANES at most 81,900 | 38,942 x 2 = 77,884, at the default SWEEPS | bench run workload |
| shortest capture clock pulse | at least 1.0 ns | 1.0010 ns | capture-domain simulation |
| lost or repeated samples | 0 outside the flush | 0 and 0 (22 live switches in the bench, 26 or more a run in the capture-domain simulation) | bench run rate_switch; capture-domain simulation |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off drc, lvs |
| ECO, cells added and removed | at most 12 and 35 (specification 13) | 6 and 0 (sign-off leaves fill out; the stage took out 19 fillers and put in 2) | sign-off frozen, goals |
| ECO, nets rerouted | at most 32 | 16 | sign-off frozen, goals |
| ECO, released layout kept | ports, pins, pin order, outline, clock tree, placement | kept | sign-off frozen |

SRAM power and every path through a macro are estimates. The macros have
typical timing views only, so their paths carry a 10% derate, and the IR
analysis takes the requirements' 3 mW for each 256x64 macro and 5 mW for
each 256x128 macro. Power is that of the bench's sustained workload in wide
mode at the typical corner.

## Status

Release 1.2 is signed off. Run release-04 ended `SIGNOFF PASS` for
`lychee_orx` (release 1.1's layout, 29 checks) and for `lychee_orx-freeze`
(the ECO layout of release 1.2, 30 checks), with the release bars
(`--release`), and every own check passed on both layouts.
runs/release-04-signoff.txt holds the check lines of both. runs/signoff.csv
holds the figures of runs release-03 and eco-01 on the same layouts, which
run release-04's record check found equal within its bar. Release 1.3 is
not signed off, and no CI, layout or sign-off run of it is recorded yet.

Closed in release 1.2 (commit b9b5798, run release-04 unless another run is
named):

- The freeze (specification 6.2 and 13, interface 4.4 and 4.5). A solve
  that starts with `SWEEPS = 0` sends no increment and frees its capture
  set. The bench run freeze covers entry and exit by both sequences, a
  write during a solve, `coef_ready` held low, CLEAR, a rate change and a
  reset during a freeze.
- The ECO (runs/eco-01-freeze.rst). Six gates were placed on filler sites
  by their registers, no released cell moved and 16 nets were routed
  again. The flow's own slack was unchanged in every scene, and sign-off's
  worst setup moved from +39.42 to +39.46 ps. Equivalence with the patched
  synthesis and with the patched RTL proved the gates.
- Function. 12 bench runs were bit-exact against the model, and 24 of 24
  gate-level runs passed on the patched synthesis and the ECO netlist.
  Coverage was 99.61% of lines and 98.85% of branches, and 27 of 30
  mutants were caught, 15 of 20 in control logic. Release 1.1 had 99.50%
  and 98.62%, 28 of 30 and 16 of 20 (runs/mutants-03.rst).
- Timing in wide, narrow and shift mode at SS with OCV and at FF on one
  routed database, for releases 1.1 and 1.2, with the clocks, electrical,
  sdc, constrained and exceptions checks (runs/route-07-rate-select.rst,
  specification 9.4 for the hold margin).
- Floorplan, placement, routing, grid, static IR drop, DRC and LVS, on both
  layouts.
- The project's own checks on both layouts. These are the scan flush of
  all 12 chains, the four-state reset simulation, the capture-domain
  simulation, the floorplan holder, the clock-tree and scan measures, and
  the clock reach and exception reports.
- Hand-off views of the ECO layout, checked against the change's own
  slack, with a LEF equal to release 1.1's (runs/handoff-03.rst).

Open:

- Release 1.3 is in progress. Commit 3e0217b folds the freeze into the
  sources (solver, model, cases and testbench) and removes the ECO stage,
  the patched copy and the `lychee_orx-freeze` configuration. It also
  removes the decode of `SWEEPS = 0` into `sweeps_latched`, which the freeze
  had left unused (mutant 28 in release 1.2's draw, proved to change no
  output in run release-04). The later commits of release 1.3 add clock
  gating, which no run has measured yet. None of release 1.2's figures
  above has been measured on release 1.3.
- Placed cells are 1.41 times the requirements' estimate of 50,000 at
  LANES = 2 (70,745 in run release-04). Nothing was padded or cut.
- Synthesis reads the wide constraints without the receiver port's
  exclusive group. Any cut between obs_w and cap_n makes the synthesis
  estimate time the capture FIFO's pointer crossing against the clock
  edges, not its bound, and then build the core for less speed (183 ps
  short by its own estimate). This is a fault of synthesis (tools/README.rst
  3.1). Every layout stage and sign-off read the constraints whole.
- The rate mux is not protected against a receiver clock that stops during
  a rate switch, which the specification forbids. Both enables can then be
  set for 4.07 ns and the capture clock gets a 0.43 ns low phase, shorter
  at other phases of the receiver clocks. `make rate_mux_stop` reproduces
  it on release 1.1's rate mux (integration notes, section 3, run
  mutants-03).
- The survivor probe and the module proofs behind mutants 93, 106 and 111
  ran once outside the repository and were not kept, so a change to those
  modules leaves their verdicts unsupported (runs/mutants-03.rst). In
  release 1.2's mutant draw (run release-04), mutant 101 (the divider) is a
  survivor whose proof was undecided, and mutant 30 (the aligner's fraction
  latch) one that probes did not catch.

Release 1.1's RTL is that of commit b393e23 with one change, commit
4bbf376, which adds kit buffers at the enable chains' select inputs for the
case analysis (review finding R3-2). Release 1.2 kept that RTL and changed
the solver only by a patch in eco/ at commit b9b5798. Release 1.3 changes
the sources themselves, beginning with the freeze of commit 3e0217b.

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
| 1.3 | not yet released | in progress | none yet | none yet |

Each run was made from a clean checkout of the commit that the table names,
whose design, constraints and flow equal those of the release commit. The
later commits add run records and documents, and besides them the clock
reach and exception reports to the own checks (release 1.0), the figures
that `signoff run --release` compares and the script of the timing views
(release 1.1), and the ECO stage's fail-once target and spoilt inputs
(release 1.2). Run release-03 added `SIGNOFF_OPTIONS=--record` to
`make signoff`, and run release-04 added `SIGNOFF_OPTIONS=--release`.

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
| `make test` | what CI runs (.ci/run). After a check that every tool is installed, the model's tests, the check that the committed bench cases are the model's, the capture-domain and four-state simulations, and synthesis with the flow through global placement and scan stitching and the floorplan holder run side by side. Then sign-off's lock, design, bench, coverage and mutant checks, sign-off's early check on the stitched design and the equivalence proof of the stitched netlist against the RTL run side by side |
| `make route` | the layout from synthesis to GDS |
| `make signoff` | the layout, then the whole sign-off of `lychee_orx` and the project's own checks on the layout (scan flush, four-state and capture-domain simulations, measures, clock reach and exception reports). It fails when any part fails. `SIGNOFF_OPTIONS=--record` renews runs/signoff.csv, and `--release` applies the release bars |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the layout and their checks |
| `make rate_mux_stop` | the rate mux with a receiver clock stopped during a switch, outside the specification (not in CI) |
| `make measures`, `make clock_reach`, `make exceptions`, `make analysis` | the project's own measurements and reports on the routed layout; `make clock_reach_fail_once` runs the clock reach report on spoilt constraints |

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
