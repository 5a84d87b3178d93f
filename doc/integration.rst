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

1. Views
========

The hand-off views are built by ``make handoff`` from a clean checkout. They
are listed in the following table.

=========== ================================= ===============================
view        file                              contents
=========== ================================= ===============================
GDS         build/handoff/lychee_orx.gds      layout with kit cells, macros
                                              as references
LEF         build/handoff/lychee_orx.lef      abstract: outline, pins,
                                              obstructions up to M7
Liberty     build/handoff/lychee_orx_*.lib    timing view per corner, SS and
                                              FF
netlist     build/handoff/lychee_orx.v        final netlist
SPEF        build/handoff/lychee_orx_*.spef   parasitics per corner
SDC         constraints/{wide,narrow,shift}   one file a mode, with the files
                                              they source
=========== ================================= ===============================

2. Clocks
=========

The chip must provide the five clocks of the block specification, section
8.1. The receiver clocks ``obs_w_clk`` and ``obs_n_clk`` must both run at all
times, through every rate switch and every reset release, with a duty cycle
between 49.2% and 50.8%. The block's rate mux relies on the running clock to
move its enables. The chip's clock buffers that drive the clock pins are
assumed as BUFx4_ASAP7_75t_L.

3. Reset and test
=================

``rst_n`` must stay low for at least 20 ns with the clocks running. It is
synchronised inside the block in each domain. ``test_mode`` is static: 0 in
function, 1 for scan. ``scan_en`` is timed on ``scan_clk`` in shift mode.

4. Software sequences
=====================

A rate change follows the sequence of the block specification, section 1.4.
A change of transmit chain follows this sequence.

1. Write ``CTRL.RUN = 0``.
2. Wait until ``STATUS.IDLE = 1``. The increments of the work in hand have
   then reached the actuators of the old chain.
3. Switch the receivers, references and actuators to the new chain.
4. Write ``CTRL.CLEAR = 1`` and wait until ``STATUS.CLEAR_BUSY = 0``.
5. Write ``CTRL.RUN = 1``.

A CLEAR waits for a coefficient word that is already valid on the port to be
accepted. The actuators must therefore keep ``coef_ready`` able to rise.

5. Power
========

The block's supply is fed from the chip's bump grid: VDD and VSS bumps
alternate on a 50 um pitch, each feeding the M9 strap below it. The block's
static IR drop limit is 3% of the supply at its own level. A chip that adds a
drop of its own above the block's M9 must share the 3% between the levels,
since their drops add.
