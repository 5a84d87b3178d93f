..
   ===========================================================================
   rate-switch-02.rst : live rate switches on the current receiver model
   ===========================================================================

####################################################################
Run rate-switch-02: live rate switches on the current receiver model
####################################################################

The capture-domain simulation (``tests/capture_domain``) runs the rate mux,
the receiver port, the capture FIFO and the reset synchronisers from the
RTL, with zero-delay kit cells and testbench models of the ring, the core
and the receivers. Its receiver model now holds back the last sample of a
capture while the sequence waits for a drawn point of progress (run
l4-function-01), so run rate-switch-01, made before that change, no longer
describes the testbench. This run repeats the ten runs of rate-switch-01 on
the current model for release 1.4 at both speed grades and for the
four-lane derivative ``lychee_orx_l4`` at 900 MHz.

All 30 runs passed. Every run made 16 switches from wide to narrow and 12
from narrow to wide during captures, the shortest capture clock phase is
1.0010 ns at the duty-cycle bound, and no sample was lost or repeated
outside the flush.

The simulation ran on commit f8144be. The RTL files that it reads
(``orx_clkrst``, ``orx_rx_front``, ``orx_cdc_fifo``, ``orx_sync`` and
``orx_reset_sync``) are those of release 1.4 (commit f044b01). The
testbench is that of commit 9817f6a with one run setting added by this
run, ``+switches_each_way``, the number of switches in the specified order
that a run aims at each way (12 unless set). The least that passes stays
10. The four standard runs at 900 MHz give the same logs with and without
the setting, apart from one added line that states the plan.

1. Counts and limits
====================

The figures are counted as in rate-switch-01.

* A switch counts as one during a capture when it follows the order of the
  block specification (section 1.4) and ``rx_cap_req`` is high at the
  falling ``ring_clk`` edge on which its sequence starts, before
  ``CTRL.RUN = 0`` is written. ``CAP_RATE`` writes with ``RUN = 1`` and the
  two switches with the old clock held low are counted apart and are not
  part of the figure. The testbench fails a run with fewer than 10 each way.
* The shortest pulse is the shortest high or low phase of the capture clock
  root, measured on every edge after the first reset release. A phase is
  also counted as beside an enable change when an enable changed during it
  or during the phase before.
* Every capture that completes without a ``CAP_RATE`` change or a reset
  during it is judged sample by sample. A sample delivered at the pins with
  ``rx_valid``, the requested band and ``rx_cap_req`` high and not stored is
  lost, and a sample stored twice is repeated. Aborted captures are the
  flush of the specification. A capture that completes while a
  ``CAP_RATE`` change or reset is under way is excused, since the clear that
  follows frees its set.

The limits are those of the requirements, item 8: ten switches each way,
no capture clock pulse shorter than 1.0 ns, and no sample lost or repeated
outside the flush.

2. Commands
===========

The runs are made by the make include ``mk/rate_switch.mk``, on 2 build
threads and one simulation at a time:

.. code-block:: sh

   make -f Makefile -f mk/rate_switch.mk rate_switch
   make -f Makefile -f mk/rate_switch.mk VARIANT=lychee_orx_l4 rate_switch
   make -f Makefile -f mk/rate_switch.mk rate_switch_fail_once
   make -f Makefile -f mk/rate_switch.mk VARIANT=lychee_orx_l4 rate_switch_fail_once

``rate_switch`` runs, at every grade of the variant (900m and 1g for
``lychee_orx``, 900m for ``lychee_orx_l4``), the four standard runs of
``tests/capture_domain/run.sh`` in one build and the six settings of
``CAPTURE_SWEEP`` in ``mk/analysis.mk`` (``make capture_domain_sweep``) as
runs 5 to 10, each with the design description's defines. The build
folders are ``build/rate_switch/VARIANT/GRADE``.
``tests/capture_domain/summary.py`` then reads every run's log and prints
one summary line a run and one for the set. It fails when a run has fewer
than 10 switches each way during captures, a phase under 1.0 ns, a lost or
repeated sample or a failed check, when a figure is missing from a log,
and when the set does not hold ten runs. The two-lane target took 4 min
20 s for both grades, and the derivative's 2 min 19 s.

