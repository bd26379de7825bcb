Layout of the four-lane derivative (Q1 to Q9)
=============================================

``leg_matcher_4lane`` is the frozen RTL at ``LANES = 4`` on the updated kit, built with ``make final-4lane`` from
the derivative's own plan, grid and settings. Q1 is its first build on the committed plan. Q2 to Q7 changed its
settings as below, and each was rebuilt by the same make target from the first stage whose inputs changed. Timing
is at SS with 5% OCV and 33 ps of setup uncertainty, hold at FF. Placed figures use ideal clocks and the placer's
wire estimate on the raised layer RC.

First placement (Q1)
--------------------

Synthesis gave 74,645 cells, 15,644 of them registers, 19,053 um2 with the macros. ``make report-place-4lane``
on the placed database::

    tns max -40.27
    wns max -19.73
    u_core.g_lane[3].u_lane.word_triple[33]$_DFF_P_/D   1049.63  1069.36  -19.73 (VIOLATED)
    u_core.u_depth_walker.settled[2][31]$_DFF_P_/D       1055.09  1068.48  -13.39 (VIOLATED)
    u_core.u_depth_walker.settled[2][30]$_DFF_P_/D       1049.65  1055.89   -6.24 (VIOLATED)

Both paths stay inside one unit: the carry chain into lane 3's ``word_triple`` and the walker's 32-bit ripple sum
into ``settled``. No path between the lanes and the centre is among the worst. The south band is filled to 50 to
60% of its area (10 um bins of ``3_place.def``) from x = 20 um to x = 330 um, and the band east of x = 340 um and
the west zone below y = 30 um hold under 15%.

Global-route overflow
---------------------

The flow's global route of Q1 ended with two gcell edges over the adjusted capacity, on M6, both with free tracks.
The tightest area was at (264.5, 38.8) um, under the limit macro, at 103% of what detailed routing can fill.
Detailed routing then had no violation.

We counted the global-route guides of ``route.guide`` that cross each column. Under the descriptor and limit macros
(x = 240 to 275 um) the horizontal guides use up to 106% of the adjusted M4 tracks and 85% of the M6 tracks in the
rows y = 30 to 50 um, about 1.5 times the use of the rows y = 5 to 25 um in the same columns. Of the 108 nets that
cross x = 265.9 um between y = 35 and 40 um, 75 span less than 40 um, so the demand is local. The cells there are
the issue logic of ``u_series_scan`` and the slot finder of ``u_strategy_book``: the 256-bit pending, busy,
reserve, above and slot-valid vectors and their prefix OR networks (``lowest_set``, eight levels). The placer lays
each vector with its bit index along x (correlation 0.87 to 0.90 over x = 227 to 288 um), so about 255 wires of
each network cross the middle of its span whatever the cell density. The macros above block M1 to M4, and the
report queue fills the lower half of the band, so these wires have only the upper rows.

* Q2: a partial placement blockage of 45% under the centre group, from the series map's pin edge to the
  order-ID macro. The placer applies its 60% target on top of it, so the zone came out at about 22%, and
  legalization treated the blockage as a hard one (303 taps under it), so the run stopped at detailed placement.
* Q3: the same zone at 75%, removed again before legalization. The zone's density fell from 55 to 40% and the
  placed WNS rose to -11.4 ps, but the nets crossing the hot rows stayed at 107 and the overflow at two edges,
  now at (267.9, 38.8) um at 104%. A lower density does not shorten the networks' wires.
* Q4: Q3 with the limit channel widened from 12 to 24 um, taken from the leg gap (55.42 to 43.42 um). The
  overflow moved to the series map's west edge (169.9, 46.7) um and grew to 31 edges, because the leg gap carries
  the traffic of lanes 0 and 1 to the centre. The placed WNS fell to -40.2 ps and the VDD drop rose to 3.69%.
  Rejected, and the zone of Q2 and Q3 went with it.
