..
   ===========================================================================
   l4-trial-01.rst : four-lane derivative from synthesis to global route
   ===========================================================================

###############################################################
Run l4-trial-01: the four-lane derivative through global route
###############################################################

The four-lane derivative ``lychee_orx_l4`` (specification 16) was
synthesised from release 1.4's RTL with ``ORX_LANES=4``, its core derived
from that netlist and pinned, and it was placed, given its clock trees and
globally routed at SS with scan flops, clock gates, 5% OCV and the 3% setup
uncertainty at 900 MHz (``make l4_global_route``, 8 threads). No detailed
route of the derivative was made. The layout figures below are those of
commit ef15a88, whose derivative settings take the two hold-buffer fixes of
section 5, unless a row names the build without them. The two-lane layout
of release 1.4 was rebuilt from the same sources and compared.

1. Synthesis
============

Synthesis at four lanes gave 72,903 cells (13,704 registers, 17,453 um2
with the macros), 10,447 more than at two lanes, and estimated +167 ps on
``core_clk`` from its own layout estimate. The following table gives the
cells by unit against the two-lane synthesis and the four-lane column of
run synth-01.

============== ========= ========== ==============
unit           two lanes four lanes synth-01, four
============== ========= ========== ==============
orx_solver     19,077    18,970     19,838
orx_basis      11,728    16,668     16,615
orx_gram       8,335     13,873     14,191
orx_aligner    13,737    13,838     14,349
orx_cdc_fifo   2,880     2,887      2,873
orx_ring       1,521     1,529      1,560
orx_cap_writer 733       736        741
orx_sequencer  451       454        460
orx_rx_front   297       299        298
top level      3,697     3,649      4,902
total          62,456    72,903     75,827
============== ========= ========== ==============

