Hand-off layouts without the shift-case hold (HL6 to HL8, HS8, HS9, GS5)
===========================================================================

The testbench's workload run was extended with a third throughput phase: the pair that every one of 200 resting
strategies reads is changed every 150 cycles by two words, a level-2 update with last = 0 and, 20 cycles later, a
level-3 update with last = 1. Its M3 case now checks only the bound on the held word, and its reference model
keeps a walk open across a NOT_FOUND answer to a cancel of the walk's slot with another order ID. On the RTL of
commit b1397ef the workload run failed on the new phase. This record covers the RTL change, the new layout of
each hand-off build, and their whole sign-off. Bench runs are ``signoff run --only lock,design,bench`` on the
block's configuration (two lanes) and on the derivative's (four lanes), each with its own ``--out``.

Bench before the change
-----------------------

On commit aecc58f (the RTL of commit b1397ef with the extended testbench) the workload run failed at two and four
lanes on the new phase, 933 evaluations per 1,000 cycles against 950, as the testbench's pending list stated.

- Cause: ``leg_book`` held an update for the grant-stage candidate whenever that candidate was not stale, also when
  it was refused as shifting, and in that case it raised the registered ``grant_wait``, which stopped every pick in
  ``series_scan`` until the word was decided. After the first word of a change every strategy on the pair is
  refused as shifting and picked again 11 cycles after its pick, so from a few cycles after the first word a
  refused candidate stands in the grant stage in every cycle. The closing word was then held, and issue stopped for
  about ten cycles, until the grant stage emptied.
- A candidate refused as shifting was decided at its lookup: no word decoded in its grant cycle can change its
  outcome or lead to a grant, so the hold served nothing there.

The same bench on the RTL of release 1.0 (commit a040819, in a scratch worktree of the current tree with only
rtl/ taken from that commit, not committed) gave 970, 933 and 866 on the three phases and failed on the issue
holds of entries, cancels and walks as before.

The change (commit 99cb824)
---------------------------

- ``leg_book`` holds no word for a grant-stage candidate that is refused as shifting, as for a stale one
  (``pair_granting`` leaves out both), so such a word is decided at once.
- With that case gone, every held word is one that marks the candidate one stage behind stale, so
  ``grant_wait`` and its issue stop in ``series_scan`` are removed.

Stale rules, the held-word bound, the one-cycle lock loop and the latency are unchanged. Every run of the bench
passed at two and four lanes:

=============================================  ==============  ==============
workload figure                                two lanes       four lanes
=============================================  ==============  ==============
updates on 224 strategies                      975             983
updates on the read pair                       1,000           1,000
two-word changes on the read pair              1,000           999
``FIGURE evals_per_kcycle`` (lowest)           975             983
``FIGURE grant_latency_cycles``                14              13
=============================================  ==============  ==============

The two-word phase gave 4,058 evaluations in 4,058 cycles at two lanes and 4,057 in 4,058 at four. In every M3
case of ``test=lock_races`` the closing word was decided in the cycle after it was taken (held 0 cycles), at
both lane counts.

The protocol models were brought to the same rule (``make model``): the pipeline model holds a word only for a
grant-stage candidate that is neither stale nor shifting and marks the candidate one stage behind, with no issue
stop. All four configurations passed (``pipeline_spin`` 5.6 million states in 48 s), and ``make model-faults``
found each of its eleven counterexamples, ``pipeline_spin_no_RX`` (the word held for every candidate on the pair,
no mark) among them.

``signoff run --only lock,design,bench,mutants`` on the block then failed only on the mutant pending row: the
default draw caught 30 of 30 and 17 of 20, so the row went. ``--only lock,design,bench,gatesim`` on the block's
synthesized and final netlists failed only on the gate-simulation pending row, which went too; the pending list
is empty.

Layouts
-------

``make handoff`` laid out the three builds again from the new RTL with their settings of the earlier hand-off
layouts. Two problems were found and mended on the way:

- The derivative's clock-tree stage stopped: ``[ERROR FLW-7046] scan chain 0 has no flop that reset clears``. The
  choice of each chain's last flop asks which flops settle under reset, and that search cut every cone at 24
  levels and kept the cut-short unknown for the net where it stopped. A reset-tree net first met deep in a data
  cone was so kept unknown for every flop that shares it, and on the new netlist this left chain 0 without a
  cleared flop. The search now follows each cone to its end (flow/clock_tree_post.tcl), and the derivative's
  chain 0 then ends on a cleared flop.
- The block's views read -0.87 ps of hold at FF without a port driver, though the input-hold stage after the tree
  had left +8.05 ps at its 8 ps margin; routing took 8.9 ps back (5.1 ps in HL2). The view step now stops on a hold
  miss at any corner (flow/handoff_views.tcl; seen to fail on that layout with ``VIEW HOLD FAIL: -0.87 ps at fast
  without a port driver``), and the block repairs input hold at a 14 ps margin: 548 buffers, +13.99 ps on the
  estimate and +2.20 ps in the views after routing, so routing took 11.8 ps back this time.

