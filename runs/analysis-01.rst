..
   ===========================================================================
   analysis-01.rst : Vt mix, power, IR drop and clock trees
   ===========================================================================

####################################################
Run analysis-01: Vt mix, power, IR drop, clock trees
####################################################

The routed layout in build/pnr was built by ``make route`` from commit
62b56c7 (final.def of 12:07, 71,165 logic cells). The analyses below ran
on it with the scripts of ``tests/analysis`` at commit 9bc16e9
(``make analysis``, mk/analysis.mk). Power and IR drop come from a sign-off
run of its power and ir checks alone::

    signoff run signoff/lychee_orx.toml --only power,ir -j 3 --out build/docs_ir
    PASS  power        6 of 6 items passed, 759 s
    PASS  ir           2 of 2 items passed, 1089 s
    figures: power_mw=63.776

The clock trees were measured by ``tests/measures/clock_tree.tcl`` of
commit 8c7a1b0 on the same database with its extracted parasitics
(final.spef), one session for each mode at SS and FF.

1. Vt mix
=========

The threshold-voltage mix of the logic cells of the routed layout (taps,
fill, decap and macros aside) is given in the following table.

===== ====== ======= ========= =======
Vt    cells  share   area um2  share
===== ====== ======= ========= =======
SLVT  4,875  6.85%   501.5     4.70%
LVT   8,406  11.81%  1,329.4   12.46%
RVT   57,884 81.34%  8,840.0   82.84%
===== ====== ======= ========= =======

The SLVT share is 6.85% of cells against the specification's 35%. The
stage at which each SLVT cell of the final layout became SLVT, read from the
stage DEFs, is given in the following table.

================================ ============ ==============
stage                            SLVT cells   share of SLVT
================================ ============ ==============
synthesis                        3,926        80.5%
port buffers, electrical repair  360          7.4%
clock trees                      347          7.1%
timing repair after the trees    242          5.0%
================================ ============ ==============

Synthesis chose most of them. It reads the LVT, SLVT and RVT libraries of
the SS corner with no Vt barred, so it picks each cell's Vt itself while
it aims at 85% of each period. Ten of its SLVT cells are kit cells that
the RTL places (rate mux, test muxes, clock gates). The clock tree stage
takes SLVT buffers and inverters only. The repairs turn SLVT cells into
slower ones: the electrical repair changed 2,126 of
them (1,872 to RVT, 254 to LVT) and the timing repair after the trees 858,
and the latter removed 477 more. The share therefore falls from 10.93%
after synthesis to 6.85%.

2. Power
========

Sign-off's power check ran the testbench's workload (``+test=workload``,
266.7 us at the 1.111 ns core period) on the final netlist and timed the
power at the typical corner (TT, 0.70 V) in wide mode with the extracted
parasitics. The activity comes from a zero-delay simulation, so glitch
power is left out. ``tests/analysis/power_groups.py`` summed sign-off's
power of each instance by clock domain and group. Its total equals
sign-off's power_mw, and its clock tree, register and logic groups equal
sign-off's clock, sequential and combinational power. The breakdown is
given in the following table, in mW.

======== =========== ======== ========= ======= ======= =======
domain   group       internal switching leakage total   share
======== =========== ======== ========= ======= ======= =======
core     clock trees 0.770    1.906     0.012   2.688   4.2%
core     registers   7.019    0.793     0.006   7.818   12.3%
core     logic       1.509    2.343     0.047   3.899   6.1%
core     macros      19.407   0.038     1.031   20.476  32.1%
core     macro mW                               28.000  43.9%
capture  clock trees 0.120    0.170     0.002   0.291   0.5%
capture  registers   0.533    0.001     0.000   0.534   0.8%
capture  logic       0.002    0.003     0.002   0.007   0.0%
ring     all         0.041    0.015     0.001   0.057   0.1%
other    logic       0.003    0.003     0.001   0.007   0.0%
total                29.403   5.271     1.102   63.776  100%
======== =========== ======== ========= ======= ======= =======

The clock trees take 3.00 mW, the registers 8.38 mW, the logic 3.92 mW
and the macros 48.48 mW. Macro power is an estimate in both its parts. The
row "macro mW" is the requirements' 3 mW a 256x64 and 5 mW a 256x128 macro,
which the configuration gives as macro_mw, and the row above it is the
macros' own Liberty power at the workload's activity. The macros have a
typical-only view, and that view sets both their power and, through their
10% derate, the timing of every path through them. The check adds macro_mw
to the Liberty power, as its note says (``the power of fakeram_256x64,
fakeram_256x128 is only what Liberty and power.macro_mw state``), so the
macros count 20.5 mW more than the estimate alone. The block specification
(section 11) says that the Liberty power tables are left out to avoid
counting macro power twice, which this run does not do. The IR drop below
therefore rests on the larger figure.

