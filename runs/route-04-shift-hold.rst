..
   ===========================================================================
   route-04-shift-hold.rst : chain heads, hold margin, scan clock balance
   ===========================================================================

################################################
Runs route-04 and route-05: shift hold and scan
################################################

Run route-04 rebuilt the layout of commit 2b71f4f, with the constraints of
run route-03, chains that start on ungated flops and 12 ps of hold margin in
route repair (runs/route-03-crossings.rst, section 4). Sign-off's timing,
layout, decks and logic groups then ran on it
(``signoff run --only timing,layout,decks,logic -j 6``, build/lead_s04, 41
minutes on a shared machine). Run route-05 added the scan clock balance of
commit 8106733 and was measured by the flow and the clock tree measure only.

1. Result of route-04
=====================

Every check that ran passed, but for the exclusive group of cap_w and cap_n
that matches no path (open, signoff/pending). The verdict line was the
following.

::

   SIGNOFF PARTIAL lychee_orx (not signed off): 20 passed; open: exceptions;
   not applicable: frozen, antenna; not run: lock, design, bench, coverage,
   mutants, gatesim, rebuilt, levels, goals, faults, record

The worst hold in shift mode at FF rose from +2.65 ps to +10.48 ps. No scan
entry path is among the worst any more. The worst hold path of every mode
at FF is now a link inside a chain, u_solver.operand_d_i[4] to
u_solver.u_mult_ii.p[21] (scan input), the same in all three modes. Static
IR drop passed inside this run, with the two-lane die's bump points:
2.39% on VDD (16.7 mV at u_sums1) and 2.05% on VSS (14.3 mV at u_cap0_obs),
at 63.77 mW.

2. Scan clock spread
====================

The clock tree measure on the routed database of route-03 read scan_clk's
arrivals 101.0 ps apart at SS over the three trees (66.6 ps at FF). Each
tree alone was within 23 ps, but in shift mode scan_clk is one domain and
the limit of 80 ps holds for it. The capture and ring trees are shallower
than the core tree: in shift mode at SS their insertion was 201.1 ps and
172.2 ps against 273.6 ps.

Commit 8106733 puts buffers on scan_clk ahead of the capture and ring test
muxes, after the trees are built, until each tree's mean arrival lies within
half a buffer of the core tree's. Four RVT buffers were placed. Functional
clocks do not pass them. The measure now holds scan_clk's spread over all
three trees to 80 ps.

3. Figures
==========

The figures of the three runs are given in the following table, in ps.

======================================== ========= ========= =========
figure                                   route-03  route-04  route-05
======================================== ========= ========= =========
setup WNS, wide, SS (sign-off)           +36.9     +43.7     --
hold WNS, wide, FF (sign-off)            +8.5      +10.5     --
hold WNS, shift, FF (sign-off)           +2.65     +10.5     --
setup WNS, wide, SS (flow, extracted)    +27.96    +32.75    +33.08
hold WNS, shift, FF (flow, extracted)    +5.84     +11.09    +10.13
scan_clk spread, three trees, SS         101.0     --        59.0
scan_clk spread, three trees, FF         66.6      --        37.3
capture insertion from scan_clk, SS      201.1     --        235.7
======================================== ========= ========= =========

The clock tree figures of route-05 come from tests/measures/clock_tree.tcl
on its routed database with the flow's extraction. Sign-off's figures of
the layout with the scan clock balance are in the release run
(runs/release-01.rst).