The basis generator and the Gram engine grow as planned. The solver and
the top level are below synth-01 because release 1.3's gated banks took
the place of hold muxes. The specification's planned placed cells were
corrected from about 80,000 to about 79,000 (72,903 cells grown by release
1.4's 8.4% from synthesis to routed layout). Nothing was padded or cut.

2. Outline
==========

With no core pinned, the floorplan stage derived one from the scan-swapped
netlist, 11,568.8 um2 of cells and 7,022.4 um2 of macros, and wrote::

   cell area, scan flops swapped     11568.8 um2
   macro area                         7022.4 um2
   die                            234.144 x 155.520 um (aspect 1.5056)
   core (derived)             229.824 x 151.200 um
   starting utilisation                53.50 %
   capture pin channels                12.00 um
   sums pin channel                    11.04 um

The die is 36,414.1 um2 and the core 34,749.4 um2 (70 height steps and
4,256 sites). The core was then pinned in ``flow/variants/lychee_orx_l4.mk``
with the area budget at 55.0% starting utilisation, 12,089 um2 of cells,
520 um2 (4.5%) above the trial. The floorplan holder reads::

   floorplan_size: starting utilisation 53.50 % (limit 54 +- 1.0, pass)
   floorplan_size: die aspect 1.5056 (limit 1.5 +- 0.5 %, pass)
   floorplan_size: cell area 11568.7 um2 of the budget 12089 um2, 520.3 um2 left (pass)

The pins, macro positions, placement blockages and bump points came from
the same scripts on this die. The floorplan check, the 12 chains (1,137 to
1,138 flops, spread 0.09%) and the clock gates (4 unit, 8 macro and 10
inferred gates, one level, every SE on ``scan_en``) pass.

3. Placement, trees and global route
====================================

The following table gives the flow's own timing of each stage, in ps. The
placed stage times ideal clocks on placement parasitics, the tree stage
propagated clocks after the tree's repair, and the global route the
parasitics of its routes. Hold is the worst of wide and narrow mode unless
shift mode is named.

====================== ======== ======== ======== ========== ========== =====
stage                  setup SS hold SS  hold FF  shift, SS  shift, FF  SLVT
====================== ======== ======== ======== ========== ========== =====
detailed placement     +43.13   +0.70    -52.78   +11.99     -6.54      10.62%
clock trees, repaired  +33.42   +23.38   +10.11   +9.74      +9.45      10.18%
global route           +21.96   +22.74   +2.08    -9.21      -8.56      --
====================== ======== ======== ======== ========== ========== =====

No setup path fails at any stage, so ``make l4_failing_paths
FAILING_STAGE=8_detail_place`` classed none, and no fix of the planned
order (floorplan, Vt swap, sizing, synthesis mapping, RTL) was needed. The
netlist is the trial synthesis as built::

   worst setup slack 43.13 ps, total 0.00 ps
   all                             0

The placed stage's hold misses come before the trees, on ideal clocks: 468
core endpoints by up to 6.54 ps (register to register within the 8 ps hold
uncertainty) and 8 receiver inputs by up to 52.78 ps at FF, whose clock
arrives through the capture tree. The tree's hold repair took them up. At
the global route, one shift-mode endpoint at SS and a few at FF read up to
9.21 ps short on the route's parasitics (total 34.34 ps at FF), which the
route repair of the closure takes up, as release 1.4's did with its own
(-19.30 ps at the same stage). The global route had no overflow::

   global route: total overflow 0 tracks (largest edge overflow summed over the layers: horizontal 0, vertical 0)

Its wire length is 580,961 um. The congestion map
(``runs/lychee_orx_l4_congestion.png``, ``make l4_placed_pictures``)
estimates each gcell's share of tracks from the route guides. Its highest
shares are 1.01 on M3, 1.09 on M4 and 1.12 on M6, in 59 gcells all told,
with the 99th percentile at 0.76 or less on every layer. The densest spot
lies just north of the first capture pair's channel, where the reference
buses of both bands leave for the aligner and the basis generator. Routes
over the west sums macro show high shares too, because the map counts only
M5 to M7 over a macro. The placed picture is ``runs/lychee_orx_l4_placed_layout.png``.

``tests/analysis/unit_placement.py`` lists each unit's centroid and the
middle 80% of its cells; on a copy of the DEF cut inside its components it
stops with exit 2. The units sit where the data flow asks (specification
16.5): the capture
domain in the west strip, the aligner over the capture row, the basis
generator north of its west half, the Gram engine between the basis
generator and the sums pair, and the solver under the sums pair.

The SLVT share is 10.62% of the placed cells and 10.18% after the tree's
repair, against 35% allowed. Synthesis maps 13.6% of the four-lane netlist
to SLVT (12.3% at two lanes), and timing-driven global placement swaps
most of the two-lane netlist's back (3.56% after it) but fewer of the
four-lane one's (10.39%).

4. Clock trees
==============

The clock tree measure ran on the tree stage with placement parasitics
(``make l4_clock_trees MEASURE_STAGE=10_cts_repair``), so its figures are
estimates until the routed layout is extracted. Every figure is within its
limit. The following table gives the core and capture trees at SS against
release 1.4's routed figures at the standard grade (run release-06), in ps.

===================================== =========== =========== =======
figure                                derivative  release 1.4 limit
===================================== =========== =========== =======
core, wide: insertion, skew           299.5, 15.1 263.0, 18.1 350, 80
core, shift: insertion, skew          329.6, 15.1 285.8, 18.1 350, 80
capture, wide: insertion, skew        219.9, 16.2 211.9, 13.6 350, 80
capture, shift: insertion             311.2       236.2       350
capture latency to port registers, FF 144.6       --          220
===================================== =========== =========== =======

The core tree has 12,524 sinks against 11,102 and spans a die 5% wider, so
its insertion grows by 37 ps. In shift mode ``scan_clk`` enters the core
tree through the test mux 77.6 ps after the pin, which leaves 20.4 ps
below the limit at SS. This is the derivative's closest clock figure, and
the closure must watch it on extracted parasitics.

5. Hold margin and hold buffers
===============================

Run hold-margin-01 measured, on release 1.4's routed layout, sign-off's
hold less the flow's for every endpoint. The following table gives the
least difference near the margin by endpoint class, in ps at FF unless
named, with the flow's own extraction and with sign-off's read ahead of
the constraints.

===================== =================== ======================
class                 router's extraction sign-off's, read first
===================== =================== ======================
register to register  -2.25               -0.10
scan links            -2.74               -0.12
macro pins            -4.52               -0.12
synchronisers         -1.35               -0.04
shift-mode inputs, SS -4.62               -1.15
===================== =================== ======================

The correction stated for the derivative (specification 16.8) is that
its routed stages time on sign-off's extraction, read ahead of the
constraints, with the hold repair's margin kept at 8 ps. Tried on a copy
of release 1.4's detailed route, it ended at +8.13 ps at FF on sign-off's
extraction. It belongs to the routing stages, which the trial does not run.

The derivative's settings take the two fixes of run hold-margin-01: chains
stitched one clock branch after another, and a 50 ps hold of the receiver
inputs in shift mode, asked of the chip (specification 16.8). The same
netlist was built to the tree stage with both off (``SCAN_BY_BRANCH=0
SHIFT_RX_HOLD=0.0``, a build folder of its own) for the comparison in the
following table.

==================================== ============ ===========
figure                               fixes off    fixes on
==================================== ============ ===========
hold buffers of the tree's repair    1,892        1,486
repair buffers of the tree's repair  --           125
setup SS at the tree stage           +40.25       +33.42
hold FF at the tree stage            +10.06       +10.11
shift hold at the global route, SS   -14.45       -9.21
shift hold at the global route, FF   -9.13        -8.56
==================================== ============ ===========

The fixes saved 406 hold buffers (21%) at the tree stage. Release 1.4's
tree stage placed 1,869 on its two-lane netlist. Setup at the tree stage
is 6.8 ps lower with the fixes, on the same netlist, from a different
placement of the chains' flops and buffers, and leaves 33.4 ps of slack.

6. Power plan
=============

The derivative's planned ``core_power_mw`` was derived by group from
release 1.4's 900 MHz sign-off figures (specification 16.7, ``make
power_plan_l4``), with the flow's workload estimates of release 1.4's and
the derivative's placed and tree stages (``make power_estimate``, at
900 MHz, TT, wide mode, each on its own workload) and the macros'
``request_ce`` shares on the RTL. The plan printed::

   group                  1.4  ratio source    cells  scaled  leakage    tree  planned  l4 placed
   macros               4.947  1.057 rtl       1.000   5.170   +0.000  +0.000    5.170      5.177
   core registers       7.369  1.322 tree      1.128   9.741   -0.001  +0.000    9.740     10.047
   core clock trees     2.549  1.235 tree      1.157   3.148   -0.003  +0.000    3.145      1.460
   core logic           3.526  1.563 placed    1.188   5.499   +0.036  -0.085    5.450      5.614
   capture and ring     0.890  1.056 tree      1.016   0.940   +0.004  +0.000    0.944      0.735
   route allowance                                                               0.244
   total               19.281                                                   24.694     23.033

   power_plan_l4: macro ratio 1.057 from the RTL's ce_in shares, 1.058 from the placed estimates
   power_plan_l4: planned 24.694 mW, goal core_power_mw <= 24.70

