..
   ===========================================================================
   mutants-04.rst : coverage and mutants of both speed grades
   ===========================================================================

###################################################
Run mutants-04: coverage and mutants of both grades
###################################################

Release 1.3 catches one mutant more than each bar asks, and its testbench
is locked, so a retimed unit that adds one survivor would fail the mutant
check at both speed grades. Coverage and mutants of both sign-off
configurations were therefore run on release 1.3's RTL before any RTL is
retimed for the 1 GHz grade. The runs used commit b822770, whose RTL,
testbench, bench cases and model are those of release 1.3 (commit 5fbbac8).
For these checks the two configurations differ only in their design
description, which gives the core clock a period of 1.111 ns (``lychee_orx``) or 1.000 ns
(``lychee_orx_1g``), and the testbench takes it as ``+period_ns``. Both
grades gave release 1.3's figures, one mutant above each bar, with the same
eight survivors.

Two survivors were then taken up. Mutant 29 (the 30th and last of the draw
over all modules, in the aligner) was given a test of its own, which passes
on the RTL and also on the mutant. The mutant changes a register only in
cycles in which nothing reads it, so no test can catch it. Mutant 101 (the
divider in the solver) was proved equal to the released divider, with no
bound on the number of cycles.

1. Commands
===========

The two runs were made one after the other in the work tree, on 4 threads,
on a machine shared with layout runs:

.. code-block:: sh

   signoff run signoff/lychee_orx.toml --only design,bench,coverage,mutants -j 4 --out build/signoff_cm_900m
   signoff run signoff/lychee_orx_1g.toml --only design,bench,coverage,mutants -j 4 --out build/signoff_cm_1g

Both ended ``SIGNOFF PARTIAL``, with the four checks passed. The new tests
were run on commit 92a1439, with ``make aligner_fraction``, ``make
aligner_fraction_fail_once``, ``make aligner_fraction_mutant``, ``make
mutant_divider_proof`` and ``make mutant_divider_proof_fail_once``.

2. Coverage and mutants
=======================

The figures of both grades are given in the following table beside release
1.3's, from sign-off's check in run release-05.

================================ ============= ============= ============= ==========
figure                           release-05    900 MHz       1 GHz         bar
================================ ============= ============= ============= ==========
lines                            99.612%       99.612%       99.612%       90%
                                 1,795 / 1,802 1,795 / 1,802 1,795 / 1,802
branches                         98.849%       98.849%       98.849%       90%
                                 859 / 869     859 / 869     859 / 869
mutants, all modules             27 of 30      27 of 30      27 of 30      26 of 30
mutants, control logic           15 of 20      15 of 20      15 of 20      14 of 20
proved equivalent (all, control) 0 and 2       0 and 2       0 and 2
bench cycles, workload run       238,963       238,963       239,073
================================ ============= ============= ============= ==========

No coverage or mutant figure differs between the grades. The uncovered
lines and branches (``coverage/uncovered.txt``) are the same ten branch
arms and seven lines in both. Every mutant has the same place, change and
verdict in both ``mutants.csv`` files. For 23 caught mutants the run named
as catching it differs, because the runs go side by side and the first
failure is reported. The workload run counts 110 more core cycles at
1.000 ns, since the receiver clocks keep their periods while the core
runs faster. All twelve bench runs passed at both periods.

The times of the checks are given in the following table. The checks
overlap, so their times add up to more than the wall time.

=================== ============ ============
check               900 MHz      1 GHz
=================== ============ ============
design              20.0 s       14.8 s
bench               197.6 s      159.7 s
coverage            208.9 s      162.1 s
mutants             924.1 s      873.8 s
whole run (wall)    15 min 27 s  14 min 37 s
=================== ============ ============

3. Survivors
============

The survivors are the same in both grades and are those of release 1.3.
They are listed in the following table with sign-off's description in
short. Sign-off proved mutants 91 and 95 of the control draw equivalent
and replaced them.

====== ======= ============================= ===============================================
mutant draw    place                         change
====== ======= ============================= ===============================================
2      all     ``orx_basis_power.v:18``      ``u_basis.u_own_cube.low_product[1]`` inverted
                                             at its register output
14     all     ``orx_gram_lane.v:142``       ``active_stage[2]`` stuck at 0 in the logic of
                                             lane 0's ``active_stage``
29     all     ``orx_aligner.v:130``         bit 2 of the value after ``if (start &&
                                             (phase == PHASE_IDLE))`` inverted, in the
                                             logic of ``frac_latched``
93     control ``orx_solver.v:733``          ``sum_tag[0]`` stuck at 1 as the load
                                             condition of ``row_sum_im``
101    control ``orx_divider.v:43``          ``active`` stuck at 1 as the condition, in the
                                             logic of ``u_divider_0.remainder``
106    control ``orx_gram.v:208``            ``next_select`` keeps its value through reset
110    control ``orx_sequencer.v:159``       ``en_w`` stuck at 0 in ``~en_w``, in the logic
                                             of ``rate_ready``
111    control ``orx_aligner.v:342``         ``setup_phase`` stuck at 0 in ``init_phase ||
                                             setup_phase``, in the logic of ``last_write``
====== ======= ============================= ===============================================

4. Mutant 29, the aligner's latched FRAC_SEL
============================================

4.1 Change
----------