* Q5: the placer's routability aim, ``-routability_target_rc_metric 0.9`` in ``GLOBAL_PLACEMENT_ARGS`` of the
  derivative's settings. The placer swells the cells of crowded bins until its trial route meets this aim. In
  Q1 that route had read its most crowded 1% of the bins at 99% of the default aim (1.0), so no cell swelled,
  while the flow's route after the clock tree and hold repair overflowed. With 0.9 the flow's route has no edge
  over capacity.

=========================================  =============  =============  =============  =============
figure                                     Q1             Q3             Q4             Q5
=========================================  =============  =============  =============  =============
global route, edges over capacity          2 (M6)         2 (M6)         31             0
tightest area, share of what fits          103%           104%           101%           95%
placed WNS / TNS (ps)                      -19.7 / -40.3  -11.4 / -17.7  -40.2 / -75.0  -38.9 / -62.9
trial route of ``report-place``, overflow  797            1,656          5,651          1,575
placed drop VDD / VSS                      2.67% / 2.51%  2.74% / 2.56%  3.69% / 2.93%  2.70% / 2.61%
final setup SS / hold FF (ps)              +64.4 / +9.6   +50.5 / +1.3   +52.8 / +9.2   +54.6 / +8.1
=========================================  =============  =============  =============  =============

The trial route of ``make report-place-4lane`` runs on the placed database at half the layers' capacity, so its
overflow only ranks layouts. Q5's placed WNS is 19 ps below Q1's, on the same lane-3 endpoint, and stays within
the 55 ps (5% of the period) that the plan allows at placement. The drop is the flow's vectorless estimate
(``make ir-drop-4lane``).

The margin is thin. The guides crossing x = 265.9 um between y = 35 and 40 um still number 108 in Q5, as in Q1,
and the cells of the prefix networks still lie in bit order along x. The swelling removed the last edges over
capacity, but the crowding that the networks cause is still there, and another netlist or placement can bring
it back.

Clock crossing
--------------

``axi_clk`` is balanced to the mean ``clk`` arrival at the crossing registers by delay buffers at its root, on
the placed wire estimate. After routing, ``make report-clocks-4lane`` read (axi_clk minus clk at the crossing
registers)::

    Q1  CLOCK crossing slow axi_clk minus clk at the crossing registers   36.6 ps
    Q5  CLOCK crossing slow axi_clk minus clk at the crossing registers   20.7 ps

In Q5 the tree step estimated ``clk`` at 394.6 ps at the crossing, and routing brought it to 372.8 ps, while
``axi_clk`` stayed at 392 to 393 ps. Its trunks are routed 85% on M6 and M7, whose resistance is about 0.6 of M4's
and M5's. The router's estimate prices clock trunks by the clock layers of its routing settings, which the
floorplan set to M4 to M7, and not by ``set_wire_rc -clock``. So Q6, which gave ``set_wire_rc -clock`` the M6 and
M7 values in the tree step, built the same tree, with every figure of the clock report unchanged. On Q5's tree the
estimate at the crossing was 394.5 ps with the floorplan's layers, 387.0 ps with ``set_routing_layers -clock
M5-M7`` and 385.1 ps with M6-M7.

Q7 names the trunk layers in the derivative's settings (``CLOCK_TRUNK_LAYERS = M6-M7``), and the tree step gives
them to ``set_routing_layers -clock`` before the tree is built. The frozen block sets no such layers and keeps
its commands. The tree builder then built a shallower tree, estimated ``clk`` at 372.9 ps at the crossing and
stopped the ``axi_clk`` chain at 10 buffers. Routed (``make report-clocks-4lane``, extraction with the raised
rules):

====================================  ============  ============  ============
axi_clk minus clk at the crossing     Q1            Q5            Q7
====================================  ============  ============  ============
SS                                    +36.6 ps      +20.7 ps      +7.6 ps
TT                                    +24.2 ps      +15.4 ps      +1.9 ps
FF                                    +15.6 ps      +10.6 ps      -3.4 ps
====================================  ============  ============  ============

