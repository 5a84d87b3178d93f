..
   ===========================================================================
   hold-trace-01.rst : hold buffers of release 1.3 by cause
   ===========================================================================

###############################################
Run hold-trace-01: hold buffers of release 1.3
###############################################

Release 1.3's layout holds 4,040 hold buffers, against 3,185 in release
1.2's, and its core tree's skew at SS rose from 15.8 to 28.1 ps (run
release-05). The 1 GHz grade must start from this layout, so each buffer
was traced to its worst hold path and to the setup slack of the paths that
pass it.

The layout was rebuilt in a work tree of commit fea51de, whose RTL,
constraints, synthesis script and stage scripts equal those of commit
3ba5d3a that run release-05 built. Its flow slack after the hold repair
stage equals run gating-01's (setup +35.80 ps at SS, hold +11.73 ps at FF)
and it holds the same 4,040 buffers. No byte comparison with release-05's
layout was made. The trace ran on commits c02eb58 and 8b3b2cf (the summary
only) with four threads, reading the rebuild's ``final.odb`` and
``final.spef`` with the constraints and stage scripts of fea51de:

::

   make hold_buffers HOLD_TRACE_BUILD=<build of fea51de> HOLD_TRACE_SOURCE=<checkout of fea51de>

Every mode is timed at SS and FF in one session, as in the repair stages,
at the 1,111 ps core period. The three steps of the target took 1 min
41 s, and the
``hold_buffers.txt``, ``surplus.log`` and tables that it wrote stay in the
build folder.

1. The buffers
==============

The repair names each cell that it adds for hold ``hold<N>``. The trace
takes every cell of that name and stops unless each is a buffer or a delay
cell with one input and one output. The stage that added a buffer is the
first stage DEF in which its name appears, and the stage logs give the
repair's own counts. Both agree, and no buffer was removed by a later
stage. The buffers by stage are given in the following table (endpoints
under the margin and buffers inserted are the router's counts per repair
call).

=============== ====== ========== ========== ======= ====================
stage           margin endpoints  inserted   in the  upsized later
                                             layout
=============== ====== ========== ========== ======= ====================
10_cts_repair   10 ps  9 + 1,115  13 + 2,074 2,087   856 to BUFx4
12_route_repair 12 ps  360        1,368      1,368   52 to BUFx4
15_hold_eco     8 ps   4          585        585     none
=============== ====== ========== ========== ======= ====================

The first call of 10_cts_repair is the setup repair, which inserted 13 hold
buffers of its own. All 4,040 are buffers: 2,365 BUFx2_ASAP7_75t_R
(172.4 um2) and 1,675 BUFx4_ASAP7_75t_R (171.0 um2). No delay cell was
used, because the flow bars every ``*xp*`` cell (flow/common.tcl), and the
kit's HB delay cells are of that kind. The later repairs upsized 908 of
the earlier buffers from BUFx2 to BUFx4.

2. Classes
==========

A buffer is classed by the worst hold path through it over the six
scenes. Scan shift links (an SI pin, a lockup latch or a scan port) and
port paths are known by their ends, as are crossings between the core,
capture and ring trees. On the other paths the largest term of the hold
requirement names the cause: the capture clock's lateness after the
reconvergence credit, the 50 ps hold time of a macro pin, or, at a flop,
its hold time with the uncertainty and the margin, which only a short path
fails. Skew is laid to a gated branch when the launch or the capture
register sits behind a gate that release 1.3 added (a macro gate or one
that synthesis inferred).

A buffer is surplus when its path keeps the final stage's 8 ps margin
without it. For each path the slack above 8 ps, over the mean delay of one
hold buffer on it, gives how many of its buffers could go, the latest
added first. The classes are given in the following table. Near-critical
buffers sit on a path with under 110 ps of setup slack at SS in wide or
narrow mode, which fails at 1 GHz.

============================= ======= ====== ======= ===== ======== ========= ===============
class                         buffers share  surplus kept  near-    worst     added at stage
                                                           critical setup, ps 10 / 12 / 15
