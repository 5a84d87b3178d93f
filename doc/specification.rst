..
   ===========================================================================
   specification.rst : Lychee-ORX block specification
   ===========================================================================

##############################
Lychee-ORX block specification
##############################

Lychee-ORX is the observation analyzer of the digital predistortion (DPD) loop
of a dual-band radio unit. It captures the transmit references of both bands
and the observation of one band, aligns the observation to its reference,
builds a 16-term memoryless polynomial basis, accumulates the basis
correlation matrix in ``LANES`` complex MAC lanes (two in this design,
section 7, and four in the derivative of section 16), and solves for coefficient updates that it sends to the DPD
actuators. The block is one flat ASAP7 level, ``lychee_orx``, with a 900 MHz
core clock, two capture rates and scan.

The port-level behaviour that a user or a testbench observes is given in the
Lychee-ORX interface specification. This document holds the plan: data flow,
number formats, units, clocking, timing budgets and floorplan.

This edition describes the design as release 1.3 builds it from its
sources, in which ``SWEEPS = 0`` freezes adaptation (section 6.2). Release
1.2 had added the freeze as an ECO on release 1.1's layout, and section 13
keeps that history. Section 14 derives the power goal of release 1.3,
section 15 gives the two speed grades of release 1.4, and section 16 the
four-lane derivative ``lychee_orx_l4`` up to its trial.

1. Operation
============

1.1 Capture cycle
-----------------

The block works on the two bands in turn. Each band ``b`` owns capture set
``b``, three 256x64 macros that hold 512 samples of three streams: the band-0
reference (``ref0``), the band-1 reference (``ref1``) and the observation of
band ``b`` (``obs``). One band is processed while the other is captured and
aligned, so alignment costs no Gram time.

The life of one capture of band ``b`` is the following sequence.

1. The block raises ``rx_cap_req`` with ``rx_band_sel = b``. The receivers
   answer with samples of band ``b``.
2. The first 512 samples that arrive with ``rx_valid = 1`` and
   ``rx_band = b`` while the request is high are stored. The request then
   falls.
3. The aligner finds the integer delay, filters and corrects the observation,
   and writes the error over the observation stream.
4. The Gram engine streams the basis and the error through its lanes in
   ``ceil(152 / LANES)`` passes of 512 samples and folds each finished entry
   into the running sums of band ``b``.
5. The solver runs the configured number of Gauss-Seidel sweeps on the sums,
   removes the correlation that the new update accounts for, and sends 16
   coefficient increments on the coefficient port. A frozen solve does none
   of this (section 6.2).
6. Once the last coefficient of band ``b`` has been accepted, set ``b`` is
   free and the next capture of band ``b`` may be requested.

Captures alternate between the bands. After reset, a CLEAR or a rate change,
both sets are free, band 0 is requested first and band 1 as soon as the
capture port is free again.

1.2 Throughput
--------------

The Gram engine is the bottleneck. A capture takes ``ceil(152 / LANES)``
passes of 512 cycles, back to back. The other band's capture, alignment and
solve run in that time. The fold figure ``fold_cycles`` is the number of
``core_clk`` cycles between the last sums write-backs of two successive
captures in sustained operation, with captures alternating bands and the
receivers answering at once. The goal is ``fold_cycles * LANES`` at most
81,900, which is 78,000 cycles plus 5%.

The following table gives the pass time for each legal lane count.

===== ====== ============ ===================
LANES passes Gram cycles  Gram cycles x LANES
===== ====== ============ ===================
2     76     38,912       77,824
3     51     26,112       78,336
4     38     19,456       77,824
5     31     15,872       79,360
6     26     13,312       79,872
===== ====== ============ ===================

At 6 lanes 338 cycles a capture remain for pass overhead. Capture (937
cycles wide, 1,875 narrow), alignment (about 5,000) and solve (about 4,500)
of the other band fit inside the 13,312 Gram cycles.

1.3 Stop, clear and rate change
-------------------------------

Three events take the block out of sustained operation.

* ``RUN = 0`` stops new capture requests and flushes a capture in progress.
  Work already in hand (alignment, Gram passes, fold, solve and coefficient
  transfer) runs to its end. ``STATUS.CAP_IDLE`` is set once no capture is
  requested and the flush has ended. ``STATUS.IDLE`` is set once all work has
  ended.
* ``CTRL.CLEAR`` cancels all work of both bands, clears both sums macros and
  the stored coefficients, and frees both sets. A fold in progress ends
  first. A coefficient word that is already valid on the port stays until it
  is accepted, and the rest of the increment set is dropped. The block
  resumes requests when the clear has ended and ``RUN = 1``. CLEAR serves a
  change of transmit chain.
* A change of ``CAP_RATE`` acts as CLEAR and also switches the rate mux.
  Requests resume once the clear has ended, the newly selected clock's
  enable is on (``STATUS.EN_W`` or ``STATUS.EN_N``) and ``RUN = 1``.

The sums macros are also cleared after every reset of the core domain. The
clear writes zero to all 256 words of both macros in 256 cycles.

1.4 Rate change sequence and flush
----------------------------------

The receivers switch their own rate, and no port tells them the block's
rate. Software must therefore change the rate in the following order.

1. Write ``CTRL.RUN = 0``.
2. Wait until ``STATUS.CAP_IDLE = 1``.
3. Switch the receivers, then write ``CAP_RATE``.
4. Wait until the new enable bit is set, the old one is clear and
   ``STATUS.CLEAR_BUSY = 0``.
5. Write ``CTRL.RUN = 1``.

The flush is the discarding of a capture that was in progress when ``RUN``
fell, ``CLEAR`` was written or ``CAP_RATE`` changed. ``rx_cap_req`` falls at
the next capture clock edge after the abort reaches the capture domain. The
samples of that capture already written to the set, and those still in the
FIFO, are discarded. The next capture of that band starts again from sample
0. A flushed capture is never processed.

Outside the flush, a sample is lost when it was delivered with ``rx_valid``
and the requested band while ``rx_cap_req`` was high at the pin, belongs to a
capture that completed, and is not among its 512 stored samples. A sample is
repeated when it is stored twice in one completed capture. Both counts must
be zero.

2. Number formats
=================

Every value is two's complement unless marked unsigned. ``sat_N(v)`` limits
``v`` to the signed ``N``-bit range. ``>>>`` is an arithmetic shift right
(floor). The formats at each stage are listed in the following table.

=================== ====== ================================================
quantity            bits   format
=================== ====== ================================================
sample I, Q         16     Q1.15, full scale +-32767
capture word        64     sample ``2m`` in [31:0], ``2m+1`` in [63:32];
                           in each sample I in [15:0], Q in [31:16]
correlation sum     40     per I and Q, exact over 128 products
error ``e``         16     Q1.15, saturated
envelope ``E``      16     unsigned Q1.15
envelope power      16     unsigned Q1.15, saturated
basis term ``phi``  12     per I and Q, saturated
error term ``eps``  12     per I and Q, rounded from ``e``
Gram accumulator    40     per I and Q, saturated
running sum         64     per I and Q, saturated; word [63:0] I, [127:64] Q
scaled sum ``R'``   24     per I and Q, saturated
increment ``D``     24     per I and Q, Q8.16
coefficient         16     per I and Q, Q4.12 (``sat_16(D >>> 4)``)
=================== ====== ================================================

3. Aligner
==========

The aligner works on set ``b``. Its reference is ``x = ref_b`` and its
observation ``y = obs``. It has three steps.

3.1 Integer delay
-----------------

For each lag ``d`` from ``-W`` to ``+W``, with ``W = LAG_WIN`` (0 to 15),
the aligner forms the complex correlation over 128 samples starting at
sample 16::

    C(d) = sum over n = 16 .. 143 of conj(x[n]) * y[n + d]
    Re C = sum (xI*yI + xQ*yQ)        Im C = sum (xI*yQ - xQ*yI)
    M(d) = (Re C >>> 16)^2 + (Im C >>> 16)^2

The sums are exact in 40 bits. The metric is the squared magnitude of their
top 24 bits. The sum of absolute values was rejected because it picked a
neighbouring lag in 12 to 19 of 60 trials on signals of a tenth of the
sample rate, against at most 1 in 60 for the squared magnitude. The lags are
scanned from ``-W`` upwards. A lag replaces the best one only if its ``M`` is
strictly greater, so a tie keeps the lower lag. The delay found is ``d``, a
6-bit value from -15 to +15.

3.2 Fractional delay, gain and error
------------------------------------

An 8-tap FIR interpolates the observation at ``n + d + f/8``, where
``f = FRAC_SEL`` (0 to 7)::

    z[n] = sat_16((sum over t = 0 .. 7 of h_f[t] * y[n + d + t - 3] + 512) >>> 10)

The taps ``h_f[t]`` are Hann-windowed sinc values scaled to a sum of 1024.
They are listed in the following table.

=== ==== ==== ===== ===== ===== ===== ==== ====
f   t=0  t=1  t=2   t=3   t=4   t=5   t=6  t=7
=== ==== ==== ===== ===== ===== ===== ==== ====
0   0    0    0     1024  0     0     0    0
1   -9   32   -95   997   130   -42   13   -2
2   -13  51   -151  914   287   -88   28   -4
3   -13  58   -172  789   459   -132  43   -8
4   -11  54   -163  632   632   -163  54   -11
5   -8   43   -132  459   789   -172  58   -13
6   -4   28   -88   287   914   -151  51   -13
7   -2   13   -42   130   997   -95   32   -9
=== ==== ==== ===== ===== ===== ===== ==== ====

The complex gain ``g = GAINb_I + j GAINb_Q`` (Q2.14) of band ``b`` then
corrects gain and phase, and the reference is subtracted::

    wI = sat_16((gI*zI - gQ*zQ + 8192) >>> 14)
    wQ = sat_16((gI*zQ + gQ*zI + 8192) >>> 14)
    e[n] = sat_16(w[n] - x[n])            (I and Q apart)