Cost, Q5 against Q7 on the same placement:

================================================  ==================  ==================
figure                                            Q5                  Q7
================================================  ==================  ==================
clock buffers BUFx12 / BUFx8 / BUFx4              578 / 235 / 144     188 / 565 / 45
axi_clk delay buffers                             11                  10
clk mean latency at SS, all registers             376.0 ps            365.2 ps
clk spread at SS, all registers / crossing        30.4 / 12.7 ps      20.3 / 10.9 ps
hold buffers (tree step and global route)         5,380               4,305
crossing hold, clk to axi_clk at FF               +11.1 ps            +12.2 ps
final setup SS / hold FF                          +54.6 / +8.1 ps     +112.8 / +8.2 ps
global route, edges over capacity                 0                   0
================================================  ==================  ==================

Routed ``clk`` still arrives 10.8 ps before the estimate at SS in Q7. The section Clock estimate error below
traces that remainder on Q9's database. The chain's step of 24 ps and its stop at a gap under 12 ps leave up to
12 ps either way in any case.

Final figures (Q7)
------------------

``make report-final-4lane``::

    SLACK leg_matcher_func slow setup 112.8 ps, hold 20.8 ps
    SLACK leg_matcher_func fast setup 287.5 ps, hold 8.2 ps
    SLACK leg_matcher_shift slow setup 675.4 ps, hold 20.8 ps
    SLACK leg_matcher_shift fast setup 854.2 ps, hold 8.2 ps

``signoff run signoff/leg_matcher_4lane.toml --only slack,electrical`` on Q7's final DEF passed both groups
(36 slack and 13 electrical items), with setup +116.4 ps and hold +7.7 ps. Against the flow's own figures on the
same database this is the gap that D1 asked the derivative's runs to measure:

======  ==================  ==================  ==================
run     flow, setup / hold  sign-off            sign-off less flow
======  ==================  ==================  ==================
Q1      +64.4 / +9.6 ps     +70.6 / +9.6 ps     +6.2 / 0.0 ps
Q7      +112.8 / +8.2 ps    +116.4 / +7.7 ps    +3.6 / -0.5 ps
======  ==================  ==================  ==================

The flow's setup estimate on the raised layer RC errs on the safe side by 4 to 6 ps, so the 10 ps setup margin
of repair is not spent. Hold agrees within 0.5 ps. Q7 has 85,461 instances without fill and taps (Q1 86,501), no
detailed-routing violation and no antenna fault.

==================================  ===============================================================
check (make target)                 Q7
==================================  ===============================================================
``ci-flow-4lane``                   CI checks pass in all three modes; floorplan check passes
``check-slvt-4lane``                5.33% SLVT of 85,461 instances
``check-banned-4lane``              0 banned in DEF and netlist
``check-scan-4lane``                16 chains, 15,644 of 15,644 scan flops shifted
``equiv-4lane``                     placed netlist equivalent to the RTL
``ir-drop-4lane``                   VDD 2.70%, VSS 2.61% (placed, vectorless)
``handoff-4lane``                   GDS, netlist, SPEF, Liberty at three corners, LEF, SDC per mode
``check-reset-4lane``               RTL passes; final netlist fails (below)
==================================  ===============================================================

The self-tests of the new and changed checks fail as they must: ``check-floorplan-4lane-selftest`` on a core one
row short of the plan's, ``check-scan-4lane-selftest`` on one broken chain, and ``check-reset-4lane-selftest`` on
the four-lane RTL with the series-map sweep counter's reset taken out.

.. image:: leg_matcher_4lane_placed.png

.. image:: leg_matcher_4lane_routed.png

Still open
----------

* The drop is the flow's vectorless estimate. Sign-off's power and ir checks, and the whole sign-off, were not
  run on these databases.
* Half of the routed clock error at the crossing was untraced here (traced below, Clock estimate error).

