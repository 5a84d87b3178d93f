..
   ===========================================================================
   interface.rst : Lychee-ORX ports, protocols and registers
   ===========================================================================

#######################################
Lychee-ORX interface specification
#######################################

This document gives what is seen at the ports and registers of
``lychee_orx``. It is complete enough to verify the block from. Data flow,
formats and algorithms are in the Lychee-ORX block specification.

This edition describes releases 1.2 and 1.3, which are the same at the
ports and registers. They differ from release 1.1 only in the meaning of
``SWEEPS = 0``, which freezes adaptation (4.4). Each row or paragraph that
changed names the release from which it applies.

The four-lane derivative (level ``lychee_orx_l4``) has the same ports,
protocols, register map and reset behaviour, and every handshake and
latency given here. Only its pace differs: in sustained operation a capture
folds into its band's sums every 19,490 ``core_clk`` cycles against 38,942
at two lanes, so ``FOLDS0`` and ``FOLDS1`` advance, and coefficient
increments arrive, about twice as often. In shift mode it asks the chip to
hold the receiver inputs 50 ps (integration notes, section 10).

1. Ports
========

The block's ports are listed by edge in the following table. All outputs
come from flops.

================== ===== === ========= ===========================================
port               width dir clock     function
================== ===== === ========= ===========================================
rx_data            96    in  capture   [31:0] band-0 reference, [63:32] band-1
                                       reference, [95:64] observation of rx_band
rx_valid           1     in  capture   sample valid
rx_band            1     in  capture   band of the observation
rx_cap_req         1     out capture   capture request
rx_band_sel        1     out capture   band requested
rx_gain_step       6     out capture   receiver gain step of rx_band_sel
coef_ready         1     in  core_clk  actuator ready
coef_valid         1     out core_clk  increment valid
coef_data          32    out core_clk  [15:0] I, [31:16] Q, Q4.12
coef_index         4     out core_clk  coefficient index 0 to 15
coef_band          1     out core_clk  band of the increment
ring_in            8     in  ring_clk  ring byte in
ring_in_frame      1     in  ring_clk  first byte of a frame
ring_out           8     out ring_clk  ring byte out
ring_out_frame     1     out ring_clk  first byte of a frame
core_clk           1     in            900 MHz core clock, 1 GHz in the fast grade
obs_w_clk          1     in            491.52 MHz wide-mode capture clock
obs_n_clk          1     in            245.76 MHz narrow-mode capture clock
ring_clk           1     in            100 MHz ring clock
scan_clk           1     in            100 MHz scan shift clock
rst_n              1     in  async     reset, active low
test_mode          1     in  static    selects scan_clk in every domain
scan_en            1     in  scan_clk  scan shift enable
scan_in            12    in  scan_clk  scan chain inputs
scan_out           12    out scan_clk  scan chain outputs
================== ===== === ========= ===========================================

The rx ports are on the west edge, the coef ports on the east edge, and all
others on the north edge. ``rx_data`` carries 16-bit I in the low half and
Q in the high half of each 32-bit field.

2. Receiver port
================

2.1 Capture
-----------

The port runs on the capture clock, which is ``obs_w_clk`` when
``CAP_RATE = 0`` and ``obs_n_clk`` when ``CAP_RATE = 1``. The receivers
launch ``rx_data``, ``rx_valid`` and ``rx_band`` on the rising edge of the
selected clock.

1. The block raises ``rx_cap_req`` with ``rx_band_sel`` and ``rx_gain_step``
   of the requested band. ``rx_band_sel`` and ``rx_gain_step`` are stable
   while ``rx_cap_req`` is high.
2. From the first rising edge at which ``rx_cap_req`` is high, the block
   stores every sample with ``rx_valid = 1`` and ``rx_band = rx_band_sel``,
   in order. Samples of the other band, and samples while ``rx_cap_req`` is
   low, are ignored.
3. ``rx_cap_req`` falls at the edge that stores the 512th sample. The
   receivers may go on sending, and the block ignores it.

