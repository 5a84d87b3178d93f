..
   ===========================================================================
   grade-01.rst : the fast grade's layout, signed off at both grades
   ===========================================================================

######################################################################
Run grade-01: one layout built at 1 GHz, signed off at both grades
######################################################################

The layout of release 1.4 was built in the work tree from release 1.3's
netlist, with every layout stage reading the fast grade's constraints
(specification 15). Three routed layouts were made, each judged on the
flow's own extraction before the next. The third is release 1.4's. Its
flow, constraints and netlist are those of commit 8b73ee2, and no later
commit changes them.

1. Layouts
==========

The three routed layouts are given in the following table. Slacks are the
flow's, after its hold repair on the extracted routes, at the fast grade
(setup at SS, hold at FF, wide mode).

======== ================================================ ======= ====== ======= ======
layout   change                                           setup   hold   cells   hold
                                                                                 buffers
======== ================================================ ======= ====== ======= ======
route1   release 1.3's flow at the fast grade             +26.50  +12.22 69,516  4,175
route2   synchroniser stages set side by side             +23.30  +9.29  68,919  3,483
route3   hold repair pads no endpoint that meets margin   +23.58  +8.20  67,724  2,288
======== ================================================ ======= ====== ======= ======

Route1 kept up to 6.26 um between the two stages of a synchroniser.
Detailed placement now sets each second stage and its input gate beside
the first stage (run synchronisers-01), and route2 kept every pair within
2.59 um. Run hold-trace-01 found that 2,258 of release 1.3's 4,040 hold
buffers were padding at endpoints that already met the margin. With the
router's option that stops it, route3 placed 2,288 hold buffers, against
4,175 in route1, with the same margins in every stage. No setup repair was
needed after global routing. The detailed router left no violation in any
of the three.

2. Sign-off
===========

The whole sign-off of ``lychee_orx`` ran on route3 with ``--record``
(``signoff run signoff/lychee_orx.toml -j 9 --record``, 73 minutes on a
shared machine) and ended as follows.

::

   PASS  slack        69 of 69 items passed, 1141 s
   PASS  power        6 of 6 items passed, 1224 s
   PASS  ir           2 of 2 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lychee_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The work tree's build folder was lost with the machine before the fast
grade's sign-off had run whole. The layout was built again from the same
commit's sources (``make route``, 12 min 13 s at eight threads in a clean
clone of commit ca26ee9, whose flow, constraints and sources are those of
commit 8b73ee2), and its final DEF, routed netlist and synthesis netlist
equal route3's byte for byte (MD5 3679bd96..., cc3c6ff6... and
d50c1053...). The whole sign-off of ``lychee_orx_1g`` then ran on a copy
of that build in the work tree with ``--record``
(``signoff run signoff/lychee_orx_1g.toml -j 12 --record``, 47 min 22 s),
with the hand-off views and a rebuild of release 1.3's layout running
beside it, and ended as follows. Its figures are those of commit f044b01.

::

   PASS  slack        69 of 69 items passed, 1275 s
   PASS  power        6 of 6 items passed, 2530 s
   SIGNOFF PASS lychee_orx_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +29.05 ps at SS in wide and narrow mode, hold slack
+4.84 ps, ``power_mw`` 49.186 mW and ``core_power_mw`` 21.186 mW, against
the planned 21.400 mW and the goal of 21.41 mW.

3. Figures
==========

Sign-off's figures of this layout at both grades, against release 1.3's
layout at both grades, are those of the clean release run and are given
in runs/release-06.rst.

Hold at sign-off reads +4.8 ps in shift mode at SS and +6.1 ps at FF, where
the flow read +9.46 and +8.20 ps on its own extraction. Since the hold
repair no longer pads, the slowest endpoints now sit at the flow's margin,
and the difference between the two extractions shows: 3.4 to 4.7 ps, where
specification 9.4 allows 2 ps. The hold of every mode is met at sign-off,
but the 6 ps that specification 9.4 keeps for the chip's flat timing are
not whole in shift mode at SS.

4. Own measurements
===================

The clock trees, gate enables and synchronisers were measured on route3
with its extracted parasitics, at both grades, by the scripts of ``make
measures`` run on a copy of the routed files. The figures are the same at
both grades, except those that depend on the core period. The core tree's
insertion is 263.0 ps at SS (251.1 ps in release 1.3) and its skew 18.1 ps
(28.1 ps). Every gate enable holds at least +495.7 ps of setup at the fast
grade and +77.0 ps of hold at FF. Every synchroniser pair stands within
2.59 um, with at least +807.0 ps of settling slack at the fast grade.