Sign-off places the mutant on the output of the multiplexer in front of
``frac_latched[2]`` (Yosys's ``$mux``, pin Y, bit 2 of 3). That output
feeds the register in every cycle, so the bit is inverted when FRAC_SEL is
loaded and toggles in every other cycle. ``tests/mutants/aligner_frac_toggle.patch``
writes this as RTL.

4.2 Why no test catches it
--------------------------

``frac_latched`` is read only through the tap table, whose outputs load the
FIR coefficients in the set-up cycle and in no other. The set-up cycle comes
a fixed number of core cycles after the start, since the lag scan takes
130 cycles a lag with no stall and the metric pipeline has a fixed depth.
Each unit of LAG_WIN adds two lags, 260 cycles, so the count is 189 + 260 x
LAG_WIN, which is odd at every LAG_WIN, and the toggling bit holds its
loaded value whenever it is read. An abort or a reset returns the aligner to
idle, and the next start loads the setting again. By this reasoning the
mutant changes no output under any input, which agrees with every bench run
passing on it.

A probe in a copy of the mutated RTL, outside the repository, printed the
register in the set-up cycle of the aligner test. With the test's LAG_WIN
of 4, and in two copies of the test changed to LAG_WIN 0 and 15, the set-up
cycle came 1,229, 189 and 4,089 cycles after the cycle that loaded FRAC_SEL,
and in all 48 jobs bit 2 held the value loaded.

Sign-off did not prove the mutant equivalent. Two equivalence proofs of
the aligner against the mutated copy, with every input free and
``scan_en`` at 0, ended without an answer, one after 9 min 46 s and one at
its 600 s budget (``tools/README.rst``, section 5). The mutant is therefore
not proved equivalent, and it stays a survivor.

4.3 Test
--------

``tests/aligner_fraction`` runs the aligner alone, with both 256x64
wrappers and the testbench's macro model, in the simulator
(``make aligner_fraction``). A job loads a random reference of amplitude
12,000 and an observation that is the reference delayed by a whole number
of samples, then starts the aligner at LAG_WIN = 4 and changes every
setting at random in every cycle until the job ends. Each of the eight
FRAC_SEL values runs once with a delay of 0 to 4 (observation read
upwards) and once with a delay of -1 to -4 (read downwards), in both
bands. After each job the delay, the valid window and all 256 error words
are compared with a model of the specification's sections 3.1 to 3.3 in the
bench. The bench cases of the locked testbench set FRAC_SEL to 0 to 4 only,
so the tap rows of 5 to 7 are checked by this test alone.

The test passes on the RTL in under a second, at 1.111 ns and with
``+period_ns=1.0`` given to ``run.sh``. The run at 1.111 ns ends as follows:

.. code-block:: text

   job 15: band 0, FRAC_SEL 7, delay -2 found -2, 1764 cycles, 0 error words differ
   core period 1.111 ns, 31548.6 ns simulated
   80 passed, 0 failed
   aligner_fraction: PASS

On mutant 29's change (``make aligner_fraction_mutant``) the test passes,
so that target fails:

.. code-block:: text

   aligner_fraction_mutant: FAIL, the test passes on the mutant
       80 passed, 0 failed

4.4 Fail-once
-------------

``make aligner_fraction_fail_once`` runs the test on three spoilt copies of
the RTL, each of which must fail. The results are given in the following
table.

============== ============================================== ================
copy           change                                         checks failed
============== ============================================== ================
frac_bit       bit 2 of FRAC_SEL lost as it is latched        8 of 80
tap            tap 5 of FRAC_SEL 7 is 94 instead of 95        2 of 80
settings_live  every setting taken in every cycle of a job    75 of 80
============== ============================================== ================

All three failed. The first lines of the tap copy read as follows:

.. code-block:: text

   aligner_fraction_fail_once: tap fails as it must
       FAIL job 14: error word 0 is 0ce2002b09a83457, expected 0ce3002009a5344e
       78 passed, 2 failed

Whether the locked testbench passes on the tap copy was not run. By the
bench cases' settings it cannot see it.

5. Mutant 101, the divider's remainder
======================================

The divider forms a reciprocal one quotient bit a cycle. The mutant lets
``remainder`` take its next value in every cycle, also while ``active`` is
clear, and leaves ``quotient``, ``count``, ``active`` and ``reciprocal`` as
they are. The remainder is read only through the quotient bit, which is
used only while ``active`` is set. ``active`` is set only by a load, which
restarts the remainder at 1, and ``clear`` takes precedence over both
updates in either design. The remainder therefore differs only between
divisions, where nothing reads it.

``tests/mutants/divider_remainder.patch`` writes the change as RTL, and
``make mutant_divider_proof`` proves the mutated ``orx_divider`` against
the released one. The mutated copy is synthesised, with a self-check of
synthesis from the RTL as read to the netlist, and the equivalence checker
compares that netlist with a reference of the released RTL. Every input of
the divider is free, no reset is assumed, and the claim is that every
power-up of the mutated divider acts as some power-up of the released one
for every input sequence, with no bound on the number of cycles. The
checker's certificate was accepted, and all 40 output bits were proved in
2 s. The result holds for ``u_divider_0`` in the solver, because the
module's inputs are free.

The outcome is proved, with no bound. The first run, with the synthesis
stages as hints, ended without an answer after 126 s, so the script gives
them only when asked. ``make mutant_divider_proof_fail_once`` also drops
the remainder's restart at load, and the checker found one difference.

Sign-off still counts mutant 101 as a survivor, since its own proof, which
runs under a time limit, did not prove it. Its figures do not change.

6. Open items
=============

* Mutant 29 is not caught. ``make aligner_fraction_mutant`` fails and is
  kept as a listed miss. The mutant's equivalence rests on the reasoning in
  section 4.2 and the probe, and no proof of it finished.
* Neither new test is in CI, and neither counts in sign-off's mutant check,
  since no extra bench was configured. The survivors and figures of section
  2 stand.
* Survivors 2 and 14 were not analysed. The analyses of 93, 106, 110 and
  111 are those of run mutants-03, on commit 9d30385.
* Coverage and mutants of retimed RTL were not run, since no RTL has
  changed.
* CI (``.ci/run``) was not run.