The summary lines of the three sets are::

    rate_switch lychee_orx 900m: 10 runs read; switches during captures 16 / 12 a run;
        shortest 1.0010 ns, beside a change 1.0010 to 1.0335 ns; lost 0, repeated 0: PASS
    rate_switch lychee_orx 1g: 10 runs read; switches during captures 16 / 12 a run;
        shortest 1.0010 ns, beside a change 1.0010 to 1.0335 ns; lost 0, repeated 0: PASS
    rate_switch lychee_orx_l4 900m: 10 runs read; switches during captures 16 / 12 a run;
        shortest 1.0010 ns, beside a change 1.0010 to 1.0335 ns; lost 0, repeated 0: PASS

and the line of run 3 at 900 MHz is::

    rate_switch lychee_orx 900m run 3: seed 3, duty 49.2 / 49.2%, obs_n +60 ppm,
        core_clk -35 ppm, launch 0.300 ns, lanes not defined; switches during captures
        16 / 12 (of 16 / 12), raw changes 4 / 4, held 1 / 1, resets 5 / 4, events 47;
        shortest 1.0010 ns, beside a change 1.0010 ns; lost 0, repeated 0, captures
        judged 59; checks 22 passed, 0 failed: PASS

3. Results by variant and grade
===============================

The figures of each variant and grade over its ten runs are given in the
following table. Switches are those made during captures, from wide to
narrow and from narrow to wide, in each run and in all ten.

============= ===== ========== ========= ========= ============ ==== ========
variant       grade switches   switches  shortest  shortest     lost repeated
                    a run      in all    phase     beside a
                    (w-n /     ten       (ns)      change (ns)
                    n-w)
============= ===== ========== ========= ========= ============ ==== ========
lychee_orx    900m  16 / 12    160 / 120 1.0010    1.0010       0    0
lychee_orx    1g    16 / 12    160 / 120 1.0010    1.0010       0    0
lychee_orx_l4 900m  16 / 12    160 / 120 1.0010    1.0010       0    0
============= ===== ========== ========= ========= ============ ==== ========

The capture domain holds no Gram lane, and the derivative's 900 MHz grade
has the same core period (1.111 ns, ``constraints/grade_900m.sdc``) as
release 1.4's. The derivative's ten logs equal the two-lane logs at 900 MHz
line for line, apart from the build line (``ORX_LANES 4`` against ``ORX_LANES
not defined``). Its runs therefore show that the defines build and run, and
add no case of their own.

4. Runs
=======

The settings of the ten runs are those of rate-switch-01. Their figures at
900 MHz, for both variants, are given in the following table.

=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========
run seed duty w / n  obs_n  launch switches  events shortest  beside a  lost rep. captures
         (%)         (ppm)  (ns)   w-n / n-w        (ns)      change
                                                              (ns)
=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========
1   1    49.2 / 50.8 +60    0.30   16 / 12   47     1.0010    1.0010    0    0    57
2   2    50.8 / 49.2 +60    0.30   16 / 12   47     1.0010    1.0335    0    0    52
3   3    49.2 / 49.2 +60    0.30   16 / 12   47     1.0010    1.0010    0    0    59
4   4    50.8 / 50.8 +60    0.30   16 / 12   47     1.0010    1.0335    0    0    52
5   5    49.2 / 49.2 +60    1.30   16 / 12   47     1.0010    1.0010    0    0    58
6   6    50.8 / 49.2 +60    0.05   16 / 12   47     1.0010    1.0335    0    0    55
7   7    49.2 / 50.8 -80    1.32   16 / 12   47     1.0010    1.0010    0    0    53
8   8    50.8 / 50.8 +200   1.00   16 / 12   47     1.0010    1.0335    0    0    54
9   9    49.2 / 50.8 0      0.30   16 / 12   47     1.0010    1.0010    0    0    53
10  10   50.0 / 50.0 -300   0.30   16 / 12   47     1.0172    1.0172    0    0    55
=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========

The figures of release 1.4 at 1 GHz (``core_clk`` at 1.000 ns) are given in
the following table. Of its columns, only the captures judged differ from
900 MHz.

=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========
run seed duty w / n  obs_n  launch switches  events shortest  beside a  lost rep. captures
         (%)         (ppm)  (ns)   w-n / n-w        (ns)      change
                                                              (ns)
