..
   ===========================================================================
   synchronisers-01.rst : settling slack and spacing of the core synchronisers
   ===========================================================================

##########################################################
Run synchronisers-01: core synchronisers at both grades
##########################################################

At 1 GHz the first stage of every two-flop synchroniser into ``core_clk``
has 111 ps less time to settle than at 900 MHz. ``make synchronisers``
runs ``tests/measures/synchronisers.tcl`` at both grades on the routed
layout (commit e56390b). For every pair into ``core_clk`` it reads the
setup path from the first stage's clock pin to the second stage's D pin at
SS in wide mode, with the grade's constraints: the slack, the first
stage's clock to output and output load, the wire and the gate between
the stages, the second stage's setup, the skew between the two clock pins
and the setup uncertainty. The slack includes uncertainty, OCV and skew.
The parts must add up to the timer's slack, or the run fails as unparsed.
The distance between the two stages is taken between the cell centres, in
x plus y. The measure fails on a negative slack, on stages more than 3 um
apart, on a class that it expects and does not find, on a class with the
wrong number of pairs, on a pair clocked by ``core_clk`` that belongs to
no class, and on a net of a measured path without parasitics.

Two layouts were measured: release 1.3's routed layout, rebuilt at commit
fea51de (``final.odb`` SHA-256 3b52c58b..., ``final.spef`` ab1e9500...),
and the 1 GHz placement trial built at commit b822770 with the fast
grade's constraints, whose ``10_cts_repair.odb`` (848eba27...),
``7_resize.odb`` (8c846169...) and ``8_detail_place.odb`` (b9040c70...)
were copied into ``build/trial`` and read there. The trial has no SPEF and
was measured on placement parasitics. Its stage 10 was copied six minutes
before stages 7 and 8, while the trial was being rebuilt, and comes from
an earlier placement: stages 9 and 10 run again on the copied stage 8
give other distances (section 3).

1. Synchronisers into core_clk
==============================

Six synchronisers of the RTL end in the core domain, one class each. The
following table lists them with the cells that synthesis and the layout
gave them in release 1.3. Each pair has one gate between its stages: the
NOR2 folds the synchronous clear into the second stage's input, and the
inverter restores the polarity of the asynchronous-reset flops, whose only
output is inverted.

============== =============================== ==== =============== =======================
class          instance                        bits from            stage 1, gate, stage 2
============== =============================== ==== =============== =======================
acknowledge    u_cap_writer.u_ack_sync         1    cap_w, cap_n    SDFHx1, NOR2x1, SDFHx1
write_pointer  u_cdc_fifo.u_write_pointer_sync 4    cap_w, cap_n    DFFASRHQNx1, INVx1, same
configuration  u_ring.u_config_sync            1    ring_clk        SDFHx1, NOR2x1, SDFHx1
status_request u_ring.u_status_request_sync    1    ring_clk        SDFHx1, NOR2x1, SDFHx1
rate_enable    u_sequencer.u_enable_sync       2    obs_w, obs_n    SDFHx1, NOR2x1, SDFHx1
core_reset     u_clkrst.u_core_reset_sync      1    rst_n           DFFASRHQNx1, INVx1, same
============== =============================== ==== =============== =======================

The acknowledge synchroniser takes ``u_rx_front.cmd_seen``, the write
pointer ``u_cdc_fifo.write_gray``, the ring pair ``u_ring.config_toggle``
and ``u_ring.status_request``, and the rate enables ``u_clkrst.en_w`` and
``en_n``, as the crossings of the sign-off configuration list them. The
core reset synchroniser's first stage has its D pin tied high and its
reset on ``rst_n``. The measure found nine other synchronisers, none into
``core_clk``: the FIFO's read pointer, the capture command and gain step
toggles (capture domain), the status acknowledge and the ring's copy of
the enables (ring domain), and the reset synchronisers of the capture,
ring and both enable chains.

2. Settling slack
=================

The worst slack of each class is given in the following table, in ps, for
release 1.3's routed layout with its extracted parasitics and for the
trial's ``10_cts_repair`` stage.

============== ========= ========= ========== ==========
class          1.3, 900m 1.3, 1g   trial 900m trial 1g
============== ========= ========= ========== ==========
acknowledge    923.2     815.6     923.4      815.7
write_pointer  928.7     821.0     935.9      828.2
configuration  923.1     815.5     923.2      815.5
status_request 921.4     813.7     923.5      815.9
rate_enable    901.6     793.9     918.1      810.5
core_reset     943.4     835.8     942.1      834.4
============== ========= ========= ========== ==========

