# Lychee-ORX

Lychee-ORX is the dual-band DPD observation analyzer of a multiband radio-unit
chip. It captures both bands' transmit references and one band's observation
from the feedback receivers, aligns the observation, builds a 16-term
polynomial basis, accumulates its correlation matrix in complex MAC lanes and
sends coefficient increments to the DPD actuators. It is one flat ASAP7 block,
`lychee_orx`, with a 900 MHz core clock, two capture rates (491.52 and
245.76 MHz) behind a glitch-free mux, scan shift and eight SRAM macros. The
lane count is 2.

![layout](runs/lychee_orx_small.png)

The picture shows the routed layout of run release-03: the six capture
macros along the south edge in facing pairs, the two sums macros at the
north-east corner, and the receiver pins on the west edge.

## Targets and results

The table gives each target of the requirements against the measured figure.
Figures come from run release-03 (runs/release-03.rst): `make signoff` from a
clean checkout of commit 7852583, which rebuilt the layout from synthesis and
ran the whole sign-off and the project's own checks.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with 5% OCV | WNS +39.4 ps (wide, narrow), +978 ps (shift, the reset's recovery) | sign-off slack |
| hold | SS and FF, every mode | WNS +9.4 ps at FF in all three modes; +23.3 ps at SS | sign-off slack |
| placed cells | about 50,000 (estimate) | 70,739, 1.41 times the plan (LANES = 2) | sign-off placement; tests/measures |
| SLVT share | at most 35% of cells | 3.00% of cells (2,122 of 70,739) | tests/measures |
| outline, starting utilisation | 3:2 at 54% | 223.56 x 149.04 um (1.50), 53.93% of the scan-swapped netlist | sign-off goals; tests/measures |
| layers | signals M1 to M7, power M8 and M9 | as stated | sign-off routing |
| static IR drop | at most 3% per rail | VDD 2.39% (16.7 mV), VSS 2.05% (14.4 mV), at 63.74 mW | sign-off ir |
| clock insertion, core and capture | at most 350 ps, from the pin and through the mux | core 239.3 ps, capture 215.3 ps (wide) and 214.1 ps (narrow) at SS; 260.2 and 235.8 ps from scan_clk | tests/measures, routed database |
| clock skew per domain | at most 80 ps | 23.5 ps at most within a tree; scan_clk over all three trees 48.2 ps at SS, 35.4 ps at FF | tests/measures, routed database |
| scan | 12 chains within 5% | 12 chains of 1,019 to 1,020 flops (0.10%); all 12 flushed on the routed netlist | tests/measures, tests/scan_flush |
| throughput | fold_cycles x LANES at most 81,900 | 38,942 x 2 = 77,884 | bench run workload |
| shortest capture clock pulse | at least 1.0 ns | 1.0010 ns | capture-domain simulation |
| lost or repeated samples | 0 outside the flush | 0 and 0 (22 live switches in the bench, 26 or more a run in the capture-domain simulation) | bench run rate_switch; capture-domain simulation |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off drc, lvs |

SRAM power and every path through a macro are estimates. The macros have
typical timing views only, so their paths carry a 10% derate, and the IR
analysis takes the requirements' 3 mW for each 256x64 macro and 5 mW for
each 256x128 macro. Power is that of the bench's sustained workload in wide
mode at the typical corner.

## Status

The design is signed off. Run release-03 ended `SIGNOFF PASS`: every check
passed, and `signoff run --release` on the same build passed too.
runs/release-03-signoff.txt holds the report's check lines, and
runs/signoff.csv its figures. signoff/pending is empty.

Closed:

- Function: 12 bench runs bit-exact against the model, 24 of 24 gate-level
  runs on the synthesised and the routed netlist, coverage 99.50% of lines
  and 98.62% of branches, 28 of 30 mutants caught and 16 of 20 in control
  logic. The four control-logic survivors are three that change no output
  (proved module by module) and one that needs a receiver clock stopped
  during a rate switch (runs/mutants-03.rst).
- Timing in wide, narrow and shift mode at SS with OCV and at FF on one
  routed database, with the clocks, electrical, sdc, constrained and
  exceptions checks. Each mode holds the rate select after its
  synchronisers, so both rate clocks reach the capture registers and their
  logically exclusive group separates them (runs/route-07-rate-select.rst).
- Hold repair on the routed database to an 8 ps margin in every mode
  (specification 9.4, runs/route-06-hold-eco.rst).
- Equivalence of the routed netlist with synthesis and with the RTL,
  structure and crossings.
- Floorplan, placement, routing, grid, static IR drop, DRC and LVS.
- The project's own checks: scan flush of all 12 chains, four-state reset
  simulation, capture-domain simulation, floorplan holder, clock-tree and
  scan measures, clock reach and exception reports.

Open:

- Placed cells are 1.41 times the requirements' estimate of 50,000 at
  LANES = 2. Nothing was padded or cut.
- Synthesis reads the wide constraints without the receiver port's
  exclusive group, which made its netlist 183 ps slower by its own
  estimate (specification 8.4). Every layout stage and sign-off read the
  constraints whole.

The RTL is frozen at commit b393e23, with one change since: commit 4bbf376
adds kit buffers at the enable chains' select inputs, for the case analysis
(review finding R3-2).

## Release

Release 1.1 is the commit tagged v1.1. Its design, constraints, flow and
checks are those of commit 7852583, on which run release-03 built the
layout and ran the whole sign-off from a clean checkout. The commits after
it add the run's figures (runs/signoff.csv, which `signoff run --release`
compares), documents, run records, pictures and the script of the timing
views. The hand-off views of that layout were built and checked by
`make handoff` (runs/handoff-02.rst): LEF with the supply pins free on M9,
filled GDS, netlist with scan, SPEF at SS and FF, Liberty views of wide and
narrow mode at SS and FF, and a stand-alone SDC file for each mode and
corner, whose slacks equal sign-off's. Release 1.0 (tag v1.0, layout of
commit 33e21cf, run release-02) was not signed off.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, the bench cases against the model, sign-off's lock, design, bench, coverage and mutant checks, the capture-domain and four-state simulations, synthesis and the flow through scan stitching, the floorplan holder, sign-off's early check and the equivalence proof of the stitched netlist against the RTL |
| `make route` | the layout from synthesis to GDS |
| `make signoff` | the layout, then the whole sign-off and the project's own checks (scan flush, four-state and capture-domain simulations, measures, clock reach and exception reports); fails when either fails. `SIGNOFF_OPTIONS=--record` renews runs/signoff.csv |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their checks |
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
