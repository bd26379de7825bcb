Hand-off layouts from the mended RTL (HL1 to HL5, HS6, HS7, GS4)
=================================================================

The testbench's workload run was extended with two measurements: the throughput while updates land on a pair
that every candidate reads, and the cycles in which issue picks nothing for entries, removing cancels and a
remaining-quantity write behind a full buffer. On the RTL of releases 1.0 to 1.3 it failed on both. This record
covers the RTL mend, the new layout of each hand-off build that it needed, the hand-off constraints of every build,
and their whole sign-off. Bench runs are ``signoff run --only lock,design,bench`` on the block's configuration
(two lanes) and on the derivative's (four lanes).

Bench before the mend
---------------------

On commit 8cc1d48 (the RTL of commit a040819 with the extended testbench), the workload run failed with four
errors, the same at two and four lanes:

::

    ERROR cycle 26122: evaluations per 1,000 cycles 933 with an update on the read pair every 150 cycles, below 950
    ERROR cycle 30412: 40 entries took 80 cycles with no pick, one each expected
    ERROR cycle 32288: 40 cancels took 80 cycles with no pick, one each expected
    ERROR cycle 42490: two one-step walks took up to 2 cycles with no pick, one expected

Diagnosis:

- ``leg_book`` holds an update whose pair belongs to the candidate in the grant stage, and the registered
  ``grant_wait`` then stopped every pick until the word was decided. With 200 strategies on the updated pair, the
  grant stage holds one of them in every cycle, so each update stopped issue for about ten cycles, the depth of
  the candidate pipeline.
- ``strategy_book`` kept ``hold_request`` high in the cycle in which its access took the freed macro port, so a
  pick that conflicted with nothing was refused in that cycle too.

The mend (commit b1397ef)
-------------------------

- A word held for a grant-stage candidate that is not stale marks the candidate of its pair one stage behind the
  grant stage stale, through the same term as the word's own decode one cycle later. A stale candidate is refused
  and holds no word, so the word is decided in the next cycle and issue goes on.
- When the grant-stage candidate is refused as shifting, no mark is made and the registered stop stays. This is
  the livelock case of review row M3, where the held word is the one that ends the shift, and the bench run
  ``test=lock_races`` requires the word to be held exactly 10 cycles when eleven or more one-pass strategies fill
  the grant stage.
- ``hold_request`` is released in the cycle in which the entry's write, the removing cancel's read or the buffered
  quantity write takes the port.

A first version marked the candidate behind in every case, the shift case included. Its workload run passed, but
``test=lock_races`` failed at both lane counts on M3 (``the grant stage was full, so the closing word must be held
10 cycles, not 1``), and at two lanes ``test=reset_core`` failed once (``walk of slot 31 stamp 1665 ended after 1
FILL reports, the model expects 2``). The shift case therefore keeps its stop. The cause of the ``reset_core``
miss under the first version was not traced.

=========================================  ==============  ==============
workload figure                            before          after
=========================================  ==============  ==============
updates on 224 strategies, two lanes       970             975
updates on the read pair, two lanes        933             1,000
updates on 224 strategies, four lanes      972             983
updates on the read pair, four lanes       933             1,000
``FIGURE evals_per_kcycle`` (lower)        933 / 933       975 / 983
cycles with no pick, 40 entries            80              40
cycles with no pick, 40 removing cancels   80              40
cycles with no pick, two one-step walks    2               1
``FIGURE grant_latency_cycles``            14 / 13         14 / 13
=========================================  ==============  ==============

Every run of the bench passed after the mend at two and four lanes. Three probes on copies of the checkout, not
committed, gave the same picture: at three lanes the read-pair phase gave 4,068 evaluations in 4,068 cycles, and
with an update on the read pair every 50 and every 20 cycles it gave 4,068 in 4,068 and 4,057 in 4,058 (one
candidate displaced). A two-word change on a pair under evaluation still stops issue in the shift case.

``signoff run --only lock,design,bench,coverage,mutants`` on the block passed coverage, and its mutant draw left
95, 100 and 101 of the default draw as survivors; no run failed with no mutant on, so the pending rows of the
bench, the goal and the mutants were removed. Gate simulation of the workload run passed on the block's
synthesized and final netlists (HL1) from every start, which removed the last pending row.

Layouts
-------

