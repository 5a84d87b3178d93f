..
   ===========================================================================
   rate-switch-01.rst : live rate switches in the capture domain
   ===========================================================================

######################################
Run rate-switch-01: live rate switches
######################################

The capture-domain simulation (``tests/capture_domain``) runs the rate mux,
the receiver port, the capture FIFO and the reset synchronisers from the RTL
of commit b393e23, with the testbench of commit 1bec3b7. It switches the
capture rate live during captures, in the order of the block specification
(section 1.4), and also writes ``CAP_RATE`` with ``RUN = 1`` and asserts
``rst_n`` at random phases. Two more switches hold the old clock low while
the new rate reaches the enable chains, so that their interlock decides. It
measures every high and low phase of the
capture clock root and judges every completed capture sample by sample.

The four standard runs were built and run by
``tests/capture_domain/run.sh`` with a build folder outside the work tree. Six
further runs set other phase relations, duty cycles and receiver timing
(``make capture_domain_sweep``, settings in mk/analysis.mk). All ten
passed.

1. Model
========

The following table gives what the simulation takes from the design and
what it models itself.

===================== =====================================================
part                  source in the simulation
===================== =====================================================
rate mux, test muxes, RTL of ``orx_clkrst``, with the kit's Verilog models
reset synchronisers   of AND2x4, OR2x4, AO22x2 and INVx2 (RVT models under
                      the SLVT names, no delay)
receiver port         RTL of ``orx_rx_front``
capture FIFO          RTL of ``orx_cdc_fifo`` and ``orx_sync``
register ring         testbench model: ``CTRL.RUN`` and ``CAP_RATE`` as
                      ring-domain flops, a configuration latency of 1 to 10
                      ring cycles to the core, two-flop status synchronisers
core side             testbench model of the capture writer: command and
                      acknowledge toggles, FIFO reads, the clear of 256
                      cycles, the abort of a capture in progress
receivers             testbench model: a new numbered sample every cycle of
                      the selected clock, launched a fixed time after the
                      edge, with random gaps and samples of the other band
===================== =====================================================

Every cell and flop switches with zero delay. Clock edges follow an
absolute schedule with a fixed duty cycle per run and a frequency offset
between the clocks, so their phase relation drifts slowly through each run.

2. Runs
=======

The runs are listed in the following table. Each run holds at least 12
switches each way during captures in the specified order, 4 ``CAP_RATE``
writes each way with ``RUN = 1``, 4 or 5 resets at random phases in each
mode, one reset with the selected clock stopped and one switch each way
with the old clock held low for 60 ns.

=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========
run seed duty w / n  obs_n  launch switches  events shortest  beside a  lost rep. captures
         (%)         (ppm)  (ns)   w-n / n-w        (ns)      change
                                                              (ns)
=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========
1   1    49.2 / 50.8 +60    0.30   14 / 12   47     1.0010    1.0010    0    0    56
2   2    50.8 / 49.2 +60    0.30   17 / 12   49     1.0010    1.0335    0    0    53
3   3    49.2 / 49.2 +60    0.30   16 / 12   47     1.0010    1.0010    0    0    59
4   4    50.8 / 50.8 +60    0.30   15 / 12   47     1.0010    1.0335    0    0    49
5   5    49.2 / 49.2 +60    1.30   16 / 12   51     1.0010    1.0010    0    0    72
6   6    50.8 / 49.2 +60    0.05   17 / 12   53     1.0010    1.0335    0    0    86
7   7    49.2 / 50.8 -80    1.32   15 / 12   47     1.0010    1.0010    0    0    53
8   8    50.8 / 50.8 +200   1.00   15 / 12   47     1.0010    1.0335    0    0    65
9   9    49.2 / 50.8 0      0.30   16 / 12   47     1.0010    1.0010    0    0    53
10  10   50.0 / 50.0 -300   0.30   17 / 12   49     1.0172    1.0172    0    0    56
=== ==== =========== ====== ====== ========= ====== ========= ========= ==== ==== ========

Switches count those made during a capture. Captures are the completed
captures judged sample by sample. Run 8 also offsets ``core_clk`` by
+100 ppm, the others by -35 ppm. Runs 1 to 4 are the standard runs, and
runs 5 to 10 the sweep.

3. Shortest capture clock pulse
===============================

The shortest phase of the capture clock root is 1.0010 ns in every run at a
duty-cycle bound. It is 49.2% of the 2.0345 ns period of ``obs_w``, the
high phase at 49.2% duty or the low phase at 50.8%, so every cycle of
``obs_w`` has it. The lines of run 3 are::

    shortest capture root phase 1.0010 ns: obs_w high phase, ending at 32776.770 ns, event 8,
        switch 7 in the specified order, wide to narrow, during a capture
    shortest of 143 phases beside an enable change 1.0010 ns: last obs_w high phase, its enable
        falls at its end, ending at 67910.551 ns, event 16, switch 11 in the specified order,
        wide to narrow, during a capture

A phase is counted as beside an enable change when an enable changed during
it or during the phase before. This takes in the old clock's last pulse, the
low phase across the switch and the new clock's first pulse. In every run
the shortest of these equals the shortest phase of the selected clock
itself, so no switch and no reset cut a pulse. With both clocks at 50.8%
(runs 2, 4, 6 and 8) the shortest phase beside a change is a high phase of
``obs_w`` (1.0335 ns), while the shortest overall is a low phase away from
any change.

