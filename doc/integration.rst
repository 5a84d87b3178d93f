..
   ===========================================================================
   integration.rst : notes for chip integration of lychee_orx
   ===========================================================================

###############################
Lychee-ORX integration notes
###############################

``lychee_orx`` is delivered as a hard block. This document lists what the
chip must provide around it and what the block's views contain. Ports,
protocols and registers are in the Lychee-ORX interface specification.

1. Hand-off views
=================

``make handoff`` writes the block's views from the routed database into
``build/handoff`` and then checks each of them with a script of
``tests/handoff``. ``HANDOFF_FROM`` may name another folder that holds a
routed database (``final.odb``, ``final.def`` and ``final.gds``), which is
then read as it stands. ``make handoff_fail_once`` runs every check on
spoilt copies of the views, and each grade's SDC and Liberty views against
the other grade's sign-off and in its place, and each must fail.

Release 1.2 made the freeze as an ECO on release 1.1's layout, and its views
came from the ECO layout by ``make eco_handoff`` of commit b9b5798, which
also compared the LEF with release 1.1's. The two were equal, so the chip's
floorplan and routing kept the block's abstract (run handoff-03). From
release 1.3 on, the block is built from its sources, and ``make handoff``
writes the views of that layout.

One layout is signed off at two speed grades, ``900m`` (core_clk 1.111 ns,
configuration ``lychee_orx``) and ``1g`` (1.000 ns, ``lychee_orx_1g``). The
GDS, LEF, netlist and SPEF serve both grades and stand in ``build/handoff``.
The SDC and Liberty views are written for each grade into
``build/handoff/<grade>``, and every file name carries the grade, as in
``build/handoff/1g/lychee_orx_1g_wide_ss.lib``. A chip timed at one grade
must read that grade's SDC and Liberty views alone. Run handoff-05 built
and checked release 1.4's views of both grades, with a LEF equal to
release 1.3's. The four-lane derivative's views carry its own name
and stand in ``build/l4/handoff`` (section 10.1). The views are given in the following table with their use
at the chip.

======== ========================================= ===================================
view     file                                      use
======== ========================================= ===================================
GDS      ``lychee_orx.gds``                        stream-in at the chip, with the
                                                   kit's cell layouts, fillers in
                                                   every row and the SRAM macros as
                                                   empty cells of their own names
LEF      ``lychee_orx.lef``                        floorplan and routing of the chip,
                                                   with the outline, the signal pins,
                                                   the M9 straps as supply pins,
                                                   M1 to M8 blocked over the die and
                                                   M9 blocked around the straps
netlist  ``lychee_orx.v``                          flat chip timing, LVS and
                                                   simulation, with the scan chains
                                                   and without fillers and taps
SPEF     ``lychee_orx_ss.spef``,                   parasitics of every net, for flat
         ``lychee_orx_ff.spef``                    timing with the netlist
Liberty  ``lychee_orx_<grade>_<mode>_<corner>``    chip timing with the block as one
         ``.lib`` (wide, narrow; ss, ff)           cell, in the functional modes; the
                                                   library has the file's name
SDC      ``lychee_orx_<grade>_<mode>_<corner>``    timing the block alone on its
         ``.sdc`` (wide, narrow, shift; ss, ff)    netlist and SPEF, and the budgets
                                                   that the chip meets at the pins
======== ========================================= ===================================

1.1 Checks
----------

Each check is given in the following table with what it holds the view to.
The timer of the checks is OpenSTA.

============= ========================== ==========================================
view          script                     held to
============= ========================== ==========================================
LEF           ``abstract_check.py``      size, pin names, directions, layers,
                                         shapes and sides equal to the DEF's,
                                         obstructions on M1 to M7 over the whole
                                         core and on M8 over the die, every
                                         supply pin shape free of obstruction on
                                         its layer within the spacing of the
                                         technology LEF, and M9 covered elsewhere
LEF, release  ``release_lef_check.py``   byte for byte the LEF of release 1.3,
                                         whose SHA-256 stands in
                                         ``tests/handoff/release_lef.sha256``
GDS           ``gds_check.py``           one top cell, each master's instances as
                                         in the DEF with the fillers, a layout in
                                         every cell but the macros, and the
                                         extent within the die
netlist,      ``netlist_check.py``       links with the kit's cells and the two
SPEF                                     macros alone, holds every cell of the
                                         DEF but fill and taps, each scan input
                                         reaches a scan pin and each scan output
                                         leaves a register, and every net with a
                                         load has parasitics
SDC, each     ``sdc_check.py``           no path into the install, sourced file
grade                                    or reference pin, the grade's core_clk
                                         period, read with no warning, the worst
                                         setup and hold of each mode and corner
                                         within 0.5 ps of sign-off's at the same
                                         grade, sign-off's slack check passed
                                         at that grade, each clock arrival named
                                         beside the port budgets within 0.5 ps
                                         of the timer's at that register, and
                                         in shift mode the receiver inputs'
                                         hold within 0.5 ps of the variant's
                                         setting (0 ps for release 1.4)
Liberty,      ``model_check.py``         library named as its file, and worst
each grade                               setup and hold slack of every data port
                                         through the view at most 1 ps above and
                                         at most 20 ps below flat timing under
                                         the grade's SDC of the same mode and
                                         corner
============= ========================== ==========================================

The SDC check of a grade takes sign-off's figures from a slack-only run of
that grade's configuration on the same layout and constraints, which
``make handoff`` starts in ``build/handoff_slack/<grade>``. That run reads
the DEF that the configuration names (``build/pnr/final.def``), and
``make handoff`` stops before it when that file is not the one in
``HANDOFF_FROM``. Run handoff-02 read instead the figures of a whole
sign-off run on the working tree of commit 7852583, made just before run
release-03 on the same DEF and constraints. Run release-03 gave the same
slack figures.

Run handoff-02 built the views from the layout of run release-03 (commit
7852583). The results of its checks are given in the following table.

============= ======== ==========================================================
check         result   figures
============= ======== ==========================================================
LEF           pass     223.56 x 149.04 um, 197 pins (106 west and 39 east on
                       M4, 50 north on M5, 2 supply pins on M9) with the
                       DEF's shapes, M1 to M7 blocked over the core, M8 over
                       the die, M9 over the die but for the 69 supply pin
                       shapes and 1.0 um around them (4 rectangles)
GDS           pass     511,505 instances as in the DEF, 436,396 fillers,
                       extent within the die
netlist, SPEF pass     70,747 instances, 12 chains, no net without parasitics
                       at SS or FF
SDC           pass     six files stand alone, read without a warning and give
                       sign-off's worst slack (section 1.3)
Liberty       pass     351 port paths in each of four views within the bounds
                       (section 1.4)
============= ======== ==========================================================

In the same run ``make handoff_fail_once`` gave the checks their spoilt
inputs, fifteen in all, and every check failed on each of them. Among them
are a supply pin under an M9 obstruction, an obstruction within the
clearance of a supply pin, an M9 rectangle left out and a missing
technology LEF.

1.2 Parasitics
--------------

The SPEF is extracted again from ``final.def`` in OpenROAD, with the kit's
extraction rules and the platform's via resistances, as sign-off extracts
it. On the layout of commit 3a85fa4, the wide-mode SDC at SS gave a worst
setup slack of 28.00 ps with the router's own extraction of the final stage,
against sign-off's 36.94 ps, and 36.94 ps with this one. The kit has one
set of extraction rules, so the SS and FF files hold the same extraction.