============================= ======= ====== ======= ===== ======== ========= ===============
scan shift                    1,709   42.3%  1,280   429   0        772.3     439 / 817 / 453
functional short path         30      0.7%   30      0     1        78.0      0 / 30 / 0
macro inputs                  1,645   40.7%  497     1,148 0        671.4     1,346 / 167 / 132
gated branch skew             0       0      0       0     0        --        --
receiver port, shift mode     343     8.5%   147     196   0        128.3     295 / 48 / 0
crossings, shift mode         303     7.5%   295     8     0        192.5     4 / 299 / 0
other (ring, coef ports)      10      0.2%   9       1     0        343.5     3 / 7 / 0
total                         4,040   100%   2,258   1,782 1        78.0      2,087 / 1,368 / 585
============================= ======= ====== ======= ===== ======== ========= ===============

The summary gave these lines, among others.

::

   hold_buffers: scan shift                          1709  42.3%  1709     0    0       772.3  1522    1280   541   15.2   10.4   42.3   439   817   453
   hold_buffers: macro inputs                        1645  40.7%  1645     0    0       671.4   711     497     8   10.2   50.0   57.8  1346   167   132
   hold_buffers: surplus 2258 buffers, 179.7 um2
   hold_buffers:   macro inputs                       of 1645: 0 ps 1148, 10 ps 609, 20 ps 156, 30 ps 5
   hold_buffers:   scan shift                         of 1709: 0 ps 429, 10 ps 30, 20 ps 2, 30 ps 0
   hold_buffers: scan shift: 389 of 429 buffers that are not surplus on links between two clock branches (median skew 19.2 ps), 40 within one (median skew 12.0 ps)
   hold_buffers: 1 buffers on paths under 110 ps of setup slack

3. Causes and fixes
===================

More than half of the buffers are padding. The router's hold repair keeps
slack in hand at endpoints that already meet its margin, so 15_hold_eco
found 4 endpoints under 8 ps and added 585 buffers, and 12_route_repair
found 360 and added 1,368. Of the surplus, 565 came from 15_hold_eco,
1,220 from 12_route_repair and 473 from 10_cts_repair. The fix is at the
repair call: 12_route_repair and 15_hold_eco should repair only the
endpoints that miss the margin, with the margins kept as they are. The
router's option for this belongs in its option file in tools/.

Scan shift links have no logic, so each rests on the launch flop's
clock-to-output alone (42.3 ps median at FF). The chains are stitched by
location, and 389 of the 429 buffers that are not surplus sit on links
between two clock branches, where the capture flop is clocked 19.2 ps
(median) after the launch flop. The stitch should keep consecutive flops
of a chain behind one clock gate, which the netlist tells before the tree
is built. With 10 ps less skew on each link, 30 buffers would remain.

The macro inputs need the macro's 50 ps hold time, and their launch
registers sit beside the macros, so the path holds 57.8 ps (median) against
a macro clock 10.2 ps after the launch clock. The macros have room for
this in setup: at 900 MHz the worst setup into any macro input is
+671.4 ps and out of any output +784.9 ps, and the worst hold out of an
output is +147.7 ps. Clocking each macro 20 to 30 ps ahead of its launch
registers, by taking its gate's clock from an earlier point of the core
tree, would leave 156 or 5 of the 1,148 kept buffers (estimate).

No buffer has the skew of a gated branch as its largest cause. The new
gates appear inside two classes instead: every macro input is captured
behind a macro gate, and 225 scan buffers sit on links from or to a flop
behind an inferred gate. The receiver port buffers serve shift mode
alone: there the functional ports take a minimum delay of 0 ps at the mean
scan_clk arrival, and the path from the pin to the port register is about
9 ps. A stated tester hold for these ports in constraints/shift.sdc would
remove them. The crossings are functional crossings (the ring's settings
into the core, the FIFO into the capture writer) that shift mode times as
scan_clk paths, where the ring and capture trees lead the core tree at FF
by about 29 ps (median). All but 8 of them are surplus, so ending the
padding removes them, and balancing scan_clk at FF as well as at SS in
10_cts_repair would take the rest.

