..
   ===========================================================================
   analysis-02.rst : Vt mix, power, IR drop and clock trees of release-01
   ===========================================================================

####################################################
Run analysis-02: Vt mix, power, IR drop, clock trees
####################################################

The routed layout is that of run release-01, which ``make signoff`` built
from synthesis in a clean clone of commit 4bb7530 (final.def, 70,080 logic
cells). The analyses below ran on that clone's ``build/pnr`` with the
scripts of ``tests/analysis`` at commit 4bb7530, which are unchanged since.
The clone's build folder was only read::

    make analysis PNR_DIR=RELEASE/build/pnr IR_RUN_DIR=RELEASE/build/signoff ANALYSIS_DIR=WORK

Here RELEASE stands for the release clone and WORK for a folder outside it.
``make -n`` showed no stage to rebuild before the run. Power and IR drop
come from the power and ir checks of release-01's own sign-off run, whose
log reads::

    PASS  power        6 of 6 items passed, 2225 s
    PASS  ir           2 of 2 items passed, 2497 s
    figures: ... power_mw=63.762 ...

The clock trees were measured by ``tests/measures/clock_tree.tcl`` in
release-01's own ``make measures``, after the sign-off, on the routed
database with its extracted parasitics (final.spef), one session for each
mode at SS and FF. Every figure below is of run release-01, commit 4bb7530.

1. Vt mix
=========

The threshold-voltage mix of the logic cells of the release-01 layout
(taps, fill, decap and macros aside) is given in the following table.

===== ====== ======= ========= =======
Vt    cells  share   area um2  share
===== ====== ======= ========= =======
SLVT  2,434  3.47%   278.2     2.63%
LVT   9,137  13.04%  1,376.9   13.03%
RVT   58,509 83.49%  8,915.5   84.34%
===== ====== ======= ========= =======

The SLVT share is 3.47% of cells and 2.63% of cell area, against the
specification's 35% of cells. The measure of ``make measures`` agrees
(``slvt_share: SLVT 3.47 % (limit 35 %, pass)``). The stage at which each
SLVT cell of the final layout became SLVT, read from the stage DEFs, is
given in the following table.

================================== ============ ==============
stage                              SLVT cells   share of SLVT
================================== ============ ==============
synthesis                          1,195        49.1%
port buffers, electrical repair    655          26.9%
clock trees                        389          16.0%
timing repair after the trees      195          8.0%
================================== ============ ==============

Synthesis reads the LVT, SLVT and RVT libraries of the SS corner with no Vt
barred and aims at 85% of each period, and it chose 5,576 SLVT cells
(8.61% of 64,751). Ten of them are kit cells that the RTL places (rate mux,
test muxes, clock gates). The electrical repair then turned 4,257 SLVT
cells into slower ones (2,807 to LVT, 1,450 to RVT) and made 400 others
and 349 new port and repair buffers SLVT, which leaves 2,029 (3.02%). The
clock tree stage adds 389 SLVT buffers and inverters, since it takes SLVT
cells only. The timing repair after the trees made 162 cells SLVT and 118
slower, and the repair on global routes turned 20 more into RVT.

2. Power
========

Sign-off's power check ran the testbench's workload (``+test=workload``,
266.7 us at the 1.111 ns core period) on the final netlist and timed the
power at the typical corner (TT, 0.70 V) in wide mode with the extracted
parasitics. The activity comes from a zero-delay simulation, so glitch
power is left out. ``tests/analysis/power_groups.py`` summed the power of
each instance by clock domain and group. Its total equals sign-off's
power_mw of 63.762 mW, and its clock tree, register and logic groups equal
sign-off's clock, sequential and combinational power. The breakdown of run
release-01 is given in the following table, in mW.

======== ============== ====== ======== ========= ======= ======= =======
domain   group          cells  internal switching leakage total   share
======== ============== ====== ======== ========= ======= ======= =======
core     clock trees    320    0.792    1.928     0.011   2.731   4.3%
core     registers      11,094 7.061    0.834     0.010   7.905   12.4%
core     logic          53,912 1.421    2.318     0.024   3.763   5.9%
core     macros         8      19.407   0.032     1.031   20.471  32.1%
core     macro estimate 8                                 28.000  43.9%
capture  clock trees    63     0.119    0.170     0.002   0.291   0.5%
capture  registers      952    0.533    0.001     0.000   0.534   0.8%
capture  logic          2,444  0.002    0.003     0.002   0.007   0.0%
ring     clock trees    16     0.007    0.010     0.000   0.017   0.0%
ring     registers      238    0.030    0.001     0.000   0.030   0.0%
ring     logic          621    0.001    0.006     0.000   0.007   0.0%
total                          29.375   5.306     1.081   63.762  100%
======== ============== ====== ======== ========= ======= ======= =======

