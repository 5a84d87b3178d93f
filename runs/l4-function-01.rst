..
   ===========================================================================
   l4-function-01.rst : function checks of the four-lane derivative
   ===========================================================================

##########################################################
Run l4-function-01: function checks of the four-lane block
##########################################################

The four-lane derivative ``lychee_orx_l4`` is the released RTL built with
``ORX_LANES = 4``, which its design description ``design_l4.json`` defines.
This run made the first sign-off checks of its function (lock, design,
bench, coverage and mutants) and ran the project's own simulations at both
lane counts. The bench passes with ``FIGURE lanes 4`` and 19,490 core cycles
a fold. Coverage equals the two-lane block's. The mutant check passes with
29 of 30 mutants caught over all modules and 15 of 20 in control logic. Of
its six survivors, one is proved equivalent and one is caught by a new unit
test of the Gram engine. Four stay open.

The capture-domain simulation had drawn, at seeds 6 and 32 of the standard
grade, a point of progress that no capture reached. Its receiver model now
holds back the last sample of a capture until the drawn point is reached,
and both seeds pass at both grades and lane counts.

1. Commands
===========

Sign-off ran on the work tree in which the top first took its lane count
from ``ORX_LANES``, on 6 threads:

.. code-block:: sh

   signoff run signoff/lychee_orx_l4.toml --only lock,design,bench,coverage,mutants -j 6 --out OUT

It ended ``SIGNOFF PARTIAL``, with the five checks passed. The own
simulations ran with the scripts of ``tests/`` and the make include
``mk/l4_function.mk``, on at most 4 threads, into two build folders of
their own, one with two lanes (no define) and one with
``DEFINES=ORX_LANES=4``. The make targets were run with ``-f Makefile -f
mk/l4_function.mk`` and ``BUILD_DIR`` set to those folders.

2. Bench
========

All twelve bench runs passed (19 of 19 items, 52 s). The figures of
sign-off's ``report.json`` are given in the following table.

================================= ============ =================================
figure                            four lanes   limit or plan
================================= ============ =================================
``bench_lanes``                   4            exactly 4
``bench_fold_cycles``             19,490       plan 19,486
``fold_lane_cycles``              77,960       at most 81,900 (20,475 a lane set)
``bench_cycles`` (workload run)   122,251
``bench_rate_switches``           22           at least 20
lost and repeated samples         0 and 0      0
shortest receiver clock phase     1.001 ns
RTL simulation, all runs          17.2 s       40 s
================================= ============ =================================

The plan's 19,486 cycles are the 19,456 Gram cycles of 38 passes
(specification 1.2) plus the 30 cycles by which the two-lane block's
38,942 exceed its 38,912. The derivative takes 4 cycles more than that,
and is 985 cycles inside the goal.

3. Coverage and mutants
=======================

The figures are given in the following table beside the two-lane block's
of run mutants-04.

================================ ============= ============= ==========
figure                           two lanes     four lanes    bar
================================ ============= ============= ==========
lines                            99.612%       99.612%       90%
                                 1,795 / 1,802 1,795 / 1,802
branches                         98.849%       98.849%       90%
                                 859 / 869     859 / 869
mutants, all modules             27 of 30      29 of 30      26 of 30
mutants, control logic           15 of 20      15 of 20      14 of 20
proved equivalent (all, control) 0 and 2       0 and 3
================================ ============= ============= ==========

The uncovered lines and branches (``coverage/uncovered.txt``) are the same
seven lines and ten branch arms as in the two-lane sign-off of run
release-06. The mutant check
took 435 s on 6 threads. The draw is taken from each expression's text, and
the four-lane RTL elaborates two more lanes, so the two draws differ.
Sign-off proved mutants 91, 95 and 100 of the control draw equivalent and
replaced them.

4. Survivors
============

The survivors at four lanes are listed in the following table, with the
number of the same change in the two-lane draw of run mutants-04.

====== ======= ========= =================================== ===============================
mutant draw    two lanes place and change                    outcome
====== ======= ========= =================================== ===============================
3      all     2         ``orx_basis_power.v:18``, bit 1 of  proved equivalent
                         ``u_own_cube.low_product`` inverted (``make mutant_power_proof``)
                         at its register output