Every pair loses 107.7 ps at the fast grade: 111 ps of period, less the
3.3 ps by which its uncertainty is smaller. In release 1.3 the paths hold
91.9 to 107.1 ps of clock to output, 18.5 to 24.7 ps in the gate, 0.3 ps
of wire at most and 19.8 to 31.0 ps of setup. The worst pair is the second
rate enable bit, whose second stage is clocked 14.1 ps before its first
stage:

.. code-block:: text

   synchronisers 1g rate_enable    u_sequencer.u_enable_sync.stage1[1]             793.9   107.1   2.11    0.3   24.7   29.9  -14.1   30.0    4.70  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
   synchronisers 1g class write_pointer  4 pairs, worst slack 821.0 ps, farthest 4.27 um (FIFO write pointer, Gray)

The columns are slack, clock to output, load (fF), wire, gate, setup,
skew, uncertainty and distance (um). No slack is near zero at either
grade. The fast grade costs settling time but no pair needs a change for
it.

3. Spacing
==========

Both stages in one row with the gate between them are 1.57 um apart
(DFFASRHQNx1 and INVx1) or 1.67 um (SDFHx1 and NOR2x1), centre to centre.
The limit of 3 um lets legalisation move such a row by about one flop
width more. Each um of separation adds about 0.1 fF to the first stage's
output, the node that settles: in release 1.3 it carried 0.59 fF for the
core reset pair at 1.19 um and 0.84 fF for a write pointer bit at 4.27 um
(DFFASRHQNx1), and 1.63 fF for the configuration pair at 0.81 um and
2.11 fF for a rate enable bit at 4.70 um (SDFHx1, whose output also feeds
the second stage's scan input).

The distance of every pair is given in the following table, in um. The
trial's stage 8, and stages 9 and 10 run again on it, gave the same
distances. So did the placement step of section 4 on the trial's stage 7,
and stages 9 and 10 after it.

================ ===== ============ ============= =========
pair             1.3   trial, copy  trial, stage  with step
                       of stage 10  8 and rerun
================ ===== ============ ============= =========
acknowledge      1.78  1.35         2.11          1.67
write_pointer[0] 2.75  2.27         3.02          2.00
write_pointer[1] 2.81  2.97         2.21          1.57
write_pointer[2] 3.94  2.86         2.81          1.57
write_pointer[3] 4.27  2.54         3.35          1.57
configuration    0.81  0.76         1.35          1.67
status_request   1.24  0.76         0.76          1.67
rate_enable[0]   3.78  3.29         6.26          1.67
rate_enable[1]   4.70  3.13         5.99          2.43
core_reset       1.19  1.03         2.11          1.57
================ ===== ============ ============= =========

Release 1.3 keeps four pairs, two write pointer bits and both rate enable
bits, 3.78 to 4.70 um apart. The trial's copied stage 10 keeps both rate
enable pairs 3.13 and 3.29 um apart, and its later placement four pairs
3.02 to 6.26 um apart. ``make synchronisers`` therefore fails on both
layouts, on spacing alone. Placement pulls each stage towards its own
connections, the first towards the other domain and the second towards
the core logic it feeds, and nothing holds the two together.

4. Keeping the pairs together
=============================

The following step goes into ``flow/8_detail_place.tcl`` after
``open_stage`` and before ``detailed_placement``. It sets each
synchroniser's second stage, and the gate that drives its D pin, beside
the first stage in one row, at the midpoint of the two stages' global
places, and the legaliser then settles them. It takes every pair that the
names give, those of the capture and ring domains too.

.. code-block:: tcl

   # ============================================================================
   # Synchroniser pairs
   # ============================================================================
   # Each synchroniser's second stage, and the gate that feeds it from the
   # first stage, are set in one row beside the first stage, at the midpoint of
   # the two stages' global places, so that legalising leaves the stages
   # adjacent and the first stage's output short.
   set block [ord::get_db_block]
   set pairs [dict create]
   foreach inst [$block getInsts] {
       set name [string map {\\ ""} [$inst getName]]
       if {[regexp {^(.+)\.stage([12])(\[\d+\])?\$} $name -> prefix number bit]} {
           if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
               dict set pairs "$prefix$bit" $number $inst
           }
       }
   }

   foreach key [lsort [dict keys $pairs]] {
       if {![dict exists $pairs $key 1] || ![dict exists $pairs $key 2]} {
           error "detail place: synchroniser $key has one stage only"
       }
       set first  [dict get $pairs $key 1]
       set second [dict get $pairs $key 2]

       set cells [list $first]
       set driver NULL
       foreach iterm [[[$second findITerm D] getNet] getITerms] {
           if {[$iterm isOutputSignal]} {
               set driver [$iterm getInst]
           }
       }
       if {$driver ne "NULL" && $driver ne $first && ![[$driver getMaster] isBlock]} {
           lappend cells $driver
       }
       lappend cells $second

       set width 0
       foreach inst $cells {
           incr width [[$inst getMaster] getWidth]
       }
       lassign [$first getLocation] x1 y1
       lassign [$second getLocation] x2 y2
       set x [expr {($x1 + $x2) / 2 - $width / 2}]
       set y [expr {($y1 + $y2) / 2}]
       foreach inst $cells {
           $inst setLocation $x $y
           incr x [[$inst getMaster] getWidth]
       }
   }

