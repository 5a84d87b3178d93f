..
   ===========================================================================
   survivors-01.rst : proofs of the four-lane control survivors
   ===========================================================================

#####################################################
Run survivors-01: four-lane survivors 109 and 111
#####################################################

Run l4-function-01 left four control survivors of the four-lane draw. Three
of them (93, 110 and 111) were proved to change no output from a zero start,
but the proof of 111 assumed, from a reading of the sequencer, that the Gram
engine is never started while it shows busy. Mutant 109 had neither a test
nor a proof. This run proves that launch rule on the sequencer and the Gram
engine joined as in the top, and proves mutant 109 to change no output under
the stated assumption that both receiver clocks keep running. All survivor proofs
were then run at both lane counts. Every proof ended with an answer within
its time-out, and every fail-once target ended on a difference.

The RTL is that of commit d060d5b. The work tree was on commit 119162b with
this run's changes of ``mk/l4_survivors.mk`` and ``tests/survivor_proofs``
and the new patch ``tests/mutants/sequencer_rate_ready.patch``. Sign-off was
not run, and its figures of run l4-function-01 stand.

1. Commands
===========

Each target was run once for each variant, the two variants side by side,
into a build folder of this run:

.. code-block:: sh

   make VARIANT=lychee_orx    SURVIVORS=build/survivors_new/lychee_orx    TARGET
   make VARIANT=lychee_orx_l4 SURVIVORS=build/survivors_new/lychee_orx_l4 TARGET

The targets are ``row_sum_proof``, ``setup_clear_proof``,
``next_select_proof``, ``launch_rule_proof``, ``rate_enables_proof``,
``rate_ready_proof`` and ``rate_interlock_proof`` (the last two together),
each with its ``_fail_once``. Each prover task runs on one thread, so two
threads were in use. ``SURVIVOR_TIMEOUT`` gives every task 1,800 s, and a
task that reaches it fails. The variant sets the lane count of the Gram
proofs (``ORX_LANES=4`` from ``design_l4.json``). The solver, the aligner,
the rate mux, the ring and the sequencer have no lane parameter.

2. Results
==========

The results are given in the following table. The times are wall times of
the make target, with other work on the machine.

================================== ============================= =========== ========= ==========
target                             tasks                         result      two lanes four lanes
================================== ============================= =========== ========= ==========
``row_sum_proof``                  reads, sums                   proved      16 s      18 s
``row_sum_proof_fail_once``        reads                         difference, 20 s      17 s
                                                                 step 105
``setup_clear_proof``              setup                         proved      4 s       4 s
``setup_clear_proof_fail_once``    search                        difference, 7 s       7 s
                                                                 step 8
``next_select_proof``              plan                          proved      131 s     324 s
``next_select_proof_fail_once``    plan                          difference, 25 s      155 s
                                                                 step 531
                                                                 (530)
``launch_rule_proof``              launch, reach                 proved,     8 s       8 s
                                                                 reached
``launch_rule_proof_fail_once``    launch                        difference, 9 s       10 s
                                                                 step 13
``rate_enables_proof``             enables, reach                proved,     77 s      78 s
                                                                 reached
``rate_enables_proof_fail_once``   enables                       difference, 18 s      18 s
                                                                 step 40
                                                                 to 44
``rate_ready_proof``               ready                         proved      3 s       3 s
``rate_ready_proof_fail_once``     ready                         difference, 4 s       4 s
                                                                 step 2
``rate_interlock_proof``           both rate proofs              proved      107 s     85 s
``rate_interlock_proof_fail_once`` both spoilt copies            difference  24 s      25 s
================================== ============================= =========== ========= ==========

The step of a difference found by PDR varies from run to run. The
proofs' closing lines at four lanes read as follows.

.. code-block:: text

   row_sum: PASS, every task proved with base case and induction step
   setup_clear: PASS, every task proved with base case and induction step
   next_select: PASS, every task proved with base case and induction step
   launch_rule: PASS, every claim proved with base case and induction step, and every reach target reached
   rate_enables: PASS, every claim proved with base case and induction step, and every reach target reached
   rate_ready: PASS, every task proved with base case and induction step

The fail-once targets printed the following lines at four lanes. The second
line of ``rate_enables`` is its reach target, which the spoilt copy also
reaches.

.. code-block:: text

   row_sum_proof_fail_once: the spoilt copy fails as it must
       summary:   failed assertion solver_row_sum._witness_.check_1293 at solver_row_sum.sv:99.13-99.34 step 105
   setup_clear_proof_fail_once: the spoilt copy fails as it must
       summary:   failed assertion aligner_setup._witness_.check_836 at aligner_setup.sv:84.13-84.61 step 8
   next_select_proof_fail_once: the spoilt copy fails as it must
       summary:   failed assertion gram_select._witness_.check_2337 at gram_select.sv:134.17-134.65 step 530
   launch_rule_proof_fail_once: the spoilt copy fails as it must
       summary:   failed assertion gram_launch._witness_.check_1741 at gram_launch.sv:163.9-163.40 step 13
   rate_enables_proof_fail_once: the spoilt copy fails as it must
       summary:   failed assertion rate_enables._witness_.check_824 at rate_enables.sv:319.9-319.77 step 40
       summary:   failed assertion rate_enables._witness_.check_829 at rate_enables.sv:349.9-349.96 step 43
   rate_ready_proof_fail_once: the spoilt copy fails as it must
       summary:   failed assertion sequencer_rate._witness_.check_487 at sequencer_rate.sv:116.9-116.62 step 2

