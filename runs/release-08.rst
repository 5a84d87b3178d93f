..
   ===========================================================================
   release-08.rst : whole sign-off of release 1.6, all three configurations
   ===========================================================================

##################################################################
Run release-08: whole sign-off, release 1.6, both layouts
##################################################################

Release 1.6 holds the reset repair across the clock domains (run
core-late-01) and the SRAM macros' check derate, with both layouts built
again from synthesis. A fresh clone with an empty build folder and the lock
beside it ran, on commit 31c8438, ``make signoff SIGNOFF_OPTIONS=--release
SIGNOFF_THREADS=12``: synthesis and every layout stage of the two-lane block
to GDS at eight threads, the whole sign-off of ``lychee_orx`` and then of
``lychee_orx_1g`` with the release bars, and the project's own checks at
both grades. It took 119 min 31 s on a machine shared with the derivative's
layout build, the work tree's checks and two CI runs. The derivative's
layout was built in the same clone alongside the two-lane one (``make
l4_route``). After a fast-forward to commit dc5dea6, which adds only the
derivative's row of runs/signoff.csv, ``make l4_signoff
SIGNOFF_OPTIONS=--release SIGNOFF_THREADS=12`` ran its whole sign-off and
own checks in 64 min 27 s. Every part ended with no failure.

The figures that ``--release`` compared were written in the work tree by
sign-off's figure checks (bench, size, placement, routing, power, slack,
exceptions, constrained and goals) with ``--record`` on the same layouts,
commits 31c8438 and dc5dea6. runs/release-08-signoff.txt holds the check
lines and the own checks' summary lines.

1. Verdicts
===========

Every configuration ended ``SIGNOFF PASS`` with its record equal::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lychee_orx_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed at each grade of each layout: the scan flush of
all 12 chains on the routed netlist, the four-state and capture-domain
simulations, the floorplan holder with the scan and clock gate measures,
the clock tree, gate enable and synchroniser measures, and the clock
reach and exception reports.

2. Figures against releases 1.4 and 1.5
=======================================

The following table sets release 1.6's figures beside those of the last
release of each layout, release 1.4 (run release-06) for the two-lane
block at 900 MHz and release 1.5 (run release-07) for the derivative.
Slack is sign-off's, in ps, at SS with 5% OCV for setup and with the 8 ps
hold uncertainty for hold.

================================== ================ ================ ================ ================ ================
figure                             1.6, 900 MHz     1.6, 1 GHz       1.4, 900 MHz     1.6, four lanes  1.5, four lanes
================================== ================ ================ ================ ================ ================
setup, wide and narrow, SS         +139.14          +31.47           +136.72          +16.36           +16.10
recovery, shift, SS                +994.4           +883.4           +1,001           +1,008.1         +1,008.09
hold, every mode, FF               +6.09            +6.09            +6.1             +8.81            +8.12
hold, every mode, SS               +23.51           +23.51           +4.8 (shift)     +22.72           +21.70 (shift)
hold difference near the margin    -4.17 to -0.58   one layout       -4.62 to -1.35   -0.57 at least   -0.20 to -0.00
(sign-off less the flow)
synthesised cells                  63,592           one netlist      62,448           72,881           72,895
placed cells                       69,028           one layout       67,724           77,784           77,359
hold buffers                       2,545            one layout       2,288            1,810            1,672
SLVT share                         5.17%            one layout       5.17%            1.39%            3.36%
cell area, starting utilisation    10,547 um2;      one layout       10,433 um2;      12,020 um2;      11,943 um2;
                                   53.83%                            53.53%           53.51%           53.50%
wire length                        382,133 um       one layout       380,554 um       428,344 um       424,090 um
core tree insertion, SS (wide;     252.1; 274.6 ps  one layout       263.0; 285.8 ps  270.1; 295.4 ps  279.1; 302.8 ps
shift)
core skew, SS; scan_clk over three 14.5; 60.6 ps    one layout       18.1; 58.5 ps    19.2; 62.3 ps    19.0; 57.6 ps
trees
scan chains                        1,019 to 1,020   one layout       1,019 to 1,020   1,138            1,137 to 1,138
                                   flops, flushed                    flops, flushed   flops, flushed   flops, flushed
static IR drop, VDD and VSS        1.68%, 1.50%     1.70%, 1.58%     1.68%, 1.55%     1.41%, 1.44%     1.41%, 1.43%
core_power_mw (goal)               19.191 (20.87)   21.086 (21.41)   19.281 (20.87)   24.190 (24.70)   24.302 (24.70)
routing violations                 0                one layout       0                0                0
coverage, lines and branches       99.62%, 98.86%   99.62%, 98.86%   99.61%, 98.85%   99.62%, 98.86%   99.61%, 98.85%
mutants, all and control           27 of 30,        27 of 30,        27 of 30,        29 of 30,        29 of 30,
                                   15 of 20         15 of 20         15 of 20         14 of 20         14 of 20
================================== ================ ================ ================ ================ ================

The derate of the macros' setup and hold times moved the two-lane
block's worst hold to a macro input (``u_cap1_obs.u_macro/addr_in[0]``,
+6.1 ps at FF). The derivative's worst hold stays on a scan link (+8.8 ps
at FF). The flow's hold repair met the longer hold times: the layouts hold
2,545 hold buffers against release 1.4's 2,288, and 1,810 against release
1.5's 1,672.

3. Mutant draws
===============

