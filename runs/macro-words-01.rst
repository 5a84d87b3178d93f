..
   ===========================================================================
   macro-words-01.rst : workload on random macro start and idle words
   ===========================================================================

#####################################################
Run macro-words-01: random start and idle macro words
#####################################################

The testbench's macro models take their start contents, and the word that
``rd_out`` shows after an edge without ``ce_in``, from the bench package's
generator. Under Verilator, which runs the bench for sign-off, that
generator's initial value is lost, its state is 0 and stays 0, so every
macro starts on zero words and every idle word is zero. A design that reads
a macro word before writing it then reads zero, which the cleared sums also
hold, and such a fault can pass. Since the macros are clocked only in the
cycles in which they read or write, ``rd_out`` also holds the last word read
until the next access, and never shows an idle word in function mode.

``tests/macro_words`` runs the bench's workload run with macro models of its
own in place of the bench's. Each model registers with the bench package as
the bench's model does, so that the bench sees every access, and then
overwrites its 256 words with words from a generator of its own, seeded in
a procedure at time 0 (``+macro_seed``, default 1). After each access the
word read stays on ``rd_out`` for 1.5 core periods, past the edge one period
later at which the wrapper samples it, and then changes to a random word
unless another access came. Each model counts the reads of words that were
never written. The test passes when the run ends ``BENCH PASS`` with the
lane count due, ``FIGURE fold_cycles`` and ``FIGURE cycles``, and when all
eight macros report at least 250 of 256 start words not zero. The bench,
its cases and its models are unchanged.

The test uses Verilator 5.046, as sign-off's bench check does, so that the
bench is compiled and scheduled as there. A procedure at time 0 is kept by
Verilator, which the start lines show (256 of 256 words not zero in every
macro). The simulator was not used for this test.

The runs were made on commit ef15a88, whose RTL, testbench and design
descriptions are those of commit d060d5b, with ``make -j2 macro_words`` (1
min 55 s for both variants) and ``make macro_words_fail_once`` side by side. The defines come from each
description through ``flow/design_defines.py``: none for ``design.json`` and
``ORX_LANES=4`` for ``design_l4.json``.

1. Results
==========

Both variants passed. The figures are given in the following table.

=================================== ================ ================
figure                              ``design.json``  ``design_l4.json``
=================================== ================ ================
defines                             none             ``ORX_LANES=4``
``FIGURE lanes``                    2                4
``FIGURE fold_cycles``              38,942           19,490
``FIGURE cycles``                   238,963          122,251
bench result                        ``BENCH PASS``   ``BENCH PASS``
bench's start words not zero        0 of 256, each   0 of 256, each
own start words not zero            256 of 256, each 256 of 256, each
reads of words never written        0                0
idle words shown, capture macros    369,600          194,496
idle words shown, sums macros       1,868            1,184
bench build                         107 s            108 s
workload run                        6 s              2 s
=================================== ================ ================

The two-lane figures equal those of the bench's own models in sign-off
(``bench_cycles`` 238,963 and ``bench_fold_cycles`` 38,942 in
``runs/signoff.csv``). No macro read a word that had not been written in
the run, in either variant. The count of the bench's own start words
confirms the cause: they are all zero under Verilator.

2. Fail-once
============

``make macro_words_fail_once`` runs the test on a copy of the RTL whose
sequencer leaves word 0 of both sums macros out of the clear
(``clr_ce`` and ``clr_we`` gated by ``|clr_addr``). The first fold of entry
0 in each band then reads that word's start value. The target passes only
when the test fails, the log holds the start value in sums entry 0, and a
sums macro counted a read of a word never written. It failed as due, in
2 min 0 s:

.. code-block:: text

   macro_words_fail_once: the spoilt copy fails as it must
       ERROR at 420.000 ns: clear after reset: 510 of 512 sums words written zero
       ERROR at 777.879 ns: capture requested before the sums clear ended (510 of 512 words zero)
       ERROR at 48212.956 ns: band 0 capture 0: sums entry 0 is 6a403c81c249c816_b59876622b1dae4e, model 0000000000000000_0000000008b7e1cc
   lychee_orx_tb.dut.u_sums0.u_macro 0 256 5352 1 934
   lychee_orx_tb.dut.u_sums1.u_macro 0 256 5352 1 934

The first two errors come from the bench's count of zero writes in the
clear, which does not depend on the start words. The third error, and the
wrong correlation updates and coefficients after it, come from the start
word. The same copy was also built once with the bench's own models, by a
copy of the script outside the repository. It then failed with those two
errors alone (``test workload, seed 1: 2 errors``), and every fold matched
the model, since the word that the clear skipped was zero.

3. Not run
==========

* Only the workload run was made with these models, at seed 1. The other
  eleven bench runs, other seeds and gate-level netlists were not run.
* No copy was found that reads a start word and still passes the bench with
  its own models. A skipped clear write meets the bench's clear count, as
  above, and by reading of the bench a skipped capture write meets its
  check of the capture writer's word order. Neither was looked for further.
* The test is not in CI.