93     control 93        ``orx_solver.v:733``,               open, proof without an answer
                         ``row_sum_im`` loads on every gated
                         edge
97     control none      ``orx_gram.v:177``, the column      caught by ``tests/gram_plan``
                         search takes the stale slot 0       (``make gram_plan_mutant``)
                         before any term is planned
109    control 110       ``orx_sequencer.v:159``, the narrow open, no test
                         ``rate_ready`` ignores EN_W
110    control 111       ``orx_aligner.v:342``,              open, proof without an answer
                         ``last_write`` not cleared in the
                         set-up cycle
111    control 106       ``orx_gram.v:208``, ``next_select`` open, proof without an answer
                         keeps its value through reset
====== ======= ========= =================================== ===============================

Mutant 29 of the two-lane draw (the aligner's latched FRAC_SEL) is not in
the four-lane draw, so this run says nothing about it. The aligner has no
lane parameter, so the change acts at four lanes as it does at two.

4.1 Mutant 3, the envelope power product
----------------------------------------

``orx_basis_power`` forms ``{high_product, 8'd0} + low_product`` and keeps
bits 15 and up. Bit 1 of the sum is bit 1 of ``low_product``, since the
shifted high product is zero there, so inverting it adds or takes 2 from a
sum whose bit 1 is then clear or set. No carry or borrow leaves bit 1, and
the output never changes. ``tests/mutants/basis_power_low_bit.patch``
writes the change as RTL, and ``make mutant_power_proof`` proves the
changed module equal to the released one with every input free and no
bound on the number of cycles: the equivalence checker ends with the
verdict equivalent and proves all 16 compare points, the module's 16
outputs (its log lines are in tools/README.rst, section 5).

``make mutant_power_proof_fail_once`` inverts bit 15 of ``low_product``
instead, and the checker finds one difference. A unit test of the
module against its formula, 300,102 operand pairs with pairs just below
each multiple of 2^15, passed on the mutant too, as the proof says it
must. It was not kept.

4.2 Mutant 97, the Gram engine's slot plan
------------------------------------------

The entry walker plans the slots of the next pass from slot 0 up, and a
term already planned in the pass is found by a search over the slots below
``plan_count``. The mutant also searches slot 0 when nothing is planned
yet, so the first entry of a fill matches the term that slot 0 kept from
an earlier pass. Within a run that term is the row of the previous pass's
first entry, and it can equal the new first entry's column only on a
diagonal entry, which gives the same slots. A start does not clear
``plan_term``, though. After an abort in a pass whose plan holds term 4 in
slot 0 (passes 14 to 16 and 34 at four lanes), the next run's first fill
gives entry 4 (row 0, column 4) the slot of term 0 for its column, and the
entry folds conj(phi_0) phi_0. The mutant passed all twelve bench runs, so
none of them both aborts a Gram run in those passes and checks entry 4 of
the next run.

``tests/gram_plan`` runs ``orx_gram`` with its lanes, the sums macro
wrapper and the bench's macro model, and a stand-in of the basis generator
that streams with the generator's latencies and loads each pass's slot
terms as the generator does. Each term has its own constant value and a
pass has 64 samples, so every entry must fold 64 times its product. The
test runs once from reset, once after a whole run, and once after an abort
in each pass of the run before, clearing the sums macro before each judged
run, and compares all 152 written entries. It takes the lane count from
``DEFINES`` (``make gram_plan``).

============================== ================= ================= =================
run                            two lanes         four lanes        four lanes, mutant
============================== ================= ================= =================
jobs (runs judged)             78                40                40
checks passed, failed          154, 0            78, 0             74, 4
wrong entries                  0                 0                 entry 4 in 4 jobs
============================== ================= ================= =================

``make gram_plan_mutant`` applies ``tests/mutants/gram_column_search.patch``
and passes only when the test fails:

.. code-block:: text

   FAIL entry 4 (row 0, column 4): 0000000000000000000000000dcde880, expected fffffffff9721600fffffffffc336c80
   FAIL after an abort in pass 14: 2460 cycles, 0 entries not written, 0 written twice, 0 beyond the last, 1 wrong

At two lanes the same patch fails 8 jobs (aborts in passes 15 to 21 and 68).
The test counts only in ``make gram_plan``. Sign-off's mutant figure does
not change, since no extra bench was configured.

4.3 The open survivors
----------------------

Mutants 93, 110 and 111 were given to the equivalence checker through the
mutant proof wrapper, with ``scan_en`` at 0, a budget of 600 s and 2
threads (``make mutant_row_sum_proof``, ``mutant_last_write_proof`` and
``mutant_select_proof``, with the patches ``solver_row_sum``,
``aligner_last_write`` and ``gram_next_select`` in ``tests/mutants``). The
solver and the aligner were proved alone. The Gram engine alone, with its
stream inputs free, can switch a pass after reset without a start, so
mutant 111 was proved on ``tests/mutants/gram_stream.v``, which joins the
basis generator and the Gram engine as the top does, with the reset taken
off every ``next_select`` entry. Each proof ran twice, once with the
wrapper's command and once through its make target, and all six runs ended
without an answer after 503 to 514 s, the search for a relation between
the two copies' registers having used up its share of the budget.

The three targets therefore fail, and the survivors stay open. Run
mutants-03 proved the two-lane forms of 93, 110 and 111 with property
proofs that were not kept. Its reasoning for 111 holds at four lanes,
where a start fills all four ``next_select`` entries within four cycles
and the first pass switch comes at least 512 cycles later, but that
reasoning is not a proof.

Mutant 109 changes the sequencer only while both enables are set in narrow
mode, which needs a receiver clock to stop during a switch (run mutants-03,
section 3.3, and ``make rate_mux_stop``). Specification 1.3 resumes
requests once the newly selected enable is on and says nothing of the old
one, so the mutant meets the specification, and a test that fails it would
test the RTL beyond it. No test was written.

5. Own simulations at both lane counts
======================================

Each own simulation now reads ``DEFINES``, passes the defines to its build
and prints the lane count that it built. The four-state run prints the
top's ``LANES``, the macro clock watch the workload's ``FIGURE lanes``, and
the capture-domain testbench the ``ORX_LANES`` that it was built with, and
each fails when that is not the count that the defines give
(``make lane_defines_fail_once``). The capture domain holds no Gram lane,
so its runs are the same at both counts. The results are given in the
following table.

================================ ============== ============== ==============
simulation                       two lanes,     two lanes,     four lanes,
                                 900 MHz        1 GHz          900 MHz
================================ ============== ============== ==============
capture domain, standard runs    4 of 4 passed  4 of 4 passed  4 of 4 passed
shortest capture clock phase     1.0010 ns      1.0010 ns      1.0010 ns
shortest phase beside a change   1.0010 ns      1.0010 ns      1.0010 ns
rate switches during captures    16 / 12 each   16 / 12 each   16 / 12 each
(wide to narrow / narrow to
wide)
lost, repeated samples           0, 0           0, 0           0, 0
seeds 6 and 32                   passed         passed         passed
four-state run                   13 of 13       13 of 13       13 of 13
coefficient transfers after the  16             16             32
second reset
macro clock watch (RTL)          passed                        passed
enabled macro clock edges        383,234                       208,130
edges without ``ce_in``          0                             0
================================ ============== ============== ==============

The macro clock watch does not depend on the core period, so it ran once
at each lane count. At four lanes it counts fewer enabled edges because the
workload's captures end in about half the core cycles.

6. Capture-domain draw at seeds 6 and 32
========================================

6.1 Cause
---------

Before each event the sequence draws a point of progress: at least N
samples read by the core from a capture that is still requested, with N
from 0 to 511. The core reads a word through the FIFO's synchronisers some
cycles after the port takes it. In wide mode at 900 MHz the port takes
the 512th sample, and drops ``rx_cap_req``, before the core has read the
511th, so a draw of 511 (and of some points just below) is reached only in
a capture whose receivers happen to leave a gap at its end. Seed 6 drew 511
and waited through 17 captures until its 40 us timeout::

    ERROR at 107192.647 ns: no capture in progress
    FAIL a complete capture follows every event, at both rates (41 judged after 17 events)
    18 passed, 4 failed

Seed 32 drew 511 before its first event and timed out in the same way.
The sequence then stops drawing events, so both runs also missed their
counts of switches, changes and resets. At 1 GHz the core reads sooner,
and no run of seeds 5 to 44 timed out.

6.2 Fix
-------

The draw is unchanged. While the sequence waits for its point, and until
the event begins, the receiver model holds ``rx_valid`` low on any cycle
that would deliver the last sample of the capture. The core then reads the
words up to the point with the request still high. A receiver may leave a
sample invalid on any cycle, so this stays within the port's
specification. The hold acts only late in a capture, and the run prints
how many receiver cycles it held (0 to 25 a run). The results before and
after are given in the following table (900 MHz, standard runs with their
duty cycles, seeds 6 and 32 with the default ones).

=============================== ================= =================
run                             before            after
=============================== ================= =================
seed 6                          4 checks failed   22 of 22 passed
seed 32                         4 checks failed   22 of 22 passed
seeds 5 to 44, both grades      2 of 80 failed    80 of 80 passed
standard run 1, switches        14 / 12           16 / 12
standard run 2, switches        17 / 12           16 / 12
standard run 3, switches        16 / 12           16 / 12
standard run 4, switches        15 / 12           16 / 12
shortest capture clock phase    1.0010 ns         1.0010 ns
=============================== ================= =================

The switches are those made during a capture. With the last sample held,
every switch in the specified order now falls during a capture. The seeds
5 to 44 ran on the binary of one ``run.sh`` build before and one after the
fix, outside make.

``make capture_domain_fail_once`` still fails every spoilt input at both
grades: obs_w at 48% duty gives a shortest phase of 0.9766 ns, and the
narrow chain without the interlock sets both enables and gives phases of
0.4490 ns (900 MHz) and 0.1581 ns (1 GHz). ``make capture_domain_sweep``
passed its six runs at both grades, with a shortest phase of 1.0010 ns
(1.0172 ns in run 10, at 50% duty).

7. Not run
==========

* Gate-level runs, equivalence and every layout check of the derivative.
* CI (``.ci/run``) and ``make test``.
* The fail-once of the capture-domain and four-state simulations at four
  lanes. The Makefile's targets do not pass the defines yet. The spoilt
  inputs there touch no Gram lane.
* The macro clock watch at 1 GHz and on a netlist.
* ``tests/gram_plan`` with passes of 512 samples, and with the real basis
  generator. The stand-in follows the generator's latencies and its slot
  load, which the bench checks in every run.
* A test or proof that answers mutant 109 (section 8.5). Mutants 93, 110
  and 111 are answered by the proofs of section 8.

8. Proofs of the open control survivors
=======================================

None of the four open survivors changes what the block does within its
specification, so none can be given a test of the specified behaviour.
Mutants 93, 110 and 111 are now proved to change no output from a start
of zeros, with no bound on the number of cycles, by property proofs of the
project's own in ``tests/survivor_proofs``. The proof of mutant 111 rests
on the sequencer's launch rule (section 8.4). Mutant 109 stays open, for the reason of
section 8.5. Sign-off still counts all four as survivors, since its own
proof of a mutant runs under a time limit, so its figures of section 3 do
not change.

8.1 Method
----------

The equivalence checker gave no answer on these three (section 4.3), so
they were proved with SymbiYosys on the design's own modules. Each proof
has a wrapper that instantiates the module, or the basis generator and
the Gram engine joined as the top joins them, and holds beside the changed
register the mutant's own update of it. The wrapper states, as
assertions, that wherever the design reads that register the mutant's
value equals the design's. Where that holds, every other register and
every output of the mutant takes the design's values, so the mutant
changes no output. Each register that a changed register feeds was listed
from the RTL and is covered by an assertion of its own.

The following points hold for every proof.

* ``tests/survivor_proofs/gate_enable.py`` writes the unit clock gates as
  register enables (the gate passes an edge when its enable register was
  set in the cycle that the edge ends), so that one clock remains.
* All registers start at zero, as in sign-off's proof of a mutant, and
  every input is free apart from ``scan_en``, which is 0.
* The mutant's patch in ``tests/mutants`` must apply to the RTL proved, so
  a change of the lines that a wrapper restates fails the proof.
* A proof passes only when every task ends with its base case and its
  induction step proved. A difference, a time-out or no answer fails.

The proofs and their spoilt copies are run by ``mk/l4_survivors.mk``. The
results are given in the following table. Each fail-once target makes a
spoilt copy of the RTL in which the mutant does reach a read, and passes
only when the proof then ends on a difference.

====================== ============================== =========== =========== ===========
target                 task, engine                   result      two lanes   four lanes
====================== ============================== =========== =========== ===========
``row_sum_proof``      reads, PDR; sums, k-induction  proved      18 s        16 s
                       of depth 1
``row_sum_proof``      (spoilt) reads, PDR            difference  17 s        14 s
``_fail_once``                                        at step 105
``setup_clear_proof``  setup, k-induction of depth 2  proved      4 s         3 s
``setup_clear_proof``  (spoilt) bounded search of 20  difference  4 s         4 s
``_fail_once``         cycles                         at step 8
``next_select_proof``  plan, PDR                      proved      134 s       125 s
``next_select_proof``  (spoilt) plan, PDR             difference  33 s        70 s
``_fail_once``                                        at step 531
                                                      (530 at
                                                      four lanes)
====================== ============================== =========== =========== ===========

The times are wall times on a machine shared with other runs, each task on
one thread. In earlier runs of ``run.sh`` on the same sources, with up to
three proofs side by side, the slot plan proof took 50 s at two lanes and
471 s at four, so its time varies with the load more than the others. The
solver and the aligner have no lane parameter, so those proofs are the
same at both lane counts, and they ran at both to check it. The targets were run with ``-f Makefile -f
mk/l4_survivors.mk``, with ``VARIANT=lychee_orx`` (no define) and
``VARIANT=lychee_orx_l4`` (``ORX_LANES=4``).

8.2 Mutant 93, the solver's row sum
-----------------------------------

The mutant loads ``row_sum_im`` on every gated edge. The row sum is read
only through ``acc_q_hold`` and ``update_q_hold``, which take it when
``row_done`` is set, and those are read at ``pass[1]`` and
``update_stage[0]``. The wrapper keeps a flag that a row's first product
sets and any gated edge without a matrix product clears, and marks each
hold register as matched when it took the sum with that flag set. The
task ``reads`` proves, by PDR, that every read of a hold register finds it
matched. The task ``sums`` proves, by induction of depth 1, that the
mutant's sum equals the solver's whenever the flag is set. The spoilt copy
drops the matrix flag of sweep slot 8, so the solver skips a product that
the mutant adds, and PDR finds the first row read that differs:

.. code-block:: text

   summary:   failed assertion solver_row_sum._witness_.check_1293 at solver_row_sum.sv:99.13-99.34 step 105
   row_sum: FAIL, difference found in task reads

From an arbitrary start state, rather than from zeros, a first form of the
proof failed its base case at step 6, at the read of ``acc_q_hold``. A
frozen solve clocks the tag pipeline once, so a power-up pipeline that
holds part of a row reaches ``row_done`` and the reads after it before any
solve has cleared it. That case was not followed further to the outputs.
From zeros the proof covers every input sequence, aborts and frozen solves
included.

8.3 Mutant 110, the aligner's set-up cycle
------------------------------------------

Sign-off places the mutant on the input of the one ``init_phase ||
setup_phase`` cell, which sets the condition of every request register of
the block, not only of ``last_write``, as sign-off's mutated design shows.
``tests/mutants/aligner_last_write.patch`` changes ``last_write`` alone,
so ``make mutant_last_write_proof`` tries a smaller change than the
mutant. The new patch ``tests/mutants/aligner_setup_clear.patch`` writes
the mutant as it is. The condition becomes ``init_phase``, and in the
set-up cycle the request registers take the correlation branch, since
``filter_mode`` is still clear then.

The wrapper asserts that in every set-up cycle that branch loads what the
clear leaves: ``filter_mode`` and ``last_write`` clear, both correlation
read strobes clear, and both addresses equal to the values that the branch
computes. The induction rests on an invariant of the correlation. While a
lag slot runs, the mark of the previous slot's last sample sits at the
pipeline stage that ``slot_count`` gives (11 stages, 48 squaring steps,
then ``metric_valid``), and ``compare_lag`` trails ``lag`` by one until
that metric has arrived. So the metric of the last lag never meets an
active generator, and the generator has stopped more than 50 cycles before
the set-up cycle. The spoilt copy ends the correlation at slot 5 of the
first lag, and the search finds the set-up cycle's addresses changed:

.. code-block:: text

   summary:   failed assertion aligner_setup._witness_.check_836 at aligner_setup.sv:84.13-84.61 step 8
   setup_clear: FAIL, difference found in task search

PDR on the same claims, without the invariant, had no answer after
1,200 s.

8.4 Mutant 111, the Gram slot plan after reset
----------------------------------------------

The wrapper holds two copies of ``next_select`` with the mutant's updates.
One has no reset on any entry, as the patch writes it, and one loses the
reset of entry 1 alone, as sign-off's draw does. The engine reads
``next_select`` only at a pass switch, into ``lane_select``, and the proof
states that both copies then equal the engine's. The walker fills every
entry within ``LANES`` cycles of a start, and the basis generator, which
shares the reset, ends its first pass 512 cycles after the start at the
earliest.

The first run of the proof had free starts and found a difference at step
529. The engine was started in each of the 15 cycles before the first pass
switch, so the walker never filled an entry. The sequencer never does
that: it launches a Gram run only while ``gr_busy`` is clear, and
``gr_start`` is a registered pulse, after which the engine shows busy. The
proof therefore assumes that ``start`` is never set while the engine's
``busy`` is. That assumption is read from the sequencer's RTL and is not
proved. The spoilt copy plans one entry too few at start:

.. code-block:: text

   summary:   failed assertion gram_select._witness_.check_1685 at gram_select.sv:132.17-132.65 step 531
   next_select: FAIL, difference found in task plan

8.5 Mutant 109, the sequencer's rate interlock
----------------------------------------------

The mutant lets a capture launch in narrow mode while the core's copy of
EN_W is still set. It changes an output only while both synchronised
enables are set with ``CAP_RATE = 1``. With both receiver clocks running,
the enable chains never set both enables (run mutants-03, section 3.3),
and the core samples both through one synchroniser, so its copies are
never set together either. Both enables can be set only when ``obs_w_clk``
stops during a switch, which the block specification (section 8.1) and
the integration notes (section 3) forbid.

No text of the specification or of the interface specification states a
behaviour that would expose the mutant. Section 1.3 of the specification
resumes requests once the newly selected enable is on, which the mutant
meets. The wait for the old enable to clear in section 1.4, and in section
4.2 of the integration notes, is a step of software's sequence, not a
condition of the block. Section 3 of the integration notes describes the
overlap that a stopped clock gives but states no outcome for a capture
request during it. A test that catches the mutant would have to stop a
receiver clock and check a behaviour that no document gives, so none was
written. The mutant stays a survivor. The RTL's interlock is stricter than
section 1.3, and that difference is unchanged.

8.6 Open items
--------------

* Sign-off's figures are unchanged, and all four mutants are still its
  survivors. The proofs count only in ``make``.
* The proofs start from zeros. The solver's proof from an arbitrary start
  state was not completed (section 8.2).
* The slot plan proof rests on the sequencer's launch rule, which was read
  from the RTL and not proved.
* The wrappers restate each mutant's update by hand. They are tied to the
  patches only by the check that each patch applies.
* ``make mutant_row_sum_proof``, ``mutant_last_write_proof`` and
  ``mutant_select_proof`` of ``mk/l4_function.mk`` still fail, and the
  second of them proves a smaller change than mutant 110.
* The proofs are not part of CI.
