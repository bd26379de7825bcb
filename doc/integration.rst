Leg matcher integration notes
=============================

The leg matcher is handed to chip integration as a hard block, one of 16 identical slices. It abuts the leg
order-book block on its north edge and the order gateway on its south edge. These notes give what the chip must
provide and keep. The ports, words and rules are in *Leg matcher interface*, and the floorplan and budgets in
*Leg matcher plan*.

Views
-----

Chip integration takes one build for each level: ``leg_matcher_eco2`` for this block (``LANES = 2``),
``leg_matcher_4lane_eco`` for the four-lane derivative and ``leg_matcher_4lane_1g`` for its 1.0 GHz grade. All
three are full layouts from the current RTL on the updated kit (section Hand-off layouts). ``make handoff`` writes
their views into ``build/leg_matcher_eco2/handoff/``, ``build/leg_matcher_4lane_eco/handoff/`` and
``build/leg_matcher_4lane_1g/handoff/``, building the layouts first if needed. None of them is committed. The views
of releases 1.0.1, 1.1 and 1.3, which came from ECO builds, are made at commit dcf2be9 only. Release 1.5 (commit
be240e1) signed off the three hand-off builds on a fresh clone (runs/release.rst, section Release 1.5). The file
names below are the block's. The derivative's and the grade's start with ``leg_matcher_4lane``.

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
``leg_matcher_func.sdc``,              the constraints of each mode, with every port budget a plain number from
``leg_matcher_shift.sdc``              the clock pin (section Port budgets)
=====================================  ============================================================================

The mode files of each build were read against its abstract LEF and slow Liberty, with the kit's cell Liberty,
under a top module that only instantiates the block, and read without an error.

Timing views
~~~~~~~~~~~~

- Each corner's Liberty and parasitics come from a session with only that corner's libraries loaded, and from
  constraints without a driving cell on the ports. The views therefore carry neither the other corner's delays
  nor the port driver's delay. The chip's own constraints give the driver.
- The outputs are timed into a load of 5 fF, as in the block's constraints.
- The timing model carries the block's clock tree insertion delay, so a port's timing counts from the edge at the
  clock pin. The source latency of each clock belongs to the chip.
- The port budgets below hold only if the chip's timing of each neighbour's side fits them.
- The SRAMs have a typical Liberty view only. The constraints of all three builds, and the views written under
  them, derate every SRAM arc by ratios derived from the kit's own flops, with the 5% OCV on top: 1.591 on late
  delays and setup checks, 0.668 on early delays and 1.050 on hold checks (*Leg matcher plan*, section Macro
  timing). Timing through the SRAMs rests on these derates and is an estimate.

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

The pin positions and their order are fixed at RTL freeze, and the hand-off layout keeps them. The block uses M1
to M7 for signals and keeps M8 and M9 for its power straps, so the chip routes no signal over the block. Their
stretches and pitches are derived in *Leg matcher plan*, section Pins.

Port budgets
~~~~~~~~~~~~

The block's constraints give each neighbour the external delay below, counted from the mean clock arrival at the
registers. The chip's timing of the neighbour's side must fit it.

=============================  ===========  ==========
ports                          clock        delay (ps)
=============================  ===========  ==========
``leg_*``                      ``clk``      450
``strat_*``                    ``clk``      500
``fill_*``                     ``clk``      560
``s_axi_*``                    ``axi_clk``  1,200
``scan_*`` (shift mode)        both         3,000
=============================  ===========  ==========

The hand-off mode files carry each budget as a plain number from the clock pin. The constraints step adds the
mean clock arrival at the registers (macros and clock gates left out) to each input delay and subtracts it from
each output delay. It takes the slow corner's mean for ``-max`` delays and the fast corner's for ``-min`` delays,
as measured in each corner's view session (``build/<level>/handoff/arrival/slow.txt``, ``typical.txt`` and
``fast.txt``, in ps):