Chain ends after reset (Q8)
---------------------------

``make check-reset-4lane`` failed on Q7's final netlist. The simulator held both resets for 20 cycles and read
``scan_out`` as ``1x111111111111xx`` (bit 15 first) from the seventh cycle on::

    cycle 7: unknown control output: leg_ready 0 strat_ready 0 fill_valid 0 awready 0 wready 0 bvalid 0 arready 0 rvalid 0 scan_out 1x111111111111xx
    XCHECK FAIL: 312 cycles with an unknown control output

The restitch after the clock tree runs each chain leaf by leaf and leaves on the end whichever flop of the last
leaf lies furthest west. Outside scan, ``scan_out`` is that flop's inverted output through the port buffer. In
Q7, chains 0, 1 and 14 ended on data flops that no reset clears (``u_depth_walker.queue[0][2]``,
``queue[1][15]`` and lane 0's ``u_bid_queue.entry_data[2][59]``). Release 1.0 passed only because its chains
happened to end on cleared flops.

The restitch now checks the last flop of each chain. A flop counts as cleared when its D input settles to a constant
while the reset ports are held low and every other port and flop is unknown. The cone is evaluated through the
cells' Liberty functions, and the reset synchronizers pass their settled value on. The reset ports are the ports
that reach a synchronizer's D through buffers. When the last flop is not cleared, the nearest cleared unit of the
last leaf moves to the end, or the nearest of the whole chain where that leaf has none. A synchronizer still moves
as one unit, so no chain ends on a first stage. The first stitch is unchanged, because the restitch sets the final
order. Of the final netlist's 15,644 flops, 5,161 count as cleared. All 16 of release 1.0's chain ends already pass
this test, so its build is unchanged. Its final DEF, netlist, SPEF and ECO DEF are byte-identical.

Chain 15 ended on ``u_axi_regs.w_data[0]``, which loads ``s_axi_wdata`` on every cycle. The check read it as known
only because its bench holds that bus at zero. It moves as well. Its new end lies 1.4 um away, chain 0's 5 um away
in the same leaf, and chain 1's 5.8 um away. Chain 14's last leaf had no cleared flop, so its new end is a CSR
counter bit 42 um away.

=====  ==================================================  ===============================
chain  end in Q7                                           end in Q8
=====  ==================================================  ===============================
0      ``u_depth_walker.queue[0][2]``                      ``u_leg_book.gap[53][1]``
1      ``u_depth_walker.queue[1][15]``                     ``u_leg_book.gap[68][0]``
14     ``g_lane[0].u_lane.u_bid_queue.entry_data[2][59]``  ``u_csr.g_counter[5].count[9]``
15     ``u_axi_regs.w_data[0]``                            ``u_axi_regs.s_axi_awready``
=====  ==================================================  ===============================

The layout was rebuilt from the clock tree on (``make final-4lane``). The tree builder ran before the restitch
and built the same tree, with the same 10 ``axi_clk`` delay buffers:

=========================================  ==================================  ==================================
figure                                     Q7                                  Q8
=========================================  ==================================  ==================================
``check-reset-4lane``, final netlist       ``XCHECK FAIL: 312 cycles ...``     ``XCHECK PASS``
``check-scan-4lane``                       15,644 of 15,644 flops shifted      15,644 of 15,644 flops shifted
hold buffers (tree step and global route)  4,305                               4,376
global route, edges over capacity          0                                   0
tightest area, share of what fits          94%                                 95%
final setup SS / hold FF                   +112.8 / +8.2 ps                    +34.2 / +6.9 ps
=========================================  ==================================  ==================================

The setup figure fell because the repair at global route ran differently, not because of the chain links. After the
tree step, repair left a worst setup slack of 41.4 ps in Q7 and 35.3 ps in Q8. At global route, Q7's sizing pass
over all cells resized 2,941 instances and raised the slack to 92.9 ps. Q8's pass brought no gain and was taken
back, so the slack stayed at 28.3 ps. The worst path in Q8 is the 32-bit increment of ``u_csr.g_counter[11]``, which
is 30 cells deep. None of the four moved flops lies on it. Setup still keeps the 10 ps margin of repair.
``make report-final-4lane``::

    SLACK leg_matcher_func slow setup 34.2 ps, hold 18.4 ps
    SLACK leg_matcher_func fast setup 275.0 ps, hold 6.9 ps
    SLACK leg_matcher_shift slow setup 674.9 ps, hold 18.4 ps
    SLACK leg_matcher_shift fast setup 854.2 ps, hold 6.9 ps

``signoff run signoff/leg_matcher_4lane.toml --only slack,electrical`` on Q8's final DEF passed both groups (36
slack and 13 electrical items), with setup +38.8 ps and hold +6.7 ps, so the flow's figures are again 4.6 ps below
sign-off's at setup and 0.2 ps above it at hold. ``ci-flow-4lane`` and both self-tests pass as before. The
structural test does not follow the state after release, so the simulation is still what shows that ``scan_out``
stays known for the 300 cycles after it.

