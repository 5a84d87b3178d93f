..
   ===========================================================================
   synth-01-lanes.rst : first full synthesis and the lane count
   ===========================================================================

####################################
Run synth-01: lane count from area
####################################

The first full synthesis of the whole design set ``LANES``. The RTL was that
of commit c2aad16 with the synthesis script of commit 17f88dc (SS corner,
layout estimate aimed at 85% of each period). Lane counts 3 and 4 were built
from the same script with the top level's ``LANES`` overridden on the
synthesis command line. Counts are synthesised cells, before scan swap,
placement and repair.

1. Cells by unit
================

The following table gives the synthesised cells of each unit. The top row
holds the rate mux, the test muxes, the macro wrappers' registers and the
macro request selects.

============== ======= ======= =======
unit           LANES 2 LANES 3 LANES 4
============== ======= ======= =======
orx_solver      19,666  19,684  19,838
orx_aligner     14,152  14,211  14,349
orx_basis       12,028  14,265  16,615
orx_gram         8,246  11,092  14,191
orx_cdc_fifo     2,873   2,871   2,873
orx_ring         1,537   1,539   1,560
orx_cap_writer     737     738     741
orx_sequencer      450     456     460
orx_rx_front       297     297     298
top level        4,819   4,828   4,902
total           64,805  69,981  75,827
registers       12,282  12,993  13,704
estimated WNS  +27 ps  +15 ps  +79 ps
============== ======= ======= =======

2. Decision
===========

Every legal lane count is above the planned 50,000 cells, so the count that
comes nearest is the smallest, ``LANES = 2``. At two lanes a capture takes 76
passes. The workload run of the bench measured a fold interval of 38,943
cycles, so ``fold_cycles * LANES`` is 77,886 against the goal of 81,900.

The design is about 30% above the planned 50,000 cells at two lanes. The
plan's unit estimates were low for the solver (6,000 planned), whose four
pipelined 24x24 multipliers, three dividers and 768-bit increment store
take about 19,700, and for the aligner (9,000 planned), whose 16 FIR tap
products and correlator take about 14,200. No function was cut or padded.

3. Earlier builds
=================

Two earlier builds decided the RTL. Both were unit and whole-design
syntheses of working versions that were not committed, so their figures
are not reproducible from the repository. A basis generator that formed all 16
terms every cycle took 29,900 cells. Forming only the ``LANES + 1`` terms of
each pass brought basis and Gram together from 43,650 to 28,000 cells at
four lanes. Synthesis aimed at the full period left its own path report at
-46 to -151 ps, depending on small RTL changes. Aimed at 85% the whole design
estimates +27 ps for 0.6% more area.