===========================  =========================  =============================
build                        ``clk`` SS / TT / FF (ps)  ``axi_clk`` SS / TT / FF (ps)
===========================  =========================  =============================
``leg_matcher_eco2``         367.96 / 273.90 / 219.67   393.60 / 290.52 / 229.77
``leg_matcher_4lane_eco``    346.16 / 261.93 / 213.62   340.40 / 251.35 / 199.00
``leg_matcher_4lane_1g``     364.00 / 271.24 / 217.91   370.99 / 273.99 / 216.71
===========================  =========================  =============================

On the block a leg input thus has 817.96 ps (450 + 367.96) as its maximum input delay and 219.67 ps as its
minimum, and a fill output 192.04 ps (560 - 367.96) as its maximum output delay and -219.67 ps as its minimum.

Clocks
------

- ``clk`` has a period of 1,111 ps and ``axi_clk`` one of 2,222 ps.
- ``axi_clk`` must come from the chip clock unit as a synchronous half-rate clock, with each of its rising edges
  aligned with a rising edge of ``clk`` at the block's pins. The block finds for itself which ``clk`` edges
  those are.
- The crossing between the two clocks lies inside the block and is timed there as if both arrived at their pins
  with no offset. Any skew between the two pins comes out of that crossing's slack, so the chip must balance the
  two clock pins of every slice and time that skew against the block's own figures.
- On the hand-off layout ``axi_clk`` arrives 25.3 ps after ``clk`` at the crossing registers at SS, 10.8 ps at
  TT and 1.1 ps at FF. Every path between the clocks keeps at least 22.2 ps of hold (at FF, ``clk`` to
  ``axi_clk``) and 75.4 ps of setup (at SS, ``axi_clk`` to ``clk``).
- In shift mode both clocks run at 10 ns.

The insertion delay of each clock from its pin to its registers, mean of the active edges and range, comes from
``make report-clocks-block`` on the hand-off layout of commit f143720, with the raised capacitance. The crossing
figures above come from the same report.

=====================  =======================  =======================  =======================
clock                  SS (ps)                  TT (ps)                  FF (ps)
=====================  =======================  =======================  =======================
``clk``                400.4 (388.4 to 421.3)   302.3 (292.7 to 318.9)   245.5 (236.2 to 259.6)
``clk``, SRAM pins     399.8 (383.2 to 407.2)   300.3 (288.2 to 306.0)   242.7 (233.0 to 247.4)
``axi_clk``            424.3 (423.0 to 426.0)   312.9 (311.6 to 314.4)   246.8 (245.4 to 247.8)
=====================  =======================  =======================  =======================

The report times the tree behind the port driver that the block's constraints put on the clock pins. The mode
files take their means from the view sessions instead (section Port budgets), which have no port driver. At
every level those means lie 3.1 to 13.1 ps below the report's.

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
  ports. The project's scan shift simulation shifts every chain of each hand-off netlist.
- The SRAMs are not in the chains.

Power
-----

- The block's supply pins are its M9 straps, seven of VDD and seven of VSS, 1.8 um wide and 50 um apart for
  each rail. Their positions are in *Leg matcher plan*, section Power grid.
- The grid inside the block is designed to be fed from the chip's bumps directly above it, one bump of each rail
  over each of its straps, in two rows. The chip's bump plan must place the slice's bumps so.
- Until that bump plan is known, the drop is computed with feed points on each strap at y = 19 and 69 um. A
  drop figure holds only for bumps at about those points.
- The block takes the whole static drop limit of 3% on each rail, measured from the bumps. This holds only
  because no chip-level grid stands between the bumps and the block. A chip grid that fed the block through its
  own straps would need a share of the 3%, and the block's grid would then have to be checked against the rest.
- Each SRAM counts 3.05 mW, so the 8 macros of ``LANES = 2`` count 24.4 mW. The grid was sized against a
  vectorless estimate of 122 mW for the placed design at ``LANES = 4``, well above the 50 mW of the plan.