3. Mutant 111 and the Gram launch rule
======================================

The slot plan proof of mutant 111 assumes ``!start || !busy`` of the Gram
engine's ports. ``launch_rule_proof`` proves this assertion on
``tests/survivor_proofs/gram_launch.sv``, which instantiates the released
``orx_sequencer`` and ``orx_gram`` and joins ``gr_start``, ``gr_band``,
``gr_abort``, ``gr_done``, ``gr_busy`` and ``gr_sat`` as ``lychee_orx``
does. Every other input of both is free, including ``rst_n``, the other
units' done and busy, and the engine's stream and sums inputs. ``scan_en``
is 0 and every register starts at zero. PDR proves the assertion in frame
3. In the top the Gram engine's ``start`` and ``busy`` are these nets, so the
assumption of the slot plan proof holds in every run of the block, and
``next_select_proof`` together with ``launch_rule_proof`` shows that
mutant 111 changes no output. The composition was argued, not proved on the
top.

A reach task reads the same wrapper with its claims replaced by a target,
a launch that the engine takes, and passes only when the prover finds a
trace to it (step 8). It shows that the rule does not hold merely because
no launch can occur.

The spoilt copy keeps only ``~gr_abort_wait`` in ``gr_ready``, so that the
other band's aligned capture launches while the first band's run keeps the
engine busy. Two probes were not kept as targets. With ``~gr_job`` or
``~gr_busy`` removed alone the rule still holds. The engine shows busy from
the cycle after a start, and the aligner's single job keeps the other band
out of the aligned state in that cycle.

4. Mutant 109, the narrow-mode rate interlock
=============================================

The mutant sets ``~en_w`` to 1 in the narrow branch of ``rate_ready``
(``orx_sequencer.v:159``), so it differs from the sequencer only when the
core's synchronised copies of both enables are set with ``rate_seen`` set.
``tests/mutants/sequencer_rate_ready.patch`` writes it as RTL. The proof has
two parts.

* ``rate_enables`` proves, with both receiver clocks running, that the two
  copies in the sequencer's ``u_enable_sync`` are never set together, and
  that the rate mux's enables are never set together either.
* ``rate_ready`` proves on the sequencer alone that, with the copies never
  set together as its assumption, the mutant's ``rate_ready`` and capture
  launch equal the sequencer's in every cycle. ``rate_ready`` is read only
  by ``cw_launch``, so every register and output of the mutant then equals
  the sequencer's.

4.1 Model of the clocks
-----------------------

``tests/survivor_proofs/rate_enables.sv`` instantiates the released
``orx_clkrst``, ``orx_ring`` and ``orx_sequencer``, joined as in the top.
The ring's ``CAP_RATE`` drives the rate mux, the mux's enables drive the
sequencer and the ring, and every clock and reset comes through
``orx_clkrst``. ``test_mode`` is 0. The kit cells of the mux are modelled
as their logic functions (``kit_cell_models.v``). The proof runs with
several clocks. One prover cycle is one step, in which any clock may
change, and a register clocked in a step takes the value that its input
held in the step before. ``rst_n``, ``core_clk``, ``ring_in`` and every
other input are free in every step. All registers start at zero.

The assumption is that both receiver clocks keep running, as the
integration notes (section 3) require at all times. Time is not modelled.
The assumption counts edges instead, from the specification's figures, as
given in the following table.

=========================================== ============================ ===============================
bound of the model                          real figures                 why they give the bound
=========================================== ============================ ===============================
every obs_n phase holds at least one edge   obs_n phase at least 2.002   no two obs_w edges are more
of obs_w                                    ns, obs_w phase at most      than 1.0335 ns apart
                                            1.0335 ns
every ring_clk period holds at least 6      ring_clk period 10 ns        any period above 6.2 ns
edges of obs_w and 3 of obs_n                                            (6 x 1.0335, 3 x 2.067) does
=========================================== ============================ ===============================

The ring clock may stop and may have any phases, and the core clock is
free. Edges of several clocks may share a step, and every real order of
edges is a trace of the model, since each real edge can be given a step of
its own. A register that samples a changing input takes the value before or
after the change, so metastability is modelled as either order of the two
events. A synchroniser stage that stays metastable into the next cycle is
outside the model.

The claims are three. The narrow enable is set only while the wide one is
clear and has been clear for at least three edges of obs_w, the same holds
with the enables exchanged, and the two copies in ``u_enable_sync`` are
never set together. Three edges of obs_w span at least 2.0 ns, so a core
edge never finds one enable falling and the other rising within its
sampling window. PDR proves all three.