By group, the clock trees take 3.04 mW, the registers 8.47 mW, the logic
3.78 mW and the macros 48.47 mW. By domain, the core takes 62.87 mW
(98.6%), the capture domain 0.83 mW and the ring 0.06 mW. The capture
domain is small in this workload because captures take a small share of
each Gram run.

Macro power is an estimate in both its parts. The row "macro estimate" is
the requirements' 3 mW a 256x64 and 5 mW a 256x128 macro, which the
configuration gives as macro_mw. The row above it is the macros' own
Liberty power at the workload's activity. The macros have a typical-only
view, and that view sets both their power and, through their 10% derate,
the timing of every path through them. The check adds macro_mw to the
Liberty power, as its note says (``the power of fakeram_256x64,
fakeram_256x128 is only what Liberty and power.macro_mw state``), so the
macros count 20.5 mW more than the estimate alone. The block specification
(section 11) leaves the Liberty power tables out to avoid counting macro
power twice, which this run does not do. The IR drop below therefore rests
on the larger figure.

Domains were found on the DEF's nets, as in run analysis-01. Five cells
lie on ``scan_clk`` ahead of the test muxes: its input buffer and the four
buffers that balance the three trees in shift mode, one ahead of the
capture mux and three ahead of the ring mux. They draw nothing in the
workload because ``scan_clk`` is idle in wide mode. The 245 cells that feed several
domains (the ``scan_en`` and ``test_mode`` buffer trees) and the 170 cells
that feed no register (port buffers of outputs, tie cells) draw under
0.01 mW together and are left out of the table.

3. Static IR drop
=================

The ir check fed the grid at the feed points of the configuration, 14 on
VDD and 17 on VSS under 6 bumps of each rail, at the power above. The worst
drop of each rail in run release-01, from ``tests/analysis/ir_map.py``, is
given in the following table. The mean is taken over every supply pin.

==== ========== ====== ================ ========================= ======= ============
rail worst drop share  place (um)       at                        mean    nearest bump
==== ========== ====== ================ ========================= ======= ============
VDD  16.72 mV   2.39%  (213.02, 104.78) supply pin of             6.89 mV (175, 75),
                                        ``u_sums1.u_macro``               48.3 um
VSS  14.33 mV   2.05%  (122.46, 22.94)  supply pin of             5.47 mV (75, 25),
                                        ``u_cap0_obs.u_macro``            47.5 um
==== ========== ====== ================ ========================= ======= ============

Both rails are within the specification's 3%. The check's own lines
agree::

    Worstcase IR drop: 1.67e-02 V      Percentage drop  : 2.39 %     (VDD)
    Worstcase IR drop: 1.43e-02 V      Percentage drop  : 2.05 %     (VSS)

The drop maps follow. The colour scale ends at 21 mV, 3% of the 0.70 V
supply. Both worst points are macro supply pins, because the check draws a
macro's whole power at one pin near its centre. The east sums macro lies
between the VDD bump column at x = 175 um and the east edge, where no bump
lies. The capture macro ``u_cap0_obs`` lies under a VDD bump, and the
nearest VSS bumps are 47.5 to 52.5 um away. In run analysis-01 the worst
VSS point was a clock buffer in the first capture channel (14.99 mV), and
the release layout moves it to this macro.

.. image:: lychee_orx_ir_map.png
   :alt: static IR drop maps of VDD and VSS

The picture was generated by ``tests/analysis/ir_map.py`` from the
release run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

4. Clock trees
==============

Insertion delay and skew of each domain in run release-01, measured from
the clock pin through the rate mux and test muxes to every register and
macro of the domain, are given in the following table in ps. Every figure
is within its limit (insertion at most 350 ps for core and capture, skew at
most 80 ps).

======== ====== ========== ============== ============== ============== ==============
domain   mode   from       insertion, SS  skew, SS       insertion, FF  skew, FF
======== ====== ========== ============== ============== ============== ==============
core     wide   core_clk   251.3          16.0           160.8          12.7
core     narrow core_clk   251.3          16.0           160.8          12.7
core     shift  scan_clk   274.9          16.0           170.2          12.7
capture  wide   obs_w_clk  210.5          23.2           137.2          14.6
capture  narrow obs_n_clk  209.1          23.2           136.2          14.6
capture  shift  scan_clk   235.7          23.2           145.9          14.6
ring     wide   ring_clk   136.9          11.1           90.1           7.2
ring     narrow ring_clk   136.9          11.1           90.1           7.2
ring     shift  scan_clk   251.7          11.1           148.7          7.2
======== ====== ========== ============== ============== ============== ==============