1.3 Constraints and port budgets
--------------------------------

Each mode has one SDC file a corner, generated from ``constraints/`` by
``flow/handoff/sdc.tcl``. The budgets of the coefficient and ring ports,
and of every port in shift mode, count from the mean clock arrival at the
registers of their domain, which differs between the corners. The block's
own constraints place each budget at the register whose arrival lies
nearest that mean, through a reference pin. The hand-off files hold the
resulting delays at the pins instead. An input delay adds that register's
clock arrival (late for ``-max``, early for ``-min``), and an output delay
subtracts it (early for ``-max``, late for ``-min``). The receiver port's
budgets count from the edge at ``obs_w_clk`` or ``obs_n_clk`` and stand as
numbers already. The delays of run handoff-02 (layout of run release-03,
commit 7852583) are given in the following table, in ps.

============ ====== ============ ========== ========= ====== ====== ======= ======= ======= =======
modes        corner ports        clock      budget    early  late   in max  in min  out max out min
============ ====== ============ ========== ========= ====== ====== ======= ======= ======= =======
wide, narrow SS     ``coef_*``   core_clk   499.95    195.77 233.25 733.20  195.77  304.18  -233.25
wide, narrow FF     ``coef_*``   core_clk   499.95    126.80 149.98 649.93  126.80  373.15  -149.98
wide, narrow SS     ``ring_*``   ring_clk   5000.00   115.48 138.54 5138.54 115.48  4884.52 -138.54
wide, narrow FF     ``ring_*``   ring_clk   5000.00   77.46  91.36  5091.36 77.46   4922.54 -91.36
shift        SS     data ports   scan_clk   4000.00   216.38 254.64 4254.64 216.38  3783.62 -254.64
shift        FF     data ports   scan_clk   4000.00   135.21 157.66 4157.66 135.21  3864.79 -157.66
wide         all    ``rx_*``     obs_w      1322.43   none   none   1322.43 250.00  1322.43 -100.00
narrow       all    ``rx_*``     obs_n      2644.85   none   none   2644.85 250.00  2644.85 -100.00
============ ====== ============ ========== ========= ====== ====== ======= ======= ======= =======

The budget is 45% of the core_clk period, 50% of the ring_clk period, 40%
of the scan_clk period or 65% of the receiver clock's period, and the
minimum delays are 0 from the same arrival. The receiver port's hold
budgets are 0.25 ns in and 0.10 ns out. The reference register of each row
is named in the file beside its delays. In run handoff-02 these are
``u_basis.own_line[9][12]`` (``coef_*`` at SS), ``u_aligner.product_3_q[1]``
(``coef_*`` at FF), ``u_ring.ring_gain0_i[6]`` (``ring_*`` at SS),
``u_ring.status_snapshot[43]`` (``ring_*`` at FF),
``u_solver.u_mult_ii.high_product_reg[7]`` (shift at SS) and
``u_solver.tag_delay1[11]`` (shift at FF). The timer also credits an
output path with the clock reconvergence between its launching register and
the reference register. A number at the pin cannot carry that credit, so
the output budgets of the hand-off files are tighter than sign-off's by it.

Sign-off times with on-chip variation and with recovery, removal and
clock-gating checks, and the files must be read so. The kit's clock gates
condition their clock arc on ``ENA`` or ``SE``, and an OpenSTA timer drops
the arc where ``scan_en`` holds ``SE`` at 1. The registers behind every
gate then go untimed in shift mode. Shift mode must therefore be timed with
the gates' arcs free of that condition, as sign-off does. ``make handoff``
writes such copies of the kit's sequential libraries to
``build/handoff/work/liberty``.

Read on the hand-off netlist and SPEF of run handoff-02, every file gives
sign-off's worst slack of the layout of run release-03 to 0.001 ps, and
every file reads without a warning. The figures are given in the following
table, in ps.

====== ====== ========= ========= ========= =========
mode   corner setup     hold      sign-off  sign-off
                                  setup     hold
====== ====== ========= ========= ========= =========
wide   SS     +39.42    +23.25    +39.42    +23.25
wide   FF     +350.58   +9.39     +350.58   +9.39
narrow SS     +39.42    +23.25    +39.42    +23.25
narrow FF     +350.58   +9.39     +350.58   +9.39
shift  SS     +978.39   +23.25    +978.39   +23.25
shift  FF     +917.84   +9.39     +917.84   +9.39
====== ====== ========= ========= ========= =========

In every mode the constraints hold the rate select after its
synchronisers, and no clock pin of the rate mux. Both rate clocks keep
their path from their receiver clocks and reach the capture registers in
the functional modes (section 6.1).

1.4 Timing views
----------------

Each view is written in a session of its own corner, from the SDC of its
mode and corner without the driving cells, so that no driver is counted
into its arcs. A view holds the setup and hold arcs of each input against
its clock pin, the clock-to-output arcs, the clock tree's early and late
latency, the pin capacitances and the minimum period and pulse width. The
``coef_*`` ports are timed against ``core_clk``, the ``ring_*`` ports
against ``ring_clk`` and the ``rx_*`` ports against the receiver clock pin
of the view's mode (``obs_w_clk`` in wide, ``obs_n_clk`` in narrow). The
setup and hold arcs hold the block's 5% on-chip variation, but the delay
arcs are written without it. The chip must therefore derate the instance's
cell delays by 5% early and late, as the block's constraints do. Shift mode
has no view, so scan is timed flat at the chip.

Both rate clocks reach the receiver port registers, so the view writer
gives each ``rx_*`` port arcs from both receiver clock pins. The group
``receiver_port`` of the mode cannot travel with a view, because it names a
rate clock inside the block. ``flow/handoff/timing_view.tcl`` therefore
leaves out the arcs of the other pin, 212 of the 424 receiver port arcs of
each view in run handoff-02. With them, the chip would time narrow mode's
receiver port against ``obs_w_clk``. The first build of run handoff-02 kept
them, and the model check read each of narrow mode's 106 receiver port
paths about 1.91 ns worse through the view than flat.

The view writer leaves out every exception with ``-through`` or ``-to``.
In run handoff-02 these are 27 commands in each view: the 18 crossing
bounds between the clocks, their hold cuts in 7 commands, and the bound and
hold cut on ``scan_out[*]``. Each view also keeps 26 commands on the
block's inner pins and on the rate clocks ``cap_w`` and ``cap_n`` inside
the block, among them the group ``receiver_port``. These exceptions, and
what the chip must state in their place, are given in the following table.

=========================== ============ =========================== ==============================
paths                       modes        block's exception           at the chip
=========================== ============ =========================== ==============================
crossings between core_clk, all          ``set_max_delay``           nothing, because they join
ring_clk, obs_w, obs_n,                  ``-ignore_clock_latency``   the block's own registers and
cap_w, cap_n and scan_clk                and ``set_false_path        no port arc of a view crosses
                                         -hold``                     clocks
``scan_out[*]``             wide, narrow 10000 ps, no hold, ``-to``  the same bound and no hold on
                                                                     the paths through these pins
``scan_in[*]``              wide, narrow 10000 ps, no hold,          the same bound and no hold on
                                         ``-from``                   the paths through these pins
``rst_n``                   all          core period, no hold,       the same bound and no hold on
                                         ``-from``                   
                                                                     the path to this pin