Flow figures are ``make report-final-*`` on the flow's extraction with the raised capacitance; the views' hold is
the worst hold that the view sessions read at FF without a port driver.

=====  ==========  ========  ========  ===========  =========  =========
run    build       setup SS  hold FF   views' hold  GRT edges  DRC after
                   (ps)      (ps)      FF (ps)      over       routing
=====  ==========  ========  ========  ===========  =========  =========
HL6    block       +62.1     +7.4      +2.20        89         0
HL7    derivative  +61.8     +10.1     +4.18        2          0
HL8    grade       +18.9     +7.3      +2.04        4          0
=====  ==========  ========  ========  ===========  =========  =========

All global-route overflow has free tracks on each edge, and detailed routing ends without violations. The grade's
clock report passed: ``axi_clk`` minus ``clk`` at the crossing registers +13.1, +6.8 and +1.3 ps at SS, TT and
FF, crossing hold at least 14.1 ps at FF.

Whole sign-off (HS8, HS9, GS5)
------------------------------

Each configuration ran with ``--record`` at eight workers in the working checkout, one at a time (``make
signoff`` on commit 2494297 with the documents' edits uncommitted), on HL6 (HS8), HL7 (HS9) and HL8 (GS5), the
first beside the own checks of all three layouts. All three gave SIGNOFF PASS with 28 checks passed, goals
included; frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

===============================  ================  ================  ================
figure                           HS8 (block)       HS9 (derivative)  GS5 (grade)
===============================  ================  ================  ================
setup SS / TT / FF (ps)          +72.7 / +227.5 /  +80.6 / +220.3 /  +20.1 / +163.4 /
                                 +298.4            +276.5            +206.3
hold SS / TT / FF (ps)           +22.7 / +12.3 /   +19.5 / +15.5 /   +28.8 / +12.7 /
                                 +7.9              +7.4              +5.3
scan shift setup SS (ps)         +649.3            +683.5            +549.2
port skew (ps)                   12.1              14.0              7.8
power (mW)                       43.4              58.8              64.4
IR drop                          1.79% (12.5 mV)   1.95% (13.6 mV)   2.13% (14.9 mV)
cells synthesized / placed       68,446 / 77,404   74,932 / 86,378   75,165 / 87,523
evaluations per 1,000 cycles     975               983               983
grant latency (cycles)           14                13                13
mutants, all / control           30 of 30 / 17     29 of 30 / 19     29 of 30 / 19
                                 of 20             of 20             of 20
coverage, lines / branches       99.6% / 99.3%     99.5% / 98.8%     99.5% / 98.8%
DRC (judged windows)             0 (63 of 315)     0 (78 of 390)     0 (78 of 390)
===============================  ================  ================  ================

Placed cells are the final DEF's instances without taps, fill and decaps, as the SLVT check counts them. The
survivors are 95, 99 and 100 on the block (lane 0's gate enable, the reset of C, bit 26 of CYCLE) and 11 and 108 on
the derivative and the grade (the reserve bit of slot 137 in the plain-set mask, lane 0's gate enable), the
functions that *Leg matcher plan*, section Surviving mutants, argues for. The block's draw with seed 2
(``--only lock,design,bench,mutants --seed 2``, four workers, beside HS9) caught 28 of 30 and 19 of 20 and left 1,
6 and 90, the same functions as on the RTL of commit b1397ef. One compare point, ``u_eval_sum.passed``, rests on
random cycles in each RTL check. The summaries are in runs/signoff/leg_matcher_eco2.txt,
leg_matcher_4lane_eco.txt and leg_matcher_4lane_1g.txt.

The own checks and self-tests passed, 36 of 36, beside HS8 (``make signoff``): kit update and its self-test,
SLVT and banned-cell self-tests, floorplan self-tests, macro derates and their self-test, and for each layout its
floorplan, SLVT share (2.92%, 5.08%, 8.95%), banned instances (none), scan shift through all 16 chains (13,939,
15,643 and 15,643 flops), four-state reset on the RTL and the final netlist, clock report and static drop
estimate, with the scan, reset and clock-report self-tests. The own static drop target reports the placed design
at a vectorless activity and judges nothing: 2.97% on VDD for the block, 2.57% for the derivative and 3.47% for
the grade.

One more DRC draw of each layout ran in the working checkout, ``signoff run signoff/CONFIG.toml -j 4 --only
lock,drc --seed 2`` with its own ``--out``, one after another beside the release clone's build and its first
release run: the block on 63 of its 315 windows and the derivative and the grade on 78 of 390 each, all with
no violation (48,055, 108,978 and 108,349 stock markers not judged). Not run: the deck's other window draws.

CI (``.ci/run`` with an empty home on a clean clone of commit 53f2243, with no other run on the machine) passed,
16 of 16, in 9 min 57 s.