The phase relations tried are given by where the rising edge of ``obs_n``
lay after that of ``obs_w`` when each event started. Over the runs with a
frequency offset it spanned 0.000 to 2.018 ns, and each quarter of the
``obs_w`` period held 7 to 17 events of a run. Run 9 keeps one relation
(1.936 ns) throughout. The receivers launched their samples 0.05 to 1.32 ns
after the clock edge. With zero-delay cells any launch inside the period
gives the same result, so these runs check the testbench's own receiver
model rather than port timing, which is sign-off's.

4. Samples and the flush
========================

No sample was lost or repeated in any run. The flush is the one that the
block specification defines (section 1.4): a capture in progress when
``RUN`` falls, ``CLEAR`` is written or ``CAP_RATE`` changes is discarded,
and its band is captured again from sample 0. The testbench counts a
capture as flushed when the core aborts it, and also excuses a capture that
completes while a ``CAP_RATE`` change or a reset is under way, since the
clear that follows frees its set. Every other completed capture is judged:
a sample delivered at the pins with ``rx_valid``, the requested band and
``rx_cap_req`` high and not stored is lost, and a sample stored twice is
repeated. Between 35 and 44 captures a run were flushed and 0 to 4 excused.

5. Failures and fixes
=====================

Seed 5 failed at first with three mismatches of the check that the root
follows the enabled clock::

    ERROR at 78000.852 ns: capture root 0, enabled source gives 1
    FAIL capture root is the enabled receiver clock (3 mismatches)

There ``obs_n`` and ``obs_w`` had edges exactly 1 ps apart. The check ran
1 ps after the first edge, in the time step of the second, and read the new
clock value before the root had followed it. A run with the edge times
printed showed ``obs_w`` at 94684.753474 ns and ``obs_n`` at
94684.752474 ns. The check now waits once more when a receiver clock edge
falls in its own time step (commit aa83641). The design was not changed.

================================== ======================= =================
run 5                              before (commit 3a85fa4) after (aa83641)
================================== ======================= =================
root-follows mismatches            3                       0
checks passed                      20 of 21                21 of 21
================================== ======================= =================

The narrow chain's interlock was not tested at first. A copy of the RTL
with ``narrow_other_stage1`` held at 0 passed all four standard runs,
because with both receiver clocks running at their rates the wide enable
always falls (three ``obs_w`` falling edges, at most 6.1 ns) before the
narrow enable can rise (three ``obs_n`` falling edges, at least 8.1 ns).
The switches with the old clock held low now reach that case (commit
1bec3b7), and the same copy fails every standard run::

    ERROR at 211537.598 ns: en_w and en_n both on
    ERROR at 211583.512 ns: the new enable rose while the old clock was held low
    FAIL shortest capture clock phase 0.2928 ns is at least 1.0 ns

A copy with ``wide_other_stage1`` held at 0 failed before and after, on
overlapping enables in the ordinary switches.

Each check was also seen to fail on a bad input:

* With ``obs_w`` at 48% duty (``+duty_w=0.48``) the shortest phase is
  0.9766 ns and both pulse checks fail.
* A receiver launch time beyond the wide input window (``+launch_ns=2.60``)
  is rejected before the run starts. Before that guard it gave 17,394
  repeated samples, because the receiver model then missed every other
  edge.

6. Testbench of the whole block
===============================

The testbench of the whole block runs its own rate-switch test twice
(``+test=rate_switch`` with seeds 1 and 2) on the RTL of every unit, with
the behavioural macro models. Sign-off's bench check ran it on a clean
export of commit 6ada17a (``signoff run signoff/lychee_orx.toml --only bench
-j 3 --out build/docs_bench``, 19 of 19 items passed). The receiver clocks
there change their duty cycle every cycle between 49.2% and 50.8%, and
``obs_n`` moves each period by up to 0.5%. Its figures are given in the
following table.

============================== ============ ============
figure                         seed 1       seed 2
============================== ============ ============
switches to narrow, to wide    12, 10       12, 10
resets in wide, in narrow      2, 2         2, 2
captures completed, flushed    17, 24       14, 25
lost samples                   0            0
repeated samples               0            0
shortest receiver clock phase  1.001 ns     1.001 ns
longest RUN = 0 to request low 60.6 ns      60.4 ns
============================== ============ ============

The testbench measures the phases it drives at the clock pins
(``obs_pulse_ns``). The capture clock itself is internal to the block, so
its shortest pulse comes from the capture-domain simulation above.

7. Not covered
==============

The following is not simulated here.

* Cell and wire delays. The rise and fall delays of the rate mux cells and
  of the capture tree distort each phase at the registers. That distortion
  is not part of these figures.
* Metastability. The synchronisers sample deterministically.
* Cycle-to-cycle jitter. Each run has one duty cycle and fixed frequencies.
* The core, the register ring and the macros, which are testbench models
  here. The testbench of the whole block runs them from the RTL in its
  rate-switch test (section 6), without a measurement of the capture
  clock.
* Receiver clocks that stop. The specification requires both to run, and
  the simulation stops one only in the reset with a stopped clock and in
  the two held switches, which test the interlock.