``rx_*`` and the other rate wide, narrow logically exclusive group   nothing, because the view
clock                                    ``receiver_port`` (obs_w    holds no arc between these
                                         with cap_n in wide, obs_n   ports and the other receiver
                                         with cap_w in narrow)       clock pin
=========================== ============ =========================== ==============================

The model check times every data port under the view's constraints twice,
flat on the netlist and SPEF and through the view as one instance of a top,
with the 5% derate on the view's delay arcs. The result of run handoff-02
(layout of run release-03, commit 7852583) is given in the following table,
as the view's slack less the flat slack, in ps.

=============== ========== ======================= ======================= ==============
view            port paths most pessimistic        most optimistic         below -2 ps
=============== ========== ======================= ======================= ==============
wide, SS        351        -15.89 (``coef_ready``  +0.48 (``rx_data[63]``  6
                           setup)                  hold)
wide, FF        351        -7.09 (``ring_in[5]``   +0.17                   6
                           setup)                  (``ring_in_frame``
                                                   hold)
narrow, SS      351        -15.89 (``coef_ready``  +0.48 (``rx_data[65]``  6
                           setup)                  hold)
narrow, FF      351        -7.09 (``ring_in[5]``   +0.17                   6
                           setup)                  (``ring_in_frame``
                                                   hold)
=============== ========== ======================= ======================= ==============

Every port path agrees within 2 ps but those of ``coef_ready``,
``ring_in[0]``, ``ring_in[2]``, ``ring_in[3]`` and ``ring_in[5]`` (setup),
at SS also ``coef_ready`` (hold) and at FF also ``ring_in[7]`` (setup).
There the views are pessimistic by 2.39 to 15.89 ps, and they are never
more than 0.48 ps optimistic, so every view passes the check. The receiver
port paths agree within 0.59 ps. At SS, ``coef_ready`` sets up with
+139.02 ps through the view against +154.92 ps flat. The router, which
writes the views, times these ports slower than OpenSTA does. On the layout
of run route-04 its own flat timing of the same netlist, SPEF and
constraints gave the views' figures to 0.01 ps (``ring_in[6]`` hold
+50.60 ps, against +65.86 ps in OpenSTA).

2. Pins
=======

The block is 223.56 x 149.04 um with its core inset by 2.16 um on every
side. Signal pins are on M4 along the west and east edges and on M5 along
the north edge. The south edge has no pin. Buses run in bit order. The
receiver port fills the west edge beside the capture domain, the
coefficient port sits on the east edge below the sums macros, and the clock,
ring, reset and test pins take the north edge. The supply pins ``VDD`` and
``VSS`` are the M9 straps (section 8).

The pin map of the routed layout is given in the following table, with each
pin's centre in um along its edge (y on the west and east edges, x on the
north edge). It was printed by ``tests/analysis/floorplan_tables.py`` from
the final DEF of run release-03 (commit 7852583).

===== ================= ====== ===== ================
edge  port              dir    layer position (um)
===== ================= ====== ===== ================
west  rx_cap_req        output M4    145.88
west  rx_band_sel       output M4    144.54
west  rx_gain_step[5:0] output M4    143.15 to 136.38
west  rx_valid          input  M4    134.99
west  rx_band           input  M4    133.64
west  rx_data[95:0]     input  M4    132.30 to 3.18
north obs_w_clk         input  M5    3.18
north obs_n_clk         input  M5    6.92
north ring_clk          input  M5    10.72
north ring_in_frame     input  M5    14.46
north ring_in[7:0]      input  M5    44.60 to 18.25
north ring_out_frame    output M5    48.40
north ring_out[7:0]     output M5    78.54 to 52.14
north rst_n             input  M5    82.33
north test_mode         input  M5    86.08
north scan_en           input  M5    89.87
north core_clk          input  M5    111.80
north scan_clk          input  M5    113.77
north scan_in[11:0]     input  M5    129.28 to 117.80
north scan_out[11:0]    output M5    141.80 to 130.28
east  coef_ready        input  M4    60.88
east  coef_valid        output M4    59.34
east  coef_band         output M4    57.85
east  coef_index[3:0]   output M4    56.32 to 51.76
east  coef_data[31:0]   output M4    50.27 to 3.18
===== ================= ====== ===== ================

Every input is driven inside the block by a port buffer and every output
comes from a flop through one. The timing budgets of the ports are those of
the interface specification, and the constraints state them for each mode.

The chip must place the block with both coordinates of its origin on a
multiple of 0.048 um, the track pitch of M4 in y and of M5 in x, with its
own tracks laid out from its origin as the kit's platform lays them out.
The block's pins then sit on the chip's M4 and M5 tracks. A trial chip
with the abstract of commit 6415c8a and one net to ``coef_ready`` showed
the need. With the block placed at (40, 40) um, off that grid, the router
found no access point on the pin, and at (48, 48) um the net routed with
no violation. Only the orientation R0 was tried.

3. Clocks
=========

The block takes five clocks, which are listed in the following table. The
core, receiver and ring clocks are asynchronous to each other.

======== =========== ========== ================ ===========================
clock    pin         period     source           clocks
======== =========== ========== ================ ===========================
core_clk core_clk    1.111 ns,  chip PLL         core domain, all 8 macros
                     1.000 ns                    
                     at 1 GHz                    
obs_w    obs_w_clk   2.0345 ns  receivers, wide  capture domain when
                                                 ``CAP_RATE = 0``
obs_n    obs_n_clk   4.069 ns   receivers,       capture domain when
                                narrow           ``CAP_RATE = 1``
ring_clk ring_clk    10 ns      register ring    ring domain
scan_clk scan_clk    10 ns      tester           every domain in shift mode
======== =========== ========== ================ ===========================

The chip must meet the following conditions at the clock pins.

* ``obs_w_clk`` and ``obs_n_clk`` run at all times, through every rate
  switch and every release of ``rst_n``. The rate mux moves its enables only
  on the falling edges of these clocks, so a stopped receiver clock stalls a
  rate switch.
* The receiver clocks keep their duty cycle between 49.2% and 50.8%, which
  keeps every phase of ``obs_w`` at 1.0 ns or more.
* Each clock pin is driven by a buffer no weaker than BUFx4_ASAP7_75t_L, the
  driver that the constraints assume.
* ``scan_clk`` reaches the registers only when ``test_mode = 1``, so it may
  stop in function.

Outside the first condition the rate mux can set both enables. Where
``obs_w_clk`` stops low in a switch from narrow to wide, after the wide
chain has seen ``EN_N`` clear and before ``EN_W`` rises, and ``CAP_RATE``
returns to narrow before the clock runs again, ``EN_W`` rises from the
chain's stale stages at the restart while ``EN_N`` is set. Both enables
are then set for 4.07 ns (two ``obs_w`` periods), and the capture clock,
the OR of both receiver clocks, has a low phase of 0.43 ns where ``obs_n``
rises 0.427 ns after a falling edge of ``obs_w``. That low phase equals
the time from a falling edge of ``obs_w`` to the next rising edge of
``obs_n`` (or half an ``obs_w`` period less that time), so other phases
give shorter ones. The figures are those of the test
``tests/rate_mux_stop`` (``make rate_mux_stop``) on the rate mux of
release 1.1 (commit 7852583), recorded in run mutants-03.