M7 strap width (Q9)
-------------------

A partial sign-off of Q8's final layout (``signoff run signoff/leg_matcher_4lane.toml --only power,ir,drc,lvs,
macros,grid,routing,...``) passed every group but the deck::

    FAIL  drc          3 of 4 items passed, 1935 s
            fail rule/M7.W.2: 65 of 'Max. horizontal width of M7 : 640nm' at (132.68, 47.49) ...

The derivative's grid had doubled the M7 straps' width to 1.088 um, over the deck's limit of 0.64 um. Q9 doubles
M7 by pitch instead, 0.544 um straps every 5.4 um. With M8 still at 7.2 um the vectorless drop of the placed
design rose to 3.23% on VDD, so M8 went to a pitch of 6.4 um, the least that its 1.6 um straps and spacing allow.

=========================================  ======================  ======================  ======================
figure                                     Q8 (M7 1.088 / 10.8,    Q9 trial (M7 0.544 /    Q9 (M7 0.544 / 5.4,
                                           M8 7.2)                 5.4, M8 7.2)            M8 6.4)
=========================================  ======================  ======================  ======================
placed drop VDD / VSS (``ir-drop-4lane``)  2.70% / 2.61%           3.23% / 2.56%           2.86% / 2.89%
sign-off ir, workload activity, VDD / VSS  2.25% / 1.27%           not run                 1.94% / 1.26%
placed WNS (ps)                            -38.9                   -39.7                   -36.6
global route, edges over capacity          0                       0                       0
final setup SS / hold FF (flow, ps)        +34.2 / +6.9            +79.8 / +7.0            +45.9 / +8.9
SLVT share                                 2.91%                   not counted             3.27%
=========================================  ======================  ======================  ======================

The vectorless figure is the flow's own estimate at the typical corner with every cell switching at the same
rate, so it reads well above sign-off's, which takes the workload's activity (2.25% against 2.70% on Q8).

On Q9's final layout, ``signoff run signoff/leg_matcher_4lane.toml --only drc`` passed (78 of the 390 windows,
no violation), and ``--only slack,electrical,power,ir`` passed with setup +53.1 ps at SS, hold +8.5 ps at FF,
58.8 mW with the workload's activity, and a static drop of 13.6 mV (1.94%) on VDD and 8.8 mV (1.26%) on VSS.
The flow's final setup is 7.2 ps below sign-off's here, and its hold 0.4 ps above it.

Whole sign-off (DS1)
--------------------

A fresh clone of commit d192827 built Q9's layout with ``make final-4lane`` (its DEF byte for byte Q9's), and
``signoff run signoff/leg_matcher_4lane.toml -j 4 --record`` ran every check on it in 36 minutes::

    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=74633
      die_area_um2=37789 ... power_mw=58.772 setup_slack_ns=0.053057 hold_slack_ns=0.008505
    SIGNOFF PASS leg_matcher_4lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals on the die area, the evaluation rate and the grant latency passed. Shift setup was +664.4 ps, clock
