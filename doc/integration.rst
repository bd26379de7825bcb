Leg matcher integration notes
=============================

The leg matcher is handed to chip integration as a hard block, one of 16 identical slices. It abuts the leg
order-book block on its north edge and the order gateway on its south edge. These notes give what the chip must
provide and keep. The ports, words and rules are in *Leg matcher interface*, and the floorplan and budgets in
*Leg matcher plan*.

Views
-----

Chip integration takes one build for each level: ``leg_matcher_eco2`` for this block, ``leg_matcher_4lane_eco``
for the four-lane derivative and ``leg_matcher_4lane_1g`` for its 1.0 GHz grade. The first two are the ECO build
and the derivative closed again under SRAM derates taken from the kit's own corner ratios (section Hand-off ECO
builds below, and *Leg matcher plan*, section Macro-timing ECO). ``make handoff`` writes the views of all three,
into ``build/leg_matcher/eco2/handoff/``, ``build/leg_matcher_4lane/eco/handoff/`` and
``build/leg_matcher_4lane_1g/handoff/``, building what they start from first if needed. The views of releases
1.0.1 (the kit-update ECO, ``build/leg_matcher/eco/handoff/``) and 1.1 (the derivative,
``build/leg_matcher_4lane/handoff/``) stay buildable with ``make handoff-superseded`` and are superseded. None of
them is committed. Release 1.3 (commit 965b828) signed off the three hand-off builds on fresh clones
(runs/release.rst, sections Release 1.3). The file names below are those of every build of this block; the derivative's and the
grade's start with ``leg_matcher_4lane``.

=====================================  ============================================================================
file                                   contents
=====================================  ============================================================================
``leg_matcher.gds``                    the layout, with the kit's cell and macro layouts merged
``leg_matcher.lef``                    the abstract with outline, pins and obstructions, power pins on M9
``leg_matcher_slow.lib``,              the timing model at SS, TT and FF, from the updated kit's Liberty
``leg_matcher_typical.lib``,
``leg_matcher_fast.lib``
``leg_matcher.v``                      the netlist, with the scan chains stitched, without fill and taps
``leg_matcher_slow.spef``,             the parasitics at each corner, extracted with the raised wire capacitance
``leg_matcher_typical.spef``,
``leg_matcher_fast.spef``
``leg_matcher_func.sdc``,              the constraints of each mode, with the port budgets resolved to numbers
``leg_matcher_shift.sdc``
=====================================  ============================================================================

Timing views
~~~~~~~~~~~~

- Each corner's Liberty and parasitics come from a session with only that corner's libraries loaded, and from
  constraints without a driving cell on the ports. The views therefore carry neither the other corner's delays
  nor the port driver's delay. The chip's own constraints give the driver.
- The outputs are timed into a load of 5 fF, as in the block's constraints.
- The timing model carries the block's clock tree insertion delay, so a port's timing counts from the edge at the
  clock pin. The source latency of each clock belongs to the chip.
- The port budgets below hold only if the chip's timing of each neighbour's side fits them.
- The SRAMs have a typical Liberty view only. Timing through them, in the block's views too, rests on that view
  and is an estimate. The hand-off builds derate it by the kit's own corner ratios (section Hand-off ECO builds);
  the superseded views of releases 1.0.1 and 1.1 carried a 10% derate.

Pins
----

The pins stand in a margin of 1.08 um between the die edge and the core, on M5 on the north and south edges and on
M4 on the west edge. The east edge has no pins. Positions are measured from the die's south-west corner.

=======  =====  ==================  ================  ==========================================================
edge     layer  ports               span (um)         order
=======  =====  ==================  ================  ==========================================================
north    M5     ``leg_valid``,      128.22 - 150.06   west to east: valid, ready, then ``leg_data`` bit 0 to 127
                ``leg_ready``,
                ``leg_data``
south    M5     ``fill_*``          151.31 - 250.00   west to east: valid, ready, then ``fill_data`` bit 0 to 255
south    M5     ``strat_*``         258.49 - 337.84   west to east: valid, ready, then ``strat_data`` bit 0 to 127
west     M4     scan                2.36 - 21.18      south to north: ``scan_out`` 15 to 0, ``scan_in`` 15 to 0,
                                                      ``scan_en``
