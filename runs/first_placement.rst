First placement at four lanes (R1)
==================================

The first synthesis of the whole RTL at ``LANES = 4`` gave 72,676 cells and 15,512 registers, 45% over the
estimate of 50,000 instances. Trial syntheses at three and two lanes gave 71,032 and 70,137 cells. A lane costs
only about 1,000 cells, and most of the size is control state (commit counts, pending, busy and slot-valid
vectors, the walker and the report queue), so no lane count comes near the estimate.

We placed the four-lane netlist on the planned outline (core 343.98 x 86.13 um) to see what the size does to the
floorplan::

    placed instances 82,342
    utilisation 70.4 % (cells, taps and macros over the core)
    check_floorplan: FAIL utilisation 70.4 % above the 70 % limit
    worst slack -30.0 ps, total -113 ps (u_depth_walker.settled[1][31], a 32-bit ripple carry chain)

The placed slack was within the 55 ps that the plan allows at this stage, but the density left no room for the
clock tree, hold repair or the kit update, whose headroom rule asks for under 70% local density.

Decision: ``LANES = 2``, the lane count nearest the estimate. It removes four macros and about 1,700 registers.
The outline stays, since at two lanes the synthesized area (15,429 um2 with macros) gives 52.5% of the core at
the floorplan.

=================  ===========  ===========
figure             R1, 4 lanes  R7, 2 lanes
=================  ===========  ===========
cells              72,676       69,342
macros             12           8
placed instances   82,342       78,622
utilisation        70.4%        57.9%
placed WNS         -30.0 ps     -23.3 ps
=================  ===========  ===========

Not checked at this stage: routing, hold and the drop.