Inside the block each domain's clock passes a test mux (one AO22 cell) that
selects ``scan_clk`` when ``test_mode = 1``. The capture domain's clock is
the output of the rate mux (section 4) followed by its test mux. The
constraints define ``cap_w`` and ``cap_n`` as generated clocks on the mux's
two gated branches (``u_clkrst.u_rate_and_w/Y`` and ``u_clkrst.u_rate_and_n/Y``).
Both reach the capture registers in the functional modes, declared
logically exclusive. The receiver port is timed against the rate clock of
the mode (``cap_w`` in wide, ``cap_n`` in narrow), with each budget counted
from the receiver clock's edge at its pin. ``obs_w`` and ``obs_n``
themselves clock only the rate mux's enable chains.

The clock trees of the routed layout of run release-03 (commit 7852583),
with extracted parasitics, are given in the following table. They were
measured by the run's own ``make measures``. Each domain is measured from
its clock pin through the muxes to every register and macro below its test
mux.

============ ====== ========== ========== ========== ========== ==========
domain       mode   from pin   insertion  skew, SS   insertion  skew, FF
                               SS (ps)    (ps)       FF (ps)    (ps)
============ ====== ========== ========== ========== ========== ==========
core         wide   core_clk   239.3      15.8       159.8      17.0
core         narrow core_clk   239.3      15.8       159.8      17.0
core         shift  scan_clk   260.2      15.8       168.0      17.0
capture      wide   obs_w_clk  215.3      23.5       140.9      15.6
capture      narrow obs_n_clk  214.1      23.5       140.0      15.6
capture      shift  scan_clk   235.8      23.5       147.3      15.6
ring         wide   ring_clk   139.4      10.5       92.3       6.4
ring         narrow ring_clk   139.4      10.5       92.3       6.4
ring         shift  scan_clk   225.2      10.5       136.4      6.4
============ ====== ========== ========== ========== ========== ==========

The limits are 350 ps of insertion delay for core and capture and 80 ps of
skew in every domain. In shift mode the three trees form one ``scan_clk``
domain, whose spread of arrivals over all of them is 48.2 ps at SS and
35.4 ps at FF. Buffers on ``scan_clk`` ahead of the capture and ring test
muxes balance it, so those trees are slower in shift mode than in function.
The tree builder builds the capture tree under ``obs_w_clk`` and balances
the branch of ``obs_n_clk`` against it, so the capture registers are
reached from either pin within 1.2 ps at SS and 0.9 ps at FF. The capture
clock reaches the receiver port registers in 214.7 ps at SS and 140.8 ps at
FF in wide mode, and in 213.5 ps and 139.9 ps in narrow mode, against the
500 ps and 220 ps that the port budgets leave.

Sign-off's clocks check measures how far the clock arrival at each port
register lies from the mean arrival at the registers of its domain, against
a limit of 5% of the clock's period. The worst offsets of run release-03
are given in the following table, in ps. They are the same in wide and
narrow mode, and cap_w and cap_n are each read at the 106 receiver port
registers in both.

============= ========= ========== ========== ==========
clock         port      worst off  worst off  limit
              registers mean, SS   mean, FF
============= ========= ========== ========== ==========
core_clk      51        4.8        4.6        55.6
cap_w, cap_n  106       3.9        3.6        101.7,
                                              203.5
ring_clk      143       1.4        0.9        500.0
scan_clk      320       23.6       17.9       500.0
============= ========= ========== ========== ==========

4. Rate mux and software sequences
==================================

4.1 Rate mux
------------

The rate mux is built from kit cells in the RTL (``orx_clkrst``). Each
receiver clock has an enable chain of falling-edge flops. ``CAP_RATE``
enters each chain through its first stage, and each chain also samples the
other chain's enable through two stages, so an enable can rise only after
the other has fallen. The enables gate their clocks in two AND cells whose
outputs an OR cell combines. Because an enable changes only while its own
clock is low, each capture clock pulse is a whole phase of one receiver
clock. After a change of ``CAP_RATE`` the old enable falls at the third
falling edge of the old clock, and the new enable rises at a falling edge
of the new clock once the old one is seen low. The capture clock is low in
between. ``STATUS.EN_W`` and ``STATUS.EN_N`` show the two enables. The
capture-domain simulation measured a shortest capture clock phase of
1.0010 ns over ten or more live switches each way (run rate-switch-01).
Runs release-01 and release-02 repeated its four standard runs on the
same RTL and testbench with the same figures. Run release-03 repeated them
on the RTL with kit buffers at the select inputs of the enable logic
(section 6), and the shortest phase was again 1.0010 ns.

4.2 Rate switch
---------------

The receivers switch their own rate, and no port tells them the block's
rate. Software and the chip's receiver control must therefore change the
rate in the order of the block specification (section 1.4).

1. Write ``CTRL.RUN = 0``.
2. Wait until ``STATUS.CAP_IDLE = 1``.
3. Switch the receivers to the new rate, then write ``CAP_RATE``.
4. Wait until the new enable bit is set, the old one is clear and
   ``STATUS.CLEAR_BUSY = 0``.
5. Write ``CTRL.RUN = 1``.

A change of ``CAP_RATE`` clears both sums macros and all work in hand, as
``CTRL.CLEAR`` does. A capture that was in progress is flushed and later
captured again from its first sample.

4.3 Change of transmit chain
----------------------------

A change of transmit chain follows this sequence.

1. Write ``CTRL.RUN = 0``.
2. Wait until ``STATUS.IDLE = 1``. The increments of the work in hand have
   then reached the actuators of the old chain.
3. Switch the receivers, references and actuators to the new chain.
4. Write ``CTRL.CLEAR = 1`` and wait until ``STATUS.CLEAR_BUSY = 0``.
5. Write ``CTRL.RUN = 1``.

A CLEAR waits for a coefficient word that is already valid on the port to be
accepted. The actuators must therefore keep ``coef_ready`` able to rise.

4.4 Coefficient freeze
----------------------

From release 1.2 on, ``SWEEPS = 0`` stops adaptation while captures go on,
for transmit power ramps and actuator calibration. Software enters and leaves
a freeze by the sequences of the interface specification (section 4.5).
A solve that started before the write still sends its 16 increments, so
the actuators must keep accepting increments until the freeze is in
effect, or captures stop. After the actuators changed during a freeze,
CLEAR must be written while still frozen and before ``SWEEPS``, since the
sums then describe an error that is gone. A reset of the core or ring
domain ends a freeze. In release 1.1, ``SWEEPS = 0`` acts as one sweep.

5. Reset and test
=================

``rst_n`` is asynchronous and active low. It must stay low for at least
20 ns (two ``ring_clk`` cycles) with the clocks running. Each domain has its
own synchroniser, which asserts at once and releases on the domain's clock,
so a domain whose clock is stopped stays in reset until its clock runs. The
effects of a reset are the following.

* Core: all work is lost and ``coef_valid`` is 0 while in reset. Both sums
  macros are cleared in 256 core cycles after release, and the block then
  waits for ``RUN = 1``.
* Capture: ``rx_cap_req`` falls as soon as ``rst_n`` is low, even with the
  capture clock stopped, and the capture FIFO's pointers clear. No sample is
  accepted in reset.
* Ring: the registers return to their reset values (``CAP_RATE = 0``,
  ``RUN = 0``), and a frame in progress is lost. The first register access
  may start in the ring cycle after the ring domain's reset has ended.