3.3 Valid window and write order
--------------------------------

The error ``e[n]`` is valid only where the FIR reads real samples, that is
for ``lo <= n <= hi`` with ``lo = max(0, 3 - d)`` and
``hi = min(511, 507 - d)``. Outside the window the aligner writes
``e[n] = 0``. The window is reported for each band.

The aligner writes ``e`` over the observation stream, one word of two
samples at a time. It reads ``y`` in ascending order when ``d >= 0`` and in
descending order when ``d < 0``. Each observation word is read once into a
shift register before the word at the same address is written, so every
write follows the reads it depends on.

4. Basis generator
==================

The basis generator streams one sample ``n`` a cycle, ``n = 0 .. 511``, once
for each Gram pass, with no gap between passes. For band ``b`` it reads
``x_b`` (own reference), ``x_o`` (the other band's reference) and ``e``.

4.1 Envelope and powers
-----------------------

The envelope is the alpha-max-plus-beta-min estimate of ``|x|``::

    a = min(|I|, 32767)          c = min(|Q|, 32767)
    mx = max(a, c)               mn = min(a, c)
    E = mx - (mx >> 4) + (mn >> 1) - (mn >> 5)          (unsigned, at most 46,080)

Its powers are ``P[0] = 32768``, ``P[1] = E``,
``P[2] = min((E*E) >> 15, 65535)`` and ``P[3] = min((P[2]*E) >> 15, 65535)``.
``Pb`` belongs to ``x_b`` and ``Po`` to ``x_o``.

4.2 Terms
---------

Term ``k = 4p + q`` (``p``, ``q`` from 0 to 3) is ``x_b * |x_b|^p * |x_o|^q``::

    G[p][q] = min((Pb[p] * Po[q]) >> 15, 65535)
    phi_k = sat_12((x_b * G[p][q] + 2^18) >>> 19)       (I and Q apart)
    eps   = sat_12((e + 8) >>> 4)                       (I and Q apart)

Outside the valid window of band ``b`` all 16 terms and ``eps`` are zero, so
the matrix and the correlation cover the same samples.

5. Gram engine and fold
=======================

5.1 Entries
-----------

The Gram engine computes 152 entries for band ``b``. Entries 0 to 135 are
the upper triangle of the 16x16 Hermitian matrix, in row order: entry
``e(i, j) = 16i - i(i-1)/2 + (j - i)`` for ``i <= j``. Entries 136 to 151 are
the correlations with the error, entry ``136 + i`` for term ``i``::

    G_ij = sum over n of conj(phi_i[n]) * phi_j[n]
    r_i  = sum over n of conj(phi_i[n]) * eps[n]
    conj(a) * c = (aI*cI + aQ*cQ) + j (aI*cQ - aQ*cI)

Each product term is exact (at most 25 bits). The accumulator adds it once a
cycle with 40-bit saturation.

5.2 Passes
----------

Pass ``p`` runs entries ``p*LANES`` to ``p*LANES + LANES - 1``; lane ``l``
takes entry ``p*LANES + l``, and a lane whose entry is above 151 stays idle
and folds nothing. At the end of a pass each lane's accumulator is copied to
a fold register, and the lane starts the next pass at once.

5.3 Fold
--------

Each finished entry ``a`` is folded into word ``entry`` of sums macro ``b``::

    S = sat_64(S - (S >>> k) + a)       for k = 1 .. 15
    S = sat_64(S + a)                   for k = 0, no forgetting

The fold works on I and Q apart, with ``a`` sign-extended.
``k = FORGET_K`` (0 to 15) is latched when the Gram run of the capture
starts. With ``k`` from 1 to 15 the leak bounds the sum near ``a * 2^k``,
far inside 64 bits. Only ``k = 0`` can saturate in use. A saturation in the accumulator or in the fold sets the sticky flag
``STATUS.SATb``. From the read request to the write at the macro a fold takes
5 cycles. The folds of one pass are serialised on the macro's single port and
end before the next pass ends.

6. Solver
=========

The solver runs on sums macro ``b`` once the Gram run of band ``b`` has
ended. With ``SWEEPS`` from 1 to 15 it sweeps and updates the sums
(section 6.1). With ``SWEEPS = 0`` the solve is frozen (section 6.2).

6.1 Sweeps and update
---------------------

The result of a solve is a set of 16 complex increments ``D_i``.

1. Scale. ``m = max(1, R_00, ..., R_15,15)`` over the real parts of the
   diagonal, negative values read as 0. ``sh = max(0, msb(m) - 22)``, where
   ``msb`` is the index of the highest set bit. Every matrix and correlation
   value is read as ``R' = sat_24(R >>> sh)``.
2. Reciprocal. ``den_i = max(R'_ii, F)`` with ``F = max(DIAG_FLOOR, 1)``,
   and ``inv_i = min(floor(2^40 / den_i), 2^40 - 1)``, 40-bit unsigned. The
   floor keeps the increments of a muted band bounded. The highest-order
   terms have small diagonals. For signals at a third to two thirds of full
   scale the scaled diagonal of term 15 is 13 to 59, so the default floor of
   64 also damps that term's increment. Software lowers ``DIAG_FLOOR`` where
   those terms matter.
3. Sweeps. ``D`` starts at zero. ``SWEEPS`` times (1 to 8, above 8 as 8),
   for ``i = 0 .. 15`` in order::

       s    = sum over j != i of R'_ij * D_j            (complex, exact)
       acc  = sat_32(r'_i - (s >>> 16))                 (I and Q apart)
       D_i  = sat_24((acc * inv_i) >>> 24)              (I and Q apart)

   ``R'_ij`` for ``j < i`` is the conjugate of entry ``e(j, i)``.
4. Correlation update. ``u_i = (sum over all j of R'_ij * D_j) >>> 16`` and
   ``r_i = sat_64(r_i - (u_i << sh))``, written back to entry ``136 + i``.
   The diagonal term uses ``R'_ii`` itself, not ``den_i``. ``u_i << sh`` can
   need 77 bits, and the subtraction saturates once.
   This removes from the running correlation the part that the increment
   corrects, so the next solve does not apply it again.
5. Transfer. The increments go out in index order 0 to 15, each as
   ``coef_data = {sat_16(D_i.Q >>> 4), sat_16(D_i.I >>> 4)}``.

The coefficient port carries increments. The actuator adds each one to its
coefficient ``coef_index`` of band ``coef_band``. The coefficients model the
error ``e`` (section 3.2) as a sum of the terms of section 4.2, and the
actuator subtracts that model's output from its input.

6.2 Frozen start
----------------

A solve that starts while ``cfg_sweeps``, the core's copy of ``SWEEPS``, is
0 is frozen. It goes from idle straight to done, reads and writes nothing in
the sums macro, makes no correlation update and sends no increment. The
sequencer registers ``start``, so ``done`` rises two core cycles after the
sequencer launched the solve. The sequencer then frees the band's capture
set as at the end of a transfer, and the next capture of that band is
requested. Capture, alignment, Gram runs, folds, ``FOLDS0/1`` and
``SAT0/1`` go on as in adaptation, and the sums keep folding with the
forgetting shift. The reset value of ``SWEEPS`` is 4, so any reset of the
core or ring domain ends a freeze.

The freeze is decoded from ``cfg_sweeps`` in the solver's idle state, in the
cycle that a solve starts, where the solver already reads the sweep count.
It needs no register, scan cell or crossing of its own. ``sweeps_latched``
takes the value 0 at a frozen start but is never read, because the solve
reaches no sweep. CLEAR, a rate change, an abort and a reset act on a frozen
solve as on any other. A frozen solve's ``busy`` and ``done`` rise in the
same cycle, so the sequencer never sends it an abort, and a clear that
meets it lets it end first. Software's entry and exit sequences are given
in the interface specification, section 4.5.

7. Units
========

The block holds the following units. The requirements estimate about 50,000
placed cells. At ``LANES = 2``, the lane count nearest that estimate, the
block places 69,595 cells after the clock trees (run route-02) and 70,819
in its final layout (run release-02), so the planned figure of this
specification is about 70,000 placed cells. The
solver (about 19,700 synthesised cells) and the aligner (about 14,200) take
most of the difference. The counts by unit are in the run records.

============== ========== =================================================
unit           domain     function
============== ========== =================================================
orx_clkrst     all        rate mux, test muxes, reset synchronisers
orx_rx_front   capture    port registers, capture control, flush, FIFO
                          write side
orx_cdc_fifo   both       8-word asynchronous FIFO of 98-bit words
orx_cap_writer core       capture commands, FIFO read side, packing into
                          the set of the capture's band
orx_sequencer  core       set ownership, unit start and abort, sums clear;
                          added to the plan's units to keep the scheduling
                          apart from the data units
orx_aligner    core       integer delay, fractional-delay FIR, gain, error
orx_basis      core       envelopes, powers, the pass's terms, one sample
                          a cycle
orx_gram       core       LANES complex MAC lanes, fold into the sums
orx_solver     core       scaling, reciprocal, sweeps, update, coefficient
                          port
orx_ring       ring       ring node, registers and their crossings
============== ========== =================================================

Wrappers keep kit cells and macros out of the units: ``orx_sram_256x64``
and ``orx_sram_256x128`` (macro with input and output registers and its clock
gate),
``orx_clock_gate`` (ICG), ``orx_sync`` (two-flop synchroniser) and
``orx_reset_sync``.

7.1 Memory ports
----------------

Every unit reaches the macros through request ports: ``ce``, ``we``,
``addr[7:0]``, ``wdata``. The top selects, for each macro, the request of the
unit that owns it (owners come from the sequencer) and passes it to the
macro wrapper. The wrapper registers the request, applies it to the macro,
and registers the read data. A request made in cycle ``t`` is applied at the
macro's clock edge at the end of cycle ``t+1``, and its read data is seen by
the unit in cycle ``t+3``. The wrapper clocks its macro through a clock gate
that the registered ``ce`` opens, so the macro sees a clock edge only at
the end of a cycle in which it reads or writes (section 14.2). Each unit's
requests are therefore decoded from
its own registers, and the path from the unit to the wrapper's register is a
short mux.

The owner of each capture set is one of: none, capture writer, aligner,
basis generator. The owner of each sums macro is one of: none, sequencer
(clear), Gram engine (fold), solver. A unit writes or reads only while it
owns the macro.

7.2 Unit handshakes
-------------------

Every unit has a ``start`` pulse with its band, an ``abort`` pulse and a
``done`` pulse. ``done`` follows the last memory write of the job, or the
acceptance of the last coefficient for the solver. After ``abort`` a unit
ends its memory traffic within 8 cycles (the Gram engine first ends a fold in
progress), gives no ``done`` and returns to idle, which it shows on ``busy``.

============== ============================================================
unit           interface with the sequencer
============== ============================================================
cap writer     ``start``, ``band``, ``abort``; ``done`` when the 256th word
               of each stream is written; ``busy`` until the flush ends
aligner        ``start``, ``band``, ``abort``; ``done``; results ``delay``,
               ``lo``, ``hi`` held for each band
gram and basis ``start``, ``band``, ``abort``; the Gram engine starts the
               basis stream for ``ceil(152 / LANES)`` passes; ``done``
               after the last fold write; ``sat`` pulse for band ``b``
solver         ``start``, ``band``, ``abort``; ``done`` when coefficient
               15 is accepted, or in the cycle after ``start`` for a
               frozen solve
============== ============================================================

A pass of ``LANES`` consecutive entries uses at most ``LANES + 1`` distinct
terms. Each entry brings one column term or ``eps``, and only the first row
of a pass brings its own row term, since every later row starts at its
diagonal. The basis generator therefore forms ``LANES + 1`` term slots, each
with its own weight and term multipliers and a 4-bit term index, and shares
the envelope powers. The Gram engine assigns the slots of the next pass, in
entry order. The basis generator loads their term indices 5 cycles before
the last sample of the current pass enters the stream.
Pass 0 uses terms 0 to ``LANES - 1`` in slots 0 to ``LANES - 1``. Over one
capture all 16 terms are formed.

The basis stream to the Gram engine carries, in each cycle, ``valid``,
``first`` (``n = 0``), ``last`` (``n = 511``), ``LANES + 1`` slot terms of
24 bits (Q in the high half) and ``eps``. Each lane selects its two operands
among the slots and ``eps``.

8. Clocks, resets and test
==========================

8.1 Clocks
----------

The block has the five clocks in the following table.

======== =========== ========= ======================================
clock    port        period    drives
======== =========== ========= ======================================
core_clk core_clk    1.111 ns  core domain and all eight macros
obs_w    obs_w_clk   2.0345 ns capture domain in wide mode
obs_n    obs_n_clk   4.069 ns  capture domain in narrow mode
ring_clk ring_clk    10 ns     ring domain
scan_clk scan_clk    10 ns     every domain in scan shift
======== =========== ========= ======================================

The capture clock is the output of a glitch-free rate mux built from kit
cells. Each input clock has an enable chain on its falling edge, gated by
the other chain's state. The two gated clocks are combined by an OR. The
enables change only while their own clock is low, so the shortest capture
pulse is the shorter phase of the selected input. The receivers' clocks must
keep their duty cycle between 49.2% and 50.8%, which keeps every phase of
``obs_w`` at 1.0 ns or more. Both receiver clocks must run through every rate
switch and every reset release.

A test mux, ``test_mode ? scan_clk : clock``, sits at each domain's root as
one AO22 cell. The capture root is the rate mux followed by the test mux.

8.2 Resets
----------

``rst_n`` is asynchronous and active low. It must stay low for at least two
``ring_clk`` cycles (20 ns) with the clocks running. Each domain has its own
reset synchroniser with asynchronous assertion and synchronous release, forced
inactive when ``test_mode = 1``. All other flops reset synchronously so that
they have scan twins. The following flops reset asynchronously from their own
domain's synchroniser and are not scanned: the reset synchronisers, the FIFO
pointers and their synchronisers, ``rx_cap_req`` and ``coef_valid``, so that
the request and the valid fall at once when reset is asserted, even with their
domain's clock stopped. The rate mux's enable chains are not scanned either.
They clear synchronously on their own falling edge, from a reset synchroniser
on their own clock, so that a reset never cuts a capture pulse.

All domains enter reset together. A domain whose clock is stopped stays in
reset after ``rst_n`` rises until its clock runs, so the domains can leave
reset apart. The effects are the following.

* Core: all work is lost, both sums macros are cleared after release, and
  the coefficient port shows ``coef_valid = 0`` while in reset. When the core
  leaves reset it takes the ring's registers as they stand, so writes made
  while it was in reset apply.
* Capture: ``rx_cap_req`` falls at once. The FIFO pointers clear. With the
  capture clock stopped, the capture domain stays in reset and no capture is
  requested until the clock runs.
* Ring: the registers return to their reset values, and a frame in progress
  is lost. The core takes the ring's reset configuration.

8.3 Scan
--------

Scan has 12 chains with lengths within 5% of each other, on ports
``scan_in[11:0]`` and ``scan_out[11:0]`` with ``scan_en``. Flops are swapped
to scan flops after the floorplan and stitched by location after the first
global placement. A chain that passes from one clock tree to another gets a
lockup latch. No chain ends on a synchroniser's first stage. In the RTL the
scan outputs are tied low. ``scan_en`` also drives the test enable of every
clock gate: the RTL's own gates take it from their wrappers, and the scan
swap joins it to the gates that synthesis infers, whose test enable
synthesis ties low. In shift mode every gate is open, and in the capture
cycles of a scan test the gates act as in function mode.

8.4 Modes
---------

Timing is closed in the three modes of the following table. The rate
select is held after its synchronisers, at the select input of each enable
chain's enable logic (``u_clkrst.u_wide_select_buf/Y`` and
``u_clkrst.u_narrow_select_buf/Y``, kit buffers that keep the pin's name and
polarity through synthesis).

====== ========================================= ===============================
mode   case analysis                             clocks at registers
====== ========================================= ===============================
wide   test_mode 0, scan_en 0, wide select 1,    core_clk, cap_w and cap_n,
       narrow select 0                           ring_clk, obs_w and obs_n
                                                 (enable chains)
narrow test_mode 0, scan_en 0, wide select 0,    core_clk, cap_w and cap_n,
       narrow select 1                           ring_clk, obs_w and obs_n
                                                 (enable chains)
shift  test_mode 1, scan_en 1, selects as in     scan_clk, obs_w and obs_n
       wide                                      (enable chains)
====== ========================================= ===============================

Each gated branch of the rate mux carries a generated clock of its own,
``cap_w`` on the output of the obs_w AND gate and ``cap_n`` on that of the
obs_n AND gate. The enable flops lie between the held select and the AND
gates, so a held select stops neither rate clock in static timing. Both
rate clocks reach the 938 capture registers in both functional modes, and
the one ``set_clock_groups -logically_exclusive`` of ``cap_w`` and ``cap_n``
separates them. Both AND gates are free, so the clock-gating setup and hold
checks from each enable flop to its AND cell are timed. ``CAP_RATE``'s path
into the first stage of each chain stays live in every mode, with its
crossing bound, and in shift mode its scan path stays timed. In shift mode
the test muxes keep both rate clocks from every register, and the selects
are held as in wide, the state in which the layout is built.

``obs_w`` and ``obs_n`` clock the two enable chains in every mode and run
together at the mux inputs. They are joined by no clock group. Each chain
reads the other chain's enable through its first stage, and both cross
paths are bounded by ``set_max_delay -ignore_clock_latency`` at the obs_w
period with ``set_false_path -hold``. Every crossing between the capture
domain and ``core_clk`` or ``ring_clk`` is bounded for ``cap_w`` and for
``cap_n`` in both functional modes.

The receiver port's delays stay on the receiver clock at the pin, ``obs_w``
in wide and ``obs_n`` in narrow, and each port path reaches the capture
registers through the mux and the capture tree. The port never meets the
other rate clock in that mode. Timed, narrow mode's inputs into ``cap_w``
would fail by about 0.5 ns and its outputs from ``cap_w`` by about 1.2 ns.
Each functional mode therefore declares its receiver clock and the other
rate clock logically exclusive (``obs_w`` with ``cap_n`` in wide, ``obs_n``
with ``cap_w`` in narrow), which cuts both directions by clock.

Synthesis reads the wide constraints without that receiver port group.
With it, the synthesised netlist missed ``core_clk`` by 183 ps by the
synthesis estimate, against 167 ps to spare without it, on the same RTL.
The cause lies in synthesis, not in the design or the constraints. Any cut
between ``obs_w`` and ``cap_n`` (the group, or two false paths in its place)
makes the synthesis estimate time the capture FIFO's write pointer crossing
against the clock edges instead of its 1,111 ps bound, so it takes
``core_clk`` as out of reach and builds the core logic for less speed (the
Gram accumulator, for one, as a ripple of 20 full adders). The same run's
ideal-clock timing applies the bound (+939 ps). The four syntheses and their
log lines are in the tool notes (tools/README.rst). In wide mode the paths
that the group cuts are no tighter than those from ``obs_w`` into
``cap_w``, so synthesis loses no constraint. Every layout stage and sign-off
read the constraints whole.

The clock tree is built from both receiver clocks through the mux. The
tree builder takes the capture registers under ``obs_w_clk`` and balances
``obs_n_clk``'s branch to them, so that the capture tree from either pin
has the same insertion within a few ps (runs/route-07-rate-select.rst).

8.5 Rate switch
---------------

A change of ``CAP_RATE`` reaches both enable chains through their first
stages. The enable of the old clock falls at the third falling edge of that
clock after the change, while the clock is low. The new clock's chain sees
both the new ``CAP_RATE`` and the old enable off through two stages of its
own, and its enable rises at a falling edge of the new clock. The capture
clock stays low from the old clock's last falling edge to the new clock's
first rising edge. Every pulse of the capture clock is therefore a whole
phase of one receiver clock, and the shortest is the shorter phase of
``obs_w``. At the duty-cycle bound this is 1.0010 ns (49.2% of 2.0345 ns).
A reset clears each chain on its own falling edge in the same way.

The capture-domain simulation (``tests/capture_domain``) checks this with
the rate mux, the receiver port and the capture FIFO from the RTL and
zero-delay cells. The following table gives the figures of runs
rate-switch-01, on the receiver model of release 1.3, and rate-switch-02,
on the current one, over ten runs at the duty-cycle bounds and at varied
phase relations (``make rate_switch``). Run rate-switch-02 gives the same
figures for both grades of release 1.4 and for the derivative.

================================== =================== =================== ==========
figure                             rate-switch-01      rate-switch-02      limit
================================== =================== =================== ==========
switches during captures, each way 12 to 17 a run      16 and 12 a run     10 or more
shortest capture clock phase       1.0010 ns           1.0010 ns           1.0 ns
shortest phase beside a switch     1.0010 ns           1.0010 ns           1.0 ns
samples lost outside the flush     0                   0                   0
samples repeated outside the flush 0                   0                   0
================================== =================== =================== ==========

Runs release-02 (commit 33e21cf) and release-03 (commit 7852583) repeated
the four standard runs, as release-01 had. The RTL of release-03 differs
only by the select buffers of the rate mux. Each run gave the figures of the
same run of rate-switch-01: 14 to 17 switches to narrow and 12 to wide, 1.0010 ns as
the shortest phase, and no sample lost or repeated.

9. Timing budgets
=================

9.1 Receiver port
-----------------

In wide mode an output leaves at capture latency ``L`` plus clock-to-output
and is required 0.712 ns after the clock edge at the pin, less 0.061 ns of
uncertainty. So ``L`` must stay under about 0.50 ns at SS. An input may
change 0.25 ns after the edge at the pin, so hold at FF needs
``L + t_hold + 8 ps`` below 0.25 ns plus the input path, which keeps ``L``
under about 0.22 ns at FF. The port registers sit within a few um of their
pins, and the capture domain stays in the west strip.

9.2 Core
--------

The core period is 1.111 ns, less 33 ps of setup uncertainty. The Gram
accumulator closes one 40-bit saturating add a cycle, with the multiplier
in two stages ahead of it. Every macro output feeds a flop at the macro's
pins, and every macro input comes from a flop within about 20 um.

9.3 Clock trees
---------------

Insertion delay from the clock pin, through the muxes, is at most 350 ps for
core and capture, and skew is at most 80 ps in each domain, measured to
every register and macro clock pin. The trees use SLVT buffers and
inverters on M5 and M6 with a double-width, double-space rule. The clock
gates are nodes of the core tree, one level deep: each hangs on the
ungated core tree, and the tree builder balances the pins behind them with
the rest of the domain (section 14.5).

9.4 Hold margin
---------------

The hold repair after detailed routing keeps 8 ps of hold slack in every
mode at SS and FF, on the flow's own extraction of the routed database.
The margin is derived from two figures. On the layout of run release-02 the
flow read hold at FF between 0.04 ps below and 1.66 ps above sign-off, over
the 61 endpoints of sign-off's hold reports. Register-to-register paths
differed by 0.8 ps at most, and an input path of shift mode by 1.66 ps,
because sign-off picks the reference register of its input delay in each
corner's session and the flow picks one for both corners. Rounded up, 2 ps
cover that difference. A block's hold reads 4 to 6 ps worse in flat timing
at the chip's top than alone, so 6 ps more are kept. The margin comes on
top of the 8 ps hold uncertainty of the constraints (runs/route-06-hold-eco.rst).

9.5 Synchronisers
-----------------

Every synchroniser into core_clk is two flops with one gate between them
(the synchronous reset's NOR, or an inverter behind a flop with an
asynchronous reset). The first stage has the core period, less its
clock-to-output, the wire and gate to the second stage, that stage's setup,
the setup uncertainty and the skew between the two, to settle. The
detailed placement stage sets the second stage and the gate beside the
first, and the stages of every pair must stand within 3 um of each other,
centre to centre. The settling slack at SS in wide mode, with on-chip
variation, and the spacing of each class on the routed layout of run
grade-01 are given in the following table (``make synchronisers``).

============== =================================== ===== ======== ======= =====
class          instance                            pairs source   900 MHz 1 GHz
============== =================================== ===== ======== ======= =====
acknowledge    ``u_cap_writer.u_ack_sync``         1     capture  923.0   815.4
write pointer  ``u_cdc_fifo.u_write_pointer_sync`` 4     capture  939.3   831.6
configuration  ``u_ring.u_config_sync``            1     ring_clk 914.6   807.0
status request ``u_ring.u_status_request_sync``    1     ring_clk 923.1   815.4
rate enables   ``u_sequencer.u_enable_sync``       2     obs_w/n  919.9   812.2
core reset     ``u_clkrst.u_core_reset_sync``      1     rst_n    943.9   836.2
============== =================================== ===== ======== ======= =====

Slacks are in ps, the worst of each class. The fast grade takes 107.7 ps
from each pair, its 111 ps shorter period less 3.3 ps of smaller
uncertainty. The farthest pair stands 2.59 um apart (a rate enable bit).

10. Floorplan
=============

The die is a 3:2 rectangle, wider than tall, sized for 54% starting
utilisation: the cell area of the scan-swapped netlist plus the macro area,
over the core area. Macros keep orientations R0, MY, MX or R180, so their pins
stay on a vertical edge.

* The west strip, about 20 um wide, holds the capture domain. The rx pins run
  along the west edge in bit order, with the port registers beside them.
* The obs clock pins, the rate mux and the capture test mux sit at the
  north-west corner. The ring, reset and test pins are on the north edge's
  west half, with ``core_clk`` and ``scan_clk`` near its middle.
* The six capture macros sit along the south edge from x = 20 um, as three
  facing pairs (MY, channel, R0) whose pins share a 10 to 12 um channel that
  opens north.
* The two sums macros sit as one facing pair at the north-east corner, flush
  with the north and east core edges, their channel opening south towards the
  Gram engine. The two macro rows do not overlap in x.
* The aligner and basis generator sit over the capture macros, the Gram lanes
  east of them, and the solver in the south-east corner under the sums
  macros, with the coefficient pins on the east edge there.
* Power: M1 and M2 rails, straps on M8 and M9 over the whole core. Signals
  use M1 to M7.

11. Power and IR
================

Static IR drop must stay within 3% of the supply on each rail. The analysis
uses 3 mW for each 256x64 macro and 5 mW for each 256x128 macro. These are
estimates, not datasheet figures. Sign-off adds them to the power that
the macros' Liberty tables give on the workload (20.5 mW for the eight in
run release-02), so the macros enter the IR analysis with 48.5 mW in all,
and the drop errs high. The power report marks macro power as an estimate.

The grid is fed from a bump grid of the chip: VDD and VSS bumps alternate
on a 50 um pitch in x and y, and each bump feeds the M9 strap below it.

12. Own measurements
====================

The project's own scripts measure what sign-off does not: the SLVT share of
placed cells (at most 35%), insertion delay and skew of each domain from the
clock pin through its muxes at each corner, scan chain lengths, starting
utilisation and die aspect, and placed cells against the planned 50,000.
From release 1.3 they also list every clock gate with the banks behind it
and hold the gates to one level on the core tree with SE on ``scan_en``
(``tests/measures/clock_gates.py``), time setup and hold at every gate's
enable in each mode at SS and FF (``tests/measures/gate_enables.tcl``), and
watch every macro clock pin through the workload for an edge without
``ce_in`` (``tests/macro_clock``).

The checks whose result can follow the core period run at both speed
grades, with the period that each grade's constraint file gives
(``constraints/grade_900m.sdc`` and ``grade_1g.sdc``): the capture-domain
and four-state simulations, the workload power estimate, the gate enable
timing and the synchronisers' settling slack (section 9.5). The clock tree
measure also runs with each grade's constraints, but it times the trees on
clocks of its own, so its figures are the same at both.

13. Release 1.2: the freeze as an ECO
=====================================

Release 1.2 (commit b9b5798) added the freeze of section 6.2 as an ECO on
release 1.1's final, filled and routed layout. Release 1.1's RTL, scripts
and database were left unchanged. The RTL, model and testbench changes
were patches that make applied to a copy of the sources, and synthesis of
that copy was the reference netlist of the change. A scripted ECO stage
placed six kit gates (two AND4x1, two AND2x2, one INVx1 and one AO21x1, all
RVT) on filler sites beside the solver's phase register and the
``cfg_sweeps`` flops. It took out only the filler on those sites, routed the
new and changed nets incrementally and refilled the gaps. No other released
cell moved, and the clock tree, pins, pin order and outline stayed.

The change was signed off in a configuration of its own,
``lychee_orx-freeze``, with the same locked limits and a ``[frozen]`` table
that kept the ports, pins, pin order, outline, clock tree and placement of
release 1.1's final DEF. Its goals were derived from the planned gates
before the first ECO run. Equivalence with the patched synthesis and with
the patched RTL proved the hand-made gates. Run eco-01 made the ECO and its
sign-off in the work tree, and the clean run release-04 rebuilt it byte for
byte and signed off both configurations. The goals and sign-off's figures
of run release-04 are given in the following table.

============== ===== ========
figure         goal  measured
============== ===== ========
cells_added    <= 12 6
cells_removed  <= 35 0
nets_rerouted  <= 32 16
============== ===== ========

Sign-off's frozen comparison leaves filler cells out, so it counts the six
gates as added and no cell as removed. The stage itself took out 19 filler
cells and put in 2. Setup slack at SS was +39.46 ps and hold slack at FF
+9.39 ps in every mode, against +39.42 ps and +9.39 ps on release 1.1's
layout.

Release 1.3 is built from source with the freeze folded in. The solver,
model, cases and testbench hold the freeze, and the decode of ``SWEEPS = 0``
into one sweep of ``sweeps_latched`` was removed, because the freeze left
it unused (mutant 28 of the change's draw, proved to change no output in
run release-04). The ECO stage, the patched copy, the ``lychee_orx-freeze``
configuration and the stage's fail-once tests are no longer in the tree.
Commit b9b5798 holds them, with the gate list, the derivation of the goals
and the stage's timing checks in its edition of this section, and its
``make signoff`` rebuilds release 1.2.

14. Power recovery
==================

Release 1.3 clocks each SRAM macro and each listed register bank of the
core only in the cycles in which it acts. Each SRAM wrapper clocks its
macro through ``orx_clock_gate`` (the kit's ``ICGx2_ASAP7_75t_SL``), enabled
by the wrapper's ``request_ce`` register, with SE on ``scan_en``. Synthesis
puts one ``ICGx1_ASAP7_75t_R`` on the enable of each gated register bank.
This section derives the power goal of release 1.3 before its first layout.

Every figure of this section is of sign-off run release-04 (commit b9b5798,
configuration ``lychee_orx-freeze``, whose layout is release 1.2's), read by
``tests/analysis/power_baseline.py`` (``make power_baseline
RELEASE_BUILD=<release 1.2 build folder>``). The run's power check times the
whole workload run (266.7 us) at TT in wide mode with extracted parasitics,
and its activity comes from a zero-delay simulation, so glitch power is
counted in neither release. Every figure rests on the macros' typical-only
views and is an estimate.

14.1 Figure and baseline
------------------------

The figure judged is ``core_power_mw``, sign-off's ``power_mw`` less the
28.0 mW IR estimate of the macros (3 mW a 256x64 and 5 mW a 256x128 macro),
which sign-off adds to their own Liberty power. Release 1.2 reads 63.741 mW,
so its figure is 35.741 mW. Its baseline is that figure less the power of
the ``rd_out`` toggles that the testbench's macro model makes after a clock
edge without ``ce_in``, since no such edge reaches a gated macro. The
groups are those of ``tests/analysis/power_groups.py``, with the capture,
ring and scan domains and the cells of no domain in one group. They are
given in the following table, in mW.

================= =========== ============== ========
group             release 1.2 model activity baseline
================= =========== ============== ========
macros            20.473      0.017          20.456
core registers    7.935       0.000          7.935
core clock trees  2.673       0.000          2.673
core logic        3.776       0.001          3.775
capture and ring  0.884       0.000          0.884
total             35.741      0.018          35.723
================= =========== ============== ========

The model's share was estimated per macro from the activity of its
``rd_out`` pins. In the run's activity every ``rd_out`` bit is one for
exactly one cycle at a time (its toggle rate equals twice its one
probability times the clock rate within 1% on the six capture macros), so
the model drove a word of zeros after each edge without ``ce_in``, not a
random word. Reads alone would toggle a bit at a read with probability
2p(1-p), where p is the bit's one probability over read words, taken as its
static probability divided by the share of ``ce_in``. That assumes
successive read words to be independent. The excess over that rate is
49% to 50% of the ``rd_out`` toggles of each capture macro and under 1% of those of
the sums macros. The power taken is that share of the macro instances'
switching power (their output nets are the ``rd_out`` nets alone) and the
same share of the internal power of the cells that read ``rd_out``, split
by toggles over each cell's pins. Those readers are the read registers'
hold gates (``AO32x1``), one a bit. The ``rd_out`` nets are short and each
feeds one gate, so the share is 0.018 mW. Counting every ``rd_out`` toggle
would raise it to at most 0.04 mW, and the bar below would move by less
than 0.02 mW.

14.2 Macro clocks
-----------------

The kit's macro view charges 1.345 pJ on each rising and each falling clock
edge, enabled or not, so a macro's clock-pin power is 2.421 mW at 900 MHz.
Once gated, a macro sees edges only in the cycles with ``ce_in`` set, whose
share is the static probability of its ``ce_in`` pin. The gate's own power
is its Liberty internal energy at the same activity (1.114 fJ on the clock
pin and 1.223 fJ on GCLK a clocked cycle, 0.721 fJ a closed cycle, both
supply pins summed, 30 ps slew), plus its output net, taken as the macro's
25 fF clock pin and 5 fF of wire. The figures per macro are given in the
following table, in mW.

============= ===== ========= ========== ===== ===== ======
macro         ce_in internal  clock pin  gated gate  saving
============= ===== ========= ========== ===== ===== ======
u_cap0_ref0   0.263 2.4275    2.4212     0.637 0.005 1.779
u_cap0_ref1   0.246 2.4271    2.4212     0.597 0.005 1.820
u_cap0_obs    0.266 2.4275    2.4212     0.645 0.005 1.771
u_cap1_ref0   0.246 2.4271    2.4212     0.597 0.005 1.820
u_cap1_ref1   0.263 2.4275    2.4212     0.637 0.005 1.779
u_cap1_obs    0.266 2.4275    2.4212     0.645 0.005 1.771
u_sums0       0.022 2.4214    2.4212     0.054 0.001 2.366
u_sums1       0.022 2.4214    2.4212     0.054 0.001 2.366
total               19.407    19.370     3.865 0.030 15.474
============= ===== ========= ========== ===== ===== ======

The internal power of each macro in release 1.2 is its clock-pin power and
at most 7 uW on its other pins. The macro group keeps its leakage
(1.031 mW) and those pins. The saving column is net of the gate, which is
counted with the clock trees in section 14.4.

14.3 Register clocks
--------------------

Synthesis gates the banks of the following table, 701 bits on 10 gates.
The minimum bank width is 4 bits. A read register loads in the cycle after
a read, so its share is the static probability of its wrapper's
``read_done`` register. The start-latched settings of the aligner
(window, band, frac, gain_i and gain_q) and of the solver (sweeps_latched,
band_latched and floor_latched) load once a start. Their share is the
static probability of the enable net that selects their hold gates. It
agrees with six starts of each unit in the run's 240,046 core cycles. The
run's log reports 1,536 aligner write-backs (six captures of 256 words) and
six correlation updates.

A flop's clock-pin power is not its internal power, which also holds its
data and output toggles. It was taken from the kit's Liberty clock-pin
energy of the flop's cell with the data held and scan off (1.207 fJ a cycle
for ``SDFHx1_ASAP7_75t_R``, both supply pins summed) at the flop's clock
rate, and capped at the flop's own internal power. The cap applies to the
sums read registers, which draw 1.13 fJ a cycle in all. The gate's
own power is the ``ICGx1_ASAP7_75t_R`` Liberty energy at the bank's share,
with an output net of the bank's clock pins and 1 fF of wire each. The
figures per bank are given in the following table, in mW.

=========== ==== ========= ======== ========= ===== ===== ======
bank        bits loads     internal clock pin gated gate  saving
=========== ==== ========= ======== ========= ===== ===== ======
u_cap0_ref0 64   0.2599    0.0741   0.0696    0.018 0.012 0.040
u_cap0_ref1 64   0.2432    0.0734   0.0696    0.017 0.011 0.042
u_cap0_obs  64   0.2600    0.0752   0.0696    0.018 0.012 0.040
u_cap1_ref0 64   0.2432    0.0733   0.0696    0.017 0.011 0.042
u_cap1_ref1 64   0.2599    0.0739   0.0696    0.018 0.012 0.040
u_cap1_obs  64   0.2600    0.0752   0.0696    0.018 0.012 0.040
u_sums0     128  0.0191    0.1304   0.1304    0.003 0.002 0.126
u_sums1     128  0.0191    0.1295   0.1295    0.003 0.002 0.125
u_aligner   40   0.000025  0.0419   0.0419    0.000 0.000 0.042
u_solver    21   0.000025  0.0226   0.0226    0.000 0.000 0.022
total       701            0.7695   0.7420    0.111 0.073 0.558
=========== ==== ========= ======== ========= ===== ===== ======

Gating removes the hold gate in front of each gated bit. In release 1.2,
668 cells that read their own flop's output were found in front of the 701
bits. They are 639 on the read registers, 21 on the solver and 8 on the
aligner. The aligner's gain bits merge the hold with the band select, and
one bit of ``u_sums0`` has no single hold gate. They draw 0.027 mW,
which the planned figure does not credit.

14.4 Planned figure and goal
----------------------------

The planned figure of each group is its baseline less the clock-pin
savings above, plus the gates' own power and a stated allowance. It is
given in the following table, in mW.

================= ======== ======= ===== ========= =======
group             baseline saving  gates allowance planned
================= ======== ======= ===== ========= =======
macros            20.456   15.504  0     0         4.951
core registers    7.935    0.631   0     0.365     7.670
core clock trees  2.673    0       0.103 0.574     3.350
core logic        3.775    0       0     0.189     3.964
capture and ring  0.884    0       0     0.044     0.928
total             35.723   16.135  0.103 1.172     20.863
================= ======== ======= ===== ========= =======

The allowances cover what a new synthesis and layout change and what the
estimate leaves out. The clock trees get two buffers behind each of the 18
new gates at release 1.2's mean power of a core clock cell (8.51 uW), and
10% of the core tree for its rebuild. Registers, logic and the capture and
ring domains get 5% for resizing and buffering on the new layout. The
savings of the leaf clock buffers behind the gates, of the removed hold
gates and of the smaller load on the core tree are not credited.

The bar is 75% of the baseline, 26.79 mW. The planned figure is lower, so
the goal is the planned figure, rounded up to 20.87 mW, 41.6% below the
baseline. It is the goal ``core_power_mw`` of ``signoff/lychee_orx.toml``,
which sign-off reports beside ``power_mw``, and it is not raised after a
run. ``fold_lane_cycles`` stays 77,884 and every other target holds.

The following are estimates and are not measured on release 1.3. The
macros' power rests on the kit's typical-only views. The gates' power
rests on Liberty tables read at one slew and load. The read shares assume
that release 1.3 runs the same workload with the same accesses, since
gating adds no cycle. ``make power_baseline_fail_once`` runs the script on
spoilt inputs (a missing folder, an instance table without a macro or cut
short, an activity file without ``ce_in`` or with a clock rate in text, a
missing kit folder), and every run fails.

14.5 Clock gates by unit
------------------------

Release 1.3 has 22 clock gates, all on the core tree and one level deep.
The units' own gates are those of release 1.2. The gates that synthesis
infers are limited in ``tools/synth.tcl`` to the banks of section 14.3, so
that nothing behind a unit gate, in the capture or ring domain, on a
synchroniser or on the destination of a crossing gets one. The gates of the
routed layout of run gating-01 are given in the following table, as
``tests/measures/clock_gates.py`` lists them.

=========== ======== ================== ===================== ================================
unit        kind     cell               instance              clocks
=========== ======== ================== ===================== ================================
u_aligner   unit     ICGx2_ASAP7_75t_SL u_clock_gate.u_icg    2,168 registers
u_aligner   inferred ICGx1_ASAP7_75t_R  clockgate$_1          window, band, frac, gain_i and
                                                              gain_q settings (40 bits)
u_basis     unit     ICGx2_ASAP7_75t_SL u_clock_gate.u_icg    1,826 registers
u_gram      unit     ICGx2_ASAP7_75t_SL u_clock_gate.u_icg    1,392 registers
u_solver    unit     ICGx2_ASAP7_75t_SL u_clock_gate.u_icg    3,444 registers
u_solver    inferred ICGx1_ASAP7_75t_R  clockgate$_1          sweeps, band and floor settings
                                                              (21 bits)
u_cap0_ref0 macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_cap0_ref0 inferred ICGx1_ASAP7_75t_R  clockgate$_1 (top)    rdata (64 bits)
u_cap0_ref1 macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_cap0_ref1 inferred ICGx1_ASAP7_75t_R  clockgate$_4 (top)    rdata (64 bits)
u_cap0_obs  macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_cap0_obs  inferred ICGx1_ASAP7_75t_R  clockgate$_5 (top)    rdata (64 bits)
u_cap1_ref0 macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_cap1_ref0 inferred ICGx1_ASAP7_75t_R  clockgate$_3 (top)    rdata (64 bits)
u_cap1_ref1 macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_cap1_ref1 inferred ICGx1_ASAP7_75t_R  clockgate$_2 (top)    rdata (64 bits)
u_cap1_obs  macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_cap1_obs  inferred ICGx1_ASAP7_75t_R  clockgate$_6 (top)    rdata (64 bits)
u_sums0     macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_sums0     inferred ICGx1_ASAP7_75t_R  clockgate$_8 (top)    rdata (128 bits)
u_sums1     macro    ICGx2_ASAP7_75t_SL u_macro_gate.u_icg    the macro's clock pin
u_sums1     inferred ICGx1_ASAP7_75t_R  clockgate$_7 (top)    rdata (128 bits)
=========== ======== ================== ===================== ================================

The wrappers are flattened by synthesis, so the gates of their read
registers take names at the top. Each gate's enable is a register or the
enable logic of its bank, launched on the core clock one edge ahead of the
edge that it passes. The macro gates' enable is the wrapper's
``request_ce`` itself. The gates add no cycle and no port, flop or
crossing, so the 12 scan chains keep their lengths.

14.6 Outline
------------

Release 1.3 keeps release 1.2's die (223.56 x 149.04 um), pins, pin order
and macro placement. Gating removes the hold gates in front of the gated
bits, so the starting utilisation of the scan-swapped gated netlist on that
die is 53.53%, against 53.93% in release 1.2. It stays within the 54% and
1.0 point of the floorplan check, so the floorplan's own sizing gives the
same die and the LEF view stays that of release 1.2.

14.7 Results
------------

The gated layout was built from synthesis and signed off whole in run
gating-01, and the clean run release-05 rebuilt it byte for byte and
signed it off with the same figures. Its power of the workload against the baseline and the planned
figure of section 14.4 is given in the following table, in mW. Every figure
is an estimate, since the macros have typical-only views.

================= ======== ======= =======
group             baseline planned gated
================= ======== ======= =======
macros            20.456   4.951   4.947
core registers    7.935    7.670   7.368
core clock trees  2.673    3.350   2.464
core logic        3.775    3.964   3.548
capture and ring  0.884    0.928   0.938
core_power_mw     35.723   20.863  19.265
================= ======== ======= =======

``core_power_mw`` is 46.1% below the baseline, within the goal of 20.87 mW
and the bar of 26.79 mW, and ``power_mw`` fell from 63.74 to 47.27 mW. The
capture and ring group drew 0.010 mW more than its planned share, of
which its capture clock tree drew 0.331 mW. Only the total is a goal. Setup slack at
SS is +41.4 ps and hold slack at FF +11.6 ps in every mode, and every
gate's enable has +650 ps of setup and +89.5 ps of hold or more. The core
tree's skew rose from 15.8 to 28.1 ps at SS and its insertion from 239.3 to
251.1 ps, within the limits of section 9.3.

15. Speed grades
================

Release 1.4 signs off one layout at two speed grades. The standard grade
is the requirements as they stand. The fast grade runs the core clock at
1 GHz for the chip's faster product, with every other clock, mode, corner,
limit, port budget and cycle count unchanged. Each grade has its own
sign-off configuration and design description, as given in the following
table.

======== =================== ======== ========== =================== ====================
grade    configuration       core_clk setup unc. design description  constraints
======== =================== ======== ========== =================== ====================
standard ``lychee_orx``      1.111 ns 33.3 ps    ``design.json``     ``grade_900m.sdc``
fast     ``lychee_orx_1g``   1.000 ns 30.0 ps    ``design_1g.json``  ``grade_1g.sdc``
======== =================== ======== ========== =================== ====================

15.1 Constraints
----------------

Each grade file sets the core period alone. ``clocks.sdc`` sources the file
that ``ORX_GRADE`` names, and the setup uncertainty (3% of the period), the
coefficient port's delays (45% of the period, 450 ps at the fast grade) and
the bounds of the reset and of every crossing whose bound is the core
period follow from it. Hold uncertainty stays 8 ps. Crossings, exceptions,
case analysis and clock groups are those of release 1.3. A tool that reads
the constraints without ``ORX_GRADE`` stops, so that no run times one grade
with the other's period.

Synthesis maps at the standard grade. Every layout stage, from the
floorplan to the hold repair, reads the fast grade's constraints, and each
configuration times the routed layout with its own grade's. The design
description of the fast grade gives the core clock as 1.000 ns, so its
testbench runs, gate-level runs and power run at that period through the
bench's ``+period_ns`` argument. The testbench is the locked one of release
1.3.

15.2 Trial
----------

Release 1.3's netlist was placed and its trees built under the fast
grade's constraints (run trial-01, commit b822770). Before repair, wide
mode at SS missed 1 GHz on 44 endpoints by up to 59.6 ps (total 561 ps),
every one a core path of arithmetic. The failing paths by cause are given
in the following table (``make failing_paths``, which classes each path by
the first cause that holds).

========================= ===== ========= ===================================
cause                     paths worst ps  units
========================= ===== ========= ===================================
logic depth               23    -59.6     Gram lanes, aligner, basis, solver
fanout                    21    -25.3     aligner, solver, Gram lanes, basis
macro access              0     --        --
clock gate enable         0     --        --
wire and placement        0     --        --
hold buffers on the path  0     --        --
========================= ===== ========= ===================================

Every failing path is a multiplier or adder chain of 17 to 28 cells
between two core registers, with about 40 ps lost to on-chip variation on
the clock paths. The flow's repair after the trees (sizing, buffering and
Vt swap within the kit's LVT, SLVT and RVT cells) closed all of them at
the tree stage: +19.0 ps at SS at the fast grade and +126.7 ps at the
standard grade, with hold met, SLVT at 5.64% of cells and 67,119 cells
against release 1.3's 67,512 at the same stage. So the fixes stop at the
first two of the planned order (placement as released, then Vt swap and
sizing by the repair). Synthesis mapping and RTL retiming were not needed.
Mapping at 1.000 ns was tried, and gave 1,343 more synthesised cells,
116.6 um2 more area and 2.1 ps less slack after repair.

15.3 Area budget
----------------

The die, core, pins, pin order, macro placement and power grid are those of
release 1.3, fixed in the floorplan stage rather than derived from the
netlist, so the LEF view equals release 1.3's. The cells of the
scan-swapped netlist may take at most 55.0% of the core with the macros,
10,428 um2 (55.0% of the 31,728 um2 core less 7,022 um2 of macros). The
netlist is release 1.3's, at 53.53% (9,961.1 um2). The floorplan holder
checks the budget on every synthesis (``CELL_AREA_BUDGET`` of
``flow/variants/lychee_orx.mk``).

15.4 Planned power of the fast grade
------------------------------------

The fast grade's figure is ``core_power_mw`` as in section 14.1, from the
workload run with the core clock at 1.000 ns. Its planned figure by group
is release 1.3's sign-off figure (run release-05) with its internal and
switching parts scaled by 1.111 ns / 1.000 ns, plus the cost of the trial's
fixes. The capture and ring group keeps its own clocks and is not scaled.
The cost is the difference between the flow's tree-stage estimates
(``make power_estimate``) of release 1.3's layout and of the trial's
repaired layout, both at the standard grade's activity, scaled the same
way. Leakage is taken from the estimates and is not scaled. An allowance
of 1% of the total covers the setup and hold repair of the routing stages
at the faster clock, which the tree-stage estimate does not see.
``tests/analysis/power_plan.py`` (``make power_plan``) derives the figures
in the following table, in mW.

================= ======= ====== ====== ======= ===========
group             1.3     scaled cost   planned standard
================= ======= ====== ====== ======= ===========
macros            4.947   5.382  -0.001 5.381   4.946
core registers    7.368   8.185  +0.020 8.205   7.387
core clock trees  2.464   2.736  -0.044 2.692   2.424
core logic        3.548   3.939  +0.066 4.005   3.609
capture and ring  0.938   0.938  -0.032 0.906   0.906
route allowance   --      --     --     0.212   --
core_power_mw     19.265  --     --     21.400  19.272
================= ======= ====== ====== ======= ===========

The two estimates are 19.507 mW and 19.516 mW. The repair added logic and
register power and took some from the clock trees and the capture and ring
domains, where fewer hold buffers were placed. The planned figure, rounded
up to 21.41 mW, is the goal ``core_power_mw`` of
``signoff/lychee_orx_1g.toml``. It is set before the first routed layout of
the change and is not raised after a run. The standard grade keeps its goal
of 20.87 mW, against an expected 19.27 mW. Every figure rests on the
macros' typical-only views and is an estimate.

15.5 Result
-----------

Release 1.4's layout is signed off at both grades (run release-06). At
1 GHz setup slack at SS is +29.0 ps in wide and narrow mode, and at
900 MHz +136.7 ps. Hold slack is +4.8 ps in shift mode at SS and +6.1 ps
at FF in every mode, at both grades. The layout has 67,724 placed cells,
5.17% of them SLVT, and 2,288 hold buffers. ``core_power_mw`` is
19.281 mW at the standard grade and 21.186 mW at the fast grade, within
20.87 and 21.41 mW. The core tree's insertion is 263.0 ps and its skew
18.1 ps at SS, and every synchroniser into ``core_clk`` holds at least
+807.0 ps of settling slack at the fast grade (section 9.5).

16. Four-lane derivative
========================

The four-lane derivative is the same block built with ``LANES = 4``, for
the chip that adapts twice as fast. It is a second layout of the same
sources on an outline of its own, signed off under its own level and
configuration ``lychee_orx_l4`` at the standard grade (``core_clk`` at
900 MHz). There is no fast grade of the derivative. Function, every
handshake, latency and cycle count, coefficient freeze and the clock gates
are those of release 1.4, whose two-lane layout and hand-off stay as
released. The cell name stays ``lychee_orx``, since a chip takes one
variant.

16.1 Lane count and build
-------------------------

The top level's ``LANES`` takes its default from the Verilog macro
``ORX_LANES``, which is 2 where it is not defined. The derivative's design
description ``design_l4.json`` defines it as 4. Synthesis, the equivalence
proof of the stitched netlist and every own simulation of the derivative
read the define from that description (``flow/design_defines.py``), and
sign-off passes it to its benches, gate-level runs, mutants and proofs. The
locked testbench infers the lane count from the fold bursts. The following
table gives what differs between the two layouts.

===================== =================================== ====================================
item                  two lanes (release 1.4)             four lanes (derivative)
===================== =================================== ====================================
design description    ``design.json``, ``design_1g.json`` ``design_l4.json`` (``ORX_LANES=4``)
configurations        ``lychee_orx``, ``lychee_orx_1g``   ``lychee_orx_l4``
layout grade          1 GHz                               900 MHz
layout settings       ``flow/variants/lychee_orx.mk``     ``flow/variants/lychee_orx_l4.mk``
build folder          ``build``                           ``build/l4``
make targets          ``make TARGET``                     ``make l4_TARGET``
core                  219.240 x 144.720 um (release 1.3)  229.824 x 151.200 um (16.4)
scan chains           by location within each domain      one clock branch after another
rx hold in shift mode none asked of the chip              50 ps (16.8)
===================== =================================== ====================================

Each variant's settings file names its description, build folder, grades,
sign-off configurations, pinned core and area budget, and the two stitch
and shift-mode settings of section 16.8. Every stage's content stamp holds
them, so a changed setting rebuilds the stages that read it.

16.2 Throughput
---------------

A capture takes 38 passes of 512 cycles, 19,456 Gram cycles (section 1.2).
The other band's capture (937 cycles wide, 1,875 narrow), alignment (about
5,000) and solve (about 4,500) fit inside them. The workload run of the
locked testbench measures ``fold_cycles`` at 19,490 and prints ``FIGURE
lanes 4``, so ``fold_lane_cycles`` is 77,960 against the goal of 81,900
(run l4-function-01). The 34 cycles above the Gram cycles are the passes'
overhead, 30 cycles at two lanes (38,942 against 38,912).

16.3 Size
---------

The trial synthesis (run l4-trial-01) gives the cells of each unit in the
following table, beside the two-lane synthesis of release 1.4 and the
four-lane column of run synth-01, which was made with the RTL of the first
release.

============== ========= ========== ==============
unit           two lanes four lanes synth-01, four
============== ========= ========== ==============
orx_solver     19,077    18,970     19,838
orx_basis      11,728    16,668     16,615
orx_gram       8,335     13,873     14,191
orx_aligner    13,737    13,838     14,349
orx_cdc_fifo   2,880     2,887      2,873
orx_ring       1,521     1,529      1,560
orx_cap_writer 733       736        741
orx_sequencer  451       454        460
orx_rx_front   297       299        298
top level      3,697     3,649      4,902
total          62,456    72,903     75,827
registers      12,282    13,704     13,704
============== ========= ========== ==============

Two more lanes add 10,447 synthesised cells, 4,940 in the basis generator
(two more term slots and their multipliers) and 5,538 in the Gram engine.
The solver and the top level are smaller than in synth-01 because of the
power recovery of release 1.3 (gated banks in place of hold muxes). The tree
stage of the trial holds 77,167 placed cells. Release 1.4 grew by 8.4%
from synthesis to its routed layout, so the derivative's planned placed
cells are about 79,000, 1.58 times the requirements' estimate of 50,000,
which was made for four lanes. Nothing was padded or cut. Sign-off's cell
ceiling is the locked 100,000, twice that estimate.

16.4 Outline and area budget
----------------------------

The floorplan stage derives the derivative's core from the trial's
scan-swapped netlist (11,568.8 um2 of cells and 7,022.4 um2 of macros). It
takes whole 2.16 um steps of core height and whole sites of width, keeps
the die aspect within 1.49 to 1.51, and picks the core whose starting
utilisation lies within 53.0 to 54.0% and nearest 53.5%. A step of height
moves the utilisation by about 1.5 points and the aspect window allows
about 0.8 point, so that window always holds a core. The result, pinned in
the derivative's settings from then on, is given in the following table.

=========================== ==================================
item                        value
=========================== ==================================
die                         234.144 x 155.520 um, 36,414.1 um2
die aspect                  1.5056
core                        229.824 x 151.200 um (70 steps, 4,256 sites)
core area                   34,749.4 um2
starting utilisation        53.50%
area budget at 55.0%        12,089 um2 of cells
room above the trial        520 um2 (4.5%)
=========================== ==================================

The floorplan holder checks the budget on every synthesis of the derivative
(``CELL_AREA_BUDGET``), in CI and in the whole build. The die area joins
the derivative's locked limits after this trial, before its first routed
layout. The plan's estimate of about 236 x 158 um rested on 11,952 um2 of
cells, 3% more than the trial's.

16.5 Floorplan
--------------

The floorplan follows the data flow of section 10 and is computed from the
derivative's die by the same queries, not copied. The capture row starts
at x = 22.194 um, with 12.00 um pin channels, and ends at 159.550 um. The
sums pair stands flush with the north and east core edges from x = 187.488
to 231.964 um, its 11.04 um channel opening south. The pins keep release
1.4's edges and order, spaced over the derivative's edges, and the clock
roots stand beside their pins. Placement puts the units where the data
flow asks, as the following table of the trial's tree stage shows
(``tests/analysis/unit_placement.py``, centroids and the middle 80% of each
unit's cells, um).

============== ====== ===== ============== =============
unit           x      y     x, middle 80%  y, middle 80%
============== ====== ===== ============== =============
orx_cdc_fifo   12.5   44.5  5.1 to 20.6    24.3 to 61.8
orx_rx_front   6.1    75.6  2.3 to 12.1    21.9 to 140.7
orx_aligner    100.4  72.3  56.4 to 136.1  53.7 to 94.5
orx_basis      46.1   109.3 19.2 to 71.2   73.2 to 141.5
orx_gram       122.8  126.0 85.1 to 170.9  109.1 to 144.7
orx_solver     185.2  51.1  157.9 to 216.0 17.0 to 89.1
============== ====== ===== ============== =============

The capture domain lies in the west strip, the aligner over the capture
row, the basis generator north of its west half, the four Gram lanes
between the basis generator and the sums pair, and the solver in the
south-east corner under the sums pair, by the coefficient pins.

16.6 Power grid
---------------

The grid is section 11's, with its straps laid over the derivative's core.
The chip's 50 um bump grid feeds it at 20 VDD and 19 VSS points on the M9
straps, which ``signoff/lychee_orx_l4.layout.toml`` holds as the power
grid stage wrote them for this die (``make l4_power_sources`` compares
them). Static IR drop must stay within 3% per rail on the derivative's own
grid, which its routed layout will show.

16.7 Planned power
------------------

The requirements set no power target. The derivative's figure is
``core_power_mw`` as in section 14.1, on the four-lane workload run at
900 MHz. Its planned figure by group is release 1.4's sign-off figure at
900 MHz (run release-06), with its switching and internal part scaled by
that group's activity in the four-lane workload against the two-lane one
and its leakage by the group's cell count, plus the trial's cost and an
allowance of 1% of the total for the repair of the routing stages. The
macros' ratio is the sum of their ``request_ce`` shares on the RTL, since a
gated macro draws its clock-pin energy only in those cycles (1.5964 at two
lanes, 1.6874 at four). The registers, clock trees, and capture and ring
domains take the ratio of the flow's tree-stage estimates (``make
power_estimate`` and ``make l4_power_estimate``), whose clocks have real
slews only once the trees are built. Core logic takes the ratio of the
placed estimates, and the tree stage's own change of it is the trial's
cost. ``tests/analysis/power_plan_l4.py`` (``make power_plan_l4``) derives
the figures of the following table, in mW.

================= ======= ===== ====== ====== ======= ============
group             1.4     ratio scaled cost   planned placed, est.

================= ======= ===== ====== ====== ======= ============
macros            4.947   1.057 5.170  0      5.170   5.177
core registers    7.369   1.322 9.741  -0.001 9.740   10.047
core clock trees  2.549   1.235 3.148  -0.003 3.145   1.460
core logic        3.526   1.563 5.499  -0.049 5.450   5.614
capture and ring  0.890   1.056 0.940  +0.004 0.944   0.735
route allowance   --      --    --     --     0.244   --
core_power_mw     19.281  --    --     --     24.694  23.033
================= ======= ===== ====== ====== ======= ============

The macro group rises by 4.5%, because the basis generator's reads do not
double: the capture macros change by -1.4 to +5.8% and the sums macros by
1.95 times. The Gram lanes' summed active share rises from 1.946 to 3.789,
and the aligner's and solver's gates load about twice as often. The cost
is the higher SLVT share (9.60% of the tree stage's instances against
release 1.4's 4.88%, +0.036 mW of leakage, almost all in logic) less
0.085 mW of tree-stage logic, since the derivative's tree stage holds 406
fewer hold buffers by the fixes of section 16.8. The last column is the
flow's estimate of the derivative's placed stage, whose clocks are still
single nets. Release 1.4's tree-stage estimate times the ratio of its
sign-off figure to that estimate gives 24.72 mW for the derivative, within
0.1% of the plan. The planned figure, rounded up to 24.70 mW, is the goal
``core_power_mw`` of ``signoff/lychee_orx_l4.toml``, set before the first
routed layout of the derivative and not raised after a run. Every figure
rests on the macros' typical-only views and is an estimate.

16.8 Hold margin and hold buffers
---------------------------------

Release 1.4's sign-off read 3.4 to 4.7 ps less hold than the flow's own
extraction of its routed layout, against the 2 ps of section 9.4, so the
6 ps kept for the chip's flat timing were not whole in shift mode at SS.
Run hold-margin-01 timed every hold endpoint of that layout as the flow
does and set it beside sign-off's figure for the same endpoint. Two causes
account for the difference. The router's extraction reads 11% more wire
capacitance than sign-off's, from the same rules, so short paths read
slower against their clocks. The shift-mode port budgets count from a
reference register that the flow picks before it reads the parasitics, and
once for both corners, where sign-off picks on extracted arrivals in each
corner. The following table gives the difference near the margin by
endpoint class (sign-off less the flow, ps, at FF unless named).

===================== =============== ==========================
class                 router's        sign-off's extraction, read
                      extraction      before the constraints
===================== =============== ==========================
register to register  -2.25           -0.10
scan links            -2.74           -0.12
macro pins            -4.52           -0.12
synchronisers         -1.35           -0.04
shift-mode inputs, SS -4.62           -1.15
===================== =============== ==========================

The derivative's routed stages therefore time on sign-off's extraction:
the hold repair after detailed routing extracts the routed DEF with
sign-off's rules and commands in a session of its own, reads the
parasitics ahead of the constraints, and keeps its margin of 8 ps (6 ps for
the chip's flat timing and 2 ps for the reference register's residue,
measured at 1.15 and 1.66 ps). The final stage extracts the same way. On a
copy of release 1.4's detailed routing, the corrected repair added 10
cells and ended at +8.13 ps at FF and +22.65 ps at SS on sign-off's
extraction, so sign-off's hold of every mode and corner is expected at
6 ps or more. The two-lane layout keeps the router's extraction and its
figures, so that it rebuilds byte for byte (``EXTRACTION`` in each
variant's settings). On the derivative's routed layout the difference near
the margin is within 0.2 ps in every class, mode and corner, and sign-off
reads +8.12 ps of hold at FF and +21.70 ps in shift mode at SS (run
l4-route-01).

Two groups of release 1.4's 2,288 hold buffers come from the flow. Scan
links between two clock branches (the ungated tree and each gate's tree)
carried 486 buffers on 1,892 links, against 99 on the 10,264 links within
one branch. The derivative's chains therefore walk each domain one clock
branch after another (``SCAN_BY_BRANCH``), so that a chain leaves a branch
only where the branch ends. The receiver inputs carried two buffers each in
shift mode (196), because the shift-mode budget asked no hold of the chip
and their pin-to-register paths take about 9 ps. In shift mode the
deframers drive these inputs from their own scan flops on the chip's
scan_clk, so the derivative's chip is asked to hold each bit 50 ps past the
block's mean scan_clk arrival (``SHIFT_RX_HOLD``, and sign-off's shift-mode
port entry of ``signoff/lychee_orx_l4.layout.toml``). That covers the port
registers' 30 ps of allowed lateness, the 8 ps hold uncertainty, the 8 ps
margin and the registers' own hold, less the 9 ps path. The integration
notes state it. On the trial's tree stage the two fixes brought the hold
buffers from 1,892 to 1,486, with the other settings equal (run
l4-trial-01).

16.9 Verification and CI
------------------------

The derivative's own checks are release 1.4's at 900 MHz. The locked
testbench's twelve runs, coverage and mutants run under ``lychee_orx_l4``
with its description's define. The capture-domain, four-state and macro
clock simulations take the define from the description, print the lane
count they built, and fail where it differs from the define. The project's
own tests added for the derivative, for release 1.4's open test items,
for the survivors of release 1.6's mutant draws and for the aligner's
abort, are given in the following table with the runs that record them.

=============================== ================================================ ==============
test                            what it shows                                    run
=============================== ================================================ ==============
``make gram_plan``              every Gram entry from reset and after an abort   l4-function-01
                                in each pass, at both lane counts
``make mutant_power_proof``     four-lane mutant 3 changes no output             l4-function-01
``make mutant_aligner_proof``   mutant 29 changes no output of the aligner, by   mutants-05
                                2-induction with every input free
``make macro_words``            the workload of both variants with macros that   macro-words-01
                                start and idle on random words
``make capture_domain_draw``    the capture-domain seeds 6 and 32 at every grade l4-function-01
                                of the variant
``make lane_defines_fail_once`` the own simulations stop on a lane count that    l4-function-01
                                differs from the define
``make launch_rule_proof``      the sequencer never starts the Gram engine while survivors-01
                                it is busy, which mutant 111's proof assumes
``make rate_interlock_proof``   mutant 109 changes no launch while both receiver survivors-01
                                clocks run and ring_clk's period is over 6.2 ns
``make rate_switch``            ten live switches each way during captures at    rate-switch-02
                                every grade, with the shortest pulse
``make hold_difference``        sign-off's hold less the flow's by endpoint      l4-route-01
                                class, on the variant's routed layout
``make bus_detour``             the capture macros' read buses against their     l4-route-01
                                half-perimeter
``make vt_recovery_power``      the workload power before and after the Vt       l4-route-01
                                recovery
``make ring_transfer``          the ring's registers reach the core and capture  core-late-01
                                domains across their resets, and no copy takes
                                a changing register, with the core also at five
                                times its period
``make lane_saturation``        a Gram lane's overflow flag and fold against a   release-08
                                model, with the accumulators at both limits
``make aligner_abort``          the aligner aborted at every edge of a job ends  aligner-abort-01
                                its memory traffic within 8 cycles with no done
                                and its results held, and the next job equals
                                the model (in CI, with its spoilt copies)
=============================== ================================================ ==============

CI checks the derivative as it checks the released block, beside it: lock,
design and bench, coverage and mutants, synthesis and the flow through
scan stitching with the floorplan holder and the area budget, the early
check on the stitched design and the equivalence proof of the stitched
netlist against the RTL with the define.

16.10 Routed layout
-------------------

The derivative's routed stages are release 1.4's, with two settings of its
own in ``flow/variants/lychee_orx_l4.mk``. The hold repair and the final
stage time on sign-off's extraction (section 16.8), and the hold repair
stage first swaps SLVT cells back to LVT wherever setup at SS keeps a
floor of 15 ps. The floor is the route repair's setup margin of 11 ps (1%
of the period, for what extraction adds over the global route's estimate)
and 4 ps for the hold cells that follow, which can take setup slack. The
two flavours of a cell share footprint and pins, so the swap changes no
wire, and the cells from the clock pins through the muxes, trees and gates
keep their flavour so that no clock arrival moves.

The following table gives the routed layout's figures against the trial's
(run l4-route-01).

======================== ================ ==================
figure                   trial            routed
======================== ================ ==================
setup at SS              +22.0 ps (GR)    +16.1 ps, sign-off
hold at FF               +10.1 ps (tree)  +8.1 ps, sign-off
SLVT share               10.62% placed    3.36%
hold buffers             1,486 (tree)     1,672
cells                    77,167 (tree)    77,359
core_power_mw            24.694 planned   24.302, sign-off
======================== ================ ==================
