..
   ===========================================================================
   analysis-03.rst : Vt mix, power, IR drop and clock trees of release-02
   ===========================================================================

####################################################
Run analysis-03: Vt mix, power, IR drop, clock trees
####################################################

The routed layout is that of run release-02, which ``make signoff`` built
from synthesis in a clean clone of commit 33e21cf (final.def, 70,819 logic
cells). Its constraints are those of commit f9542ba, which hold the
deselected input of the rate mux's OR gate in the functional modes. The
analyses below ran on that clone's ``build/pnr`` with the scripts of
``tests/analysis``, which are unchanged since commit 4bb7530. The clone's
build folder was only read::

    make analysis PNR_DIR=RELEASE/build/pnr IR_RUN_DIR=RELEASE/build/signoff ANALYSIS_DIR=WORK

Here RELEASE stands for the release clone and WORK for a folder outside it.
``make -n`` showed no stage to rebuild before the run. Power and IR drop
come from the power and ir checks of release-02's own sign-off run, whose
log reads::

    PASS  power        6 of 6 items passed, 1919 s
    PASS  ir           2 of 2 items passed, 2212 s
    figures: ... power_mw=63.736 ...

The clock trees were measured by ``tests/measures/clock_tree.tcl`` in
release-02's own ``make measures``, after the sign-off, on the routed
database with its extracted parasitics (final.spef), once for each mode
at SS and FF. Every figure below is of run release-02, commit 33e21cf.

1. Vt mix
=========

The threshold-voltage mix of the logic cells of the release-02 layout
(taps, fill, decap and macros aside) is given in the following table.

===== ====== ======= ========= =======
Vt    cells  share   area um2  share
===== ====== ======= ========= =======
SLVT  2,430  3.43%   273.4     2.57%
LVT   9,116  12.87%  1,374.4   12.93%
RVT   59,273 83.70%  8,979.8   84.49%
===== ====== ======= ========= =======

The SLVT share is 3.43% of cells and 2.57% of cell area, against the
specification's 35% of cells. The measure of ``make measures`` agrees
(``slvt_share: SLVT 3.43 % (limit 35 %, pass)``). The stage at which each
SLVT cell of the final layout became SLVT, read from the stage DEFs, is
given in the following table.

================================== ============ ==============
stage                              SLVT cells   share of SLVT
================================== ============ ==============
synthesis                          1,197        49.3%
port buffers, electrical repair    651          26.8%
clock trees                        423          17.4%
timing repair after the trees      159          6.5%
================================== ============ ==============

Synthesis gave the same netlist as in release-01, with 5,576 SLVT cells
(8.61% of 64,751), ten of them kit cells that the RTL places. The
electrical repair turned 4,258 SLVT cells into slower ones (2,810 to LVT,
1,448 to RVT), removed 39 and made 392 others and 352 new port and repair
buffers SLVT, which leaves 2,023 (3.01%). The clock tree stage adds 423
SLVT buffers and inverters, 34 more than in release-01. The timing repair
after the trees made 159 cells SLVT (28 of them new) and 131 slower, and
removed 29. The repair on global routes turned 15 more into RVT.

2. Power
========

Sign-off's power check ran the testbench's workload (``+test=workload``,
266.7 us at the 1.111 ns core period) on the final netlist and timed the
power at the typical corner (TT, 0.70 V) in wide mode with the extracted
parasitics. The activity comes from a zero-delay simulation, so glitch
power is left out. ``tests/analysis/power_groups.py`` summed the power of
each instance by clock domain and group. Its total equals sign-off's
power_mw of 63.736 mW, and its clock tree, register and logic groups equal
sign-off's clock, sequential and combinational power (3.000, 8.485 and
3.779 mW). The breakdown of run release-02 is given in the following table,
in mW.

======== ============== ====== ======== ========= ======= ======= =======
domain   group          cells  internal switching leakage total   share
======== ============== ====== ======== ========= ======= ======= =======
core     clock trees    352    0.756    1.914     0.010   2.680   4.2%
core     registers      11,094 7.062    0.849     0.010   7.921   12.4%
core     logic          54,013 1.413    2.322     0.024   3.759   5.9%
core     macros         8      19.407   0.033     1.031   20.471  32.1%
core     macro estimate 8                                 28.000  43.9%
capture  clock trees    64     0.124    0.176     0.002   0.302   0.5%
capture  registers      952    0.534    0.001     0.000   0.535   0.8%
capture  logic          3,028  0.004    0.003     0.002   0.009   0.0%
ring     clock trees    17     0.008    0.010     0.000   0.018   0.0%
ring     registers      238    0.030    0.001     0.000   0.030   0.0%
ring     logic          616    0.002    0.005     0.000   0.007   0.0%
total                          29.342   5.315     1.080   63.736  100%
======== ============== ====== ======== ========= ======= ======= =======

