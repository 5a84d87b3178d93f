..
   ===========================================================================
   gating-01.rst : first layout and sign-off of the clock gating
   ===========================================================================

##############################################################
Run gating-01: first layout and sign-off of the clock gating
##############################################################

Release 1.3 gates the clocks of the eight SRAM macros in their wrappers and
lets synthesis gate ten register banks of the ungated core clock
(specification 14). This run built the gated design from synthesis to GDS
in the work tree with ``make route`` at eight threads, on the sources of
commit 001aa06 (the flow's inputs are unchanged since), and then ran
``make signoff SIGNOFF_THREADS=8`` on commit cab85f2, which adds the power
goal ``core_power_mw`` of at most 20.87 mW. The goal was committed (commit
afe2879, 03:16) before the first routed database of the gated design was
written (03:19), and no power figure of the gated design had been read.

1. Synthesis and floorplan
==========================

A trial synthesis without a scope gave 557 gates for 3,232 bits, 436 of
them behind unit gates, so ``tools/synth.tcl`` names the banks. The scoped
synthesis gave 10 inferred gates for 701 bits and 62,456 cells (64,517 in
release 1.2), with the estimate meeting the 1,111 ps clock with 167 ps to
spare. The scan swap joined the ten inferred gates' test enables to
``scan_en``. The floorplan's own sizing gave release 1.2's die, since the
starting utilisation fell from 53.93% to 53.53% only. The proof of the
stitched netlist against the RTL passed in 33 s.

2. Layout
=========

Global routing had no overflow, with setup +31.2 ps at SS and hold -12.1 ps
at FF in shift mode before the hold repair (release 1.2's run: +19.0 and
-10.6 ps). The flow's own slack after the hold repair is given in the
following table, in ps.

========== ============ ===========
scene      setup WNS    hold WNS
========== ============ ===========
wide SS    +35.80       +27.05
wide FF    +329.34      +11.73
narrow SS  +35.80       +27.05
narrow FF  +329.34      +11.73
shift SS   +596.44      +27.05
shift FF   +770.71      +11.73
========== ============ ===========

The hold repair placed 4,040 buffers in all, against 3,185 in release
1.2's layout. The cause was not traced in this run.

3. Sign-off
===========

Every check passed but the record, which compares the figures with
runs/signoff.csv. Those still held release 1.2's, and four of its figures
moved beyond the bar::

   SIGNOFF FAIL lychee_orx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
           core_power_mw: 19.265 (at most 20.87)
   FAIL  record       20 of 24 items passed, 0 s
           fail power_mw: 47.265, recorded as 63.741 (within 1.27)
           fail synth_cells: 62448, recorded as 64509 (within 1.29e+03)
           fail wire_length_um: 3.811e+05, recorded as 3.8934e+05 (within 7.79e+03)

The figures were then recorded by ``signoff run --only
size,routing,power,goals --record`` on the same layout, and the clean
release run (release-05) compares with them.

4. Power by group
=================

``tests/analysis/power_groups.py`` split sign-off's power of the workload
(TT, wide mode) by group. The groups against release 1.2's baseline and the
planned figure of specification 14.4 are given in the following table, in
mW. The figures are estimates, since the macros have typical-only views.

================= ========== ======= =======
group             baseline   planned gated
================= ========== ======= =======
macros            20.456     4.951   4.947
core registers    7.935      7.670   7.368
core clock trees  2.673      3.350   2.464
core logic        3.775      3.964   3.548
capture and ring  0.884      0.928   0.938
core_power_mw     35.723     20.863  19.265
power_mw          63.741             47.265
================= ========== ======= =======

Counted once, the power fell 46.1% below the baseline, against a bar of
25% (26.79 mW) and the goal of 20.87 mW. The macros came within 0.1% of
their planned figure. The capture and ring group came 0.010 mW over its
planned share, which the other groups more than cover. The clock trees hold
the 22 gates and drew less than in release 1.2, because the macro clock
pins and the gated banks are driven only in the cycles in which
their gates open.

5. Own checks
=============

Every own check passed. The clock trees, measured on the routed database
with its extracted parasitics to every register and macro clock pin, are
given in the following table against release 1.2's (run release-04).

============ ============================ ============================
domain       insertion / skew, SS         insertion / skew, FF
============ ============================ ============================
core         251.1 / 28.1 ps (239.3/15.8) 160.0 / 20.3 ps (159.8/17.0)
capture      203.1 / 11.2 ps (wide)       134.0 / 7.9 ps (wide)
ring         139.9 / 10.8 ps              93.2 / 7.6 ps
scan_clk     274.9 ps, 53.2 ps over all   169.3 ps, 31.9 ps over all
============ ============================ ============================

The macros stayed within 4.0 ps (SS) and 5.8 ps (FF) of the core mean.
``make gate_enables`` timed all 22 gates' enables in every mode: the worst
setup was +650.3 ps (SS) and the worst hold +89.5 ps (FF). The clock gate
measure found 4 unit gates, 8 macro gates and 10 inferred gates, one level
deep, with every SE on ``scan_en``. The scan flush passed on all 12 chains
(1,019 to 1,020 flops), the SLVT share was 3.90%, and 69,466 cells were
placed (1.39 times the plan). IR drop was 1.67% on VDD and 1.43% on VSS.

6. Not run
==========

The macro clock watch ran on the RTL only in this run. Its netlist run,
with the kit's cell models, had not ended after 30 minutes of simulation.
The placement power estimate of the flow was not yet in the tree, so the
gating was judged at placement by the flow's timing and the clock tree
report alone. The estimate was run on this run's placed stage afterwards
(run power-01): 17.995 mW, against sign-off's 19.265 mW after routing.
