Layout of the 1.0 GHz grade
===========================

The grade is the four-lane derivative at 1,000 ps, from the same RTL, plan, pins, macro row and grid, on the
updated kit. Its constraints derate every macro arc by the kit's own corner ratios (late 1.591 on delays and
setup checks, early 0.668 on delays and 1.050 on hold checks, run MD1 in macro_paths.rst), in place of the 10%
that the released builds carry. Runs G1 to G4 held the hold checks at 0.826, which sign-off's constraint check
later refused as a derate that helps. All runs here were made with ``make NAME-1g`` at eight threads, on one
machine, from commits 8419e83 to 241afbd of the repository. Timing is at SS for setup and FF for hold, placed figures with
ideal clocks.

Trial
-----

Synthesis at 1,000 ps, with the LVT and SLVT logic cells of the updated Liberty, gave 74,798 cells (15,644
registers, 19,105.1 um2 with the macros), and its own estimate met the clock with 2 ps to spare. We then placed
the netlist with the derivative's settings and built the clock tree. ``make endpoints-1g`` counts the failing
setup endpoints by unit on a stage's database (``flow/endpoint_units.tcl``). Two trials were made, one under the
plan's estimate of the macro derates (1.49 late, 0.70 early, GT1) and one under the derived derates (GT2, taken
on the legal placement before any setup repair).

=====================  ===============  ===============  =================================================
unit                   GT1, below 0 /   GT2, below 0 /   worst endpoint (GT2)
                       below -50 ps     below -50 ps
=====================  ===============  ===============  =================================================
lane 0                 5 / 3            4 / 1            -58.2 ps, ``word_triple[33]``
lane 1                 1 / 0            3 / 1            -50.8 ps, ``word_triple[33]``
lane 2                 5 / 3            3 / 0            -34.4 ps, ``word_triple[33]``
lane 3                 3 / 1            3 / 2            -76.6 ps, ``word_triple[33]``
``u_candidate_pipe``   19 / 14          27 / 6           -56.1 ps, ``record[0][107]``
``u_depth_walker``     129 / 4          157 / 3          -59.4 ps, ``settled[0][31]``
``u_leg_rx``           0 / 0            3 / 0            -29.1 ps, ``u_skid.out_data[5]``
``u_series_map``       6 / 0            6 / 1            -56.2 ps, SRAM ``addr_in[4]``
``u_series_scan``      1 / 0            4 / 1            -52.3 ps, ``issue_slot[2]``
total                  169 / 25         210 / 15         worst -99.6 ps (GT1), -76.6 ps (GT2)
=====================  ===============  ===============  =================================================

The paths are those the plan named. The lanes miss on the carry into the triple price, from a leg-book read
(218 ps typical, 346.8 ps derated) or from ``data_empty`` through the select logic, then a row of full adders.
The walker misses on its 32-bit sums, which synthesis built as ripple chains of FAx1 cells. The candidate pipe
misses on reads of the descriptor macro. After the clock tree, GT1 had 61 endpoints below 0 and none below
-50 ps (worst -43.7 ps, walker ``full_take[0][19]``), because the tree hangs each SRAM on the register tree's
leaves, which come out early.

No path needs a register or a different structure: every endpoint below -50 ps is within the reach of sizing and
threshold swaps, and the lock table and grant loop never appeared in the list. So no restructuring was added,
and the grade's RTL is the derivative's.

The placed picture is that of the final placement (G5 and G6), and the routed one at the end is G6's.

.. image:: leg_matcher_4lane_1g_placed.png

Means
-----

* Setup repair on the legal placement (``POST_PLACE_REPAIR = 1``, the flow's post-placement repair step with
  threshold swaps), before the clock tree. GT2's 210 failing endpoints became 45 (2 below -50 ps, worst -55.5 ps)
  at the derivative's placer settings, and none in the final layout below.
* Repair after the tree with an 8 ps setup margin, the largest gap between the flow's estimate and sign-off that
  the derivative measured (3.6 to 7.2 ps), and the 8 ps hold margin.
* The tree prices clock trunks at the capacitance per um that extraction gave the derivative's routed trunks
  (``CLOCK_WIRE_CAPACITANCE_SCALE = 0.91``, below).
* SLVT for logic comes from the repair's threshold swaps; flops and clock cells stay LVT.
* From G5 on, synthesis times the grade with late derates of 1.10, 5% over layout's
  (``constraints/leg_matcher_4lane_1g/leg_matcher_synth.sdc``), so that it builds the walker's and the lanes'
  sums for what layout loses. Its own estimate then met the clock with 0 ps to spare, at 75,215 cells and
  19,114.8 um2. G4's layout, rebuilt with the hold checks at 1.050, had come out at -3.2 ps on a walker sum of
  18 full adders, with its launch clock 56 ps later than its capture clock.