Domains were found on the DEF's nets. A clock cell or register takes the
domain of the tree that reaches it from its clock pin, and a logic cell the
domains of the registers and macros whose data inputs it feeds. The 246
cells that feed several domains (the ``scan_en`` and ``test_mode`` buffer
trees) and the 215 cells that feed no register (port buffers of outputs,
tie cells) draw under 0.01 mW together. The capture domain is small in
this workload because captures take a small share of each Gram run.

3. Static IR drop
=================

The ir check fed the grid at the feed points of the configuration, 14 on
VDD and 17 on VSS under 6 bumps of each rail, at the power above. The worst drop
of each rail, from ``tests/analysis/ir_map.py``, is given in the following
table.

==== ========== ====== ================ ============================ ======= ============
rail worst drop share  place (um)       at                           mean    nearest bump
==== ========== ====== ================ ============================ ======= ============
VDD  16.72 mV   2.39%  (213.02, 104.78) supply pin of                6.90 mV (175, 75),
                                        ``u_sums1.u_macro``                  48.3 um
VSS  14.99 mV   2.14%  (41.53, 22.68)   ``clkbuf_leaf_5__02030_``,   5.47 mV (75, 25),
                                        first capture channel                33.6 um
==== ========== ====== ================ ============================ ======= ============

Both rails are within the specification's 3%. The check's own lines
agree::

    Worstcase IR drop: 1.67e-02 V      Percentage drop  : 2.39 %     (VDD)
    Worstcase IR drop: 1.50e-02 V      Percentage drop  : 2.14 %     (VSS)

The drop maps follow. The colour scale ends at 21 mV, 3% of the 0.70 V
supply. The worst VDD drop lies at the east sums macro, whose whole power
the check draws at one pin, between bump columns at x = 175 um and the
east edge, where no bump lies. The worst VSS drop lies in the channel
between the first pair of capture macros, under no VSS bump.

.. image:: lychee_orx_ir_map.png
   :alt: static IR drop maps of VDD and VSS

The picture was generated by ``tests/analysis/ir_map.py`` from
build/docs_ir/ir/VDD.voltage.csv and VSS.voltage.csv.

4. Clock trees
==============

Insertion delay and skew of each domain, measured from the clock pin
through the rate mux and test muxes to every register and macro of the
domain, are given in the following table in ps. Every figure is within its
limit (insertion at most 350 ps for core and capture, skew at most 80 ps).

======== ====== ========== ============== ============== ============== ==============
domain   mode   from       insertion, SS  skew, SS       insertion, FF  skew, FF
======== ====== ========== ============== ============== ============== ==============
core     wide   core_clk   250.1          16.3           168.4          20.9
core     narrow core_clk   250.1          16.3           168.4          20.9
core     shift  scan_clk   273.6          16.3           177.6          20.9
capture  wide   obs_w_clk  208.6          22.5           137.1          16.5
capture  narrow obs_n_clk  207.7          22.5           136.3          16.5
capture  shift  scan_clk   201.1          22.5           130.7          16.5
ring     wide   ring_clk   139.0          7.9            91.6           4.9
ring     narrow ring_clk   139.0          7.9            91.6           4.9
ring     shift  scan_clk   172.2          7.9            110.7          4.9
======== ====== ========== ============== ============== ============== ==============

The core domain has 11,102 sinks (the eight macros among them, within
4.3 ps of the domain's mean at SS), the capture domain 938 and the ring
domain 238. The 14 flops of the enable chains and their reset synchronisers
hang on the receiver clock pins ahead of the muxes and are not in a domain.
All 326 tree nets carried extracted parasitics. A line of the wide run at
SS reads::

    clock_tree wide ss capture  from obs_w_clk sinks   938 root 87.2 ps mean 189.7 ps,
      insertion 208.6 ps (limit 350, pass), skew 22.5 ps (limit 80, pass), port registers
      (106) off the mean 6.7 ps (limit 30, pass), latency to port registers 208.6 ps
      (limit 500, pass)

5. Checks on bad inputs
=======================

``tests/analysis/fail_once.sh build/pnr build/docs_ir WORK`` ran each
analysis on a missing input and on a spoilt copy: all twelve runs failed, as
they must. Among them, a final DEF with every cell turned SLVT gave
``vt_mix: SLVT 100.00% of cells ... (limit 35% of cells, MISS)``, a pin moved
into the die gave ``pin at (100.0, 70.0) lies on no edge of the die``, an
instance row cut short gave ``line 2001 is not parsed`` and a voltage turned
to text gave ``line 3 holds no number``.

6. Not covered
==============

* The power and IR figures rest on the macros' estimates and typical-only
  views, and on activity without glitches. They are estimates.
* The check counts macro power twice against the specification's intent
  (section 2). The specification or the configuration must change to
  agree. Until then the IR figures err on the high side.
* Each macro's power enters the IR analysis at one pin, so the drop maps
  show a point at each macro and no spread across it.
* Power was timed in wide mode only. Narrow mode runs the capture domain at
  half the rate, and its power was not analysed.
* The domain of a logic cell follows only the registers it feeds, so logic
  that feeds registers of two domains counts as shared.