skew 24.6 ps, port skew 7.3 ps, utilization 58.8%, 86,429 placed instances, DRC 0 in 78 windows, and the mutant
draw caught 29 of 30 and 18 of 20 (survivors 11, 93 and 108, as on the bench alone). The lock check had nothing to
compare in a clone outside the project's folder. The figures are recorded in runs/signoff.csv. On the same clone the derivative's own checks
of ``make signoff`` passed, 10 of 10: floorplan and scan targets, SLVT 3.27%, no banned instance, scan shift
through 16 chains (15,644 flops), four-state reset on the final netlist, clock report (``axi_clk`` 13.8 ps
after ``clk`` at the crossing at SS, -6.2 ps at FF, crossing hold at least 15.1 ps), drop per rail, and the
self-tests of the floorplan, scan and reset checks. This is not a
release: release 1.1 needs the record and release runs of all three configurations on one fresh clone. Those
runs, DS2 and DS3, are in runs/release.rst, section Release 1.1.

Clock estimate error
--------------------

The tree step's estimate of ``clk`` at the crossing registers and the routed, extracted arrival were compared
level by level with ``make clock-error-4lane`` (and ``make clock-error`` for the frozen block), on copies of
the databases that the release 1.1 clone built (the derivative's layout is Q9's, rebuilt). The target replaces
the estimate's parasitics of the 95 nets on the crossing paths with the extracted ones one property at a time
and times the tree after each step. Its last step reproduces the extracted mean. The tree does not change after
the tree step: the estimate on the final database reads the same 374.80 ps, and no tree buffer was moved or
resized::

    mean clk arrival at 681 crossing registers, slow corner: tree step 374.80 ps, estimate 374.80 ps, extracted 362.83 ps
    root clknet_0_clk: 0.1330 fF/um; 2 plain trunks on M6: 0.1524 fF/um; without its rule x1.146

=====================  ==================  ==================
step, SS (ps)          derivative          frozen block
=====================  ==================  ==================
wire length            +0.60               +0.58
layer resistance       +0.48               -6.59
layer capacitance      +0.89               not modelled (1)
vias                   +0.93               +0.79
capacitance per um     -10.47              -12.47
root double spacing    -2.56               -5.08
resistance per um      -0.24               -0.21
remainder              -1.60               -2.22
total                  -11.98              -25.20
=====================  ==================  ==================

(1) The frozen tree step priced its trunks over M4 to M7, so the layer step there covers resistance and
capacitance together.

Most of the error is capacitance. The estimate prices a clock trunk on M6 at 0.167 fF/um, while extraction gives
the routed trunks 0.143 to 0.154 fF/um, because clock wires have fewer neighbours close by than signal wires (long
M6 clock nets 0.147 fF/um with 0.046 of coupling, signal nets 0.173 with 0.072). The root's double spacing lowers
its load further. Lighter loads shorten each buffer's delay and sharpen the slew into the next level, so 8.6 of
the 12.0 ps are cell delay, mostly in levels 1 to 5. Taking the capacitance first moves up to 1.4 ps between rows
(-9.05 ps for capacitance per um). The remainder of 1.6 ps is the way resistance and capacitance are spread
along the routed nets, which the step totals do not match, and was not traced further.

On the frozen block the trunk layers explain 6.6 of the 25.2 ps. Capacitance per um and the root's spacing
explain 17.6 ps, so the earlier reading of that gap as mostly trunk resistance (runs/handoff_timing.rst) overstated
the layer's share. The derivative's balance step still works on the estimate, so the 12 ps remain in its crossing
gap (13.8 ps at SS on Q9). Pricing clock wire at the extracted capacitance would close most of it. That would
change the derivative's clock scripts and its signed-off layout, so it was not done for release 1.1.