By group, the clock trees take 3.00 mW, the registers 8.49 mW, the logic
3.78 mW and the macros 48.47 mW. By domain, the core takes 62.83 mW
(98.6%), the capture domain 0.85 mW (1.3%) and the ring 0.055 mW. The
capture domain is small in this workload because captures take a small
share of each Gram run.

Macro power is counted as in release-01. The row "macro estimate" is the
requirements' 3 mW a 256x64 and 5 mW a 256x128 macro (macro_mw of the
configuration), and the row above it is the macros' own Liberty power at
the workload's activity, 20.5 mW. Sign-off adds the two, as its note says
(``the power of fakeram_256x64, fakeram_256x128 is only what Liberty and
power.macro_mw state``), and the specification (section 11) states this
sum. Both parts rest on the macros' typical-only views.

Domains were found on the DEF's nets, as in runs analysis-01 and
analysis-02. Six cells lie on ``scan_clk`` ahead of the test muxes, its
input buffer and the buffers that balance the three trees in shift mode.
They draw nothing in the workload because ``scan_clk`` is idle in wide
mode. The 248 cells that feed several domains (the ``scan_en`` and
``test_mode`` buffer trees) and the 191 cells that feed no register (port
buffers of outputs, tie cells) draw 0.004 mW together and are left out of
the table.

3. Static IR drop
=================

The ir check fed the grid at the feed points of the configuration, 14 on
VDD and 17 on VSS under 6 bumps of each rail, at the power above. The worst
drop of each rail in run release-02, from ``tests/analysis/ir_map.py``, is
given in the following table. The mean is taken over every supply pin.

==== ========== ====== ================ ========================= ======= ============
rail worst drop share  place (um)       at                        mean    nearest bump
==== ========== ====== ================ ========================= ======= ============
VDD  16.71 mV   2.39%  (213.02, 104.78) supply pin of             6.89 mV (175, 75),
                                        ``u_sums1.u_macro``               48.3 um
VSS  14.33 mV   2.05%  (122.46, 22.94)  supply pin of             5.46 mV (75, 25),
                                        ``u_cap0_obs.u_macro``            47.5 um
==== ========== ====== ================ ========================= ======= ============

Both rails are within the specification's 3%. The check's own lines
agree::

    Worstcase IR drop: 1.67e-02 V      Percentage drop  : 2.39 %     (VDD)
    Worstcase IR drop: 1.43e-02 V      Percentage drop  : 2.05 %     (VSS)

The drop maps follow. The colour scale ends at 21 mV, 3% of the 0.70 V
supply. Both worst points are the macro supply pins of release-01, because
the check draws a macro's whole power at one pin near its centre and the
macros, the grid and the bumps have not moved. The east sums macro lies
between the VDD bump column at x = 175 um and the east edge, where no bump
lies, and the capture macro ``u_cap0_obs`` lies 47.5 to 52.5 um from the
nearest VSS bumps.

.. image:: lychee_orx_ir_map.png
   :alt: static IR drop maps of VDD and VSS

The picture was generated by ``tests/analysis/ir_map.py`` from the
release-02 run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

4. Clock trees
==============

Insertion delay and skew of each domain in run release-02, measured from
the clock pin through the rate mux and test muxes to every register and
macro of the domain, are given in the following table in ps. Every figure
is within its limit (insertion at most 350 ps for core and capture, skew at
most 80 ps).

======== ====== ========== ============== ============== ============== ==============
domain   mode   from       insertion, SS  skew, SS       insertion, FF  skew, FF
======== ====== ========== ============== ============== ============== ==============
core     wide   core_clk   265.9          19.6           172.9          16.9
core     narrow core_clk   265.9          19.6           172.9          16.9
core     shift  scan_clk   287.9          19.6           181.5          16.9
capture  wide   obs_w_clk  208.7          19.0           136.4          14.3
capture  narrow obs_n_clk  239.3          19.0           155.6          14.3
capture  shift  scan_clk   255.9          19.0           156.1          14.3
ring     wide   ring_clk   139.6          9.8            90.9           6.0
ring     narrow ring_clk   139.6          9.8            90.9           6.0
ring     shift  scan_clk   251.6          9.8            148.2          6.0
======== ====== ========== ============== ============== ============== ==============

In shift mode the three trees form one ``scan_clk`` domain, and the spread
of arrivals over all of them is held to the same 80 ps. It is 48.3 ps at SS
and 37.7 ps at FF. The lines of the shift run at SS read::

    clock_tree shift ss capture  from scan_clk  sinks   938 root 135.9 ps mean 235.5 ps,
      insertion 255.9 ps (limit 350, pass), skew 19.0 ps (limit 80, pass), port registers
      (106) off the mean 6.6 ps (limit 30, pass)
    clock_tree shift ss scan_clk over the three trees: skew 48.3 ps (limit 80, pass)