* Rate mux: each enable chain clears on its own clock's falling edge, so a
  reset never cuts a capture clock pulse. After release the chain that
  ``CAP_RATE`` selects starts, which is wide after every reset.

``test_mode`` is static: 0 in function and 1 for scan, where it selects
``scan_clk`` in every domain and holds every domain's reset inactive.
``scan_en`` is held by case analysis in every mode (1 in shift, 0 in wide and
narrow), so the block's constraints do not time it. It also drives the test
enable of every clock gate. Scan has 12 chains on ``scan_in[11:0]`` and
``scan_out[11:0]``.

6. Modes
========

The block is timed in three modes on one layout, at SS (0.63 V, 100 C) with
5% OCV and at FF. Each mode fixes its pins by case analysis, as the
following table gives. The rate select is held after its synchronisers, at
the kit buffers ``u_clkrst.u_wide_select_buf/Y`` and
``u_clkrst.u_narrow_select_buf/Y`` of the enable logic. No clock pin of the
rate mux is held, so the clock-gating checks on both AND cells stay timed.

====== ===================================== ==============================
mode   case analysis                         clocks at the registers
====== ===================================== ==============================
wide   ``test_mode`` 0, ``scan_en`` 0,       core_clk, cap_w and cap_n,
       wide select 1, narrow select 0        ring_clk; obs_w and obs_n at
                                             the enable chains
narrow ``test_mode`` 0, ``scan_en`` 0,       core_clk, cap_w and cap_n,
       wide select 0, narrow select 1        ring_clk; obs_w and obs_n at
                                             the enable chains
shift  ``test_mode`` 1, ``scan_en`` 1,       scan_clk; obs_w and obs_n at
       selects as in wide                    the enable chains
====== ===================================== ==============================

The clocks at the register clock pins were read by
``flow/report_clock_reach.tcl`` on the routed database of run release-03
(commit 7852583) with its own constraints. In wide and narrow mode cap_w
and cap_n both reach the 938 registers of the capture domain, core_clk
11,102 register clock pins and ring_clk 238. obs_w and obs_n each reach
only the seven flops of their own enable chain and its reset synchroniser,
in every mode, and in shift mode scan_clk reaches the 12,278 other
registers. The report also reads the value held at each select buffer and
the value that arrives at the input of each enable flop, so a case
analysis on another pin or with the wrong polarity fails.

Sign-off's worst slack of run release-03 (commit 7852583) in each mode and
corner is given in the following table, in ps. That run timed the case
analysis of the table above.

====== ====== ======== ======
mode   corner setup    hold
====== ====== ======== ======
wide   SS     +39.42   +23.25
wide   FF     +350.58  +9.39
narrow SS     +39.42   +23.25
narrow FF     +350.58  +9.39
shift  SS     +978.39  +23.25
shift  FF     +917.84  +9.39
====== ====== ======== ======

The layout flow repairs hold after detailed routing to 8 ps of slack in
every mode at SS and FF, on its own extraction of the routed database. Of
that margin 6 ps are kept for flat timing at the chip, where a block's hold
reads up to 6 ps worse than alone (block specification, section 9.4). On
this layout the flow read +9.94 ps at FF before the repair, so nothing was
repaired, and sign-off read +9.39 ps.

The mode files are ``constraints/wide.sdc``, ``narrow.sdc`` and
``shift.sdc``. Each reads ``clocks.sdc``, and the functional modes also
``functional.sdc``.

6.1 Rate mux in chip timing
---------------------------

Timing of the chip with the block's netlist and SPEF must declare the rate
mux as the block's constraints do.

* ``cap_w`` and ``cap_n`` are generated clocks with ``-combinational`` on
  ``u_clkrst.u_rate_and_w/Y`` and ``u_clkrst.u_rate_and_n/Y``, from
  ``obs_w_clk`` and ``obs_n_clk``, and they form one logically exclusive
  group.
* The select is held at the two kit buffers of the table above, never at
  ``CAP_RATE``'s register or ahead of the synchronisers, and never at a
  clock pin of the mux (the AND enables or the OR inputs). A held clock
  pin stops one rate clock, leaves the exclusive group without a path and
  drops a clock-gating check.
* ``obs_w`` and ``obs_n`` stand in no clock group. The enable chains read
  each other's enable and ``CAP_RATE`` through synchronisers, and those
  paths are bounded, not cut.
* In each functional mode the receiver clock at the pin and the other rate
  clock are logically exclusive (``obs_w`` with ``cap_n`` in wide, ``obs_n``
  with ``cap_w`` in narrow). The receivers send on one clock at a time, and
  without the group narrow mode would time its inputs into ``cap_w``.
* Every crossing between the capture domain and ``core_clk`` or
  ``ring_clk`` is bounded for both rate clocks, as section 7 lists.

With the Liberty views, the chip times the block as one cell in the mode
of each view, and the views already hold these choices.

7. Exceptions
=============

Every crossing between asynchronous clocks passes a two-flop synchroniser, a
Gray-coded FIFO pointer or a word that a synchronised toggle qualifies. Each
such path is bounded by ``set_max_delay -ignore_clock_latency`` and has its
hold check removed by ``set_false_path -hold``, because the clocks have no
fixed phase. No asynchronous clock group is used. Both rate clocks reach the
capture registers in wide and narrow mode, so each crossing of the capture
domain is bounded for each of them. The exceptions of the three modes are
given by class in the following table, with bounds in ps and the endpoints
under each bound in run release-08 (both variants), which are the same in
wide and narrow mode. ``tests/analysis/exceptions.tcl`` lists each exception
with its file, line and comment. A bound given as the core period is 1111 ps
at the standard grade and 1000 ps at the fast grade.

================================ ============ ============= ========= ====================================
paths                            modes        bound (ps)    endpoints reason
================================ ============ ============= ========= ====================================
``rst_n`` to the reset           all          core period   10        asynchronous reset, released in each
synchronisers                                                         domain by its own synchroniser
core_clk to cap_w and to cap_n   wide, narrow core period   815 each  capture FIFO words and Gray
                                                                      pointers, capture command and
                                                                      acknowledge toggles
cap_w and cap_n to core_clk      wide, narrow core period   197 each  as the row above
ring_clk to cap_w and cap_n      wide, narrow 2034.5, 4069  13 each   gain steps, held since the write and
                                                                      qualified by a synchronised toggle
cap_w and cap_n to ring_clk      wide, narrow 2034.5, 4069  2 each    scan path from the capture tree into
                                                                      the ring registers, and the capture
                                                                      reset into the ring's synchroniser
ring_clk to core_clk             wide, narrow core period   103       configuration words
core_clk to ring_clk             wide, narrow core period   87        status snapshots, and the core reset
                                                                      into the ring's synchroniser
ring_clk to obs_w and obs_n      wide, narrow 2034.5, 4069  1 each    ``CAP_RATE`` into the first stage of
                                                                      each enable chain
scan_clk to obs_w and obs_n      shift        2034.5, 4069  1 each    ``CAP_RATE`` from the ring registers,
                                                                      which scan_clk clocks in shift mode
obs_w and obs_n to ring_clk      all          2034.5, 4069  1 each,   enable state into the status
(scan_clk in shift)                                         2 in      synchronisers
                                                            shift
obs_w and obs_n to core_clk      wide, narrow core period   1 each    enable state into the sequencer
obs_w to obs_n, and back         all          2034.5        1 each    each chain reads the other's enable
                                                                      through its first stage