The block never stalls the receivers. Gaps in ``rx_valid`` are allowed.

2.2 Flush
---------

A capture is flushed when ``CTRL.RUN`` falls, ``CTRL.CLEAR`` is written or
``CAP_RATE`` changes while it is in progress. A capture is in progress until
its 512th sample has crossed into the core domain and been written to its
set. ``rx_cap_req`` then falls
within 12 capture clock cycles of the change reaching the core's copy of the
configuration, and the samples stored so far are discarded.
The capture is later requested again from its first sample. A flushed
capture produces no coefficients.

2.3 Reset
---------

``rx_cap_req`` falls as soon as ``rst_n`` is low, whether or not the capture
clock runs, and stays low until the block requests a capture after reset.
No sample is accepted while the capture domain is in reset.

3. Coefficient port
===================

The port is a valid/ready interface on ``core_clk``. An increment transfers
at a rising edge at which ``coef_valid`` and ``coef_ready`` are both high.
Once ``coef_valid`` is high, it and ``coef_data``, ``coef_index`` and
``coef_band`` hold until the transfer. A solve sends 16 increments, index 0
to 15 in order, all of one band. From release 1.2 on, a frozen solve sends
none (4.4). Each increment is added by the actuator to its coefficient
``coef_index`` of band ``coef_band``. ``coef_valid`` is 0 while the core
domain is in reset.

A CLEAR or a change of ``CAP_RATE`` during a transfer lets the increment on
the port complete and drops the rest of the set. The next capture of that
band waits until all 16 increments of its last solve are accepted. Since the
solver serves one band at a time, a held transfer also stops the other band
after at most one more capture of it.

4. Register ring
================

4.1 Frames
----------

The ring carries one byte a ``ring_clk`` cycle. A frame has four bytes, and
``ring_in_frame`` is high with the first. The bytes are given in the
following table.

==== ====================================================
byte contents
==== ====================================================
0    node address
1    [7] 1 for a write, 0 for a read; [6:0] register
2    data [7:0]
3    data [15:8]
==== ====================================================

The block is node ``0x12``. Every byte and the frame flag pass from
``ring_in`` to ``ring_out`` with a latency of one ``ring_clk`` cycle. In a read
addressed to this node, bytes 2 and 3 leave with the register's value. In a
write addressed to this node, the register takes bytes 2 and 3 at the cycle
after byte 3 arrives, and the frame passes unchanged. Frames to other nodes
pass unchanged. A frame flag in the middle of a frame starts a new frame and
abandons the old one. After a ring reset, bytes pass unchanged until the first
frame flag.

4.2 Register map
----------------

The registers are 16 bits wide. They are listed in the following table.
Unlisted addresses read 0 and ignore writes, and unlisted bits read 0.

==== ============ ==== ======= ================================================
addr name         kind reset   function
==== ============ ==== ======= ================================================
0x00 ID           RO   0x4F58  block identifier
0x01 CTRL         RW   0x0000  [0] RUN; [1] CLEAR, write 1 to clear, reads 0
0x02 CAP_RATE     RW   0x0000  [0] 0 wide (obs_w), 1 narrow (obs_n)
0x03 FORGET_K     RW   0x0004  [3:0] forgetting shift k of the fold; 0 keeps
                               the whole history
0x04 SWEEPS       RW   0x0004  [3:0] Gauss-Seidel sweeps, above 8 as 8.
                               0 freezes adaptation from release 1.2 on
                               (4.4) and acts as 1 in release 1.1
