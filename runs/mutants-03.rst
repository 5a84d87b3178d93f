..
   ===========================================================================
   mutants-03.rst : the four surviving control-logic mutants
   ===========================================================================

########################################################
Run mutants-03: the four surviving control-logic mutants
########################################################

The mutant check of run release-02 (commit 33e21cf, testbench of commit
8340a0d) caught 28 of 30 mutants in the draw over all modules and 16 of 20
in control logic. The four control-logic survivors, 93, 106, 110 and 111,
had not been analysed. This run repeated the check on commit 9d30385, whose
RTL, testbench and design.json are those of release-02
(``signoff run signoff/lychee_orx.toml --only mutants -j 2``, 19 minutes 35
seconds), and traced each survivor from the mutated expression to the
ports. Three of them change no output under any input, and the fourth can
change one only when a receiver clock stops during a rate switch, which the
specification forbids. No testbench run can catch them, so the testbench is
unchanged. The check was run once more on commit d445ad0, whose rate mux
has kit buffers at the enable chains' select inputs with no change of
function (``-j 3``, 12 minutes 40 seconds).

1. Result
=========

The result of the check before and after is given in the following table.
The testbench is the same in all three runs. On commit 9d30385 the RTL was
that of release-02, and every mutant kept its number and verdict. The run
that reports a catch differs for 21 mutants (test=lag_neg for
test=lag_pos), because the runs go side by side and the first failure is
reported. On commit d445ad0 the buffers of the rate mux moved the draw
over all modules by one mutant. Mutant 13 of ``orx_clkrst``
(``narrow_other_stage1`` stuck at 0) left it, a new mutant 9 of the same
module (``narrow_rate_select`` stuck at 1) came in, and mutants 9 to 12
moved up by one. Both clkrst mutants were caught. The draw in control
logic stayed the same.

=============== ========== ========== ========== ==========
draw            release-02 9d30385    d445ad0    bar
=============== ========== ========== ========== ==========
all modules     28 of 30   28 of 30   28 of 30   26 of 30
control logic   16 of 20   16 of 20   16 of 20   14 of 20
=============== ========== ========== ========== ==========

Sign-off's own equivalence proof of each of the four ran into its CPU
limit without an answer, so the four were counted as survivors. The
verdicts of this run are given in the following table, with the lines of
commit 9d30385.

====== ===================================== ======================= ====
mutant change                                verdict                 test
====== ===================================== ======================= ====
93     orx_solver.v:730, ``row_sum_im``      equivalent, proved      none
       loads on every gated edge, not only
       with a matrix product
106    orx_gram.v:208, ``next_select[1]``    equivalent, proved      none
       keeps its value through reset
110    orx_sequencer.v:159, the narrow       unreachable within the  none
       ``rate_ready`` ignores EN_W           receivers' contract
111    orx_aligner.v:342, the set-up cycle   equivalent, proved      none
       no longer clears the aligner's
       request registers
====== ===================================== ======================= ====

2. Method
=========

Each survivor was followed by hand through its module to the ports. Two
kinds of figures stand behind the verdicts.

A probe was added to a copy of the testbench, outside the repository.
For each survivor it runs a model of the mutated register beside the
unmutated design and counts how often the mutant changes that register and
how often a changed value is read. The twelve runs of design.json were made
three times, from the mutant check's start state (every flop at 1, seed 1),
from zeros and from a random state (seed 5). All 36 runs passed. The
figures below are those of the first start state, and the other two gave
no changed read either. The probe ran once and was not kept.

Property proofs (SymbiYosys, with Yices for k-induction and ABC for PDR)
were run on copies of the modules concerned, outside the repository.
Every input of the module is free, the first cycle is a reset and
``scan_en`` is 0. Each property states that no value that the mutant
changes is ever read. The clock gate of the module was turned into an
enable of its flops by the same enable register, which is exact for
zero-delay RTL with ``scan_en`` at 0. Multipliers and dividers, which lie
outside the cone of every property, were put on the free-running clock.
Each proof was also run on a spoilt copy of the module and failed there.
The proofs ran once and were not kept, so they cannot be run again from
the repository.

3. Survivors
============

3.1 Mutant 93, solver row sum
-----------------------------