Sign-off draws its mutants from the RTL, so the changed RTL gave new
draws with new numbers. The following table gives the survivors of each
draw and the project's answer to each. Every answer but those of mutants
14 and 96 is the proof or test that answered the same change in an
earlier draw; the proofs that read ``orx_solver`` or ``orx_ring``
(``make row_sum_proof`` and ``make rate_interlock_proof``, at both lane
counts) were run again on release 1.6's RTL and passed.

====== ======== ======= ======================================= ==================================
draw   mutant   kind    change                                  answer
====== ======== ======= ======================================= ==================================
2 lane 2        all     ``orx_basis_power.v:18``, bit 1 of      ``make mutant_power_proof``
                        ``u_own_cube.low_product`` inverted     (four-lane mutant 3 before)
2 lane 14       all     ``orx_gram_lane.v:142``, lane 0's       ``make lane_saturation``, new
                        stage-3 active flag stuck at 0
2 lane 29       all     ``orx_aligner.v:130``, the latched      ``make mutant_aligner_proof``
                        FRAC_SEL's bit 2 inverted
2 lane 93       control ``orx_solver.v:733``, the row sum       ``make row_sum_proof``
                        loads on every gated edge
2 lane 96       control ``orx_ring.v:263``, the configuration   ``make ring_transfer``, case 5,
                        resend without its wait                 new
2 lane 102      control ``orx_divider.v:43``, the active flag   ``make mutant_divider_proof``
                        stuck at 1
2 lane 107      control ``orx_gram.v:208``, the next select     ``make next_select_proof`` with
                        not cleared                             ``make launch_rule_proof``
2 lane 111      control ``orx_sequencer.v:159``, the narrow     ``make rate_interlock_proof``
                        ``rate_ready`` ignores EN_W
4 lane 3        all     as two-lane mutant 2                    ``make mutant_power_proof``
4 lane 93       control as two-lane mutant 93                   ``make row_sum_proof``
4 lane 96       control as two-lane mutant 96                   ``make ring_transfer``, case 5
4 lane 98       control ``orx_gram.v:177``, the column search   ``make gram_plan_mutant``
                        takes the stale slot 0                  (release 1.5's 97)
4 lane 101      control as two-lane mutant 102                  ``make l4_mutant_divider_proof``
4 lane 110      control as two-lane mutant 111                  ``make rate_interlock_proof``
4 lane 111      control ``orx_aligner.v:342``, the set-up       ``make setup_clear_proof``
                        cycle does not clear ``last_write``     (release 1.5's 110)
====== ======== ======= ======================================= ==================================

On release 1.6's RTL (commit cbde948) every answer of the table was run
again at its draw's lane count: each proof passed, ``make
gram_plan_mutant`` failed on its mutant as it must at both lane counts,
and ``make ring_transfer`` and ``make lane_saturation`` passed and failed
on their spoilt copies as section 3 of run core-late-01 and the next
paragraph give.

The two-lane draws, the same at both grades, caught 27 of 30 over all
modules and 15 of 20 in control logic, with 2 more proved equivalent by
sign-off. The four-lane draws caught 29 of 30 over all modules and 14 of 20 in control logic, the bar, with 2 more proved equivalent. The divider mutant of both
draws (two-lane 102, four-lane 101) is the one that ``make
mutant_divider_proof`` proves equal to the design in seconds, which
sign-off's own proof of it did not do in this run.

``make lane_saturation`` runs ``orx_gram_lane`` alone. A pass of 512
samples adds at most 2^32 to a lane's 40-bit accumulator from zero, so no
bench of the whole block can raise a lane's overflow flag, and the
locked bench's SAT bit comes from the fold. The test ramps the
accumulators to both limits and compares the flag in every cycle and the
fold after every last sample with a model, at 8 seeds: 4,695,994 checks
passed in 7.6 s on commit 65dc157. It fails on exactly mutant 14
(10,462 failed checks) and on a flag formed from the I accumulator alone
(4,547).

4. Layouts against the work tree
================================

The clone's synthesised netlist and both layouts' routed netlists, final
DEFs and SPEF equal those of the work tree, from which runs/signoff.csv
was recorded and the pictures were drawn, by MD5. The derivative's SPEF
differs only in the ``*DATE`` line that sign-off's extractor writes.

=========================== ============= ============= =====
file                        work tree     clone         equal
=========================== ============= ============= =====
two-lane synthesised        9e0a574b...   9e0a574b...   yes
netlist
two-lane final.v            eeba0429...   eeba0429...   yes
two-lane final DEF          9725384f...   9725384f...   yes
two-lane final SPEF         9ccc9d39...   9ccc9d39...   yes
four-lane final.v           c747ccfd...   c747ccfd...   yes
four-lane final DEF         8e3f3450...   8e3f3450...   yes
=========================== ============= ============= =====

5. Not checked or open
======================

* The hand-off views of release 1.6's layouts were not built. Those of
  runs handoff-05 and handoff-06 are of the layouts of releases 1.4 and
  1.5.
* The two-lane layout's hold near the margin reads 0.58 to 4.17 ps less
  at sign-off than in the flow (``make hold_difference`` on the work
  tree's layout), over the 2 ps of specification 9.4, as in release 1.4.
  The derivative's reads at most 0.57 ps less.
* The reset repair's window: the ring sees a domain leave reset two ring
  cycles late, and drops CLEAR and SAT-clear events written in that
  window (run core-late-01, section 4). Not tested further.
* CI on commit 6dc104b took 1,764 s for ``make test`` while the
  derivative's part of this run shared the machine, and 1,341 s on commit
  dc5dea6 beside the two-lane part, over the aim of 20 minutes. On commit
  061550a, with the machine idle, it took 858 s.
