..
   ===========================================================================
   core-late-01.rst : the reset bench run before and after the reset repair
   ===========================================================================

###########################################################################
Run core-late-01: the reset bench run before and after the reset repair
###########################################################################

The testbench of the lock judges ``coef_valid`` from the fall of ``rst_n``
and at every ``core_clk`` edge in reset, and has the test ``core_late``:
the core clock stops in reset, the ring writes the case's configuration
and ``RUN`` (an even number of writes), and the core clock then starts;
one capture of each band is checked against the model. The bench run
``+test=ring,resets`` became ``+test=ring,resets,core_late`` in
``design.json``, ``design_l4.json`` and ``design_1g.json``, which keeps
twelve runs.

Each configuration's bench was run by sign-off's bench check alone
(``signoff run signoff/NAME.toml --only bench``, four threads), first on
commit 75a287a, which holds the new testbench and run list with the RTL of
release 1.5, and then on commit fb94029, which holds the RTL repair.

1. Before the repair (commit 75a287a)
=====================================

The run ``+test=ring,resets,core_late`` failed in all three
configurations; the other eleven runs passed. The bench's errors:

============== ============ ======================================================
configuration  time (ns)    error
============== ============ ======================================================
lychee_orx     100,165.082  coef_valid still high after rst_n fell
lychee_orx     100,165.132  coef_valid high while the core is in reset
lychee_orx     202,240.000  no capture request after the core clock started
                            within 5000 ns
lychee_orx_1g  94,206.874   coef_valid still high after rst_n fell
lychee_orx_1g  187,160.000  no capture request after the core clock started
                            within 5000 ns
lychee_orx_l4  74,587.997   coef_valid still high after rst_n fell
lychee_orx_l4  133,550.000  no capture request after the core clock started
                            within 5000 ns
============== ============ ======================================================

The first error is ``coef_valid``, which reset synchronously and so stayed
high until the next ``core_clk`` edge after ``rst_n`` fell. In the
two-lane run at 900 MHz that edge came with ``coef_ready`` high, a
transfer in reset. The second is the configuration transfer: the writes
made while the core was in reset reached the core only as the parity of
the configuration toggle, and an even number of them left the core on its
reset configuration with ``RUN = 0``.

2. After the repair (commit fb94029)
====================================

The bench check passed in all three configurations, 19 of 19 items with
the design check's 14 of 14, in 35 to 40 s each. The run
``+test=ring,resets,core_late`` ended with 0 errors in each; in the
two-lane configuration at 900 MHz it made seven resets before the
``core_late`` test and ended at 290 us of simulated time.

3. The ring's transfers alone (``make ring_transfer``)
======================================================

The bench does not reach two paths of the repair: the resend of the gain
step after a capture domain reset, since the integration notes demand
that the capture clocks run at every reset release, and a resend that
waits for a write committing at the next ring edge. ``make
ring_transfer`` runs ``orx_ring`` alone with the three reset
synchronisers, at 8 seeds of 601 trials: writes made while the core or
the capture domain is held in reset with its clock stopped (1 to 6, even
counts included), the domain's release placed so that the ring sees it in
the cycle of byte 2 of a write and around it, and CLEAR and SAT-clear
written in reset. A copy must come within 3 ring cycles and 3 of the
domain's cycles of the release (4 ring cycles when a write meets the
resend), must equal a value that the register held, unchanged from the
flip that it answers to the copy edge, and the last copy must equal the
last write.

At the specified core clock the core copies within 3.3 ns of a flip,
before the next ring edge, so the wait matters only for the capture
domain in narrow mode (copy 8.1 to 12.2 ns after the flip). Sign-off's
mutation check of release 1.6 (run release-08) found the configuration
resend's wait removed (mutant 96 of the two-lane control draw) to survive
for that reason. Case 5 therefore runs the core race with a core period of
5.555 ns, five times the specified one, so that every core copy lands 11.1
to 16.7 ns after its flip, inside the 20 ns for which the ring holds its
registers.

The test passed 97,852 checks in 4.5 s. The fail-once target spoils the
RTL four ways, and each copy fails in the cases meant for it:

=================================== ======================= ==================
spoilt copy                         checks passed, failed   failing cases
=================================== ======================= ==================
no resend (toggle parity alone)     83,778, 2,744           all six
resends without the wait for a      99,664, 546             race, slow core
write                                                       race
configuration resend without the    99,118, 336             slow core race
wait (mutant 96)
events of writes in reset kept      97,152, 700             events
=================================== ======================= ==================

Case 5 sees mutant 96 only in the trials whose race lines up with byte 2
of a write to a core register that changes its value, about 40 of every
100. Core periods between about 3.4 and 5 ns, where only some copies land
after the next ring edge, are not run.

4. What stays open
==================

A probe outside the test wrote CLEAR 1, 5, 12 and 19 ns after the core's
reset ended, with the core clock started late. The ring still saw the
core in reset for two ring cycles and dropped the event, so no
``cfg_clear`` followed, while CLEAR at 25 ns and later gave one. The core
then runs its own clear after reset, which clears what CLEAR clears, so
no state differs by reasoning. This was not tested further. By the same
scheme, a domain whose clock stops while it is out of reset sees an even
number of writes made meanwhile only as the toggle's parity. The
specification does not say whether the core clock may stop outside
reset.