- Sign-off run HS8 measured 43.4 mW for the block's hand-off layout with the workload's activity, 24.4 mW of it in
  the SRAMs, and a static drop of 1.79% (12.5 mV) on the worse rail. The SRAMs' share of both rests on their
  typical Liberty and the 0.5 mW that the limits add, so it is an estimate.

Estimates and limits of these notes
-----------------------------------

- The SRAMs have a typical view only. Their timing, power and share of the drop are estimates, in the block's
  views too.
- A drop figure holds for feed points at about the assumed bump rows, and only while no chip grid stands between
  the bumps and the block.
- The chain order and inversions are not written out for the chip's test program, apart from the netlist.
- Hold at the inputs is met with a minimum input delay of 0 and no driver on the port, counted from the mean clock
  arrival as in the port budgets. The chip needs to guarantee no minimum arrival beyond that. The views' own hold
  figures are in section Hand-off layouts.

Four-lane derivative
--------------------

``leg_matcher_4lane`` is the same slice at ``LANES = 4`` with 12 macros, built on the updated kit, as its own
hard block with its own cell name, so that both can stand in one chip library. Its ports, words, registers and
rules are those above, with IDENT at 0x4C4D0104 (*Leg matcher interface*), and its pins keep the same edges,
layers and order by interface. Everything in the sections above holds for it unless this section says
otherwise. The run records give what was run on it.

Views
~~~~~

``make handoff`` also writes the views of the derivative's hand-off build, ``leg_matcher_4lane_eco``, into
``build/leg_matcher_4lane_eco/handoff/``, in the same way and under the same rules as the block's:
``leg_matcher_4lane.gds``, ``.lef``, ``.v``, ``leg_matcher_4lane_slow.lib``, ``_typical.lib`` and ``_fast.lib``,
the SPEF of each corner with the raised wire capacitance, and ``leg_matcher_4lane_func.sdc`` and ``_shift.sdc``.
None of them is committed.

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

Insertion delay from each clock pin to its registers, mean of the active edges and range, from
``make report-clocks-derivative`` on the hand-off layout of commit f143720, with the raised capacitance:

===========  =======================  =======================  =======================
clock        SS (ps)                  TT (ps)                  FF (ps)
===========  =======================  =======================  =======================
``clk``      369.4 (358.1 to 383.7)   275.5 (266.5 to 290.9)   221.2 (210.5 to 237.3)
``axi_clk``  372.8 (371.4 to 374.2)   275.0 (273.5 to 276.5)   217.2 (215.5 to 218.7)
===========  =======================  =======================  =======================

At the crossing registers ``axi_clk`` arrives 8.0 ps after ``clk`` at SS, 4.6 ps at TT and 1.5 ps at FF. Every
path between the clocks keeps at least 18.1 ps of hold (at FF, ``clk`` to ``axi_clk``) and 196.4 ps of setup (at
SS, ``axi_clk`` to ``clk``). The 16 scan chains hold 15,644 flops, chain 15 the 98 ``axi_clk`` flops, and each
chain ends on a flop that the reset clears.

Power
~~~~~