A reach task shows that the assumption admits rate switches. Without any
reset the core's copies show the wide enable, then the narrow one, then the
wide one again, each switch written over the ring (steps 77 to 88 in the
runs of the table).

4.2 What the assumption excludes
--------------------------------

Probes of the same wrapper with the assumption weakened, not kept as
targets, are given in the following table. Each ran with the prover of
``rate_enables``.

================================================ =========================================
assumption                                       outcome
================================================ =========================================
as proved (6 and 3 edges a ring period)          proved
4 and 2 edges a ring period                      difference at step 57
obs_n phases without an obs_w edge allowed (1)   difference at step 52
obs_w may stop (no obs_w bound)                  both enables set at step 26
ring_clk unbounded                               narrow enable set in the step after the
                                                 wide one falls, step 21
================================================ =========================================

(1) This probe kept the earlier bounds of 8 and 4 edges a ring period and
of at most one obs_n edge in an obs_w phase.

The stopped obs_w clock gives the overlap of run mutants-03 and the
integration notes. An unbounded ring clock gives ``CAP_RATE`` writes closer
together than a switch takes. The proof therefore also rests on the ring
clock's period, through the ring's four-byte frame. An earlier form of the
assumption that also bounded each obs_n phase to three obs_w edges and each
obs_w phase to one obs_n edge, with 8 and 4 edges a ring period, was proved
as well. Those bounds are not needed.

4.3 Spoilt copies
-----------------

``rate_enables_proof_fail_once`` raises the narrow enable without waiting
for the wide one to clear (``en_n <= narrow_rate_select;``), and the prover
finds the narrow enable set less than three obs_w edges after the wide one
fell, and in one run also both core copies set (``rate_enables.sv:321``).
``rate_ready_proof_fail_once`` reads ``en_w`` without its synchroniser, so
the proved pair no longer holds the interlock's inputs, and the launches
differ at step 2.

5. Changes to the proof script
==============================

``tests/survivor_proofs/run.sh`` takes the three new proofs. A task may be
marked as a reach task, which reads the wrapper with ``REACH`` defined and
passes only on a trace. ``rate_enables`` reads its sources as they are,
with several clocks, and its per-step counters (``step_counters.v``) with
the Yosys reader. A proof without a mutant skips the patch check.

The zero start is now set before the first optimisation. Before, a register
without reset whose only load is a constant could be given that constant as
its start value. This was seen on the first reach target of
``rate_enables``, whose two flags became constant 1 and gave a trace at
step 15. All proofs of the table ran with the new order.

6. What failed on the way
=========================

* A first model of ``rate_enables`` placed the clocks on a time grid of
  0.125 ns with phase bounds and a ring period in steps. PDR had no answer
  after 900 s (frame 215, 81 flops). On a 0.25 ns grid, PDR and
  interpolation were stopped after about two minutes without an answer.
  Counting edges instead gave an answer in 35 to 42 s.
* The first reach target of ``launch_rule`` was a second launch after a
  finished run. It took 65 s at two lanes and about 540 s at four, and on
  the spoilt copy at two lanes ran for 13 minutes and was stopped. It was
  replaced by the target of section 3, and both launch targets were run
  again. The times of the table are those of the second runs.
* A reach check of ``rate_enables`` in cover mode by SMT search took 468 s
  for the target that PDR reached in 23 s, so the reach tasks use PDR.

7. Equivalence checker targets
==============================

``make mutant_row_sum_proof``, ``mutant_last_write_proof`` and
``mutant_select_proof`` were not run again and are unchanged. They ended
undecided in run l4-function-01 and stay listed misses. No well-founded
way to an answer within the checker's budget was found.

8. Open items
=============

* Sign-off still counts 93, 109, 110 and 111 as survivors. The proofs count
  only in ``make``, and they are not part of CI.
* Each answer for 109 and 111 joins two proofs through nets that the top
  joins. That step was argued from ``lychee_orx.v`` and not proved on the
  top.
* Mutant 109 is proved only under the assumption of section 4.1, which
  includes a ring clock period above 6.2 ns, and only with ``test_mode`` at
  0. The edge bounds were derived by hand from the specification's figures.
  The kit cells are modelled without delay, so this proof says nothing of
  glitches, which the capture-domain simulation covers.
* A synchroniser stage that stays metastable beyond its cycle is outside
  the model, and the core's sampling window is covered by the 2.0 ns gap by
  reasoning.
* The reach target of ``launch_rule`` is one launch that the engine takes.
  A second launch after a finished run was reached only by the first
  target, in the runs of section 6.
* The proofs start from zeros. The wrappers restate the mutants' updates by
  hand, tied to the patches only by the check that each patch applies, and
  sign-off's own mutated netlists were not compared with the patches.
* The proofs read the RTL through Yosys's SystemVerilog frontend, whose
  reading was not compared with the simulator's.
