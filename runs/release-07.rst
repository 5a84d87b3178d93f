..
   ===========================================================================
   release-07.rst : whole sign-off of release 1.5, the four-lane derivative
   ===========================================================================

##############################################################
Run release-07: whole sign-off, release 1.5, four-lane block
##############################################################

Release 1.5 is the four-lane derivative ``lychee_orx_l4`` at 900 MHz. A
fresh clone of commit c6aab84, with an empty build folder and the lock
beside it, ran ``make l4_signoff SIGNOFF_OPTIONS=--release
SIGNOFF_THREADS=10``: synthesis and every layout stage of the derivative
to GDS at eight threads, its whole sign-off with the release bars, and the
project's own checks at 900 MHz. It took 94 min 13 s on a machine shared
with the two-lane rebuild of section 3, a CI run and the derivative's
hand-off views, and ended with no failed part. The figures that
``--release`` compared are those of run l4-route-01, written by its whole
sign-off with ``--record`` (commit c6aab84). runs/release-07-signoff.txt
holds the check lines and the own checks' summary lines.

In the same clone, ``make route`` rebuilt release 1.4's two-lane layout
from synthesis alongside the derivative's (section 3).

1. Verdict
==========

The sign-off ended as follows, with its record check finding all 25
figures within their bar::

   PASS  mutants      2 of 2 items passed, 3039 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: the scan flush of all 12 chains on the routed
netlist, the four-state and capture-domain simulations at 1.111 ns, the
floorplan holder with the scan and clock gate measures, the clock tree,
gate enable and synchroniser measures, and the clock reach and exception
reports. Mutant 100 of the control draw was again a survivor, since
sign-off's proof of it did not end within the doubled time-out on the
loaded machine, so the control draw stood at 14 of 20 caught, the bar.

2. Figures against release 1.4
==============================

The following table sets the derivative's figures beside release 1.4's at
900 MHz (run release-06). Slack is sign-off's, in ps, at SS with 5% OCV
for setup and with the 8 ps hold uncertainty for hold.

================================== ======================================== ====================================
figure                             release 1.5, lychee_orx_l4               release 1.4, lychee_orx
================================== ======================================== ====================================
setup, wide and narrow, SS         +16.10                                   +136.72
setup, shift, SS                   +1,008.09                                +1,001
hold, every mode, FF               +8.12                                    +6.1
hold, wide and narrow, SS          +26.67                                   +22.7
hold, shift, SS                    +21.70                                   +4.8
hold difference near the margin    -0.20 to -0.00 (run l4-route-01)         -4.62 to -1.35 (run hold-margin-01)
(sign-off less the flow)
synthesised cells                  72,895                                   62,448
placed cells, of them hold buffers 77,359; 1,672                            67,724; 2,288
SLVT share                         3.36%                                    5.17%
die, aspect                        234.144 x 155.520 um, 36,414 um2, 1.5056 223.56 x 149.04 um, 33,319 um2, 1.50
cell area, starting utilisation    11,943 um2; 53.50%                       10,433 um2; 53.53%
wire length                        424,090 um                               380,550 um
core tree insertion, SS (wide;     279.1; 302.8 ps                          263.0; 285.8 ps
shift)
capture tree insertion, SS (wide;  207.7; 259.6 ps                          211.9; 236.2 ps
shift)
core skew, SS; scan_clk over three 19.0; 57.6 ps                            18.1; 58.5 ps
trees
scan                               12 chains of 1,137 to 1,138 flops,       12 chains of 1,019 to 1,020 flops,
                                   flushed                                  flushed
static IR drop, VDD and VSS        1.41%, 1.43%                             1.68%, 1.55%
core_power_mw (goal)               24.302 mW (24.70)                        19.281 mW (20.87)
power_mw                           52.302 mW                                47.281 mW
routing violations                 0                                        0
coverage, lines and branches       99.61%, 98.85%                           99.61%, 98.85%
mutants, all and control           29 of 30, 14 of 20                       27 of 30, 15 of 20
fold_lane_cycles                   77,960                                   77,884
CI, make test                      1,082 s; 1,611 s loaded (section 4)      1,038 s
================================== ======================================== ====================================

3. Release 1.4 rebuilt
======================

Release 1.4's layout was rebuilt from synthesis in the release clone
(``make route``, 8 threads, 21 min 47 s beside the derivative's run). The
following table compares it with run release-06 by MD5.

========================== ============= ============= =====
file                       release-06    rebuilt       equal
========================== ============= ============= =====
synthesised netlist        d50c1053...   d50c1053...   yes
stitched DEF               13bbb648...   13bbb648...   yes
routed netlist final.v     cc3c6ff6...   cc3c6ff6...   yes
final DEF                  3679bd96...   3679bd96...   yes
final SPEF                 bc2cab4a...   bc2cab4a...   yes
========================== ============= ============= =====

Release 1.4's sign-off therefore stands for the sources of release 1.5.
The derivative's synthesised netlist, final DEF and routed netlist equal
those of run l4-route-01 in the work tree by MD5 (bfcaae55..., e04435e1...
and 90917c90...). Its SPEF differs only in the ``*DATE`` line that
sign-off's extractor writes.

4. Not checked or open
======================

* The control mutants stood at the bar, 14 of 20 caught, in every whole
  sign-off of the derivative's routed layout (runs l4-route-01 and
  release-07), where run l4-function-01 caught 15. Mutant 100 counts as a
  survivor whenever sign-off's own proof of it does not end in time.
* CI on commit 6e9188e took 1,611 s for ``make test`` while this run, the
  two-lane rebuild and the hand-off views shared the machine, over the aim
  of 20 minutes. A second run on the same commit, with only the hand-off
  checks beside it, passed in 1,082 s.
* The derivative's hand-off views and their checks were made from the work
  tree's layout, equal to this run's (run handoff-06), not in this clone.