The core domain has 11,102 sinks (the eight macros among them, within
8.3 ps of the domain's mean at SS and 9.7 ps at FF), the capture domain 938
and the ring domain 238. The 14 flops of the enable chains and their reset
synchronisers hang on the receiver clock pins ahead of the muxes and are not
in a domain. All 412 tree nets carried extracted parasitics.

The capture clock reaches the 106 receiver port registers in 208.7 ps at SS
and 136.4 ps at FF in wide mode, and in 239.3 ps and 155.6 ps in narrow
mode, against the 500 ps and 220 ps that the port budgets leave. The port
registers lie within 6.6 ps of the domain's mean at SS.

In release-01 the two rate clocks reached the capture tree's root within
1.5 ps of each other. In release-02 the root is 30.6 ps later from
``obs_n_clk`` than from ``obs_w_clk`` at SS (119.5 against 88.9 ps) and
19.2 ps later at FF. The difference lies ahead of the rate mux, whose cells
stand near x = 55 um on the north edge, 48 um east of the ``obs_n_clk`` pin.
In release-01 the clock tree stage buffered the ``obs_n_clk`` net with ten
buffers, and it buffers ``obs_w_clk`` with nine in both runs. In release-02
it placed one buffer on that net (``clkbuf_0_obs_n_clk``, BUFx16f at
x = 47.1 um), so the pin's driver carries the first 40 um of wire. Why the
stage built the net differently in this run was not traced. Both modes stay
within every limit.

``flow/report_clock_reach.tcl`` ran on the release-02 database in every
mode, from a folder of links to it, with the flow scripts and constraints of
commit 33e21cf. Every mode passed, with the counts of run analysis-02:
cap_w (wide) or cap_n (narrow) at the 938 capture registers, core_clk at
11,102 clock pins, ring_clk at 238 and the deselected rate clock at none.
In shift mode scan_clk reaches the 12,278 registers of all three trees. In
every mode obs_w and obs_n reach only the seven flops of their own chain
each.

5. Checks on bad inputs
=======================

``tests/analysis/fail_once.sh`` ran each analysis on a missing input and on
a spoilt copy of the release-02 run's files. All twelve runs failed, as they
must. A final DEF with every cell turned SLVT gave ``vt_mix: SLVT 100.00% of
cells, 100.00% of cell area (limit 35% of cells, MISS)``, and an instance
row cut short gave ``line 2001 is not parsed``.

6. Changes since analysis-02
============================

The figures of the two runs are compared in the following table. Run
analysis-02 read the layout of run release-01 (commit 4bb7530), whose
constraints held the deselected AND gate's gating pin. Synthesis gave the
same netlist in both runs, so the differences arise in the layout stages.

=================================== ================ ================
figure                              analysis-02      analysis-03
=================================== ================ ================
logic cells                         70,080           70,819
SLVT, cells and area                3.47%, 2.63%     3.43%, 2.57%
power, wide mode at TT              63.762 mW        63.736 mW
worst IR drop, VDD                  16.72 mV, 2.39%  16.71 mV, 2.39%
worst IR drop, VSS                  14.33 mV, 2.05%  14.33 mV, 2.05%
core insertion, wide, SS            251.3 ps         265.9 ps
capture insertion, wide, SS and FF  210.5, 137.2 ps  208.7, 136.4 ps
capture insertion, narrow, SS, FF   209.1, 136.2 ps  239.3, 155.6 ps
worst skew of a domain, SS          23.2 ps          19.6 ps
scan_clk spread over the trees, SS  59.0 ps          48.3 ps
scan_clk spread over the trees, FF  37.3 ps          37.7 ps
clock tree nets                     366              412
=================================== ================ ================

7. Not covered
==============

* The power and IR figures rest on the macros' estimates and typical-only
  views, and on activity without glitches. They are estimates.
* Each macro's power enters the IR analysis at one pin, so the drop maps
  show a point at each macro and no spread across it. Both worst points of
  this run are such pins.
* Power was timed in wide mode only. Narrow mode runs the capture domain at
  half the rate, and its power was not analysed.
* The kit has one set of extraction rules, so the SS and FF clock trees
  were timed on the same parasitics.
* The later arrival of the narrow rate clock at the capture tree's root was
  traced to the buffering of the ``obs_n_clk`` net, but not to the reason
  why the clock tree stage buffered that net differently from release-01.
* The domain of a logic cell follows only the registers it feeds, so logic
  that feeds registers of two domains counts as shared.