=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========
1   1    49.2 / 50.8 +60    0.30   16 / 12   47     1.0010    1.0010    0    0    59
2   2    50.8 / 49.2 +60    0.30   16 / 12   47     1.0010    1.0335    0    0    53
3   3    49.2 / 49.2 +60    0.30   16 / 12   47     1.0010    1.0010    0    0    54
4   4    50.8 / 50.8 +60    0.30   16 / 12   47     1.0010    1.0335    0    0    56
5   5    49.2 / 49.2 +60    1.30   16 / 12   47     1.0010    1.0010    0    0    51
6   6    50.8 / 49.2 +60    0.05   16 / 12   47     1.0010    1.0335    0    0    54
7   7    49.2 / 50.8 -80    1.32   16 / 12   47     1.0010    1.0010    0    0    50
8   8    50.8 / 50.8 +200   1.00   16 / 12   47     1.0010    1.0335    0    0    57
9   9    49.2 / 50.8 0      0.30   16 / 12   47     1.0010    1.0010    0    0    55
10  10   50.0 / 50.0 -300   0.30   16 / 12   47     1.0172    1.0172    0    0    50
=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========

Run 8 also offsets ``core_clk`` by +100 ppm, the others by -35 ppm. Every
run also made 4 ``CAP_RATE`` writes each way with ``RUN = 1`` during a
capture, 5 resets at random phases in wide mode and 4 in narrow mode (one
of them with the capture clock stopped), and one switch each way with the
old clock held low. Every run passed all 22 of its checks.

5. Shortest capture clock pulse
===============================

The shortest phase of the capture clock root is 1.0010 ns in every run at a
duty-cycle bound, and 1.0172 ns in run 10 at 50% duty. It is 49.2% of the
2.0345 ns period of ``obs_w``. The lines of run 3 at 900 MHz are the same
as in rate-switch-01::

    shortest capture root phase 1.0010 ns: obs_w high phase, ending at 32776.770 ns, event 8,
        switch 7 in the specified order, wide to narrow, during a capture
    shortest of 143 phases beside an enable change 1.0010 ns: last obs_w high phase, its enable
        falls at its end, ending at 67910.551 ns, event 16, switch 11 in the specified order,
        wide to narrow, during a capture

In every run the shortest phase beside an enable change equals the
shortest phase of the selected clock, so no switch and no reset cut a
pulse. With ``obs_w`` at 50.8% (runs 2, 4, 6 and 8) the shortest phase
beside a change is a high phase of ``obs_w`` (1.0335 ns), and the shortest
overall is a low phase away from any change, as before.

Where ``obs_n`` runs at an offset, its rising edge lay 0.002 to 2.029 ns
after that of ``obs_w`` at the events at 900 MHz and 0.001 to 2.025 ns at
1 GHz, with 7 to 17 events of a run in each quarter of the ``obs_w``
period. Run 9 keeps one relation (1.936 ns) throughout.

6. Samples and the flush
========================

No sample was lost or repeated in any run. The counts of captures, and of
the receiver cycles in which the model held back a capture's last sample,
are given in the following table as the range over the ten runs of each
grade.

=============================================== ========= =========
figure a run                                    900 MHz   1 GHz
=============================================== ========= =========
captures judged sample by sample                52 to 59  50 to 59
captures aborted (the flush)                    34 to 38  35 to 38
captures excused (completed inside a change)    0 to 4    0 to 4
receiver cycles with the last sample held back  1 to 13   0 to 16
=============================================== ========= =========

7. Against rate-switch-01
=========================

The figures of the ten runs at 900 MHz are given in the following table
beside those of rate-switch-01.

================================= ===================== =====================
figure                            rate-switch-01        rate-switch-02
================================= ===================== =====================
RTL of the rate mux               commit b393e23        release 1.4, with the
                                                        select buffers of
                                                        commit 7852583
receiver model                    every sample sent     last sample held
                                  as drawn              back for a drawn point
switches during captures, w-n     14 to 17 a run        16 a run
switches during captures, n-w     12 a run              12 a run
events a run                      47 to 53              47
captures judged a run             49 to 86              52 to 59
shortest capture clock phase      1.0010 ns             1.0010 ns
shortest phase beside a change    1.0010 to 1.0335 ns   1.0010 to 1.0335 ns
lost, repeated samples            0, 0                  0, 0
================================= ===================== =====================