4. Gated branches
=================

The clock arrival at each branch is given in the following table against
the mean of the ungated core registers in wide mode. Figures are the
midpoint of early and late arrival, in ps.

======================== ================== ===== =============== ===============
branch                   cell               sinks SS, mean        FF, mean
                                                  (range)         (range)
======================== ================== ===== =============== ===============
ungated core registers   --                 1,563 216.5 (-14.1 to 138.8 (-8.1 to
                                                  +5.5)           +5.4)
inferred gates (10)      ICGx1_ASAP7_75t_R  21 to -4.1 to +13.1   -10.8 to +5.2
                                            128
macro gates (8)          ICGx2_ASAP7_75t_SL 1     -0.1 to +5.5    -0.1 to +6.9
unit gates (4)           ICGx2_ASAP7_75t_SL 1,392 -1.5 to +3.9    -0.4 to +2.7
                                            to
                                            3,444
======================== ================== ===== =============== ===============

At SS the core's sinks span from 14.1 ps before the ungated mean (an
ungated register) to 14.1 ps after it (behind inferred gate clockgate$_8),
which is about the 28.1 ps of skew that release-05 measured. The inferred
gates are RVT ICGx1 cells, chosen by synthesis, while the unit and macro
gates are SLVT ICGx2 cells. Their branches lie between 4 ps early and
13 ps late at SS and between 11 ps early and 5 ps late at FF, so the tree,
which is built at SS, cannot match them at both corners. Inferring the gates as the SLVT
ICGx2 cell of the other gates would let their branches track the rest of
the tree.

5. Surplus buffers taken out
============================

``tests/analysis/hold_surplus.tcl`` removed the 2,258 surplus buffers in
its own session and timed every scene again. Nets that the removal joins
lose their parasitics and count as wires of no delay, so hold reads
pessimistically there. The slack before and after is given in the
following table, in ps.

========== ============ ============ =========== ========== ==============
scene      setup before setup after  hold before hold after endpoints
                                                            under 8 ps
========== ============ ============ =========== ========== ==============
wide SS    +35.80       +35.78       +27.05      +25.79     0
wide FF    +329.34      +329.34      +11.73      +2.72      1
shift SS   +596.44      +596.44      +27.05      +16.50     0
shift FF   +770.71      +770.71      +11.73      +2.72      5
========== ============ ============ =========== ========== ==============

Narrow mode reads as wide. No endpoint fell under 0 ps, so hold would
still pass sign-off's 8 ps uncertainty, but five endpoints would need a
buffer back to keep the flow's 8 ps margin.

6. Setup at 1 GHz
=================

Only one hold buffer sits on a path under 110 ps of setup slack at 900 MHz:
hold7652, on u_gram.lanes[1].u_lane.saturated to u_gram.fold_saturated,
at +78.0 ps. It is surplus, since that path keeps +50.1 ps of hold with it.
46 buffers sit on paths under 150 ps. The hold buffers therefore cost the
fast grade little setup directly. Their area does count: 343.4 um2 in all,
3.2% of release 1.3's 10,588 um2 of cells, and 179.7 um2 of it surplus.

7. Checks of the scripts
========================

``make hold_buffers_fail_once`` ran each step on a bad input, and each
stopped with exit code 2: the trace on a build folder without a database
("no database .../empty/pnr/final.odb") and on the tree stage 9_cts ("no
cell named hold<N>"), the summary on a 15_hold_eco log without its
insertion lines, on a final DEF cut inside its components and on a table
without the capture_domain column, and the removal on a class table
without its surplus column. The trace also stops if the parts that it
reads from a hold report do not add up to the report's required time.

8. Not run
==========

Release 1.2's layout was not traced, so the rise from 3,185 to 4,040
buffers is not split by class. Since most of the buffers are padding,
whose count depends on how many endpoints land narrowly above a margin,
the rise need not come from the clock gates. None of the fixes above was
tried. The surplus count and the figures for earlier macro and scan
clocks are estimates from path slack and mean buffer delay, and only the
surplus count was checked by timing. Sign-off was not run on any of this.
