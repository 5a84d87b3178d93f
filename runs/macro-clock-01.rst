..
   ===========================================================================
   macro-clock-01.rst : macro clock pins watched through the workload
   ===========================================================================

###################################################
Run macro-clock-01: macro clock watch, RTL and net
###################################################

A macro gate held open clocks its macro on every cycle, as release 1.2 did,
and the testbench passes on such a design. ``tests/macro_clock`` therefore
binds a monitor onto both macro models, runs the testbench's workload, and
counts for each macro the rising clock edges with ``ce_in`` set, the rising
edges without it and the falling edges that follow no enabled rise, while
``scan_en`` is low. It fails on any edge of the last two kinds, on fewer or
more than eight watched macros, on a macro with no enabled edge, and on a
workload that does not reach its pass line.

The RTL run (``make macro_clock``) and its fail-once target ran on commit
381db68, and the netlist runs on commit 6bc3e6c, whose watch reads a netlist
as one module of gates from the cells' Liberty functions with a latch model
of the clock gates. The netlist was the routed netlist of run gating-01
(SHA-256 cebc586d...), which the clean run release-05 rebuilt byte for
byte.

1. Results
==========

The edges counted on the RTL and on the routed netlist are given in the
following table.

=========== ============ ============ ========== ===========
macro       enabled, RTL enabled, net idle rises stray falls
=========== ============ ============ ========== ===========
u_cap0_obs  63,960       63,961       0          0
u_cap0_ref0 63,168       63,169       0          0
u_cap0_ref1 59,136       59,137       0          0
u_cap1_obs  63,960       63,961       0          0
u_cap1_ref0 59,136       59,137       0          0
u_cap1_ref1 63,168       63,169       0          0
u_sums0     5,353        5,354        0          0
u_sums1     5,353        5,354        0          0
=========== ============ ============ ========== ===========

Both runs passed. The netlist counts one more enabled rise on every macro
than the RTL, which was not traced. The netlist starts from zero in two
states, so a register whose stored value is inverted starts at one before
the reset, which may open a gate once.

2. Fail-once
============

``make macro_clock_fail_once`` holds the gate of the 256x64 wrapper open on
a copy of the RTL. The testbench passed on it, and the watch failed with
2,135,508 edges without ``ce_in`` on the six 256x64 macros.
``make macro_clock_netlist_fail_once`` ties the enable of
``u_cap0_ref0.u_macro_gate.u_icg`` high on a copy of the routed netlist.
The testbench passed, and the watch failed with 353,756 edges on that macro
alone (176,878 idle rises and as many stray falls).

3. Times and limits
===================

The RTL builds in 73 to 88 s and runs in 4 to 5 s. The netlist took 62 s to
flatten, 861 s to build and 161 s to run on two threads, on a machine with a
load of about 14. The netlist watch is not part of ``make signoff``.

The watch is a zero-delay, two-state simulation, so it sees no glitch on a
gate's output and no unknown value. Its gate model is an ideal latch on
ENA or SE and an AND, read from no kit file, and the cells' functions come
from the typical Liberty files. The workload never raises ``scan_en``, so
edges in shift mode are only counted.