A row sum adds the 15 matrix products of a sweep row or the 16 of an
update row. ``row_sum_re`` and ``row_sum_im`` load when ``sum_tag[0]``
marks a matrix product, and the row's first product (``sum_tag[2]``)
restarts the sum from zero. The mutant loads ``row_sum_im`` on every edge
of the gated clock, so it also adds the products of the divide, r and
write slots between rows. The sum is read only in the cycle of
``row_done``, which follows the row's last product. A request's tag passes
nine registers to ``sum_tag`` without a hold, and the request generator
requests the matrix entries of a row back to back, so the products of a row
load on consecutive edges from the first to the last. Every value that the
mutant adds between rows is dropped by the next first product before a
read. A ``row_done`` left from before reset can also load the registers
that take the sum in the INIT cycle, but that cycle clears ``pass`` and
``update_stage``, so those loads are never used.

In the twelve runs the mutant added a value on 12,692 of 54,536 gated
edges, and ``row_sum_im`` differed on 11,139. None of the 2,772 row reads
saw a different sum. The proof on the solver holds a flag that is set by a
row's first product and cleared by any edge without a matrix product, and
states that every read outside INIT finds it set. It passed k-induction at
depth 40 in 8 s. The spoilt copy drops the matrix flag of sweep slot 8, and
a bounded run of the same property fails on it at step 104, the first row
read.

3.2 Mutant 106, Gram slot plan
------------------------------

``next_select`` holds the operand slots of the next pass, and
``lane_select`` takes it at each pass switch (a valid last sample from the
basis generator). The mutant keeps ``next_select[1]`` through a reset. A
Gram start sets ``fill_left`` to LANES (2), and the entry walker writes
both entries in the two cycles that follow. The basis generator shares
the core reset and streams only after the Gram engine's start, so the
first pass switch after a reset comes at least 512 cycles after a start.
The kept entry is always overwritten before it can be read.

In the twelve runs the mutant kept a nonzero entry through 2,365 reset
edges, and ``next_select`` differed on 239,272 of 1,673,453 core edges.
None of the 2,634 pass switches took a different value. The proof runs
the basis generator and the Gram engine connected as in the top level,
with free start and abort, and states that no entry differs at a pass
switch. PDR proved it in 6.5 s. The spoilt copy fills one entry at start,
and PDR finds the failure at step 528, the first pass switch.

3.3 Mutant 110, rate interlock of the sequencer
-----------------------------------------------

A capture may launch only while the core's synchronised copy of the
selected rate's enable is set and the other is clear. The mutant drops the
EN_W term in narrow mode, so it differs only while both copies are set with
``CAP_RATE = 1``. While both receiver clocks run, the enable chains never
set both enables, for the following reasons.

* From wide to narrow, EN_W falls at the third obs_w falling edge after the
  change. EN_N rises at the third obs_n falling edge after that at the
  earliest, at least 2 x 4.069 = 8.14 ns later.
* From narrow to wide, EN_N falls first and EN_W rises at least
  2 x 2.0345 = 4.07 ns later.
* The core takes both enables through one two-bit synchroniser, so its
  copies keep the gap less at most one core period, at least 2.96 ns.
* A ``CAP_RATE`` write takes a frame of four ring bytes, so two changes are
  at least 40 ns apart. A switch has settled, with the other chain's second
  stage holding the new enable, within 26.5 ns.
* A reset clears both chains and ``CAP_RATE``, and only the wide chain
  starts again.

Every rate change also starts a clear of at least 256 core cycles, which
holds launches back until long after the chains have settled. In the
twelve runs the probe saw 1,671,076 core edges after reset, 155,575 of them
in narrow mode, in the four runs that switch the rate (22 switches in each
rate-switch run). Neither the core's copies nor the chains' own outputs
were ever set together after reset.

Outside the contract the enables can overlap. A probe of ``orx_clkrst``
alone (Icarus Verilog), run on the rate mux of both commits, switched from
narrow to wide, stopped obs_w low after the falling edge on which the wide
chain's second stage saw EN_N clear, switched back to narrow, and let obs_w
run again about 300 ns later. EN_W then rose from its stale stages while
EN_N was set. Both were set for 4.07 ns, and the capture clock had a low
phase of 0.43 ns. The mutant could then launch a capture in a window of up
to four core cycles in which the design waits. The block specification
(section 8.1) requires both receiver clocks to run through every rate
switch and states no behaviour for this case, so the testbench was not
changed.