With the last sample held, a capture stays requested until the sequence
has reached its point, so every switch in the specified order now begins
during a capture, and a run no longer makes switches between captures.
The sequence stops drawing events once 12 switches each way, 4
``CAP_RATE`` writes each way and 4 resets in each mode are made, and each
reset in narrow mode returns the block to wide. Every run therefore makes
12 switches to wide and 16 to narrow, and the counts no longer change with
the seed.

8. Spoilt inputs
================

``rate_switch_fail_once`` runs the simulation on the spoilt inputs of the
following table at every grade of the variant. Each must fail its own
check in the testbench and in the summary, and it passed for both variants
at every grade (2 min 14 s for the two grades, 1 min 14 s for the
derivative).

============ ================================= ==================================
spoil        input                             failed, 900 MHz
============ ================================= ==================================
port_hold    a copy of ``orx_rx_front`` whose  107 lost, 68 repeated, 39 foreign
             data register keeps the previous  (1 GHz: 116, 72 and 44)
             sample when the new one's number
             ends in 0x55
short_plan   ``+switches_each_way=9``          13 / 9 switches during captures
duty         ``obs_w`` at 48% duty             shortest phase 0.9766 ns, and
                                               beside a change 0.9766 ns
cut_log      the short plan's log, cut before  the summary finds no switch line
             its switch line                   and no figures
short_set    one passing log where two runs    ``1 run given, 2 expected``
             are expected
============ ================================= ==================================

The lines of the short plan at 900 MHz are::

    FAIL at least 10 switches each way during captures in the specified order (13, 9)
    rate_switch lychee_orx 900m short_plan run 1: seed 1, duty 49.2 / 50.8%, obs_n +60 ppm,
        core_clk -35 ppm, launch 0.300 ns, lanes not defined; switches during captures
        13 / 9 (of 13 / 9), raw changes 4 / 4, held 1 / 1, resets 5 / 4, events 41;
        shortest 1.0010 ns, beside a change 1.0010 ns; lost 0, repeated 0, captures
        judged 49; checks 21 passed, 1 failed: FAIL, fewer than 10 switches each way
        during captures, failed checks

A plan of ten each way (``plan_ten``) passes the testbench and the
summary with 14 / 10 switches, so the least of 10 is the one that passes.
The derivative's spoilt runs give the two-lane figures at 900 MHz.
``make capture_domain_fail_once``, run into a folder under
``build/rate_switch``, still fails both its spoilt inputs at both grades,
with shortest phases of 0.9766 ns (48% duty) and 0.4490 ns and 0.1581 ns
(the narrow chain without its interlock).

9. Not checked
==============

The following was not run or cannot be shown by this simulation.

* Cell and wire delays, metastability and cycle-to-cycle jitter, as in
  rate-switch-01. The figures are those of zero-delay cells at a fixed duty
  cycle a run.
* A rate mux change while a capture is requested. In the specified order
  the capture is flushed and ``STATUS.CAP_IDLE`` is set before ``CAP_RATE``
  is written, so the switches of the figure change the mux between
  captures that the switch itself ended. The mux changes under a
  requested capture only in the ``CAP_RATE`` writes with ``RUN = 1``, 4
  each way a run (40 each way over the ten runs), fewer than ten in any
  one run.
* A switch between captures. With the held last sample no run makes one
  (section 7).
* Unknown values. Verilator simulates two states, so the check that the
  capture root is never unknown cannot fail here. The four-state run
  (``make four_state``) covers unknowns after reset only.
* The derivative beyond its build. The capture domain has no lane, and its
  runs repeat the two-lane ones (section 3). There is no fast grade of the
  derivative.
* Gate-level runs of the rate mux and the capture domain, and the
  testbench of the whole block (its rate-switch test ran in run
  l4-function-01, not here).
* CI (``make test``) and ``make capture_domain`` as such. The four
  standard runs that ``make capture_domain`` makes are runs 1 to 4 of
  ``rate_switch``, made with the same command into another folder.
* A spoilt receiver model in the testbench. The lost and repeated checks
  were seen to fail on a spoilt copy of the port RTL instead.