west     M4     AXI read            21.80 - 50.60     south to north: R channel, then AR channel, each bus
                                                      from its top bit
west     M4     resets and clocks   51.23 - 52.96     south to north: ``axi_rst_n``, ``rst_n``, ``axi_clk``,
                                                      ``clk``
west     M4     AXI write           53.58 - 85.93     south to north: B, W and AW channels, each bus from its top
                                                      bit
=======  =====  ==================  ================  ==========================================================

The pin positions and their order are fixed at RTL freeze, and the ECO keeps them. The block uses M1 to M7 for
signals and keeps M8 and M9 for its power straps, so the chip routes no signal over the block. Their stretches
and pitches are derived in *Leg matcher plan*, section Pins.

Port budgets
~~~~~~~~~~~~

The block's constraints give each neighbour the external delay below, counted from the mean clock arrival at the
port registers. The chip's timing of the neighbour's side must fit it.

=============================  ===========  ==========
ports                          clock        delay (ps)
=============================  ===========  ==========
``leg_*``                      ``clk``      450
``strat_*``                    ``clk``      500
``fill_*``                     ``clk``      560
``s_axi_*``                    ``axi_clk``  1,200
``scan_*`` (shift mode)        both         3,000
=============================  ===========  ==========

Clocks
------

- ``clk`` has a period of 1,111 ps and ``axi_clk`` one of 2,222 ps.
- ``axi_clk`` must come from the chip clock unit as a synchronous half-rate clock, with each of its rising edges
  aligned with a rising edge of ``clk`` at the block's pins. The block finds for itself which ``clk`` edges
  those are.
- The crossing between the two clocks lies inside the block and is timed there as if both arrived at their pins
  with no offset. Any skew between the two pins comes out of that crossing's slack, so the chip must balance the
  two clock pins of every slice and time that skew against the block's own figures.
- The tree builder balanced the ``axi_clk`` tree to within 12 ps of the ``clk`` tree's mean arrival at the
  crossing registers, on its wire estimate. On the routed ECO build ``axi_clk`` arrives 31.0 ps after ``clk`` there
  at SS, 17.8 ps at TT and 8.3 ps at FF, because the routed ``clk`` trunks are faster than the estimate. They
  carry less capacitance per micron than the estimate gives them, the root more so under its double spacing,
  and they lie on M6 and M7 rather than on the estimate's M4 to M7. Every path between the clocks keeps at least 17.3 ps of hold and 154 ps of setup slack
  (runs/handoff_timing.rst).
- In shift mode both clocks run at 10 ns.

The insertion delay of each clock from its pin to its registers, on the routed ECO build with the raised
capacitance (clock report K3, mean of the active edges; the SRAM clock pins for ``clk`` lie within 4 ps of its
mean at each corner):

===========  =======================  =======================  =======================
clock        SS (ps)                  TT (ps)                  FF (ps)
===========  =======================  =======================  =======================
``clk``      372.4 (364.6 to 388.8)   277.6 (270.0 to 288.6)   223.1 (214.9 to 231.1)
``axi_clk``  399.6 (397.1 to 400.8)   294.6 (292.6 to 296.0)   232.3 (230.4 to 233.7)
===========  =======================  =======================  =======================

The chip clock unit aligns the two clocks at the block's pins, so these delays matter to it only against the
neighbours' own trees. The Liberty views carry them already.

Resets
------

- ``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are active low and asynchronous at the
  pins, and each is synchronized inside the block. Either can be asserted alone.
- The clocks must run while a reset is low, because the synchronizers are plain flops.
- ``rst_n`` must stay low for at least five ``clk`` cycles, so that the core's READY has fallen before the
  synchronizer releases. After a shorter core reset the AXI slave could serve again before the series-map sweep,
  if an AXI reset ended in the same few cycles.
- ``axi_rst_n`` must stay low for at least two ``axi_clk`` cycles.
- After ``rst_n`` rises the block clears its series map and sets STATUS.READY. Software waits for READY before it
  relies on the block, and the ports accept nothing until then.
- ``axi_rst_n`` must be asserted with the reset of the AXI master, because a transaction in flight at an AXI
  reset gets no response.