It was tried in a copy of stage 8 outside the repository, on the trial's
``7_resize.odb`` at two threads, and stages 9 and 10 of the flow then ran
on the result unchanged. For comparison, stages 9 and 10 ran again on the
trial's ``8_detail_place.odb``, which stage 8 without the step rebuilds
from the same ``7_resize.odb`` byte for byte, so the two runs differ by
the step alone. The legaliser's largest move was 19.3 um in both. The two
runs are compared in the following table (1 GHz constraints, placement
parasitics, ps).

============================================ ============ ============
figure                                       without step with step
============================================ ============ ============
farthest pair (um)                           6.26         2.43
worst settling slack at 1g                   795.2        802.1
setup WNS wide SS after the tree             -59.17       -60.26
setup WNS wide SS after repair               +16.88       +25.83
hold WNS wide FF after repair                +10.01       +9.99
hold buffers, both repairs                   1,997        2,111
SLVT share                                   4.97%        5.51%
============================================ ============ ============

The placement step moved setup slack after the tree by 1.1 ps. The
figures after repair differ more, because the setup repair took another
course (46 cells resized against 5,914, most of them by Vt), which a
starting point 1.1 ps apart does not explain.

With the stages adjacent, the tree put the two stages of write pointer
bits 2 and 3 on different leaf buffers 12 ps apart, so their hold slack at
FF fell to 9.1 ps, under the flow's 10 ps margin, and the hold repair put a
BUFx2 between the stages. That cost those bits 28 ps of settling slack
(802.1 ps at 1g) and left the spacing unchanged. A ``set_dont_touch`` on
the nets between the stages would keep buffers out, but it would also
stop a real hold repair there, so it is not part of the step.

5. Fail-once
============

``make measures_fail_once`` ran with ``PNR_DIR`` at release 1.3's stage
folder, read only, and every prerequisite held old with ``-o``. Since
release 1.3 already fails on spacing, each synchroniser case must fail on
the line of the pair that it spoilt. Its lines for this measure follow.

.. code-block:: text

   fail_once: synchronisers_moved fails as it must (exit 1): synchronisers: MISS: u_ring.u_config_sync.stage1 stages 20.81 um apart, over 3.0 um
   fail_once: synchronisers_no_class fails as it must (exit 1): synchronisers: MISS: no synchroniser of class status_request (u_ring.u_status_request_sync, ring status request toggle) clocked by core_clk
   fail_once: synchronisers_slow fails as it must (exit 1): synchronisers: MISS: u_ring.u_config_sync.stage1 settling slack -11569.9 ps below zero
   fail_once: synchronisers_bare fails as it must (exit 2): synchronisers: cannot measure: the net driven by u_ring.u_config_sync.stage1$_SDFF_PP0_/QN on the path from u_ring.u_config_sync.stage1$_SDFF_PP0_ has no parasitics
   fail_once: synchronisers_no_spef fails as it must (exit 2): synchronisers: cannot measure: no parasitics file .../measures_fail_once/none.spef
   fail_once: every measurement failed on each bad input

The moved case shifts the configuration synchroniser's second stage 20 um
east on a copy of the database, and the lost class renames the status
request synchroniser's stages on a copy of the database and of the SPEF.
The slow case multiplies the resistance of the first stage's output net by
100,000 and the bare case leaves that net out of the SPEF. The other 18
cases of the script failed as before. The first version of the lost class
case renamed the stages in the database alone, and the measure stopped on
the clock net that then lost its parasitics, which is why the SPEF copy is
renamed too.

6. Draft for the specification
==============================

The following subsection is written for section 9 of the specification.

