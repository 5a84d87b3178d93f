..
   ===========================================================================
   route-01-macro-gap.rst : first routed layout, macro spacing
   ===========================================================================

####################################
Run route-01: first routed layout
####################################

The first pass through every stage ran on the working tree of commit
3434fba before its floorplan change. The capture macros of one row stood
back to back, 20 nm apart, because the floorplan placed each pair at the
next grid step after the last.

1. Result
=========

The layout routed with no overflow and no wire violation. Sign-off's slack,
electrical and routing checks passed on it. Its figures are given in the
following table.

================================ ===============
figure                           route-01
================================ ===============
setup WNS, wide, SS (sign-off)   +38.9 ps
hold WNS, wide, FF (sign-off)    +8.9 ps
setup WNS, shift, SS (sign-off)  +621.9 ps
global route overflow            0 tracks
wire violations, detailed route  0
markers between macros           2 counted, 440 left out
standard cells                   70,936
SLVT share                       3.33%
================================ ===============

2. Cause and fix
================

The 442 markers all lay between two back-to-back capture macros. The M4
spacing beside wide metal is 0.072 um, and the macros' M4 obstructions stood
0.020 um apart. Sign-off's routing check reads only wires, so it passed. A
real SRAM pair would break the rule. The floorplan now keeps 0.5 um between
back-to-back macros (commit 3434fba), and route-02 shows no marker between
macros.