Sequencing with the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's reset controller tells the north book and the gateway of every core reset of the slice. After one:

- the north book applies every report that the slice sent before the reset, those still in the gateway
  included, and only then sets its counts for this slice to 0, sends a sync word and then every level of every
  series and side,
- the gateway treats every strategy of the slice as removed, and accepts ``fill_valid`` falling without a
  transfer.

The full set of rules for both neighbours, including the resend after each applied fill and the marking of
multi-level changes, is in *Leg matcher interface*, section Integration rules. An AXI reset alone needs nothing
from the neighbours.

Scan
----

- 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the ``axi_clk`` flops and chains 0 to 14 the
  ``clk`` flops.
- ``scan_en`` selects shift and is also the test enable of every clock gate. It is held low in functional mode.
- Chains 0 to 14 each hold the ``clk`` flops of one horizontal band. Once the clock tree stands, each chain is
  stitched again with the same flops, leaf by leaf of the tree, so its order follows the tree rather than a
  plain path along the band.
- The kit's scan flop has only an inverted output, so a chain's data is inverted at every stage. The chip's
  test program must take the chain order and inversions from the netlist.
- Shift mode holds ``scan_en`` high and runs both clocks at 10 ns, with 3,000 ps of external delay on the scan
  ports. The project's scan shift simulation shifts every chain of the ECO netlist.
- The SRAMs are not in the chains.

Power
-----

- The block's supply pins are its M9 straps, seven of VDD and seven of VSS, 1.8 um wide and 50 um apart for
  each rail. Their positions are in *Leg matcher plan*, section Power grid.
- The grid inside the block is designed to be fed from the chip's bumps directly above it, one bump of each rail
  over each of its straps, in two rows. The chip's bump plan must place the slice's bumps so.
- Until that bump plan is known, the drop is computed with feed points on each strap at y = 19 and 69 um. The
  figure holds only for bumps at about those points.
- The block takes the whole static drop limit of 3% on each rail, measured from the bumps. This holds only
  because no chip-level grid stands between the bumps and the block. A chip grid that fed the block through its
  own straps would need a share of the 3%, and the block's grid would then have to be checked against the rest.
- Each SRAM counts 3.05 mW, so the 8 macros of ``LANES = 2`` count 24.4 mW. The grid was sized against a
  vectorless estimate of 122 mW for the placed design at ``LANES = 4``, well above the 50 mW of the plan.
- Sign-off run E1 measured 43.8 mW for the ECO build with the workload's activity, and a static drop of 1.79%
  (12.5 mV) on each rail. The SRAMs' share of both rests on their typical Liberty and the 0.5 mW that the limits
  add, so it is an estimate.

Estimates and limits of these notes
-----------------------------------

- The SRAMs have a typical view only. Their timing, power and share of the drop are estimates, in the block's
  views too.
- The drop figure holds for feed points at about the assumed bump rows, and only while no chip grid stands between
  the bumps and the block.
- The chain order and inversions are not written out for the chip's test program, apart from the netlist.
- Hold at the inputs is met with a minimum input delay of 0 and no driver on the port, counted from the mean clock
  arrival as in the port budgets. The chip needs to guarantee no minimum arrival beyond that. The sessions that
  write the views read worst hold +14.76 ps at SS, +8.80 ps at TT and +4.62 ps at FF (runs/handoff_timing.rst).

Four-lane derivative
--------------------

``leg_matcher_4lane`` is the same slice at ``LANES = 4`` with 12 macros, built on the updated kit, as its own
hard block with its own cell name, so that both can stand in one chip library. Its ports, words, registers and
rules are those above, with IDENT at 0x4C4D0104 (*Leg matcher interface*), and its pins keep the same edges,
layers and order by interface. Everything in the sections above holds for it unless this section says
otherwise. It is not signed off yet: the run records give what was run on it.

Views
~~~~~

