# Lychee-ORX

Lychee-ORX is the dual-band DPD observation analyzer of a multiband radio-unit
chip. It captures both bands' transmit references and one band's observation
from the feedback receivers, aligns the observation, builds a 16-term
polynomial basis, accumulates its correlation matrix in complex MAC lanes and
sends coefficient increments to the DPD actuators. It is one flat ASAP7 block,
`lychee_orx`, with a 900 MHz core clock, two capture rates (491.52 and
245.76 MHz), scan shift and eight SRAM macros. The lane count is 2.

![layout](runs/lychee_orx_small.png)

The picture shows the routed layout of run route-02: the six capture macros
along the south edge in facing pairs, the two sums macros at the north-east
corner, and the receiver pins on the west edge.

## Targets and results

The table gives each target of the requirements against the measured
figure. Figures come from run route-02 (layout of commit 3434fba, whose
layout scripts and settings commit 0cc08b7 keeps; full sign-off) unless the
run column says otherwise. runs/route-02-signoff.rst gives the run.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 900 MHz, setup at SS with 5% OCV | setup WNS +36.9 ps at SS (wide, narrow), +621 ps (shift) | route-02, sign-off slack |
| hold | FF and SS | hold WNS +8.5 ps at FF (wide, narrow), +2.7 ps (shift) | route-02, sign-off slack |
| placed cells | about 50,000 (estimate) | 69,595 after the trees, 1.39 times the plan | route-02, tests/measures |
| SLVT share | at most 35% | 7.02% | route-02, tests/measures |
| starting utilisation, outline | 54%, 3:2 | 54.08%, 223.56 x 149.04 um | route-02, floorplan report |
| static IR drop | at most 3% per rail | VDD 2.39% (16.7 mV), VSS 2.14% (15.0 mV), at 63.8 mW | route-02, sign-off power and ir run alone with the bump points of commit 0cc08b7 |
| clock insertion, core and capture | at most 350 ps | core 271.9 ps, capture 220.2 ps at SS (301.0 and 243.0 from scan_clk) | route-02, tests/measures, placement parasitics |
| clock skew per domain | at most 80 ps | 24.5 ps at most (core, FF) | route-02, tests/measures, placement parasitics |
| scan chains | 12, balanced within 5% | 12 chains of 1,018 to 1,020 flops (0.20%) | route-02, tests/measures |
| fold_cycles x LANES | at most 81,900 | 38,943 x 2 = 77,886 | bench run workload, commit 0cc08b7 |
| shortest capture pulse | at least 1.0 ns | 1.001 ns | capture-domain simulation, commit 0cc08b7 |
| lost or repeated samples | 0 | 0 and 0, 22 live switches (bench); 0 and 0, 26 to 29 (capture domain) | bench run rate_switch; capture-domain simulation |
| DRC, LVS | no error beyond a stock block's | pass, pass | route-02, sign-off drc and lvs |

SRAM power in the IR analysis is an estimate: 3 mW a 256x64 macro and 5 mW a
256x128 macro, as the requirements give, in place of the macros' own tables.
The macros' timing views are typical only, so paths through them carry a 10%
derate and rest on an estimate.

## Status

The design is not signed off. The whole sign-off of run route-02 ended
SIGNOFF FAIL: 23 checks passed (among them slack, clocks, electrical, sdc,
exceptions, drc, lvs, routing, placement, grid, power, equiv, rtl, crossings,
structure, bench and coverage); gatesim, ir and goals failed; mutants and
constrained stay open on pending rows. runs/route-02-signoff.txt holds the
report's lines and runs/signoff.csv its figures.

Closed: function (12 bench runs bit-exact against the model, coverage
99.2% of lines and 98.4% of branches in run route-02),
timing in all three modes at SS and FF on the routed layout, clock trees,
scan (the flush shifts all 12 chains of the routed netlist), floorplan,
routing, DRC and LVS, static IR drop, equivalence of the routed netlist
with synthesis and with the RTL, the throughput goal and the rate-switch
figures.

Open:

- gatesim: every failure came from the all-ones start or one random start,
  where the bench judged macro accesses made during reset. The bench now
  judges them only after reset release (commit f7b6ab1). Gate-level
  simulation has not been run again.
- ir: the run fed the grid at the bump points of the earlier four-lane die,
  six of which lie outside the two-lane die. The configuration now holds the
  two-lane die's points (commit 0cc08b7), and power and ir run again alone
  on the same layout passed: 2.39% on VDD and 2.14% on VSS.
- goals: the capture clock's pulse width cannot be printed by the bench
  (see below). The capture-domain simulation stands in.

The RTL is frozen at commit b393e23. Later RTL changes must name a report, a
review finding or a failing test.

Open items stand in signoff/pending, each with its reason:

- The enable chains' cross paths between obs_w and obs_n: the timer drops
  every path of a logically exclusive clock group, even with `-allow_paths`,
  so sign-off's constrained check cannot see their bounds. This is a tool
  fault. flow/report_timing.tcl stands in and times both paths under their
  bound.
- Mutants: 25 of 30 caught, against a bar of 26. The survivors and why no
  test reaches them are listed in the pending row.
- The goal on the capture clock's pulse width: the bench may not reach
  inside the design and the capture clock has no port, so the bench cannot
  print it. The project's capture-domain simulation measures it (1.001 ns).

## Use

The test command is `make test`. It runs the model's own tests, checks that
the committed bench cases are what the model makes, runs the sign-off
command's lock, design, bench, coverage and mutant checks, the
capture-domain and four-state simulations, the flow through scan stitching
with the floorplan and scan holder, the early constraint check, and the
equivalence proof of the stitched netlist against the RTL.

`make route` builds the layout to GDS, `make signoff` runs the whole
sign-off, `make measures` and `make scan_flush` run the project's own
measurements, and `make handoff` writes the hand-off views. build/ may be a
link to a cache folder; every result is rebuilt from committed files.

Tools needed: the sign-off command `signoff`, a synthesis tool, a place and
route tool, a four-state simulator, an equivalence checker, Verilator 5,
KLayout and OpenROAD, Python 3 with NumPy, and the ASAP7 kit with its
OpenROAD platform. tools/README.rst names each tool, its version and the
step it runs.

## Documents

- doc/specification.rst: the plan, with data flow, formats, clocking and floorplan.
- doc/interface.rst: ports, protocols and registers.
- doc/integration.rst: what the chip must provide, and the hand-off views.
- doc/design_review.rst: review findings and their state.
- runs/: the table of runs and a record of each run that decided something.