0x05 LAG_WIN      RW   0x0008  [3:0] lag window W, lags -W to +W
0x06 FRAC_SEL     RW   0x0000  [2:0] fractional delay f/8 of a sample
0x07 GAIN0_I      RW   0x4000  band-0 gain, real part, Q2.14
0x08 GAIN0_Q      RW   0x0000  band-0 gain, imaginary part, Q2.14
0x09 GAIN1_I      RW   0x4000  band-1 gain, real part, Q2.14
0x0A GAIN1_Q      RW   0x0000  band-1 gain, imaginary part, Q2.14
0x0B DIAG_FLOOR   RW   0x0040  floor of the scaled diagonal; 0 acts as 1
0x0C GAIN_STEP    RW   0x0000  [5:0] band-0 rx_gain_step, [13:8] band-1
0x10 STATUS       RO   --      [0] IDLE, [1] CAP_IDLE, [2] CLEAR_BUSY,
                       W1C     [3] EN_W, [4] EN_N, [5] SAT0, [6] SAT1
0x11 DELAY0       RO   0x0000  [5:0] band-0 integer delay, signed
0x12 DELAY1       RO   0x0000  [5:0] band-1 integer delay, signed
0x13 WIN0_LO      RO   0x0000  [8:0] band-0 valid window, first sample
0x14 WIN0_HI      RO   0x0000  [8:0] band-0 valid window, last sample
0x15 WIN1_LO      RO   0x0000  [8:0] band-1 valid window, first sample
0x16 WIN1_HI      RO   0x0000  [8:0] band-1 valid window, last sample
0x17 FOLDS0       RO   0x0000  completed Gram runs of band 0, modulo 2^16
0x18 FOLDS1       RO   0x0000  completed Gram runs of band 1, modulo 2^16
==== ============ ==== ======= ================================================

SAT0 and SAT1 are sticky and clear when 1 is written to their bit. A
saturation in the same cycle as the clear leaves the bit set. FOLDS0 and
FOLDS1 clear only at reset. CLEAR and a rate change leave SAT0, SAT1, FOLDS0,
FOLDS1, DELAY0, DELAY1 and WIN0_LO to WIN1_HI as they are.

4.3 Register timing
-------------------

A write reaches the core's copy of the configuration within 12 ``ring_clk``
cycles of its last byte. The core uses ``FORGET_K`` from the start of each
Gram run, ``SWEEPS`` and ``DIAG_FLOOR`` from the start of each solve, and
``LAG_WIN``, ``FRAC_SEL`` and the gains from the start of each alignment, so a
write never changes a job in progress. ``GAIN_STEP`` reaches ``rx_gain_step``
before the next capture request. The status registers are snapshots of the
core's state, at most 12 ``ring_clk`` cycles old. A status read at least 24
``ring_clk`` cycles after the last byte of a write therefore shows the core's
state after the write took effect.

Writes that meet on one resource have the following outcomes.

* CLEAR while a clear is running restarts the clear.
* A CLEAR whose last byte arrives while the core domain is in reset, or
  within 3 ``ring_clk`` cycles after it leaves reset (at the second
  ``core_clk`` edge after its clock runs), may be taken by the clear that
  follows the reset instead of restarting it.
* A ``CAP_RATE`` write that does not change the value does nothing.
* ``RUN = 1`` during a clear takes effect when the clear ends.
* Two writes within 12 ``ring_clk`` cycles are both applied, in order.
* A ``SWEEPS`` write during a solve leaves that solve as it started. It runs
  the sweep count that it read at its start, and the next solve to start
  uses the new value.

4.4 Coefficient freeze
----------------------

From release 1.2 on, ``SWEEPS = 0`` stops adaptation while captures go on,
for example during a transmit power ramp or an actuator calibration. In
release 1.1 the value 0 acts as one sweep, and there is no freeze.

A solve that starts while the core's copy of ``SWEEPS`` is 0 is frozen. It
sends no increment and ends at once. The band's capture set is then freed as
at the end of a transfer, and the next capture of that band is requested.
The rest of the block goes on as with adaptation on. What is seen at the
ports and registers during a freeze is given in the following table.

======================== =====================================================
item                     during a freeze
======================== =====================================================
``rx_cap_req``           captures of both bands requested in turn, as before
``coef_valid``           0, apart from the increments of a solve that started
                         before the freeze took effect