``make handoff`` also writes the derivative's views into ``build/leg_matcher_4lane/handoff/``, from its routed
database and the updated kit, in the same way and under the same rules as the block's: ``leg_matcher_4lane.gds``,
``.lef``, ``.v``, ``leg_matcher_4lane_slow.lib``, ``_typical.lib`` and ``_fast.lib``, the SPEF of each corner with
the raised wire capacitance, and ``leg_matcher_4lane_func.sdc`` and ``_shift.sdc``. None of them is committed.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 385.56 x 98.01 um and the core runs from (1.08, 1.08) to (384.48, 96.93). Positions are measured from
the die's south-west corner, and each group keeps the order given for the block.

=======  =====  ===================  ================
edge     layer  ports                span (um)
=======  =====  ===================  ================
north    M5     ``leg_*``            128.32 - 181.36
south    M5     ``fill_*``           182.75 - 289.40
south    M5     ``strat_*``          297.90 - 377.24
west     M4     scan                 2.41 - 23.39
west     M4     AXI read             24.06 - 56.22
west     M4     resets and clocks    56.89 - 58.86
west     M4     AXI write            59.48 - 95.58
=======  =====  ===================  ================

Clocks and scan
~~~~~~~~~~~~~~~

Insertion delay from each clock pin to its registers on the routed derivative (run Q9, the layout of DS1, mean
of the active edges and range, extraction with the raised capacitance):

===========  =======================  =======================  =======================
clock        SS (ps)                  TT (ps)                  FF (ps)
===========  =======================  =======================  =======================
``clk``      367.9 (357.8 to 383.7)   278.1 (269.4 to 289.6)   226.3 (217.5 to 235.8)
``axi_clk``  376.7 (375.3 to 378.5)   277.7 (276.3 to 279.8)   219.0 (217.7 to 221.1)
===========  =======================  =======================  =======================

At the crossing registers ``axi_clk`` arrives 13.8 ps after ``clk`` at SS, 1.9 ps at TT and 6.2 ps before it at
FF, and every path between the clocks keeps at least 15.1 ps of hold. The 16 scan chains hold 15,644 flops, chain
15 the 98 ``axi_clk`` flops, and each chain ends on a flop that the reset clears.

Power
~~~~~

The derivative's supply pins are its M9 straps, 7 of VDD and 8 of VSS, 1.8 um wide and 50 um apart for each rail,
at the block's x positions (VDD from 37.08 um and VSS from 12.08 um). Its drop is computed with feed points on each
strap at y = 19 and 69 um, as for the block, and holds only for bumps at about those points. The die is 9.7 um
taller than the block's, so the upper bump row lies 29 um below its north edge. With the workload's activity the
derivative draws 58.8 mW, 36.7 mW of it in the 12 SRAMs, and the static drop is 1.94% (13.6 mV) on VDD and
1.26% (8.8 mV) on VSS (run Q9, an estimate for the SRAMs' share). It too takes the whole limit of 3%.

1.0 GHz grade
-------------

``leg_matcher_4lane_1g`` is the four-lane derivative closed at 1,000 ps, from the same RTL, plan, macro row and
grid on the updated kit. Its cell is ``leg_matcher_4lane``, as for the derivative, so a chip library holds one
grade or the other. Its ports, words, registers and rules, its outline of 385.56 x 98.01 um and its pins are the
derivative's above, and the port budgets stay the absolute delays of the block (450, 500, 560 and 1,200 ps, and
3,000 ps in shift). The run records give what was run on it.

Views
~~~~~

``make handoff`` also writes the grade's views, through ``make handoff-1g``, into
``build/leg_matcher_4lane_1g/handoff/`` from the grade's routed database, under the same rules and the same file
names as the derivative's: ``leg_matcher_4lane.gds``, ``.lef``, ``.v``, ``leg_matcher_4lane_slow.lib``,
``_typical.lib`` and ``_fast.lib``, the SPEF of each corner with the raised wire capacitance, and
``leg_matcher_4lane_func.sdc`` and ``_shift.sdc``. None of them is committed. The sessions that write them,
without a port driver, read worst setup +30.9 ps at SS and worst hold +19.9 ps at SS, +8.2 ps at TT and +6.1 ps
at FF (layout G6).

Clocks and SRAM timing
~~~~~~~~~~~~~~~~~~~~~~

