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

The repair's paths that the bench does not reach are listed in README.md:
the resend of the gain step after a capture domain reset (the capture
clocks run at every reset release, as the integration notes demand) and a
resend that waits for a write committing at the next ring edge.