The goal ``core_power_mw`` at most 24.70 mW was set from it in commit
3e1696a, before any routed layout of the derivative. The flow's estimates,
in mW, are given in the following table.

================= ========== ======== ========== ========
group             1.4 placed 1.4 tree l4 placed  l4 tree
================= ========== ======== ========== ========
macros            4.951      4.951    5.177      5.177
core registers    7.624      7.427    10.047     9.818
core clock trees  1.131      2.696    1.460      3.327
core logic        3.568      3.613    5.614      5.587
capture and ring  0.727      0.909    0.735      0.965
total             18.002     19.596   23.033     24.874
================= ========== ======== ========== ========

The derivative's placed estimate, 23.033 mW, stands beside the goal. Its
clock trees are single nets at placement, so the tree stage's 24.874 mW is
the nearer figure, and scaled by release 1.4's ratio of sign-off to
tree-stage estimate it gives 24.72 mW. The estimates are zero-delay
two-state runs on placement parasitics with one workload seed and the
macros' typical views.

7. Release 1.4 rebuilt
======================

Release 1.4's layout was rebuilt from commit 33e093b, which holds the lane
macro, the variant settings and both hold-buffer settings (off for the two
lanes), in a fresh clone with an empty build folder (``make route``, 8
threads). The following table compares it with run release-06.

========================== ============= ============= =====
file                       release-06    rebuilt       equal
========================== ============= ============= =====
synthesised netlist        d50c1053...   d50c1053...   yes
stitched DEF               13bbb648...   13bbb648...   yes
routed netlist final.v     cc3c6ff6...   cc3c6ff6...   yes
final DEF                  3679bd96...   3679bd96...   yes
final SPEF                 bc2cab4a...   bc2cab4a...   yes
========================== ============= ============= =====

An earlier rebuild from commit d060d5b, with the lane macro alone, was
equal too. Release 1.4's sign-off therefore stands for the sources as they
are now.

8. CI
=====

CI ran .ci/run with an empty HOME in a clean clone of commit f41858b, on
an empty build folder. Both variants ran in one ``make test``: each
variant's part in one make of its own, the two on shared job slots, with
sign-off's checks started at once and each early check and proof after its
flow. It passed, and ``make test`` took 922 s, within the aim of 20
minutes. It passed again in a clean clone of commit 9870895, in 938 s. The parts took the times of the following table.

========================================= =========== =============
part                                      lychee_orx  lychee_orx_l4
========================================= =========== =============
synthesis and flow to scan stitching      about 5 min about 5 min
sign-off's bench (900 MHz)                158 s       145 s
sign-off's coverage                       156 s       144 s
sign-off's mutants                        772 s       655 s
sign-off's bench at 1 GHz                 142 s       --
early check on the stitched design        743 s       836 s
equivalence proof of the stitched netlist 91 s        104 s
========================================= =========== =============

An earlier trial of the same checks with the variants' parts split into
two rounds (flows first, then sign-off, early checks and proofs, three
threads for each early check) took about 26 minutes and failed one item:
the early check of ``lychee_orx_1g`` found the receiver inputs' shift-mode
port entry missing from ``signoff/lychee_orx.layout.toml``, which the file's
rename had lost. Commit e1feb3f restored it. It also showed that two makes
of one variant refresh its stamps at once, and both synthesised the
derivative together, so each variant's part now runs in one make.

9. Not run
==========

No detailed route, sign-off timing, power, IR drop, DRC or LVS of the
derivative was run, as the trial stops at global route. The early check of
sign-off (constraints, exceptions and taps on the stitched design) passed
for the derivative with its shift-mode receiver hold. The parasitics
correction of the routed stages, the clock tree measure at FF on extracted
parasitics, the gate enables and the synchronisers of the derivative wait
for its routed layout.