``clk`` has a period of 1,000 ps and ``axi_clk`` one of 2,000 ps, aligned at the pins as for the block, with the
same uncertainty (33 ps setup, 8 ps hold). Shift mode runs both clocks at 10 ns. Insertion delay from each clock
pin to its registers on the grade's final layout (layout G6, ``make report-clocks-1g``, mean of the active edges
and range, extraction with the raised capacitance):

===========  =======================  =======================  =======================
clock        SS (ps)                  TT (ps)                  FF (ps)
===========  =======================  =======================  =======================
``clk``      344.1 (331.1 to 366.0)   257.0 (247.0 to 275.1)   207.4 (197.4 to 224.5)
``axi_clk``  347.5 (346.4 to 348.6)   256.5 (255.4 to 257.9)   202.7 (201.4 to 204.3)
===========  =======================  =======================  =======================

The grade's tree prices its clock trunks at the capacitance that extraction gives them, so at the crossing
registers ``axi_clk`` arrives 9.8 ps after ``clk`` at SS, 5.4 ps after it at TT and 1.3 ps after it at FF,
within the grade's bound of 16 ps at every corner. Every path between the clocks keeps at least 10.9 ps of hold
(at FF, ``clk`` to ``axi_clk``) and 146.8 ps of setup (at SS, ``axi_clk`` to ``clk``).

The SRAMs have a typical Liberty view only. In place of the block's 10%, the grade's constraints, and the views
written under them, derate every SRAM arc by the kit's own corner ratios with the 5% OCV on top: 1.591 on late
delays and setup checks, 0.668 on early delays and 1.050 on hold checks. Timing through the SRAMs rests on these
derates and is an estimate.

Power
~~~~~

The grade's supply pins, grid and feed points are the derivative's, and it too takes the whole limit of 3%. At
1.0 GHz each SRAM counts 3.32 mW (2.82 mW from its Liberty and the 0.5 mW that the limits add), 39.8 mW for the
12. The whole sign-off of the final layout (GS1, layout G6) gave 64.6 mW with the workload's activity, of which
39.9 mW in the SRAMs, and a static drop of 2.12% (14.9 mV) under the 3% limit. The SRAMs' share is an estimate.

Hand-off ECO builds
-------------------

``leg_matcher_eco2`` (cell ``leg_matcher``) and ``leg_matcher_4lane_eco`` (cell ``leg_matcher_4lane``) are the
kit-update ECO build and the four-lane derivative with 101 and 52 cells swapped in place to their SLVT twins, of
the same footprint and pins (runs/handoff_eco.rst, runs HE1 and HD1). No cell moved, none was added and no wire
changed, so their outlines, pins, LEF abstracts, grids, clock trees, scan chains and clock insertion delays are
those given above for the block and the derivative (``make report-clocks-eco2`` and
``make report-clocks-eco-4lane`` gave the same figures).

Their constraints, and the views written under them, derate every SRAM arc by the kit's own ratio of SS and FF to
TT with the 5% OCV on top, in place of 10%: 1.591 on late delays and setup checks, 0.668 on early delays and
1.050 on hold checks. A leg-book read at SS is then 346.8 ps in place of 240 ps. Under these derates the swaps
took setup at SS from -34.77 to +12.75 ps on the block and from -10.12 to +12.04 ps on the derivative, on the
flow's extraction with the raised capacitance; hold at FF stays +12.10 and +7.90 ps (runs/handoff_eco.rst). Timing
through the SRAMs rests on the typical view and is an estimate.

The sessions that write the views, without a port driver, read (``views_*.log`` of each hand-off folder):

===========================  ==================  ==================  ==================
build                        SS setup / hold     TT setup / hold     FF setup / hold
===========================  ==================  ==================  ==================
``leg_matcher_eco2``         +12.75 / +14.76     +205.77 / +8.80     +282.47 / +4.62
``leg_matcher_4lane_eco``    +12.04 / +19.88     +205.63 / +10.10    +288.85 / +2.36
===========================  ==================  ==================  ==================

The figures are in ps. The hold figures at FF are those of the released views, since the swaps were on setup
paths only: +4.62 ps on a strategy input of the block and +2.36 ps on the derivative, both on input paths with no
macro and no port driver. The hold margin of +5 ps holds under sign-off's constraints, which give the port its
driver; with an ideal edge at the pin the chip must allow for these figures.
