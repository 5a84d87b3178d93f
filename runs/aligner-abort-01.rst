..
   ===========================================================================
   aligner-abort-01.rst : the aligner aborted at every edge of a job
   ===========================================================================

###################################################################
Run aligner-abort-01: the aligner aborted at every edge of a job
###################################################################

``make aligner_abort aligner_abort_fail_once`` ran in a clean clone of
commit fac7361 with an empty build folder, in 90 s for both targets. The
RTL is release 1.6's.

1. The test
===========

``tests/aligner_abort`` runs ``orx_aligner`` alone with its two macros at
the 900 MHz core period, with ``LAG_WIN`` 2 (five lag slots of 130
cycles). Two whole jobs, one per band, come first. Each trial then starts
a job on new data with a random band and ``FRAC_SEL``, aborts it with a
one-cycle pulse at edge k after the start edge while the aligner shows
``busy``, as the sequencer does, and checks that:

* no ``done`` follows the abort, and from the 8th cycle after it no memory
  enable is high and ``busy`` is low (specification 7.2);
* the results ``delay``, ``lo`` and ``hi`` of both bands are held, as
  CLEAR and a rate change leave DELAY0 to WIN1_HI (interface 4.2), unless
  the job's ``done`` met the abort, when its band's results are the
  model's;

and then runs a whole job on new data, whose delay, window and 256 error
words must equal the model's. k runs from 2 until the job ends by itself
before its abort edge.

2. Results on the RTL
=====================

================================ ============================================
item                             result
================================ ============================================
trials                           1,244, aborts at edges 2 to 1,245; the
                                 reference jobs took 1,245 edges
aborts by phase                  init 1, correlate 708, setup 1, filter 533,
                                 done 1; a done met the abort once
checks                           12,464 passed, 0 failed
simulated time, run time         2,624 us, 20 s
================================ ============================================

3. Spoilt copies
================

Each copy differs from ``rtl/orx_aligner.v`` in one line, and the test
failed on each.

================= ================================================= ==============================
copy              change                                            first failures
================= ================================================= ==============================
operand_tag       ``if (init_phase && filter_mode)`` in place of    15 checks, after the aborts at
                  ``||`` at the operand tag                         edges 135, 265, 395, 525 and
                                                                    655
results_on_abort  the results written at the last write even when   1 check, the abort at edge
                  an abort meets it                                 1,244
abort_correlate   an abort taken in the correlation phase only      2,634 checks, from the abort
                                                                    at edge 2
================= ================================================= ==============================

On the operand_tag copy the five failing edges are one per lag slot, 130
edges apart: the edge at which the tag of a slot's last sample enters the
operand select. The abort stops the gated clock with that tag held, and
the copy no longer clears the operand tag in the next job's init phase,
so the tag reaches the sum tag and counts a lag result of its own. The
next job's delay was off (for example 1 in place of 0), with its window,
and 253 or 254 of its 256 error words differed. Aborts at the other
1,239 edges left no trace.

4. Not run
==========

The fault was not run on the whole block. In ``lychee_orx`` the sequencer
aborts the aligner on CLEAR or a rate change, so a CLEAR whose abort meets
that one edge of a lag slot would show as a wrong DELAY0 or DELAY1, window
and error words after the next alignment of the band; this follows from
the RTL and was not simulated.