``scan_in`` and ``scan_out``     wide, narrow 10000         12 each   static in the functional modes
cap_w with cap_n                 all          exclusive     none      the enables open one branch at a
                                              group                   time
obs_w with cap_n (wide), obs_n   wide, narrow exclusive     none      group ``receiver_port``, because the
with cap_w (narrow)                           group                   receivers send on the clock of the
                                                                      mode alone, so the port never meets
                                                                      the other rate clock
================================ ============ ============= ========= ====================================

The enable chains' cross paths between obs_w and obs_n are real crossings,
because both clocks run at the mux inputs, so no clock group joins the two.
Behind the mux, cap_w and cap_n form one logically exclusive clock group in
every mode. The group named ``receiver_port`` of each functional mode cuts
the receiver port's paths between the receiver clock at the pin and the
other rate clock, by clock and in both directions. Timed, narrow mode's
inputs into cap_w would fail by about 0.5 ns and its outputs from cap_w by
about 1.2 ns. With the case analysis of section 6 this completes the list.
No multicycle path and no false path inside one clock is used.

The exception report of run release-03 (``make exceptions``) lists 30
exceptions in each functional mode, whose endpoints add up to 3,540, and 12
in shift mode with 36. Sign-off's exceptions check of the same run found a
path for each of the 71 exceptions of the three modes and a reason beside
each, with 12,920 endpoints under an exception.

8. Power grid
=============

The grid has M1 and M2 rails on the cell rows, M5 and M6 straps at a
5.4 um pitch, M7 straps at 10.8 um and a mesh of M8 and M9 straps 1.6 um
wide, with a ``VDD`` and ``VSS`` pair every 6.4 um. The macros carry their
supply on M4 stripes, which the M5 straps cross. The block's supply pins
are the M9 straps, and M8 and M9 carry no signal.

In the LEF each of the 69 M9 straps (34 of ``VDD``, 35 of ``VSS``) is a
supply pin shape. M8 is blocked over the whole die. On M9 the obstruction
leaves out every strap with 1.0 um of clearance, the spacing of M9 for wide
shapes in the kit's technology LEF, so what remains is a frame of four
rectangles along the die edges. The chip's router therefore sees the
straps free of obstruction where the chip's grid connects to them.

The chip feeds the grid from its bump grid: bumps 16 um wide on a 50 um
pitch from (25, 25) um of the die, ``VDD`` and ``VSS`` alternating in x and
y. Each bump feeds the M9 straps of its net that run under it. The 12 bumps
over the die and the straps that each feeds are given in the following
table, in um.

=== ====== ====== ===== ======================
net bump x bump y layer straps fed, x (um)
=== ====== ====== ===== ======================
VDD 25     25     M9    19.16, 25.56, 31.96
VSS 75     25     M9    67.16, 73.56, 79.96
VDD 125    25     M9    121.56, 127.96
VSS 175    25     M9    169.56, 175.96, 182.36
VSS 25     75     M9    22.36, 28.76
VDD 75     75     M9    70.36, 76.76
VSS 125    75     M9    118.36, 124.76, 131.16
VDD 175    75     M9    172.76, 179.16
VDD 25     125    M9    19.16, 25.56, 31.96
VSS 75     125    M9    67.16, 73.56, 79.96
VDD 125    125    M9    121.56, 127.96
VSS 175    125    M9    169.56, 175.96, 182.36
=== ====== ====== ===== ======================

The static IR drop of the routed layout at the workload's power is given in
the following table. It comes from the power and ir checks of run
gating-01, the gated layout of release 1.3, at the typical corner
(0.70 V), read by ``tests/analysis/ir_map.py``. The macro power in it rests
on estimates, so the drop is an estimate too.

==== ========== ====== =============== ============================ =========
rail worst drop share  place (um)      at                           mean drop
==== ========== ====== =============== ============================ =========
VDD  11.7 mV    1.67%  (213.0, 104.8)  supply pin of                5.2 mV
                                       ``u_sums1.u_macro``
VSS  10.0 mV    1.43%  (41.6, 13.5)    supply pin of a core clock   4.1 mV
                                       leaf buffer
==== ========== ====== =============== ============================ =========

The power in this analysis is 47.3 mW. Of it, 32.9 mW is macro power: the
requirements' estimate of 3 mW a 256x64 macro and 5 mW a 256x128 macro
(28.0 mW), which the power check adds to the macros' own Liberty power
(4.9 mW at the workload's activity, since each macro is clocked only in
the cycles in which it reads or writes). Both parts rest on the macros'
typical-only views. Release 1.2 drew 63.7 mW and dropped 2.39% on VDD and
2.05% on VSS.

The block's limit is 3% of the supply per rail at its own level. The chip's
drops above the block's M9 add to these, so the chip must share the 3%
between the levels.

9. Macros and keep-outs
=======================

The eight SRAM macros are fixed in the floorplan as two rows of facing
pairs, so that each pair's pins share one channel. The six 256x64 capture
macros stand along the south edge from x = 22 um, and the two 256x128 sums
macros at the north-east corner, flush with the north and east core edges.
Their placement in the routed layout of run release-03 (commit 7852583) is
given in the following table, in um.

=================== =============== ====== ======= ====== ======= ======= =========
instance            master          orient x0      y0     x1      y1      pins face
=================== =============== ====== ======= ====== ======= ======= =========
u_cap0_ref0.u_macro fakeram_256x64  MY     22.194  2.160  38.914  44.160  east
u_cap1_ref0.u_macro fakeram_256x64  R0     50.922  2.160  67.642  44.160  west
u_cap0_ref1.u_macro fakeram_256x64  MY     68.148  2.160  84.868  44.160  east
u_cap1_ref1.u_macro fakeram_256x64  R0     96.876  2.160  113.596 44.160  west
u_cap0_obs.u_macro  fakeram_256x64  MY     114.102 2.160  130.822 44.160  east
u_cap1_obs.u_macro  fakeram_256x64  R0     142.830 2.160  159.550 44.160  west
u_sums0.u_macro     fakeram_256x128 MY     176.904 62.880 193.624 146.880 east
u_sums1.u_macro     fakeram_256x128 R0     204.660 62.880 221.380 146.880 west
=================== =============== ====== ======= ====== ======= ======= =========

Capture set 0 stands on the west side of each pair and set 1 on the east,
so the select between the two sets of a stream stays in one channel. The
capture channels are 12.0 um wide and the sums channel 11.0 um. Every macro
pin is on M4.

Placement rows stop 2 um from every macro edge (2.01 um measured). A soft
placement blockage 10 um deep lies across the mouth of each pin channel,
which keeps global placement from crowding the wires that leave the
channel. The blockages are given in the following table, in um.

=============== ======= ====== ======= ======
kind            x0      y0     x1      y1
=============== ======= ====== ======= ======
placement, soft 38.914  39.160 50.922  49.160
placement, soft 84.868  39.160 96.876  49.160
placement, soft 130.822 39.160 142.830 49.160
placement, soft 193.624 57.880 204.660 67.880
=============== ======= ====== ======= ======

The block uses every layer from M1 to M9 over the whole die, so the chip
must route nothing across it. Signals stay on M1 to M7, and M8 and M9 carry
the grid.

10. Four-lane derivative
========================