Useful skew was not needed, and no macro moved.

Clock balance
-------------

The axi_clk delay chain is stopped on the tree step's estimate. Routed, the derivative's clk arrives about 12 ps
earlier at the crossing than that estimate, mostly from clock-wire capacitance. The grade's tree step prices its
M6 and M7 trunks at 0.91 of the layers' figures (0.1699 and 0.1418 fF/um), from the derivative's routed M6 trunks
at 0.152 fF/um against the estimate's 0.167 (``make clock-error-4lane``), and gives the layers their figures
back before repair. ``make report-clocks-1g`` now fails when axi_clk minus clk at the crossing registers exceeds
16 ps at any corner, or when a crossing path keeps less than 8 ps of hold at FF.

==============================  ==========================  ==========================
figure                          G1 (layer figures)          G4 (priced at extraction)
==============================  ==========================  ==========================
estimate, clk minus axi_clk     -8.5 ps (12 buffers)        +5.0 ps (10 buffers)
routed, axi_clk minus clk, SS   +23.8 ps                    +2.6 ps
routed, TT                      +16.9 ps                    -1.2 ps
routed, FF                      +10.4 ps                    -4.9 ps
crossing hold at FF             +9.5 ps (clk to axi_clk)    +17.5 ps (clk to axi_clk)
==============================  ==========================  ==========================

The remaining error between estimate and routing is about 2.5 ps at SS. ``make report-clocks-1g-selftest`` runs
the report with bounds of 1 ps and 500 ps on G4 and requires it to fail on the gap at every corner and on both
crossing directions.

Scan restitch
-------------

G1's final netlist failed sign-off's workload run (``BENCH FAIL (watchdog)``: ``AXI read of 0x008 never
accepted``, also at 1,111 ps), and the equivalence checker refused every layout database of the grade from the
clock tree on, while the placed ones passed. The cause was the restitch after the tree. It walks back from each
``scan_out`` buffer through any buffers to the chain's last flop and, when it reorders the chain, joins the
first pin of that walk to the new last flop. In the grade, placement repair had put a buffer with three loads
(``load_slew11608``) on the output of chain 12's last flop, the core reset synchronizer's ``stage[4]``, so the
rewiring moved that buffer, and the functional loads behind it, onto another flop. The restitch now stops its
walk at the first buffer that also drives logic and joins the new end below it, and rewires as before where the
end flop is unchanged. The grade's clock-tree database then proved equivalent, and sign-off's equivalence and
workload runs passed (G3). On G5, ``make check-scan-1g`` then found chain 14 shifting inverted over its 1,037 stages. There the cells that
stayed on the old end flop held an inverter, so joining the new end below them dropped one inversion. Where the
cells that stay invert, the restitch now removes the cells below them and joins the ``scan_out`` buffer to the
new end directly (G6), and all 16 chains shift.

The frozen, ECO and derivative builds rebuilt with the first of these changes (commit 4c250e4) came out byte for
byte as released (frozen DEF 2908f644..., netlist cb97f932..., SPEF 4e5651d6..., ECO DEF 42628993...,
derivative DEF eba04962...). The second changes only the case of an inverter that stays, which no released chain
has, since their chains shift with the expected parity.

Routing
-------

The flow's global route overflowed, all edges with free tracks, and detailed routing ended each time with no
violation. The crowded edges lie on M4 and M6 where the M5 strap columns (5.4 um pitch, with via stacks from the
M2 rails) cross the read logic of the leg book's 512 ``nonempty`` flags, placed at x = 104 to 147 um under
lane 1's ask macro, and beside the series map and descriptor macros. In the derivative's layout the tightest area
was under the limit macro. The placer's own route estimate ended with the top 1% of its bins at 1.08 of the aim,
so its cell swelling had stopped short.

==========================================  ==========  ===========================  =========  ============
placer routability settings                 overflow    tightest area                placed     final setup
                                            (edges)                                  below 0    (flow)