The derivative's supply pins are its M9 straps, 7 of VDD and 8 of VSS, 1.8 um wide and 50 um apart for each rail,
at the block's x positions (VDD from 37.08 um and VSS from 12.08 um). Its drop is computed with feed points on each
strap at y = 19 and 69 um, as for the block, and holds only for bumps at about those points. The die is 9.7 um
taller than the block's, so the upper bump row lies 29 um below its north edge. It too takes the whole limit of
3%. With the workload's activity its hand-off layout draws 58.8 mW, 36.6 mW of it in the 12 SRAMs, and the
static drop is 1.95% (13.6 mV) on the worse rail (sign-off run HS9, an estimate for the SRAMs' share).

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
``build/leg_matcher_4lane_1g/handoff/`` from the grade's hand-off layout, under the same rules and the same file
names as the derivative's: ``leg_matcher_4lane.gds``, ``.lef``, ``.v``, ``leg_matcher_4lane_slow.lib``,
``_typical.lib`` and ``_fast.lib``, the SPEF of each corner with the raised wire capacitance, and
``leg_matcher_4lane_func.sdc`` and ``_shift.sdc``. None of them is committed.

Clocks
~~~~~~

``clk`` has a period of 1,000 ps and ``axi_clk`` one of 2,000 ps, aligned at the pins as for the block, with the
same uncertainty (33 ps setup, 8 ps hold). Shift mode runs both clocks at 10 ns. Insertion delay from each clock
pin to its registers, mean of the active edges and range, from ``make report-clocks-1g`` on the hand-off layout
of commit 743e39a, with the raised capacitance:

===========  =======================  =======================  =======================
clock        SS (ps)                  TT (ps)                  FF (ps)
===========  =======================  =======================  =======================
``clk``      359.5 (350.8 to 377.7)   268.0 (259.7 to 281.7)   216.0 (207.4 to 227.2)
``axi_clk``  347.4 (345.9 to 348.6)   256.4 (254.8 to 257.8)   202.6 (200.7 to 204.2)
===========  =======================  =======================  =======================

At the crossing registers ``axi_clk`` arrives 9.6 ps before ``clk`` at SS, 9.3 ps at TT and 11.1 ps at FF,
within the grade's bound of 16 ps at every corner. Every path between the clocks keeps at least 11.7 ps of hold
(at FF, ``clk`` to ``axi_clk``) and 194.0 ps of setup (at SS, ``axi_clk`` to ``clk``).

Power
~~~~~

The grade's supply pins, grid and feed points are the derivative's, and it too takes the whole limit of 3%. At
1.0 GHz each SRAM counts 3.32 mW (2.82 mW from its Liberty and the 0.5 mW that the limits add), 39.8 mW for the
12. With the workload's activity the grade's hand-off layout draws 64.4 mW, 39.9 mW of it in the SRAMs, and the
static drop is 2.13% (14.9 mV) on the worse rail, under the 3% limit (sign-off run GS5). The SRAMs' share is an
estimate.

Hand-off layouts
----------------

The three hand-off builds are full layouts from the current RTL on the updated kit, under the SRAM derates of
section Timing views, at 1,111 ps for the block and the derivative and at 1,000 ps for the grade. None of them is
an ECO. The names ``leg_matcher_eco2`` and ``leg_matcher_4lane_eco`` are kept so that chip integration takes each
level under the name it already uses.

- The block keeps the outline, pin positions, macro placement and power grid fixed at RTL freeze, made by the same
  scripts.
- The derivative and the grade keep the derivative's plan (section Four-lane derivative).
- The block's input hold is repaired without the port driver once the clock tree stands, before routing, because
  the views carry no driver. Its inputs therefore meet hold with a minimum input delay of 0 and no port driver.
- The view step stops when a view session of any build reads a hold miss without the port driver.

The sessions that write the views time the functional mode without a port driver, with the clock uncertainty of
the constraints. They read these worst slacks (lines ``worst slack max`` and ``worst slack min`` of
``build/<level>/handoff/views_slow.log``, ``views_typical.log`` and ``views_fast.log``):

===========================  ======================  ======================  ======================
build                        SS setup / hold (ps)    TT setup / hold (ps)    FF setup / hold (ps)
===========================  ======================  ======================  ======================
``leg_matcher_eco2``         +62.11 / +15.40         +230.53 / +7.03         +305.30 / +2.20
``leg_matcher_4lane_eco``    +61.83 / +12.55         +223.54 / +6.41         +273.93 / +4.18
``leg_matcher_4lane_1g``     +18.86 / +17.43         +170.74 / +9.13         +211.47 / +2.04
===========================  ======================  ======================  ======================
