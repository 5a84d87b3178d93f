..
   ===========================================================================
   review-13-01.rst : macro watch start edge and macro model zeros
   ===========================================================================

############################################################
Run review-13-01: macro watch start edge, macro model zeros
############################################################

The macro clock watch of run macro-clock-01 counted one more enabled rise
on every macro on the routed netlist than on the RTL, and the bench's macro
model drove zeros on ``rd_out`` after idle edges in release 1.2's activity,
although its source draws a random word there. The extra edge was traced
on release 1.3's synthesised netlist (SHA-256 2008d6cd...) and on the
routed netlist of run gating-01 (SHA-256 cebc586d..., the one that run
macro-clock-01 watched), and the zeros in the code that Verilator wrote for
the bench.

1. The extra enabled edge
=========================

The extra rise is the first rising edge of the core clock, at 0.555 ns,
while ``rst_n`` is still low. The request registers of the wrappers have
no reset, because ``ce`` is low from reset on. Their value at that edge is
therefore the simulator's start value. The RTL starts them at zero, so the
gate stays closed. In the netlist, synthesis maps ``request_ce`` onto a flop
with an inverted output only, and the kit's Liberty function stores the
inverted bit::

    DFFHQNx1_ASAP7_75t_R \u_cap0_ref0.request_ce$_DFF_P_  (
      .QN(_1359_),
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";

The gate's ``ENA`` and the macro's ``ce_in`` are the inverse of ``QN``. In
the flat netlist the stored bit is a register that starts at zero in the
two-state simulation, so ``request_ce`` reads one until the first edge::

    always @(posedge \u_aligner.busy$_SDFFE_PP0P_.CLK )
      \_6713_.A  <= _172041_;
    assign _172041_ = ~\u_cap0_ref0.request_ce$_DFF_P_.D ;

The gate's latch is open while the clock is low, so it passes the first
rising edge with ``ce_in`` set, and the watch counted it as an enabled
rise. From the second edge on, ``request_ce`` holds what the design drives,
and both watches count the same edges.

The difference comes from the two-state start of the netlist simulation,
and the fault is the watch's, which counted from time zero. It is not a
fault of the design. Nothing is specified before the first reset, and in
silicon the request registers power up in any state, so a macro can see
accesses before reset. The sums macros are cleared after every core reset
and the capture sets are written before they are read, so those accesses
change no result. The clock gate model passes the
edge as the kit's cell would, since its enable is high while the clock is
low. The reset order plays no part, because the request registers have no
reset.

The watch was run on the RTL from an all-ones start (the built RTL bench
with ``+verilator+rand+reset+1``), and the extra rise then moved to the
RTL. It reported one enabled rise at 0.555 ns on every macro, before the
first reset release.

2. Fix of the watch
===================

The watch now counts enabled rises before the first reset release in a
column of their own (``start_rises``), reports the first four with their
time, and counts the enabled rises from the release on as before. Idle
rises and stray falls are still judged from time zero, and a watch line
without its six fields fails. The runs on the synthesised and on the routed
netlist each reported::

    macro_clock: enabled rising edge before the first reset release at 0.555 ns in lychee_orx_tb.dut.u_cap0_ref0.u_macro.u_clock_watch
    macro_clock: PASS, 8 macros, 383234 enabled edges, none without ce_in, 8 before the first reset release

The enabled rises of each watch are given in the following table. The
columns before the fix are the committed watch on the RTL (run here, on
commit b822770) and on the routed netlist (run macro-clock-01). The
columns after it are this change's watch, with the start edges of the
synthesised and the routed netlist in the last column.

=========== ========== ========== ========= ========= ========= ===========
macro       RTL before net before RTL after synth     routed    start edges
=========== ========== ========== ========= ========= ========= ===========
u_cap0_obs  63,960     63,961     63,960    63,960    63,960    1 and 1
u_cap0_ref0 63,168     63,169     63,168    63,168    63,168    1 and 1
u_cap0_ref1 59,136     59,137     59,136    59,136    59,136    1 and 1
u_cap1_obs  63,960     63,961     63,960    63,960    63,960    1 and 1
u_cap1_ref0 59,136     59,137     59,136    59,136    59,136    1 and 1
u_cap1_ref1 63,168     63,169     63,168    63,168    63,168    1 and 1
u_sums0     5,353      5,354      5,353     5,353     5,353     1 and 1
u_sums1     5,353      5,354      5,353     5,353     5,353     1 and 1
=========== ========== ========== ========= ========= ========= ===========

Every run passed, with no idle rise and no stray fall, and the RTL watch
reported no start edge. ``make macro_clock_fail_once`` still failed as it
must, with the testbench passing and 2,135,508 edges without ``ce_in`` on
the six 256x64 macros, as in run macro-clock-01.

3. The zeros of the macro model
===============================

The model's source is correct. Its generator is a 32-bit xorshift whose
state is a package variable with an initial value, and an idle edge takes
two words from it::

    int unsigned model_rng_state = 32'h9E37_79B9;
    rd_out <= {orx_tb_pkg::model_rand32(), orx_tb_pkg::model_rand32()};

In the builds of the bench, Verilator 5.046 drops that initial value, so
the state starts at zero, and xorshift maps zero onto zero. In the code that it wrote for the project's
RTL build of the bench, the state became a local variable of each process,
set to zero at every evaluation::

    IData/*31:0*/ TOP__orx_tb_pkg__DOT__model_rng_state;
    TOP__orx_tb_pkg__DOT__model_rng_state = 0;

In the activity build of release 1.2's sign-off run (run release-04), the
state stayed a package variable, but the package's static initialisation
set ``rng_state = 0x2545f491U`` and left ``model_rng_state`` out. A module
with one 256x64 model and the package shows it. The words that it read are
given in the following table.

======================== ==================== ====================
simulator                first idle word      word 3 after a read
======================== ==================== ====================
Verilator 5.046          0000000000000000     0000000000000000
four-state simulator     dd72fe4cd5dcdd31     ba2529d0fcfbedbf
======================== ==================== ====================

When the module also read ``model_rng_state`` directly, Verilator kept the
initial value and gave the four-state simulator's words. With
``-fno-localize`` the state stayed a package variable and the words were
still zero.

4. Effect on the tests
======================

The zeros were seen in the project's RTL build of the bench and in release
1.2's activity build. Sign-off also runs the bench in Verilator for its
bench, coverage and mutant checks, whose builds were not read here. Where
the state starts at zero, two things follow.

* The macros start with every word zero, not with random words
  (``cap_register`` and ``sums_register`` fill them from the same
  generator).
* In release 1.2, every idle edge drove zeros. In release 1.3 no idle edge
  reaches a macro in function mode (the watch counts none), so the random
  word no longer acts in any run of the workload.

This is a weakness of the locked bench. The model's random words are there
so that a design that uses ``rd_out`` outside the cycle after a read fails.
With zeros, a read whose correct word is zero cannot be told from a read
of the wrong edge or of a word never written. That covers the sums reads of
each band's first fold after a clear, and every read before the first write
after power-up. A fault confined to those reads passes the bench. This was
found by reading the model and the simulator's code. No spoilt design was
run to show it. The power baseline's noise share of 0.018 mW
(specification 14.1) rests on the zeros of release 1.2's activity.

5. Runs and what was not run
============================

The watch ran on the RTL with ``tests/macro_clock/run.sh`` at one thread
(build 128 to 153 s, run 2 to 4 s) and on the synthesised netlist at two
threads (flatten 53 s, build 769 s, run 39 s). The routed netlist ran with
``make macro_clock_netlist NETLIST=<release 1.3 routed netlist>
MACRO_CLOCK_THREADS=2`` (flatten 79 s, build 861 s, run 149 s, 18 min
in all). The model probes were built for this run outside the repository
and are not kept.

From an all-ones start, the RTL watch also counted one stray fall on every
macro at 0.000 ns, where the gated clock's start value of one settles to
the bench's zero. The watch is run from the zero start that
``tests/macro_clock/run.sh`` uses, so this was left as it is.
``make macro_clock_netlist_fail_once`` was not run again. The judging of
idle rises that it depends on did not change. Sign-off and CI were not
run.