.. code-block:: rst

   9.5 Synchronisers
   -----------------

   Every signal that enters the core domain from another clock, and the
   release of ``rst_n``, passes a two-flop synchroniser on ``core_clk``
   (``orx_sync`` or ``orx_reset_sync``). The first stage may go metastable
   and has the rest of the core period to settle before the second stage
   samples it. The settling slack is the setup slack of the path from the
   first stage to the second at SS in wide mode: the core period less the
   first stage's clock to output, the wire and gate between the stages, the
   second stage's setup and the setup uncertainty (3% of the period), with
   OCV and the clock skew between the two stages. It must be positive at
   both grades. The two stages of every pair are placed within 3 um of each
   other, between cell centres in x plus y, so that the first stage's output
   stays short (``make synchronisers``).

   The gate between the stages folds the synchronous clear into the second
   stage's input (NOR2x1) or restores the polarity of the flops with
   asynchronous reset, whose only output is inverted (INVx1). The fast grade
   leaves every pair 107.7 ps less than the standard grade: 111 ps of
   period, less the 3.3 ps by which its uncertainty is smaller.

   The following table lists the classes with the worst slack (ps) and the
   farthest pair (um) of each, from run synchronisers-01 on release 1.3's
   routed layout with its extracted parasitics.

   ======================= =============================== =================== ====== ====== ========
   class                   instance                        stage cells         900m   1g     distance
   ======================= =============================== =================== ====== ====== ========
   capture acknowledge     u_cap_writer.u_ack_sync         SDFHx1, NOR2x1      923.2  815.6  1.78
   FIFO write pointer      u_cdc_fifo.u_write_pointer_sync DFFASRHQNx1, INVx1  928.7  821.0  4.27
   ring configuration      u_ring.u_config_sync            SDFHx1, NOR2x1      923.1  815.5  0.81
   ring status request     u_ring.u_status_request_sync    SDFHx1, NOR2x1      921.4  813.7  1.24
   rate enables en_w, en_n u_sequencer.u_enable_sync       SDFHx1, NOR2x1      901.6  793.9  4.70
   core reset              u_clkrst.u_core_reset_sync      DFFASRHQNx1, INVx1  943.4  835.8  1.19
   ======================= =============================== =================== ====== ====== ========

   The write pointer has four pairs and the rate enables two. In release
   1.3's layout two write pointer pairs and both rate enable pairs are
   3.78 to 4.70 um apart, over the limit.

7. Commands
===========

Each run used the router's command of ``tools/tools.mk`` (``$PNR_RUN``)
at two threads, from the work tree of commit e56390b.

.. code-block:: text

   make synchronisers PNR_DIR=$REL13 THREADS=2 -o $REL13/final.odb -o $REL13/final.spef
   make measures_fail_once PNR_DIR=$REL13 THREADS=2 -o $REL13/4_scan_swap.def -o $REL13/6_scan_stitch.def \
       -o $REL13/10_cts_repair.def -o $REL13/8_detail_place.odb -o $REL13/final.odb -o $REL13/final.spef
   env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 PNR_DIR=build/trial STAGE=10_cts_repair THREADS=2 \
       ORX_GRADE=1g $PNR_RUN tests/measures/synchronisers.tcl       (and ORX_GRADE=900m)
   env ... PNR_DIR=build/trial_pairs THREADS=2 ORX_GRADE=1g $PNR_RUN 8_detail_place_pairs.tcl
   env ... PNR_DIR=build/trial_pairs THREADS=2 ORX_GRADE=1g PNR_TOOL_OPTIONS=... \
       $PNR_RUN flow/9_cts.tcl, then flow/10_cts_repair.tcl        (the same in build/trial_plain)

``$REL13`` is release 1.3's stage folder, and ``PNR_TOOL_OPTIONS`` was the
file that the Makefile names. ``8_detail_place_pairs.tcl`` was
``flow/8_detail_place.tcl`` with the step of section 4 inserted, kept
outside the repository. A routed run took 15 s a grade, a placed one 12 s.

8. Not run
==========

The step of section 4 was not run through routing, so its spacing after
the route repair, antenna and hold stages, which legalise again, is not
known. Nothing was routed or signed off in this run, and the trial figures
rest on placement parasitics. The measure times wide mode at SS only, and
narrow and shift mode were not timed. The measure is not in
``make measures`` or the own checks of ``make signoff``. No failure rate
(MTBF) was computed, since the kit's Liberty gives no resolution time
constant for its flops.
