..
   ===========================================================================
   mutants-05.rst : mutant 29 of the aligner proved equal
   ===========================================================================

##################################################
Run mutants-05: mutant 29 proved equal, no bound
##################################################

Mutant 29 of sign-off's draw inverts bit 2 of ``frac_latched`` at the
multiplexer in front of the register (``orx_aligner.v:130``), so the bit is
loaded inverted with FRAC_SEL at the start of a job and toggles in every
other cycle. Run mutants-04 left it a survivor: no test caught it, and two
runs of the equivalence checker ended without an answer. This run proves
that the mutant changes no output of ``orx_aligner``, with no bound on the
number of cycles, so no test can catch it.

The proof ran on commit ef15a88, whose RTL is that of commit d060d5b (the
aligner is release 1.4's), with ``make mutant_aligner_proof`` and ``make
mutant_aligner_proof_fail_once``. The make include is ``mk/aligner_proof.mk``
and the scripts are in ``tests/mutants``.

1. Why the mutant changes no output
===================================

``frac_latched`` is read only through the tap table, whose outputs load the
FIR coefficients in the set-up cycle, and in no other cycle. Let the
difference bit be the exclusive OR of the two copies' bit 2. It is 1 after
the loading edge and toggles in every later cycle until the next load. The
set-up cycle comes 189 + 260 x LAG_WIN cycles after the cycle that loads
FRAC_SEL (run mutants-04, section 4.2), an odd number, so the difference bit
is 0 whenever the coefficients are loaded. The coefficients, and so every
register and output downstream of them, are then the same in both copies.

No pairing of registers expresses this. The difference bit follows the
number of cycles since the start, which only the correlation's counters and
pipeline hold, and the checker's search for a relation between the copies'
registers ended without one (run mutants-04). The proof therefore states
that relation itself, as assertions on the correlation's state.

2. Claim and method
===================

The claim is the following. Both copies start in one shared state, which is
free except that the phase is idle, and bit 2 of ``frac_latched`` may differ
between them. Every input (all 14, including ``rst_n``, ``scan_en``,
``abort`` and ``start``) is free in every cycle. Then every output of the
two copies (all 14) is equal in every cycle. The start covers sign-off's
start of zeros and every state after a reset cycle, since a reset sets the
phase to idle and changes nothing else that the copies do not share.

``tests/mutants/aligner_proof.sh`` builds a miter of the released aligner
and the changed copy and proves it by k-induction in SymbiYosys (Yosys 0.69
with its SystemVerilog frontend, SBY 0.68, Z3 4.13.3), with a depth of two
cycles. The base case checks every assertion in the first two cycles from
the shared start. The induction step shows that from any two consecutive
cycles in which all assertions hold, they hold in the next. Together these
prove the assertions in every cycle, with no bound. The 170 assertions are
listed in the following table. All of them are proved, and none is assumed
after the first cycle.

=============================== ===== =============================================
assertion                       count content
=============================== ===== =============================================
outputs                         14    each output equal in both copies
registers                       139   each register equal in both copies, bit 2
                                      of ``frac_latched`` excepted, the
                                      multipliers' registers included
unit gate                       1     ``busy`` is set in every phase but idle
start and set-up                2     the difference bit is 1 in the INIT phase
                                      and 0 in the set-up phase
correlation parity              14    the difference bit against the stage that
                                      holds the last sample's mark (table below)
=============================== ===== =============================================

While the aligner correlates, the difference bit is 1 in the cycles that
come an even number of cycles after the cycle that reads a lag's last
sample (slot 127). The parity assertions follow that mark through the
pipeline, as given in the following table. The last lag's metric comes 60
cycles after its last sample, so the set-up cycle, one later, sees 0.

======================================= ============ =================================
stage holding the mark                  cycle        difference bit
======================================= ============ =================================
slot counter, while generating          any          ``slot_count[0]``
``tag_delay0`` to ``tag_delay4``        1 to 5       0, 1, 0, 1, 0
``tag_select``, ``operand_tag``         6, 7         1, 0
``product_tag_0``, ``product_tag_1``    8, 9         1, 0
``sum_tag``, ``corr_valid``             10, 11       1, 0
squaring, step s                        12 + s       ``~square_step[0]``
``metric_valid``                        60           1
======================================= ============ =================================

Two steps turn the RTL into one clocked design before the proof. The unit
clock gate is a latch that holds ``busy | scan_en`` while the clock is low
and an AND with the clock, so it passes an edge exactly when that
expression was true in the cycle before. ``gate_as_enable.py`` writes each
register on the gated clock as a register on ``clk`` with that load enable,
in both copies alike, and fails unless it rewrites all 23 register blocks
and the clocks of the four multipliers. The frontend reads the tap table as
read-only memories, whose contents the induction step would treat as free,
so they are mapped to logic. The script fails if a memory, latch or
asynchronous flop remains.

3. Results
==========

The proof passed. Its last lines read as follows.

.. code-block:: text

   aligner_miter: 139 shared registers, 14 outputs compared, 14 free inputs
   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   aligner_proof: PASS, base case and induction step of depth 2, every output equal in every cycle

The fail-once target runs the same proof on a spoilt copy, the mutant with
its load not inverted, which therefore reads FRAC_SEL with bit 2 inverted
in the set-up cycle. The prover found a reachable difference in the second
cycle of its base case (step 1), the INIT phase, in which the spoilt copy's
bit breaks the relation:

.. code-block:: text

   mutant_aligner_proof_fail_once: the spoilt copy fails as it must
       failed: assert ((u_original.phase != 3'd1) || (difference == 1'b1));
   aligner_proof: DONE (FAIL, rc=2)

That copy also changes the outputs. The aligner test (``tests/aligner_fraction``),
run by hand on it with ``ALIGNER_RTL_DIR``, fails 16 of its 80 checks: the
error words of all 16 jobs, at every FRAC_SEL, while every delay and window
is found as due (for example ``job 11: band 0, FRAC_SEL 5, delay -1 found -1,
1764 cycles, 253 error words differ``). As a further check, a copy of the miter without the parity
assertion of the squaring stage failed its induction step on the metric
assertion and ended ``UNKNOWN``, which the script counts as no answer.

The following table gives the outcome and times.

==================================== ============ ===================== =========
target                               outcome      assertions            wall time
==================================== ============ ===================== =========
``mutant_aligner_proof``             proved       170 of 170            8 s
``mutant_aligner_proof_fail_once``   difference   INIT relation, step 1 8 s
==================================== ============ ===================== =========

4. What failed on the way
=========================

* A property-directed proof of the miter with the gate as cells, both
  clocks free and no parity assertions, was stopped after 41 minutes in
  frame 47 without an answer. The same search on the original with the
  toggling bit alone, a property of the set-up cycle only, was stopped
  after 5 minutes in frame 102.
* The first k-induction used the Yices solver. Its induction step failed on
  ``coef_7_i``, because the tap table was still a memory with free contents,
  and its base case had not finished after 25 minutes, when it was stopped.
  With the table mapped to logic, Z3 finished both in 6 s.
* A bounded search of 230 cycles for a difference at the outputs of the
  spoilt copy, without the parity assertions, had not passed cycle 2 after
  some minutes and was stopped. The output difference of the spoilt copy was
  shown by the aligner test instead.

5. Consequences and open items
==============================

* Mutant 29 changes no output of ``orx_aligner`` from an idle or reset start,
  under any inputs. The aligner's inputs are free in the proof, so the same
  holds for the top, whose outputs see the aligner only through them.
* No test can catch the mutant. ``make aligner_fraction_mutant`` still
  fails, since the aligner test passes on it, and that result is now
  explained by this proof rather than by a weak test.
* Sign-off still counts mutant 29 as a survivor, since its own proof, which
  runs under a time limit, did not prove it. Its figures of run mutants-04
  stand.
* The claim needs an idle start. By reasoning, not run, the mutant can change
  the outputs from a power-up in the middle of a correlation with ``busy``
  clear, since ``scan_en`` then decides when the set-up cycle comes. A reset
  ends every such state, and sign-off's start of zeros is idle.
* The proof is of ``tests/mutants/aligner_frac_toggle.patch``, the mutant
  as RTL that run mutants-04 wrote from sign-off's description of it. Sign-off's
  own netlist of the mutant was not compared with that copy.
* The proof reads the RTL through Yosys's SystemVerilog frontend and the
  gate rewrite. The simulator's reading of the same RTL was not compared
  with it, and the gate rewrite holds at the cycle level, with ``scan_en``
  taken to change at clock edges.
* The proof is not in CI.