The probe is now the test ``tests/rate_mux_stop`` (``make rate_mux_stop``),
which runs the same sequence on ``orx_clkrst`` alone, in the simulator of
the capture-domain simulation. It passes only while both enables are set once for 4.07 ns and
the shortest low phase of the capture clock is 0.43 ns, each within
0.01 ns, so that a change of the mux is seen. It is not part of CI. On the
RTL of commit 7852583 it gives the following lines.

.. code-block:: text

   both enables set from 398.762 to 402.831 ns
   FIGURE enable_overlaps 1
   FIGURE enable_overlap_ns 4.069
   FIGURE cap_low_ns 0.427

The bench sets obs_n to rise 0.427 ns after a falling edge of obs_w, the
phase at which the probe saw the overlap. The low phase is the time from a
falling edge of obs_w to the next rising edge of obs_n, or half an obs_w
period less that time, whichever is shorter. With an offset of 0.05 ns
(``+narrow_offset_ns=0.05``) the same run gives a low phase of 0.05 ns, so
the phase can be as short as the receivers' phase relation makes it. The
test was also run on a spoilt copy of the mux, whose wide chain takes the
narrow enable after one stage, and with a documented overlap of 4.17 ns,
and failed on both (``make rate_mux_stop_fail_once``).

3.4 Mutant 111, aligner set-up cycle
------------------------------------

The aligner clears its request registers in the INIT and set-up cycles.
The mutant skips the clear in the set-up cycle, where the correlation
branch then writes them: the enables from the correlation read strobes,
write enable 0, the addresses from ``slot_count``, and ``last_write``
unchanged. The set-up cycle follows the metric of the last lag, which
arrives 57 cycles after that lag's slot has ended and stopped the
generator. The read strobes are then 0, ``slot_count`` has held 0 since
the stop, the address registers already hold the values that the
correlation branch writes, and ``last_write`` has been 0 since INIT. Both
versions write the same values.

In the twelve runs the probe saw 43 set-up cycles, and in none of them did
the clear change a register. On their own, the five properties were too
hard for PDR on the aligner with its clock gate as a latch, which proved
two of them in 30 minutes and left three open. With 40 supporting
invariants, which place the last sample's tag in each pipeline stage and
the squarer's step against ``slot_count`` and tie the pending metric's lag
to the generator's lag, all five passed k-induction at depth 3 in 2 s. The
spoilt copy runs the generator one lag too far, and PDR finds the failure
at step 191.

4. Testbench time and coverage
==============================

The testbench did not change, so its time did not either. Its twelve runs
took 23.7 s together in sign-off's bench check on commit 9d30385
(``--only bench -j 3``) and 24.1 s on commit d445ad0
(``--only bench,coverage -j 3``), against the 40-second budget. Every run
passed in both. The longest run was test=cases, at 5.2 s and 5.0 s.
Coverage on commit d445ad0 is unchanged from release-02, with 99.50% of
lines (1,793 of 1,802) and 98.62% of branches (857 of 869).

CI (``.ci/run``) was not run. It synthesises and places the design on about
12 threads, more than this run had, and no file that it reads was changed
by this run.

5. Open items
=============

* Outside the receivers' contract the rate mux can set both enables and cut
  a capture clock phase short (section 3.3). The testbench's STATUS check
  that the two enables exclude each other holds only within the contract.
  The case is reproduced by ``make rate_mux_stop``, which holds the figures
  and does not remove the weakness.
* The block specification (section 1.3) resumes requests once the newly
  selected enable is set. The RTL also waits for the old one to clear. The
  two agree within the contract.
* The probe of the twelve runs and the module proofs ran once, outside the
  repository, on the modules of commit 9d30385, which commit d445ad0 leaves
  as they are. They were not kept and cannot be run again. After a change
  to the solver, the Gram engine, the basis generator or the aligner, the
  verdicts of mutants 93, 106 and 111 are no longer supported.
* Survivors 2 and 14 of the draw over all modules were not analysed.
