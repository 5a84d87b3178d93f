..
   ===========================================================================
   power-01.rst : the flow's workload power estimate at placement
   ===========================================================================

##########################################################
Run power-01: workload power estimate, placed and routed
##########################################################

``make power_estimate`` estimates a stage's power from the workload's own
activity: the stage netlist is flattened to the gates of its cells'
Liberty functions, the locked testbench runs ``+test=workload`` on it in
Verilator and writes the nets' activity, and the layout tool sums the
Liberty power of every instance by group at TT in wide mode, with
placement parasitics or a given SPEF (tests/power_estimate/README.rst).
The figure compares with sign-off's ``power_mw`` less the 28.0 mW IR
estimate of the macros. It was first run end to end on commit 9665a16,
after the gated layout had been routed and signed off (run gating-01), so
the gating was judged at placement only after the fact.

1. Results
==========

The estimate of release 1.3's placed stage (``8_detail_place`` of run
gating-01, equal to release-05's) and of release 1.2's routed layout with
its SPEF are given in the following table against sign-off's figures of
the routed layouts (runs gating-01 and release-04), in mW.

================= =========== ============ =========== ===========
group             1.3 placed  1.3 sign-off 1.2 routed  1.2 sign-off
================= =========== ============ =========== ===========
macros            4.952       4.947        20.549      20.473
core registers    7.648       7.368        7.962       7.935
core clock tree   1.132       2.464        2.728       2.673
core logic        3.539       3.548        3.832       3.776
capture and ring  0.719       0.938        0.890       0.884
total             17.995      19.265       35.961      35.741
================= =========== ============ =========== ===========

On release 1.2's routed layout the estimate came within 0.6% of sign-off
in total and within 2.1% in every group. At placement it read 1.27 mW low,
since the clock nets are single unbuffered nets before the tree is built,
so the core clock tree group held 23 cells. Every register output and
every macro clock pin carried activity from the workload in both runs
(12,284 and 8), and no pin was left without it. Both figures sit below the
goal of 20.87 mW with the macros at their planned figure.

2. How it ran
=============

Release 1.2's estimate ran as one ``make power_estimate`` on three threads
(flatten 69 s, build 617 s, workload 410 s). The placed stage's simulator
build was stopped after 8.5 minutes of compilation and finished by hand at
``-O0`` in its own folder, and the later steps ran as the script has them.
The committed script has not been run end to end on the placed stage.
``make power_estimate_fail_once`` failed on each of its three spoilt
inputs (an activity file with no record, one without the macros' clock
records, a workload log without its pass line).

The activity is zero-delay and two-state, so glitch power is missing, and
cells are simulated from their typical Liberty functions with the clock
gates on the test's own latch model.