==========================================  ==========  ===========================  =========  ============
aim 0.9 (the derivative's), G3              8           (115.1, 28.5) um, 99%        45         +22.6 ps
aim 0.85                                    5           (118.6, 27.4) um, 96%        42         +19.1 ps
aim 0.85, swelling coefficient 4, G4        1           (213.2, 50.2) um, 97%        0          +47.4 ps
aim 0.8, swelling coefficient 4             2           (182.4, 51.3) um, 93%        42         +23.4 ps
G4 synthesized at 1.10 late derates, G5     0           n/r                          0          +32.8 ps
G5 with the chain parity kept, G6           1           (108.3, 23.9) um, 95%        0          +30.9 ps
==========================================  ==========  ===========================  =========  ============

G4 kept one edge over the adjusted capacity, on M4 at the series map's south pin edge. G5, synthesized with the
later derates, had none. G6 differs from G5 only in the restitch, which removed one inverter and one buffer, and
one M4 edge came back at (108.9, 22.8) um, on a strap column in the flags' logic, with the tightest area at 95%.
So the final layout G6 sits one edge short of the target of no overflow before detailed routing, which is not
met. Detailed routing ends with no violation in every run.

Results
-------

=======================================  ===============  ===============  ===============  ===============
figure                                   G1               G3               G5               G6
=======================================  ===============  ===============  ===============  ===============
placed WNS                               -55.5 ps         -55.5 ps         +24.7 ps         +24.7 ps (1)
final setup SS / hold FF (flow)          +23.1 / +8.3 ps  +22.6 / +6.3 ps  +32.8 / +9.5 ps  +30.9 / +9.3 ps
global route overflow (edges)            5                8                0                1
detailed-route violations                0                0                0                0
crossing, axi_clk minus clk at SS        +23.8 ps         -7.6 ps          +5.6 ps          +9.8 ps
scan shift, chains that shift            n/r              n/r              15 of 16         16 of 16
sign-off slack, setup SS / hold FF       n/a              +28.8 / +8.2 ps  n/a              +33.6 / +8.8 ps
sign-off power / drop                    n/a              64.9 mW / 2.12%  n/a              64.6 mW / 2.12%
=======================================  ===============  ===============  ===============  ===============

(1) G5 and G6 share their placement. G3's last two rows come from ``signoff run
signoff/leg_matcher_4lane_1g.toml --only slack,electrical,power,ir,equiv`` (all five passed). Its drop of 2.12%
(14.9 mV) is sign-off's ir with the workload's activity on the first routed database that passed its workload,
under the 3% limit.

Whole sign-off (GS1)
--------------------

``make signoff-1g-command`` (``signoff run signoff/leg_matcher_4lane_1g.toml -j 4 --record``) on G6, built by
make in the working checkout at commit 241afbd, took 42 minutes and ended::

    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 ... power_mw=64.623 period_ns=1
             setup_slack_ns=0.033592 hold_slack_ns=0.008758 ...
    SIGNOFF PASS leg_matcher_4lane_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff/leg_matcher_4lane_1g.txt holds the printed result. The bench ran all twelve runs at 1.0 ns (972
evaluations per 1,000 cycles, first grant at cycle 13), gate simulation passed on the synthesized and final
netlists, coverage read 99.47% of lines and 98.77% of branches, and the mutants 29 of 30 and 18 of 20 (survivors
11, 93 and 108, the derivative's). Setup +33.6 ps at SS and hold +8.8 ps at FF, clock skew 34.2 ps, port skew
10.9 ps, 64.6 mW, drop 2.12% (14.9 mV), 88,095 placed instances, the DRC draw clean (78 windows). The run wrote
the grade's 16 figures to runs/signoff.csv.

The grade's own checks, ``scripts/run_checks.sh`` on the targets that ``make signoff`` lists for it, passed 13 of
13 on G6: floorplan targets, SLVT 7.93% of instances, no banned cell, all 16 chains shifted (15,644 flops),
four-state reset on the RTL and the final netlist, the clock report with its bounds (crossing +9.8, +5.4 and
+1.3 ps at SS, TT and FF, crossing hold 10.9 ps at FF), the flow's vectorless placed drop (VDD 2.67%, VSS 2.40%,
which only ranks layouts), the macro derates against the kit, and the self-tests of the derates, scan, reset,
clock bounds and floorplan checks.

Release bars on a fresh clone (GR1)
-----------------------------------

A fresh clone of commit f115001 with an empty build folder built the grade by ``make final-1g`` (12 minutes at
eight threads) with a final DEF, netlist and SPEF byte-identical to G6's (md5 c5f2a343..., dc62306f...,
6a0a9915...). ``make signoff-1g-command SIGNOFF_FLAGS=--release`` on it took 52 minutes, beside a CI run::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS leg_matcher_4lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare outside the project's own folder. The figures equal GS1's, and the grade's
13 own checks and self-tests passed again on the same clone. This is the grade alone; the record and release
runs of all four configurations together are GS2 and GR2 of release 1.2 (runs/release.rst).

.. image:: leg_matcher_4lane_1g_routed.png

Not done or not checked here: useful skew, the flow's vectorless drop on these databases, and the last global
route edge.