DELAY0, DELAY1           updated by every alignment
WIN0_LO to WIN1_HI       updated by every alignment
FOLDS0, FOLDS1           advanced by every Gram run
SAT0, SAT1               set by a saturation in a Gram run or a fold
======================== =====================================================

The running sums keep folding with the forgetting shift, and no correlation
update is made. ``SWEEPS`` 1 to 8 act as in release 1.1, and values above 8
act as 8. ``SWEEPS`` resets to 4, in the ring and in the core's copy, so a
reset ends a freeze.

Requests that meet a freeze have the following outcomes.

* ``SWEEPS`` written to 0 during a solve: that solve completes and sends its
  16 increments, and the next solve is frozen.
* ``SWEEPS`` written from 0 to 1 or more during a freeze: the next solve that
  starts after the write reaches the core runs its sweeps on the sums as
  they are.
* ``coef_ready`` held low on a transfer when ``SWEEPS = 0`` is written: the
  solver serves one band at a time, so the held transfer holds the other
  band too. The other band's frozen solve does not start, no set is freed,
  and captures stop until the increments are taken.
* ``CTRL.CLEAR`` during a freeze acts as at any other time. The capture in
  progress is flushed, the work of both bands is cancelled, both bands' sums
  are cleared and both sets are freed. ``SWEEPS`` stays 0, so the freeze goes
  on after the clear.
* A ``CAP_RATE`` change during a freeze acts as CLEAR and switches the rate.
  The freeze goes on.
* ``RUN = 0`` during a freeze acts as at any other time. Work in hand,
  frozen solves included, runs to its end.
* A reset during a freeze clears the block as after any reset (5), and the
  block adapts with four sweeps afterwards.

4.5 Freeze entry and exit
-------------------------

Software enters a freeze in the following order.

1. Write ``SWEEPS = 0``.
2. Keep accepting increments on the coefficient port.
3. At least 24 ``ring_clk`` cycles after the write, read ``FOLDS0`` and
   ``FOLDS1``.
4. Read them again until both have changed. The freeze is then in effect
   for both bands.

A write never changes a job in progress, so a solve that started before the
write reached the core still sends its 16 increments. A band's next Gram run
cannot end before all increments of that band's last solve have been
accepted, and every solve that starts after the write has reached the core
is frozen. Once both counters have moved past values read 24 cycles after
the write, no further increment will come. While ``coef_ready`` holds a
transfer, the held band's counter cannot advance, so the entry completes
only after the increments are taken.

Software leaves a freeze after the actuators have changed in the following
order.

1. Write ``CTRL.CLEAR`` while ``SWEEPS`` is still 0.
2. Wait until ``STATUS.CLEAR_BUSY = 0``, in a read at least 24 ``ring_clk``
   cycles after the write.
3. Write ``SWEEPS`` with the sweep count.

The clear is needed because the sums gathered during the freeze describe an
error that the actuators no longer make. Without correlation updates the
correlation sums grow to about ``2^FORGET_K`` times one capture's
correlation (16 times at the reset value of ``FORGET_K``). The first solve
after the freeze would then apply about ``2^FORGET_K`` times the increment
of a solve in sustained adaptation, all of it against the old error.

With the actuators unchanged, software leaves a freeze by writing ``SWEEPS``
alone. The first solve then acts on the sums of the freeze, which still
describe the actuators' error.

5. Reset and power-up
=====================

After ``rst_n`` rises with all clocks running, the block clears both sums
macros (256 core cycles), then waits for ``RUN = 1``. STATUS.CLEAR_BUSY is 1
during that clear. The rate mux starts the clock that ``CAP_RATE`` selects
(wide after reset). While the core domain is in reset no capture is requested,
and ``coef_valid`` is 0. STATUS bits IDLE, CAP_IDLE, CLEAR_BUSY, SAT0 and SAT1
and the registers DELAY0 to FOLDS1 then read 0. The first register access may
start in the ring cycle after the ring domain's reset has ended.