The block and the derivative were laid out by two new levels of the derivative's rules on the updated kit, under
the constraints of ``constraints/derived_derates`` (the SRAM derates derived from the kit's flops), at 1,111 ps:
the block with its frozen plan, pins, macros and grid (flow/leg_matcher_eco2), and the derivative with its plan
and grid and the grade's placement swelling and clock-wire pricing (flow/leg_matcher_4lane_eco). Both repair
setup on the legal placement before the clock tree, as the grade does. The grade was laid out again with its own
settings. Flow figures are ``make report-final-*`` on the flow's extraction with the raised capacitance; the
views' hold is the worst hold that the view sessions read at FF without a port driver.

=====  ==========  =====  ========  ========  ===========  =========  =============
run    build       cells  setup SS  hold FF   views' hold  GRT edges  DRC after
                   synth  (ps)      (ps)      FF (ps)      over       routing
=====  ==========  =====  ========  ========  ===========  =========  =============
HL1    block       68.0k  +41.3     +5.3      -1.86        46         0
HL2    block       68.0k  +35.1     +8.8      +2.96        44         0
HL3    derivative  74.4k  +47.4     +9.4      +6.41        0          0
HL4    grade       75.2k  +26.9     +8.3      +6.16        2          0
HL5    grade       75.2k  +30.4     +9.7      +8.26        4          0
=====  ==========  =====  ========  ========  ===========  =========  =============

HL1's views would have required a minimum arrival at an input, where the notes promise none
(runs/handoff_timing.rst). HL2 adds a stage after the clock tree (flow/input_hold.tcl) that times the tree with the
views' constraints alone and adds hold buffers where a path misses 8 ps at either corner. It found 129 endpoints
and inserted 138 buffers, moving the estimate from -3.69 to +8.07 ps at FF. Routing took 5.1 ps of that back, as it
did on port endpoints before. The block's global route ends 44 edges over the adjusted capacity, most of them on
M6, all with free tracks, and its tightest spot (187.0, 41.0 um) at 106% of what detailed routing can fill; the
frozen block's own runs ended with 48 to 57 edges (runs.rst), and detailed routing clears them. The grade's ends 2
edges over in HL4 and 4 in HL5, against 1 in layout G6, and the derivative's with none (tightest spot 95%).

HL4 failed the grade's own clock report, whose bound on the gap between the clocks at the crossing registers is 16
ps (``CLOCK CHECK FAIL: axi_clk minus clk 16.4 ps at slow, bound 16 ps``). The tree step adds delay buffers at the
``axi_clk`` root, about 24 ps each at SS, until ``clk`` leads by less than 12 ps on its estimate. HL4 stopped at
``axi_clk`` 9.8 ps late on the estimate, and its routed ``clk`` reached the crossing 6.6 ps earlier than the
estimate, so ``axi_clk`` ended 16.4 ps late. A level may now name that threshold (``AXI_BALANCE_GAP``), and the
grade stops at 18 ps, so the routed gap lies within 12.6 ps either way. HL5 stopped with 9 buffers in place of 10
(``clk`` 14.3 ps late on the estimate) and reads ``axi_clk`` minus ``clk`` -9.6, -9.3 and -11.1 ps at SS, TT and
FF, with crossing hold at least 11.7 ps at FF, and the report passes. The change to the shared tree script is inert
for the other levels, and the block's layout built again after it is equal by md5 (DEF, netlist, extraction).

Hand-off constraints
--------------------

Once the tree is built, the port-budget procedure that the mode files call returns one register's clock pin, and
the mode files written by the views step held lines such as ``set_input_delay 450.0000 -clock [get_clocks {clk}]
-rise -max -add_delay -reference_pin [get_pins {...}] [get_ports {leg_data[0]}]``, which the abstract views
cannot resolve. Each view session now records its corner's mean clock arrival (flow/handoff_views.tcl), and the
constraints step writes every budget as a number from the clock pin (flow/handoff_sdc.tcl): the mean at the slow
corner is added to a maximum input delay and taken from a maximum output delay, and the fast corner's mean is
used for the minimum ones. On HL2 a leg input reads ``set_input_delay 843.6800 ... -max`` (450 + 393.68) and
``242.0800 ... -min``, and a fill output ``set_output_delay 166.3200 ... -max``. Each mode file of each build
resolves 1,318 budget lines.

The written files were read once against the abstract views without the netlist: the technology LEF, the
block's LEF, its slow Liberty and the kit's cell Liberty, under a top module that only instantiates the block,
with ``read_sdc`` of both modes and one ``report_checks``. All six files read without an error. The only
warnings are the SRAM derate lines, whose macro libraries the abstract does not load. The same read of the file
as the tree-aware procedure wrote it stopped at its first budget line:

::

    [ERROR STA-0130] set_input_delay: -reference_pin names nothing.
    Error: leg_matcher_func.sdc, 18 STA-0130

The script and the wrapper of that check were not committed.

Whole sign-off (HS6, HS7, GS4)
------------------------------

Each configuration ran with ``--record`` at eight workers in the working checkout, one at a time, on HL3 (HS7),
HL5 (GS4) and HL2 (HS6), the last beside the own checks of all three layouts (``make signoff`` with the block's
command alone, since the other two had run). All three gave SIGNOFF PASS with 28 checks passed, goals included;
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The derivative's layout was built
again after the grade's clock change and is equal by md5 (DEF, netlist, extraction) to the one that HS7 judged.

===============================  ================  ================  ================
figure                           HS6 (block)       HS7 (derivative)  GS4 (grade)
===============================  ================  ================  ================
setup SS / TT / FF (ps)          +43.1 / +207.1 /  +60.4 / +217.2 /  +32.9 / +134.0 /
                                 +268.2            +284.0            +189.8
hold SS / TT / FF (ps)           +18.8 / +12.2 /   +21.1 / +12.8 /   +19.9 / +12.3 /
                                 +8.4              +9.1              +9.2
scan shift setup SS (ps)         +620.1            +665.1            +565.3
port skew (ps)                   17.6              9.2               11.1
power (mW), of it SRAMs          43.2, 24.4        58.4, 36.6        64.4, 39.9
IR drop                          1.78% (12.5 mV)   1.94% (13.6 mV)   2.28% (15.9 mV)
cells synthesized / placed       68,027 / 77,477   74,427 / 86,220   75,145 / 86,844
evaluations per 1,000 cycles     975               983               983
grant latency (cycles)           14                13                13
mutants, all / control           30 of 30 / 17     29 of 30 / 18     29 of 30 / 18
                                 of 20             of 20             of 20
coverage, lines / branches       99.7% / 99.3%     99.5% / 98.8%     99.5% / 98.8%
DRC (judged windows)             0 (63 of 315)     0 (78 of 390)     0 (78 of 390)
===============================  ================  ================  ================

The survivors are 95, 100 and 101 on the block (lane 0's gate enable, the reset of C, bit 26 of CYCLE) and 11, 93
and 108 on the derivative and the grade (the reserve bit of slot 137, a reserved pick not counted as reserved,
lane 0's gate enable), the same functions that *Leg matcher plan*, section Surviving mutants, argues for. One
compare point, ``u_eval_sum.passed``, rests on random cycles in each RTL check. The summaries are in
runs/signoff/leg_matcher_eco2.txt, leg_matcher_4lane_eco.txt and leg_matcher_4lane_1g.txt.

The own checks and self-tests passed, 36 of 36: kit update and its self-test, SLVT and banned-cell self-tests,
floorplan self-tests, macro derates and their self-test, and for each layout its floorplan, SLVT share (2.41%,
6.10%, 6.47%), banned instances (none), scan shift through all 16 chains (13,940, 15,644 and 15,644 flops),
four-state reset on the RTL and the final netlist, clock report and static drop estimate, with the scan, reset and
clock-report self-tests. The own static drop target reports the placed design at a vectorless activity and
judges nothing: 3.07% on VDD at 110 mW for the block, 2.61% for the derivative.

CI (``.ci/run`` with an empty home on a clean clone of commit 743e39a, beside GS4 at the lowest priority) passed,
16 of 16, in 9 min 50 s.

The block's mutant draw with seed 2 (``--only lock,design,bench,mutants --seed 2``, four workers, beside the
release clone's build) caught 28 of 30 and 19 of 20: 1 and 90 survive as on the earlier RTL, and 6 survives as well
(``rtl/slot_decode.sv:12: u_series_scan.u_release.valid stuck at 0``), one bit of the release decode. The mutated
netlist compares the slot index with 8'h88 there, so the bit is slot 136's. No test was written for it.

The release runs of the same layouts, HR3, HR4 and GR4 on a fresh clone of commit 9a91a72, and one more DRC draw of
each, are in runs/release.rst, section Release 1.4. Not run: the DRC deck's other window draws.