In shift mode the three trees form one ``scan_clk`` domain, and the spread
of arrivals over all of them is held to the same 80 ps. It is 59.0 ps at SS
and 37.3 ps at FF. The timing repair after the trees balances them with one
buffer on ``scan_clk`` ahead of the capture test mux and three ahead of the
ring test mux, so those two trees are slower in shift mode than in
function. The lines of the shift run at SS read::

    clock_tree shift ss ring     from scan_clk  sinks   238 root 161.2 ps mean 232.4 ps,
      insertion 251.7 ps (no limit), skew 11.1 ps (limit 80, pass), port registers (144)
      off the mean 2.4 ps (limit 30, pass)
    clock_tree shift ss scan_clk over the three trees: skew 59.0 ps (limit 80, pass)

The core domain has 11,102 sinks (the eight macros among them, within
2.7 ps of the domain's mean at SS and 7.0 ps at FF), the capture domain 938
and the ring domain 238. The 14 flops of the enable chains and their reset
synchronisers hang on the receiver clock pins ahead of the muxes and are not
in a domain. All 366 tree nets carried extracted parasitics. The capture
clock reaches the 106 receiver port registers in 210.5 ps at SS and
137.2 ps at FF in wide mode, against the 500 ps and 220 ps that the port
budgets leave, and the port registers lie within 2.4 ps of the domain's
mean.

``flow/report_clock_reach.tcl`` also ran on the release database in every
mode, from a folder of links to it, with the flow scripts and constraints of
an export of commit 4bb7530. It gives these counts: cap_w (wide)
or cap_n (narrow) at the 938 capture registers, core_clk at 11,102 clock
pins, ring_clk at 238 and the deselected rate clock at none. In shift mode
scan_clk reaches the 12,278 registers of all three trees. In every mode
obs_w and obs_n reach only the seven flops of their own chain each. The
constraints of commit f9542ba, which hold the deselected input of the rate
mux's OR gate in place of its AND gate's gating pin, give the same counts
on this database.

5. Checks on bad inputs
=======================

``tests/analysis/fail_once.sh`` ran each analysis on a missing input and on
a spoilt copy of the release run's files: all twelve runs failed, as they
must. A final DEF with every cell turned SLVT gave ``vt_mix: SLVT 100.00% of
cells, 100.00% of cell area (limit 35% of cells, MISS)``, and an instance
row cut short gave ``line 2001 is not parsed``.

6. Changes since analysis-01
============================

The figures of the two runs are compared in the following table. Run
analysis-01 read the layout of commit 62b56c7, before the scan clock was
balanced over the three trees.

=================================== ================ ================
figure                              analysis-01      analysis-02
=================================== ================ ================
logic cells                         71,165           70,080
SLVT, cells and area                6.85%, 4.70%     3.47%, 2.63%
power, wide mode at TT              63.776 mW        63.762 mW
worst IR drop, VDD                  16.72 mV, 2.39%  16.72 mV, 2.39%
worst IR drop, VSS                  14.99 mV, 2.14%  14.33 mV, 2.05%
core insertion, wide, SS            250.1 ps         251.3 ps
capture insertion, wide, SS and FF  208.6, 137.1 ps  210.5, 137.2 ps
worst skew of a domain, SS          22.5 ps          23.2 ps
scan_clk spread over the trees, SS  101.0 ps         59.0 ps
clock tree nets                     326              366
=================================== ================ ================

7. Not covered
==============

* The power and IR figures rest on the macros' estimates and typical-only
  views, and on activity without glitches. They are estimates.
* The check counts macro power twice against the specification's intent
  (section 2). The specification or the configuration must change to
  agree. Until then the IR figures err on the high side.
* Each macro's power enters the IR analysis at one pin, so the drop maps
  show a point at each macro and no spread across it. Both worst points of
  this run are such pins.
* Power was timed in wide mode only. Narrow mode runs the capture domain at
  half the rate, and its power was not analysed.
* The kit has one set of extraction rules, so the SS and FF clock trees
  were timed on the same parasitics.
* The clock trees were timed with the constraints of commit 4bb7530. Those
  of commit f9542ba were used for the clock reach counts alone.
* The domain of a logic cell follows only the registers it feeds, so logic
  that feeds registers of two domains counts as shared.