The four-lane derivative, level ``lychee_orx_l4`` (specification 16), is
the same block built with four Gram lanes on a die of its own. It is
signed off at the standard grade alone (``core_clk`` at 1.111 ns), under
its own configuration ``lychee_orx_l4``. Its ports, pin order and edges,
clocks, modes, register map and software sequences are those of release
1.4, and sections 2 to 9 hold for it except where this section says
otherwise. The cell in every view is ``lychee_orx``, as in release 1.4,
since a chip takes one of the two.

10.1 Hand-off views
-------------------

``make l4_handoff`` writes the derivative's views from its own routed
database into ``build/l4/handoff`` and checks each of them against the
derivative's own layout and sign-off, as ``make handoff`` does for release
1.4. Every file name carries the variant's name, as the following table
gives.

======== ===================================================== ============================
view     file                                                  modes and corners
======== ===================================================== ============================
GDS      ``lychee_orx_l4.gds``
LEF      ``lychee_orx_l4.lef``
netlist  ``lychee_orx_l4.v``
SPEF     ``lychee_orx_l4_ss.spef``, ``lychee_orx_l4_ff.spef``  SS, FF
Liberty  ``900m/lychee_orx_l4_900m_<mode>_<corner>.lib``       wide, narrow; SS, FF
SDC      ``900m/lychee_orx_l4_900m_<mode>_<corner>.sdc``       wide, narrow, shift; SS, FF
======== ===================================================== ============================

Each library is named as its file, and each view is made and used as
section 1 describes. The checks are those of section 1.1, with one
change. The abstract is held to the derivative's own DEF and to the die
of section 10.2, not to release 1.3's LEF, which binds the two-lane block
alone. The SDC check holds the receiver inputs' hold in shift mode to the
derivative's setting of 50 ps (section 10.5). ``make l4_handoff_fail_once``
runs every check on spoilt copies of the derivative's views and on release
1.4's views in their place, among them release 1.4's shift-mode SDC, and
each must fail.

Run handoff-06 built and checked the derivative's views on a routed
layout of its flow (final DEF ``d096243d``) against a slack-only sign-off
run of ``lychee_orx_l4`` on the same DEF and constraints. The flow's later
layout (final DEF ``53acb926``) has the same die, pins, macro places and
grid, as the run compared, so sections 10.2 to 10.4 hold for it. The slack
and cell figures below are those of the earlier layout. Every check
passed, with the results of the following table.

============= ======== ==========================================================
check         result   figures
============= ======== ==========================================================
LEF           pass     234.144 x 155.520 um, the die of the pinned core, 197
                       pins (106 west and 39 east on M4, 50 north on M5, 2
                       supply pins on M9) with the DEF's shapes, M1 to M7
                       blocked over the core, M8 over the die, M9 over the die
                       but for the 72 supply pin shapes and 1.0 um around them
GDS           pass     top cell ``lychee_orx`` alone, 577,127 instances as in
                       the DEF, 495,054 fillers, extent within the die
netlist, SPEF pass     77,367 instances, as the DEF without fill and taps,
                       13,651 scan flops on 12 chains, no net without
                       parasitics at SS or FF
SDC           pass     six files stand alone, read without a warning, give
                       sign-off's worst slack within 0.5 ps, name the clock
                       arrivals that the timer reads at their reference
                       registers, and hold the receiver inputs 50.00 ps in
                       shift mode at SS and FF
Liberty       pass     351 port paths in each of the four views, view minus
                       flat slack from -4.24 to +0.67 ps
============= ======== ==========================================================

The worst slack of the SDC files is given in the following table, in ps.
It equals sign-off's to 0.01 ps.

====== ====== ========= ======
mode   corner setup     hold
====== ====== ========= ======
wide   SS     +16.10    +26.67
wide   FF     +333.33   +8.12
narrow SS     +16.10    +26.67
narrow FF     +333.33   +8.12
shift  SS     +1016.56  +18.53
shift  FF     +936.84   +8.12
====== ====== ========= ======

In the same run every check failed on release 1.4's views under the
derivative's names: the abstract on its die and pins, the GDS and the
netlist on their cell counts, the SDC check on sign-off's slack and on a
receiver input hold of 0.00 ps, and the model check on the libraries'
names. Release 1.4's wide and shift files at SS among the derivative's own
views failed as well. The wide file gives the derivative's worst slack
(+16.10 and +26.67 ps), and fails on the clock arrivals that it names
(210.67 ps at its ``core_clk`` reference register, which the derivative's
netlist reaches at 224.29 ps). The shift file fails on its hold. The
derivative's own shift-mode files, written with release 1.4's budget of
0 ps, fail on the hold as well.

10.2 Die and core
-----------------

The derivative's outline was derived from its trial synthesis and then
pinned in its settings (specification 16.4, run l4-trial-01). It is given
in the following table beside release 1.4's.

============== ==================== ====================
item           release 1.4          derivative
============== ==================== ====================
die            223.560 x 149.040 um 234.144 x 155.520 um
die area       33,319.4 um2         36,414.1 um2
die aspect     1.5000               1.5056
core           219.240 x 144.720 um 229.824 x 151.200 um
core inset     2.16 um each side    2.16 um each side
============== ==================== ====================

The chip must place the derivative on the 0.048 um grid of section 2.
No trial chip was built with the derivative's abstract.

The six capture macros stand where release 1.4 has them. The sums pair
keeps its orientation and stays flush with the north and east core edges,
so it moves with them, as the following table gives in um (final DEF of
run handoff-06).

=================== =============== ====== ======= ======= ======= =======
instance            master          orient x0      y0      x1      y1
=================== =============== ====== ======= ======= ======= =======
u_sums0.u_macro     fakeram_256x128 MY     187.488 69.360  204.208 153.360
u_sums1.u_macro     fakeram_256x128 R0     215.244 69.360  231.964 153.360
=================== =============== ====== ======= ======= ======= =======

Release 1.4 places the pair at x = 176.904 and 204.660 um and y = 62.880 um
(section 9). The soft blockage at the mouth of the sums channel moves with
it, to (204.208, 64.360) to (215.244, 74.360) um.

10.3 Pins
---------

The derivative has release 1.4's 197 pins, with the same names,
directions, edges, order and layers. Only the positions differ, because
the pins are spread over the longer edges. The positions of each group are
given in the following table, in um along the edge (y on the west and east
edges, x on the north edge), from the final DEF of each layout in run
handoff-06.

===== ================= ====== ================ ================
edge  port              dir    release 1.4      derivative
===== ================= ====== ================ ================
west  rx_cap_req        output 145.88           152.36
west  rx_band_sel       output 144.54           150.92
west  rx_gain_step[5:0] output 143.15 to 136.38 149.53 to 142.43
west  rx_valid          input  134.99           140.99
west  rx_band           input  133.64           139.55
west  rx_data[95:0]     input  132.30 to 3.18   138.16 to 3.18
north obs_w_clk         input  3.18             3.18
north obs_n_clk         input  6.92             7.12
north ring_clk          input  10.72            11.05
north ring_in_frame     input  14.46            15.04
north ring_in[7:0]      input  44.60 to 18.25   46.67 to 18.97
north ring_out_frame    output 48.40            50.60
north ring_out[7:0]     output 78.54 to 52.14   82.24 to 54.54
north rst_n             input  82.33            86.17
north test_mode         input  86.08            90.16
north scan_en           input  89.87            94.09
north core_clk          input  111.80           117.08
north scan_clk          input  113.77           119.05
north scan_in[11:0]     input  129.28 to 117.80 134.56 to 123.08
north scan_out[11:0]    output 141.80 to 130.28 147.08 to 135.61
east  coef_ready        input  60.88            67.36
east  coef_valid        output 59.34            65.68
east  coef_band         output 57.85            64.00
east  coef_index[3:0]   output 56.32 to 51.76   62.32 to 57.23
east  coef_data[31:0]   output 50.27 to 3.18    55.55 to 3.18
===== ================= ====== ================ ================

