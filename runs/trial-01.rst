..
   ===========================================================================
   trial-01.rst : release 1.3's netlist under the 1 GHz constraints
   ===========================================================================

#################################################################
Run trial-01: release 1.3's netlist placed under the fast grade
#################################################################

Release 1.3's netlist (synthesis of commit b822770, whose RTL and synthesis
script are release 1.3's, 62,456 cells) was placed and its trees built with
the fast grade's constraints (``ORX_GRADE=1g``, core_clk 1.000 ns, 30 ps of
setup uncertainty) on release 1.3's die, and the failing paths were read
before the flow's repair after the tree. The flow then repaired the layout
under the same constraints, and its power was estimated at the tree stage.
The layout and netlist of the repaired tree stage are byte-equal to those
that commit 3a0953d builds (``make cts``), from which the first routed
layout of the fast grade was made.

1. Failing paths
================

Before repair (stage ``9_cts``, wide mode, SS, OCV, placement parasitics)
44 endpoints failed, by up to 59.63 ps and 561.01 ps in total. The flow's
own report of the stage reads the same::

    scene       setup_wns    setup_tns   hold_wns     hold_tns
    wide_ss        -59.63      -561.01      -1.53        -1.53
    wide_ff        270.52         0.00     -16.76     -3624.35

``make failing_paths`` classed every path by the first cause that holds:
a clock gate enable, a macro pin, a hold buffer on the path, a net of
fanout 16 or more, wires over 20% of the data path delay or one wire over
20 ps, and otherwise logic depth. The classes are given in the following
table.

========================= ===== ========= ========== ==================================
cause                     paths worst ps  total ps   planned fix
========================= ===== ========= ========== ==================================
logic depth               23    -59.63    -337.01    Vt swap and sizing by the repair
fanout                    21    -25.27    -223.99    buffering and sizing by the repair
macro access              0     --        --         --
clock gate enable         0     --        --         --
wire and placement        0     --        --         --
hold buffers on the path  0     --        --         --
========================= ===== ========= ========== ==================================

By unit, the paths are given in the following table. Every one runs
between two core registers through a multiplier or adder of 17 to 28
cells, and carries 37 to 49 ps of launch-to-capture clock difference, most
of it the 5% derates on about 250 ps of insertion (28 ps of it comes back
as common-path pessimism).

================ ============= ===== =========
unit             cause         paths worst ps
================ ============= ===== =========
u_gram lane 1    logic depth   5     -59.63
u_aligner        logic depth   6     -33.53
u_aligner        fanout        5     -25.27
u_solver         fanout        12    -21.66
u_gram lane 1    fanout        1     -17.31
u_gram lane 0    fanout        1     -16.25
u_basis          logic depth   3     -13.10
u_gram lane 0    logic depth   2     -11.21
u_solver         logic depth   4     -8.37
u_gram           logic depth   3     -5.56
u_basis          fanout        2     -2.02
================ ============= ===== =========

The worst path runs from ``u_gram.lanes[1].u_lane.operand_iq_b[7]``
through an inverter, three AND-OR stages and a chain of 14 full adders
(``FAx1`` in RVT and LVT) to ``partial_iq_high[16]``::

    265.74  clock network delay (propagated)
   1249.10  data arrival time
   1189.46  data required time
    -59.63  slack (VIOLATED)

No failing path passes a macro, a clock gate, a long wire or a hold
buffer, since hold repair comes after this stage.

2. Repair
=========

The flow's repair after the tree (``flow/10_cts_repair.tcl``: setup in
all three modes at SS, then hold at SS and FF with 10 ps of margin) closed
every path. Its results against release 1.3's same stage (built from
commit fea51de, whose flow is release 1.3's) are given in the following table. Slacks are the
flow's, with placement parasitics, in wide mode.

=========================== ============== ==============
figure                      release 1.3    trial-01
=========================== ============== ==============
constraints of the layout   900 MHz        1 GHz
setup at SS, 900 MHz        +30.34         +126.65
setup at SS, 1 GHz          --             +18.98
hold at FF                  +10.06         +9.91
placed cells                67,512         67,119
SLVT share                  4.03%          5.64%
=========================== ============== ==============

So the first two fixes of the planned order, the released placement and
the Vt swap and sizing of the flow's repair, close the fast grade at the
tree stage. Floorplan, synthesis mapping and RTL changes were not needed.

Synthesis at the fast grade's period was tried in the same tree. It gave
63,799 cells and 16,065.9 um2 against 62,456 and 15,949.3 (starting
utilisation 53.90% against 53.53%), 11 failing endpoints before repair
(worst -59.17 ps, total -178.57 ps), +16.88 ps after repair and 68,759
placed cells. Mapping at the standard grade was kept.

3. Power at the tree stage
==========================

``make power_estimate`` of both repaired tree stages, each from its own
gate-level workload run at 1.111 ns, gave the figures in the following
table, in mW.

================= ============ ==========
group             release 1.3  trial-01
================= ============ ==========
macros            4.952        4.951
core registers    7.427        7.447
core clock tree   2.612        2.572
core logic        3.557        3.619
capture and ring  0.950        0.918
total             19.507       19.516
================= ============ ==========

``make power_plan`` turns them into the fast grade's planned figure of
21.400 mW (specification 15.4), and the goal of 21.41 mW was committed
(3a0953d) before the first routed layout.

4. Not done
===========

The placed stage alone (before the trees) was not reported for release
1.3's netlist: its report was overwritten by a build of the trial
synthesis at 1 GHz in the same folder, whose placed stage at the fast
grade read 5 failing endpoints (worst -47.39 ps) with ideal clocks. The
hold buffers of release 1.3 are traced in run hold-trace-01, and coverage
and mutants of both grades on release 1.3's RTL in run mutants-04.