The supply pins are the M9 straps, as in section 8, with 72 shapes (36 of
``VDD`` and 36 of ``VSS``) against release 1.4's 69. The abstract leaves
each free of obstruction with 1.0 um of clearance, and M1 to M8 are
blocked as in release 1.4 (abstract check of run handoff-06).

10.4 Bump points
----------------

The chip's bump grid of section 8 (16 um bumps on a 50 um pitch from
(25, 25) um of the die, ``VDD`` and ``VSS`` alternating) covers the
derivative's die with 15 bumps. Each feeds the M9 straps of its net that
run under it, 20 points on ``VDD`` and 19 on ``VSS``. The power grid stage
wrote them for this die, and ``signoff/lychee_orx_l4.layout.toml`` holds
them for sign-off (``make l4_power_sources`` compares the two). They are
given in the following table, in um.

=== ====== ====== ===== ======================
net bump x bump y layer straps fed, x (um)
=== ====== ====== ===== ======================
VDD 25     25     M9    19.16, 25.56, 31.96
VSS 75     25     M9    67.16, 73.56, 79.96
VDD 125    25     M9    121.56, 127.96
VSS 175    25     M9    169.56, 175.96, 182.36
VDD 225    25     M9    217.56, 223.96, 230.36
VSS 25     75     M9    22.36, 28.76
VDD 75     75     M9    70.36, 76.76
VSS 125    75     M9    118.36, 124.76, 131.16
VDD 175    75     M9    172.76, 179.16
VSS 225    75     M9    220.76, 227.16
VDD 25     125    M9    19.16, 25.56, 31.96
VSS 75     125    M9    67.16, 73.56, 79.96
VDD 125    125    M9    121.56, 127.96
VSS 175    125    M9    169.56, 175.96, 182.36
VDD 225    125    M9    217.56, 223.96, 230.36
=== ====== ====== ===== ======================

The bumps of x = 225 um are new against release 1.4, whose die ends at
223.56 um. The static IR drop of the derivative's grid comes from its
sign-off run, which has not yet been made.

10.5 Receiver input hold in shift mode
--------------------------------------

In shift mode the derivative asks the chip for a hold on the receiver
inputs ``rx_data``, ``rx_valid`` and ``rx_band``. Each bit must stay stable
at the block's pin for at least 50 ps after the block's mean ``scan_clk``
arrival at its registers. Release 1.4 asks no hold there, and every other
input of the derivative keeps release 1.4's shift-mode budgets. The
budgets of the receiver inputs in shift mode are given in the following
table, counted from the mean ``scan_clk`` arrival.

============================ =========== ==========
budget                       release 1.4 derivative
============================ =========== ==========
input delay, ``-max``        4000 ps     4000 ps
input delay, ``-min`` (hold) 0 ps        50 ps
============================ =========== ==========

The deframers drive these inputs from their own scan flops on the chip's
``scan_clk``, so the chip can hold them past the block's clock. Without
the hold, the paths from the pins to the
port registers (about 9 ps) are too short for the port registers' hold,
and release 1.4 meets it with two hold buffers on each receiver input (196
in all, run hold-margin-01), which serve shift mode alone. The 50 ps
cover the port registers' 30 ps of allowed lateness against the mean
arrival, the 8 ps hold uncertainty, the 8 ps hold margin of the layout
flow and the registers' own hold, less the 9 ps path (specification 16.8).
The derivative's layout has no such buffers (run handoff-06). Its own
shift-mode files, written with release 1.4's budget of 0 ps, read
-16.48 ps of worst hold at SS and -8.59 ps at FF, so a chip that timed it
with release 1.4's shift-mode SDC or notes would miss hold on these inputs
at both corners.

The derivative's shift-mode constraints state the hold
(``ORX_SHIFT_RX_HOLD``), and sign-off's shift mode of ``lychee_orx_l4``
reads the same figure. In the hand-off SDC each receiver input's ``-min``
input delay is the hold plus the early ``scan_clk`` arrival at the
reference register that the file names beside it, as section 1.3
describes. The figures of run handoff-06 are given in the following table,
in ps.

====== ============================= ======= ========= =====
corner reference register            early   ``-min``  hold
                                     arrival delay
====== ============================= ======= ========= =====
SS     ``u_solver.scaled_i[2]``      253.28  303.28    50.00
FF     ``u_basis.error_line[7][19]`` 157.49  207.49    50.00
====== ============================= ======= ========= =====

The hold column is the SDC check's reading: the ``-min`` delay less the
early arrival at the reference register as OpenSTA times it on the
hand-off netlist and SPEF. With the hold, sign-off of the same layout read
+18.54 ps of worst hold in shift mode at SS and +8.12 ps at FF (run
handoff-06).

10.6 Pace
---------

A capture folds into one band's sums in 19,490 core cycles at four lanes,
against 38,942 at two (run l4-function-01). ``fold_lane_cycles`` is
therefore 77,960, within the goal of 81,900. At 900 MHz a fold takes
21.7 us, against 43.3 us for release 1.4 at the same grade. The other
band's capture, the alignment and the solve fit inside the fold, as in
release 1.4 (specification 16.2). The ports' handshakes and latencies are
unchanged.

10.7 Power
----------

The derivative's goal is ``core_power_mw`` of at most 24.70 mW on the
four-lane workload at 900 MHz, against release 1.4's goal of 20.87 mW at
the same grade. It is the planned figure of 24.694 mW (run l4-trial-01,
specification 16.7), rounded up. Sign-off of the routed layout reads
24.302 mW, with ``power_mw`` at 52.302 mW, which holds the requirements'
3 mW for each 256x64 macro and 5 mW for each 256x128 macro (run
l4-route-01). The static IR drop at those figures is 1.41% on VDD and
1.43% on VSS, fed at the bump points of section 10.4. Every figure rests
on the macros' typical-only views and is an estimate.

10.8 Differences from release 1.4
---------------------------------

What the chip must change when it takes the derivative in place of
release 1.4 is given in the following table.

======================== ============================== ==============================
item                     release 1.4                    derivative
======================== ============================== ==============================
views                    ``lychee_orx.*``, grades       ``lychee_orx_l4.*``, grade
                         ``900m`` and ``1g``            ``900m`` alone
cell name                ``lychee_orx``                 ``lychee_orx``
die                      223.560 x 149.040 um           234.144 x 155.520 um
pins                     197                            197, the same order on longer
                                                        edges (section 10.3)
sums macros              x from 176.904 um              x from 187.488 um
bump points              12 bumps, 14 VDD and 17 VSS    15 bumps, 20 VDD and 19 VSS
                         points                         points (section 10.4)
receiver inputs, shift   no hold                        50 ps hold (section 10.5)
fold of a capture        38,942 cycles                  19,490 cycles
power goal               20.87 mW                       24.70 mW
scan chains              12, by location in each domain 12, one clock branch after
                                                        another
======================== ============================== ==============================
