Sign-off of the frozen, ECO and derivative builds
=================================================

These runs sign off the layout rebuilt after the hold-repair fix (runs/hold_repair.rst) on the kit as installed,
and its kit-update ECO on the updated views. Every layout here was built by make from a clean build folder.

Runs
----

- S4, the whole command on the rebuilt layout H3 at commit ef598a1, whose bench still held the M3 case against the
  old bound of eight cycles. Every layout, timing and deck check passed, and so did the goal on the die area. The
  bench, coverage and mutant checks were open on the M3 row of tb/pending, and gate simulation failed on the same
  case in both netlists, since tb/pending did not list it. This run showed that the layout change itself left
  nothing open.
- S5 and E1, the whole command with ``--record`` on a fresh clone of commit 51b9ccc (the held-word bound corrected
  to 10 cycles), built by make from an empty build folder: S5 with signoff/leg_matcher.toml on the frozen build,
  E1 with signoff/leg_matcher_eco.toml on the ECO build. The same clone's ``make signoff`` ran every own check.
  Its two command runs had stopped at once, because the command refuses ``--release`` and ``--record`` together,
  so the recorded runs were made on their own and the release runs follow them.
- S6 and E2, the release runs. A second fresh clone, of commit e8272cc, was built by ``make`` from an empty build
  folder (frozen layout, updated kit views, ECO and hand-off views), then pulled to commit 11ec825, which adds only
  the record of S5 and E1, so that no stage reran. Its ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS
  for the frozen build (S6, 29 checks passed, the record among them) and for the ECO build (E2, 30 passed), and
  every own check and self-test passed. Both builds' DEF files are byte for byte those of S5 and E1.

Results
-------

==================================  ========================  ========================
figure                              S5 (frozen)               E1 (ECO)
==================================  ========================  ========================
setup ``func`` at SS (ps)           +63.9                     +59.4
hold at FF (ps)                     +11.5                     +13.6
setup ``shift`` at SS (ps)          +647.5                    +646.1
clock skew, port skew (ps)          24.6, 12.1                25.6, 12.9
power, workload activity (mW)       43.6                      43.8
static drop                         1.79% (12.5 mV)           1.79% (12.5 mV)
utilization                         59.3%                     59.3%
placed instances                    78,358                    78,374
DRC violations (63 windows)         0                         0
die area (um2)                      30,560.7                  30,560.7
checks passed                       28                        29
==================================  ========================  ========================

- S5 gave SIGNOFF PASS with 28 checks passed, the die area goal included (30,560.7 um2 against 30,561).
- E1 gave SIGNOFF PASS with 29 checks passed, ``frozen`` among them: 16 cells added, none removed, resized or
  moved, 32 nets rerouted. The ECO found no banned instance in the frozen layout, since its flow already barred
  those cells, so the update came down to the raised capacitance. That took the ECO's own setup at SS from +58.1
  to +52.9 ps and raised hold at FF from +11.0 to +11.4 ps before repair. The repair added 16 LVT hold buffers to
  get back the 14 ps margin.
- The default mutant draw killed 30 of 30 and 17 of 20 in control logic in S5 (bars 26 and 14). A second draw
  with ``--seed 2`` killed 29 of 30 and 19 of 20 on the bench of commit e8272cc. The survivors of the default
  draw (95, 99, 100) and of the second (1, 90) are argued in the plan, section Surviving mutants.

DRC windows
-----------

The deck judges 63 of the die's 315 windows of 10 um in each run. On the layout of S5 (its DEF is byte for byte
the one of S4), we ran ``signoff run --only drc`` with two more seeds, each with its own output folder.

=========  =======  ==========  ============================
draw       windows  violations  markers of the stock rules
=========  =======  ==========  ============================
S5         63       0           48,333
seed 7     63       0           48,288
seed 13    63       0           48,369
=========  =======  ==========  ============================

The three draws may overlap, so they cover at most 189 windows. The rest of the die was not judged by the deck.

Own checks
----------

The ``make signoff`` of the S5 and E1 clone ran these, each with its self-test, and all passed:

===================================  ==================================================================
check                                result
===================================  ==================================================================
SLVT share, frozen and ECO           2.12% of instances each (1,660 of 78,358 and of 78,374)
scan shift, frozen and ECO netlists  16 chains, 13,940 of 13,940 scan flops shifted
four-state reset                     no control output unknown from the eighth reset cycle, RTL, frozen
                                     and ECO netlists
clock report, frozen, on the         ``clk`` spread 20.0 ps at SS over 13,842 registers, ``axi_clk``
clock-tree database                  minus ``clk`` at the crossing +11.7 ps at SS and -6.0 ps at FF
updated kit views                    capacitance ratios 1.12 on M1 to M5, 1.06 on M6 and M7, 1.00
                                     elsewhere, no banned cell in any Liberty (60 masters barred)
banned instances, ECO                0
macros and supply shapes, ECO        as frozen
===================================  ==================================================================

Worst paths of S5
-----------------

Setup at SS, ``func``: the walker's level counter, behind its clock gate, through the carry chain of 16 full
adders::

    0.3938 ^ u_depth_walker.left[0][0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    0.4746 v u_depth_walker.left[0][0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    0.5534 v _085405_/CON (FAx1_ASAP7_75t_L)
    ...
    1.3128 ^ _101462_/SN (FAx1_ASAP7_75t_L)
    1.3852 v u_depth_walker.left[0][19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -0.0330    1.4211   clock uncertainty
    0.0445    1.4657   clock reconvergence pessimism
   -0.0166    1.4491   library setup time
              0.0639   slack (MET)

Hold at FF, ``func``: a scan link between two report queue entries behind different clock gates::

    0.2046 ^ u_report_tx.g_entry[2].stored[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2472 v u_report_tx.g_entry[3].stored[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2316 ^ u_report_tx.g_entry[3].stored[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0080    0.2396   clock uncertainty
   -0.0095    0.2301   clock reconvergence pessimism
    0.0056    0.2357   library hold time
              0.0115   slack (MET)

Before and after
----------------

S3 is the last whole run before the hold-repair fix, on the layout R8.

==============================  ===========  ===========  ===========
figure                          S3           S5           E1
==============================  ===========  ===========  ===========
hold buffers                    17,404       4,841        4,857
placed instances                90,896       78,358       78,374
cell area without macros (um2)  12,314.4     11,328.3     11,329.5
power (mW)                      43.8         43.6         43.8
setup at SS (ps)                +57.6        +63.9        +59.4
hold at FF (ps)                 +16.6        +11.5        +13.6
utilization                     62.6%        59.3%        59.3%
==============================  ===========  ===========  ===========

Release 1.0.1
-------------

Release 1.0.1 changes the ECO build only: its repair ends with a hold pass at the inputs under the hand-off
views' constraints, which added 10 buffers (runs/handoff_timing.rst). The frozen build's scripts took the
derivative's plan file and layer RC through settings and a chain-end rule, and its netlist, DEF and extraction
stayed byte for byte those of release 1.0.

- S7 and E3, the whole command with ``--record`` on a fresh clone of commit c00d140, built by make from an empty
  build folder (``make signoff``, 85 minutes): SIGNOFF PASS for the frozen build (27 checks passed) and for the ECO
  build (28 passed, ``frozen`` among them: 26 cells added, none removed, resized or moved, 53 nets rerouted). The
  lock check had nothing to compare in the clone, which lies outside the project's folder. Every own check and
  self-test passed (19 of 19). Commit 4b419d4 records the figures.
- S8 and E4, the release runs: a fresh clone of commit 4b419d4, built by make from an empty build folder, and
  ``make signoff SIGNOFF_FLAGS=--release``. The command gave SIGNOFF PASS for the frozen build
  (S8, 28 checks passed, the record among them) and for the ECO build (E4, 29 passed, ``frozen`` and the record
  among them), with figures equal to S7's and E3's. The own checks that followed stopped when the machine's disk
  filled up with other work folders: 10 had passed, six failed on writes that found no space, the last one did
  not finish, and the kit update's views were lost with them. After space was freed, the same clone ran every
  own check again (``scripts/run_checks.sh`` with the 17 targets of ``make signoff``): 16 passed, and
  ``check-kit-update`` failed because the kit's folder was still empty, as a check that can't read its input must.
  The next target rebuilt the kit's views, and ``check-kit-update`` then passed on its own. Every own check and
  self-test of the release has therefore passed on that clone, but not in one uninterrupted ``make signoff``.

==================================  ========================  ========================
figure                              S7 (frozen)               E3 (ECO)
==================================  ========================  ========================
setup ``func`` at SS (ps)           +63.9                     +59.3
hold at FF (ps)                     +11.5                     +13.6
setup ``shift`` at SS (ps)          +647.5                    +646.1
clock skew, port skew (ps)          24.6, 12.1                25.6, 12.9
power, workload activity (mW)       43.6                      43.8
static drop                         1.79% (12.5 mV)           1.79% (12.5 mV)
utilization                         59.3%                     59.3%
placed instances                    78,358                    78,384
DRC violations (63 windows)         0                         0
die area (um2)                      30,560.7                  30,560.7
==================================  ========================  ========================

DRC on the hand-off GDS
~~~~~~~~~~~~~~~~~~~~~~~

E3 judged the default draw of 63 windows on the ECO's GDS. Two more draws ran on the same GDS (``make eco`` at
commit 24272b8, whose DEF is the one of E3), each with ``signoff run signoff/leg_matcher_eco.toml --only drc
--seed N`` and its own output folder:

=========  =======  ==========  ============================
draw       windows  violations  markers of the stock rules
=========  =======  ==========  ============================
E3         63       0           48,335
seed 7     63       0           48,289
seed 13    63       0           48,372
=========  =======  ==========  ============================

The three draws may overlap, so they cover at most 189 of the 315 windows. The rest of the die was not judged by
the deck.

Release 1.1
-----------

Release 1.1 adds the four-lane derivative (runs/derivative_layout.rst) and changes neither the frozen build nor
the ECO. Both record and release runs used one fresh clone of commit bbb05b6 with an empty build folder, at a
fixed thread count (eight for the flow, four for each sign-off).

- S9, E5 and DS2, the record: ``make signoff`` (``--record``) built the frozen layout, the updated kit views, the
  ECO, its hand-off views, the derivative's layout and its hand-off views, and ran the command on each
  configuration, 116 minutes in all. It gave SIGNOFF PASS for the frozen build (S9, 27 checks passed), for the
  ECO (E5, 28 passed, ``frozen`` among them: 26 cells added, none removed, resized or moved, 53 nets rerouted)
  and for the derivative (DS2, 27 passed, goals included). Every own check and self-test passed, 30 of 30. The
  lock check had nothing to compare in a clone outside the project's folder. The command wrote the same figures
  to runs/signoff.csv that commit bbb05b6 already holds, so the record needed no new commit.
- S10, E6 and DS3, the release: ``make signoff SIGNOFF_FLAGS=--release`` in the same clone, on the same commit.
  The command gave SIGNOFF PASS for the frozen build (S10, 28 checks passed, the record among them), the ECO
  (E6, 29 passed, ``frozen`` and the record among them) and the derivative (DS3, 28 passed, the record among
  them), with every figure equal to the record. No stage reran, since the stamps are by content. Every own
  check and self-test passed again, 30 of 30, in one uninterrupted ``make signoff`` (112 minutes).

The frozen build's netlist, DEF and extraction are byte for byte those of release 1.0, and the ECO's DEF that
of release 1.0.1 (md5 compared on the clone).

==================================  ==================  ==================  ==================
figure                              S9 (frozen)         E5 (ECO)            DS2 (derivative)
==================================  ==================  ==================  ==================
setup ``func`` at SS (ps)           +63.9               +59.3               +53.1
hold at FF (ps)                     +11.5               +13.6               +8.5
setup ``shift`` at SS (ps)          +647.5              +646.1              +664.4
clock skew, port skew (ps)          24.6, 12.1          25.6, 12.9          24.6, 7.3
power, workload activity (mW)       43.6                43.8                58.8
static drop                         1.79% (12.5 mV)     1.79% (12.5 mV)     1.94% (13.6 mV)
utilization                         59.3%               59.3%               58.8%
placed instances                    78,358              78,384              86,429
DRC violations (default draw)       0 (63 windows)      0 (63 windows)      0 (78 windows)
die area (um2)                      30,560.7            30,560.7            37,788.7
evaluations per 1,000 cycles        970                 970                 972
grant latency (cycles)              14                  14                  13
mutants caught, all / control       30/30, 17/20        30/30, 17/20        29/30, 18/20
==================================  ==================  ==================  ==================

DRC of the derivative
~~~~~~~~~~~~~~~~~~~~~

DS2 judged the default draw of 78 of the derivative's 390 windows. Four more draws ran on the same GDS, each with
``signoff run signoff/leg_matcher_4lane.toml --only drc --seed N`` and its own output folder:

=========  =======  ==========  ============================
draw       windows  violations  markers of the stock rules
=========  =======  ==========  ============================
DS2        78       0           110,654
seed 2     78       0           108,837
seed 3     78       0           109,983
seed 4     78       0           108,204
seed 5     78       0           109,185
=========  =======  ==========  ============================

The draws may overlap, so they judged at most all 390 windows, and how many they judged was not counted.

Excerpts of the release runs::

    SIGNOFF PASS leg_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=74633
      die_area_um2=37789 ... power_mw=58.772 setup_slack_ns=0.053057 hold_slack_ns=0.008505
    SIGNOFF PASS leg_matcher_4lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    checks: 30 passed, 0 failed

The commits after bbb05b6 add the clock estimate comparison (``make clock-error``), hash the stages' input paths
from the repository's root, and update the records. With the new stamps, a fresh clone built the frozen, ECO and
derivative layouts again with the same DEF files (md5 compared), and a clone in another folder given a copy of
that build folder reran no stage.

Release 1.2, record runs
------------------------

Release 1.2 adds the 1.0 GHz grade (runs/grade_layout.rst) and changes neither the frozen build, the ECO nor the
derivative. Its record runs used one fresh clone of commit 86baf89 with an empty build folder. make built the four
layouts first, at eight flow threads: the updated kit views, then the frozen and ECO chain beside the derivative
and grade chain (13.5 minutes). ``make signoff`` then ran the command with ``--record`` on each configuration at
four workers, one at a time, with the own checks beside it.

Every layout is byte for byte that of its last release (md5 compared on the clone): the frozen build's DEF
(2908f644...), final netlist (cb97f932...) and flow extraction 6_final.spef (4e5651d6...) those of release 1.0,
the ECO's DEF (42628993...) that of release 1.0.1, the derivative's DEF (eba04962...) that of release 1.1, and the
grade's DEF (c5f2a343...), final netlist (dc62306f...) and flow extraction (6a0a9915...) those of G6, GS1 and GR1.

- S11 (frozen): SIGNOFF PASS, 27 checks passed, 90 minutes, of which the first 15 ran beside the own checks.
- E7 (ECO): SIGNOFF PASS, 28 passed, ``frozen`` among them, 74 minutes.
- DS4 (derivative): SIGNOFF PASS, 27 passed, goals included, 80 minutes. The default mutant draw caught 28 of
  30 and 18 of 20, against 29 of 30 in DS2: mutant 16 (``~macro_we`` stuck at 1 in the series map's
  ``read_issued``) counted as a survivor, where DS2 and GS2 set it aside. The command's proof that sets it aside
  runs under a CPU limit of 45 seconds; in GS2 it proved in 26.6 seconds, and in DS4 its log is empty, so on this
  slower machine the proof ran out of time. The bar held either way; the verdict depends on the machine's speed.
- GS2 (grade): the ``make signoff`` was stopped once DS4 had passed, and the command ran on the same clone by
  hand, ``signoff run signoff/leg_matcher_4lane_1g.toml -j 8 --record``: SIGNOFF PASS, 27 passed, goals
  included, 47 minutes. Its figures equal GS1's (setup +33.6 ps, hold +8.8 ps, 64.6 mW, 972 evaluations, grant
  at cycle 13; mutant survivors 11, 93 and 108), so eight workers in place of four changed no figure, and make
  now runs every whole sign-off at eight (commit ed1bdbd).
- The own checks and self-tests of all four builds passed, 39 of 39, in 15 minutes beside S11.
- The command wrote the same figures to runs/signoff.csv that commit 86baf89 holds, so the record needed no new
  commit: S11, E7 and DS4 repeat S9, E5 and DS2 figure for figure, and GS2 repeats GS1.

The command took over twice as long on this machine as in the committed excerpt of an earlier frozen run
(runs/signoff/summary.txt, 35 minutes; here 90, with the timing audits alone 40 minutes a mode). The release
run, ``make signoff SIGNOFF_FLAGS=--release``, was therefore not made on this clone but on a second fresh clone
of the release commit (section Release 1.2, release runs).

Excerpts of the record runs::

    SIGNOFF PASS leg_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leg_matcher_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=74633
      die_area_um2=37789 ... power_mw=58.772 setup_slack_ns=0.053057 hold_slack_ns=0.008505
    SIGNOFF PASS leg_matcher_4lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=75203
      die_area_um2=37789 ... power_mw=64.623 period_ns=1 setup_slack_ns=0.033592 hold_slack_ns=0.008758
    SIGNOFF PASS leg_matcher_4lane_1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    checks: 39 passed, 0 failed

Hand-off views per corner
~~~~~~~~~~~~~~~~~~~~~~~~~

make writes each timing view in a session of its own, with only that corner's Liberty loaded, and from the
views' constraints, which leave out the port driver. On the clone's views the clock-to-output arc of
``fill_valid`` at the smallest load and slew reads, slow / typical / fast: ECO 480.6 / 352.8 / 278.9 ps, grade
448.3 / 327.9 / 258.6 ps, so the fast view carries fast delays.

DRC of the grade
~~~~~~~~~~~~~~~~

GS1 judged the default draw of 78 of the grade's 390 windows. Four more draws ran on the record clone's GDS, each
with ``signoff run signoff/leg_matcher_4lane_1g.toml --only drc --seed N`` and its own output folder:

=========  =======  ==========  ============================
draw       windows  violations  markers of the stock rules
=========  =======  ==========  ============================
seed 2     78       0           108,409
seed 3     78       0           108,691
seed 4     78       0           108,535
seed 5     78       0           108,014
=========  =======  ==========  ============================

A first draw with seed 4 was stopped unfinished, to give the machine to DS4 and GS2; seeds 4 and 5 ran to the end
on the same clone's GDS beside the release runs, at four workers and the lowest priority. The draws may overlap,
so with GS1's they judged at most all 390 windows, and how many they judged was not counted.

Release 1.2, release runs
-------------------------

Release 1.2 is commit 025420b, which differs from commit 86baf89 of the record runs only in the sign-off's worker
count (eight in place of four, commit ed1bdbd) and in the records. Its release run used a second fresh clone, of
commit 025420b, with an empty build folder. make built the four layouts first, as for the record (kit views, then
the frozen and ECO chain beside the derivative and grade chain, eight flow threads, 13.6 minutes), and ``make
signoff SIGNOFF_FLAGS=--release`` then ran the command on each configuration at eight workers, one at a time,
with the own checks beside the first, 208 minutes in all.

Compared by md5 with the record clone's files, equal: the DEF files of the frozen build (2908f644...), the ECO
(42628993...), the derivative (eba04962...) and the grade (c5f2a343...); the frozen build's final netlist
(cb97f932...) and flow extraction (4e5651d6...); the grade's final netlist (dc62306f...) and flow extraction
(6a0a9915...); and the hand-off views of the ECO, the derivative and the grade: Liberty at three corners, LEF,
netlist, SPEF at three corners and both modes' constraints. The hand-off GDS files differ only in the date
fields of the library and structure headers: a record-by-record compare that skips those fields found every
other record equal.

- S12 (frozen): SIGNOFF PASS, 28 checks passed, the record (18 of 18) among them, 57 minutes.
- E8 (ECO): SIGNOFF PASS, 29 passed, ``frozen`` and the record among them, 52 minutes.
- DS5 (derivative): SIGNOFF PASS, 28 passed, goals and the record included, 53 minutes. The mutant draw caught
  29 of 30 and 18 of 20, as in DS2: the proof that sets mutant 16 aside took 28.3 seconds within its limit of
  45, where in DS4 it ran out.
- GR2 (grade): SIGNOFF PASS, 28 passed, goals and the record included, 41 minutes: setup +33.6 ps at SS,
  hold +8.8 ps at FF, 64.6 mW, 972 evaluations per 1,000 cycles, grant at cycle 13, mutants 29 of 30 and 18 of
  20 (mutant 16 set aside) with the survivors 11, 93 and 108 of GS1 and GS2.
- The own checks and self-tests of all four builds passed, 39 of 39, in 12 minutes beside S12.

Every figure of the four runs equals the committed record (runs/signoff.csv), which the command compared.

Excerpts of the release runs::

    SIGNOFF PASS leg_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=74633
      die_area_um2=37789 ... power_mw=58.772 setup_slack_ns=0.053057 hold_slack_ns=0.008505
    SIGNOFF PASS leg_matcher_4lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=75203
      die_area_um2=37789 ... power_mw=64.623 period_ns=1 setup_slack_ns=0.033592 hold_slack_ns=0.008758
    SIGNOFF PASS leg_matcher_4lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    checks: 4 passed, 0 failed
    checks: 39 passed, 0 failed

Release 1.3, record runs
------------------------

Release 1.3 hands off the block's second ECO, ``leg_matcher_eco2``, and the derivative's ECO,
``leg_matcher_4lane_eco`` (runs/handoff_eco.rst), beside the 1.0 GHz grade, and changes none of the superseded
layouts. Its record runs used a fresh clone of commit 965b828 with an empty build folder. make built every layout
first, at eight flow threads: the updated kit views, then the frozen, ECO and second-ECO chain beside the
derivative, derivative-ECO and grade chain, with the hand-off views of both releases (16.7 minutes; a second clone,
for the release runs, was built at the same time). ``make signoff`` then ran the command with ``--record`` on each
hand-off configuration at eight workers, one at a time, with the own checks beside the first, 150 minutes in
all.

- HS4 (``leg_matcher_eco2``): SIGNOFF PASS, 28 checks passed, ``frozen`` and goals among them, 43 minutes:
  setup +12.0 ps at SS, hold +11.6 ps at FF, 43.8 mW, drop 1.79%, 970 evaluations, grant at cycle 14, mutants
  100%, 101 cells resized and none moved, added or rerouted.
- HS5 (``leg_matcher_4lane_eco``): SIGNOFF PASS, 28 passed, ``frozen`` and goals among them, 53 minutes:
  setup +12.4 ps at SS, hold +6.9 ps at FF, 58.8 mW, drop 1.94%, 972 evaluations, grant at cycle 13, 52 cells
  resized and none moved, added or rerouted.
- GS3 (``leg_matcher_4lane_1g``): SIGNOFF PASS, 27 passed, goals among them, 51 minutes: setup +33.6 ps at SS,
  hold +8.8 ps at FF, 64.6 mW, drop 2.12%, 972 evaluations per 1,000 cycles, grant at cycle 13. The mutant draw
  caught 28 of 30, not 29: mutant 16 (``~macro_we`` stuck at 1 in the series map's ``read_issued``) counted as a
  survivor, where GS1, GS2 and GR2 set it aside, as in DS4 of release 1.2. The bar of 85% held; the score is
  not a recorded figure.
- The own checks and self-tests of all six builds passed, 55 of 55, in 13 minutes beside HS4.
- The command wrote the same figures to runs/signoff.csv that commit 965b828 holds (git reports no change), so the
  record needed no new commit: HS4 repeats HS3 and HS5 repeats HS2 in every recorded figure. Their reports'
  other figures (102 each: slacks at every corner and mode, power, drop, mutant scores, DRC markers) were
  compared with HS1's and HS2's and differ only in the RTL simulation's run time. GS3 repeats GS1 and GS2 in
  every recorded figure.
- The lock check is not applicable in a clone outside the working checkout, as in release 1.2's runs; ``signoff
  lock`` in the working checkout gave LOCK PASS (9 files), and HS1, HS2 and HS3 passed ``lock`` (3 items).
- The derivative ECO's draw in HS5 set mutant 16 aside by the command's rule, without a proof, and redrew, as
  in HS2 (29 of 30 caught); the grade's draw in GS3 did not (above), nor did the derivative ECO's in the release
  run HR2.

Compared by md5 on the clone, every superseded layout is byte for byte that of release 1.2 (the clone of commit
025420b): the DEF files of the frozen build (2908f644...), the ECO (42628993...), the derivative (eba04962...) and
the grade (c5f2a343...); the final netlists and flow extractions of the frozen build (cb97f932..., 4e5651d6...),
the derivative (1f044934..., e6788bc7...) and the grade (dc62306f..., 6a0a9915...); the ECO's netlist
(035f988e...); and the hand-off views of the ECO, the derivative and the
grade: Liberty at three corners, LEF, netlist, SPEF at three corners and both modes' constraints. Their GDS files
(final and hand-off) differ from release 1.2's only in the date fields of the library and structure headers: a
record-by-record compare that skips only those fields, seen to report a difference on a copy with one coordinate
byte changed, found every other record equal. The two hand-off ECOs are byte for byte those signed off in the
working checkout: ``leg_matcher_eco2`` DEF d9fe9386..., netlist a2232b0e..., extraction cd25a4c1...;
``leg_matcher_4lane_eco`` DEF 39533392..., netlist 97290319..., extraction 3ba7c9e6.... Since the superseded
layouts are unchanged, their release 1.2 verdicts stand: S12 (frozen), E8 (ECO) and DS5 (derivative), and GR2 for
the grade beside release 1.3's own runs of it.

The hand-off ECOs' views were written as release 1.2's, one corner a session with only that corner's Liberty,
from the views' constraints without a port driver. The clock-to-output arc of ``fill_valid`` at the smallest load
and slew reads, slow / typical / fast: ``leg_matcher_eco2`` 480.6 / 352.8 / 278.9 ps (the ECO's, since no swap
touched it), ``leg_matcher_4lane_eco`` 467.6 / 347.3 / 277.7 ps, so the fast views carry fast delays.

Release 1.3, release runs
-------------------------

Release 1.3 is commit 965b828, the commit of both clones. Its release run used the second fresh clone, with an
empty build folder, built by make at the same time as the first (kit views, then the two chains side by side,
eight flow threads, 16.9 minutes). Once the record runs had ended and left runs/signoff.csv unchanged, ``make
signoff SIGNOFF_FLAGS=--release`` ran the command on each hand-off configuration at eight workers, one at a time,
with the own checks beside the first, 170 minutes in all. Two extra DRC draws ran beside HR1 and the start of
HR2 on the record clone, at four workers and the lowest priority (below).

Compared by md5 with the record clone's files, equal: the DEF and final netlist of all six layouts, the flow
extractions of the frozen build, the derivative and the grade, the hand-off ECOs' extractions, and every
hand-off view (Liberty at three corners, LEF, netlist, SPEF at three corners, both modes' constraints) of the
five hand-off folders, release 1.3's and the superseded ones. The GDS files of ``leg_matcher_eco2`` are byte for byte equal; every
other GDS differs only in the header dates (record-by-record compare, as above).

- HR1 (``leg_matcher_eco2``): SIGNOFF PASS, 29 checks passed, ``frozen``, goals and the record (18 of 18) among
  them, 53 minutes: every figure of HS4 and HS1.
- HR2 (``leg_matcher_4lane_eco``): SIGNOFF PASS, 29 passed, ``frozen``, goals and the record among them, 51
  minutes: every figure of HS5 and HS2 but the mutant score, 28 of 30 in place of 29 (mutant 16 counted a
  survivor, above).
- GR3 (``leg_matcher_4lane_1g``): SIGNOFF PASS, 28 passed, goals and the record among them, 60 minutes, with
  every one of GS3's 97 report figures but the RTL simulation's run time; mutants 28 of 30 with mutant 16 a
  survivor, as in GS3.
- The own checks and self-tests of all six builds passed, 55 of 55, in 16 minutes beside HR1.

Every recorded figure of the three runs equals the committed record (runs/signoff.csv), which the command
compared.

Excerpts of release 1.3's runs, the record runs' first; runs/signoff/ keeps the whole reports of HS3, HS2 and
GS1 from the working checkout, whose figures these runs repeat::

    SIGNOFF PASS leg_matcher_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leg_matcher_4lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leg_matcher_4lane_1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    checks: 55 passed, 0 failed
    figures: bench_evals_per_kcycle=970 bench_grant_latency_cycles=14 bench_cycles=12788 synth_cells=68132
      die_area_um2=30561 ... power_mw=43.799 period_ns=1.111 setup_slack_ns=0.011987 hold_slack_ns=0.011554
    SIGNOFF PASS leg_matcher_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_evals_per_kcycle=972 bench_grant_latency_cycles=13 bench_cycles=13464 synth_cells=74633
      die_area_um2=37789 ... power_mw=58.774 period_ns=1.111 setup_slack_ns=0.01235 hold_slack_ns=0.00692
    SIGNOFF PASS leg_matcher_4lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_4lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    checks: 55 passed, 0 failed

DRC of the hand-off ECOs
~~~~~~~~~~~~~~~~~~~~~~~~

HS4 and HS5 judged the default draws, 63 of the block's 315 windows and 78 of the derivative's 390. One more draw
of each ran on the record clone's GDS, ``signoff run signoff/CONFIG.toml -j 4 --only drc --seed 2`` with its own
output folder:

=========================  =======  =======  ==========  ============================
layout                     draw     windows  violations  markers of the stock rules
=========================  =======  =======  ==========  ============================
``leg_matcher_eco2``       seed 2   63       0           46,951
``leg_matcher_4lane_eco``  seed 2   78       0           108,837
=========================  =======  =======  ==========  ============================

Draws with seed 3 were planned and not run, to leave the machine to the release runs. The draws may overlap, so
the two judged at most two fifths of each die's windows.

Not checked
-----------

- The deck judged three draws of 63 windows each on the frozen layout and on the ECO's, five of 78 on the
  derivative's and five of 78 on the grade's, and two each on the hand-off ECOs' (63 and 78 windows).
- The SRAMs have typical views only, so their paths, power and share of the drop are estimates.
- Sign-off's RTL check rests one compare point, ``u_eval_sum.passed``, on random cycles, not a proof.
- Power and drop use the workload's activity from the bench, which is not the chip's traffic.

Release 1.4
-----------

Release 1.4 hands off the three layouts made from the mended RTL (runs/handoff_layout.rst): ``leg_matcher_eco2``,
``leg_matcher_4lane_eco`` and ``leg_matcher_4lane_1g``. Their record runs HS6, HS7 and GS4 were made in the
working checkout, and the record was committed before commit 9a91a72. The release run used a fresh clone of
commit 9a91a72 with an empty build folder. make built the three layouts and their views at eight flow threads in
9 minutes 16 seconds, and ``make signoff SIGNOFF_FLAGS=--release`` then ran the command on each configuration at
eight workers, one at a time, with the own checks beside them, 81 minutes in all.

Compared with the working checkout's files, which HS6, HS7 and GS4 judged: the final DEF, final netlist and flow
extraction of all three layouts are equal by md5, and so is every hand-off view (Liberty and SPEF at three
corners, LEF, netlist, both modes' constraints). The GDS files differ only in the header dates, by a
record-by-record compare that skips the dates of the library and structure headers; the compare was seen to fail
on a copy with one byte flipped at each of three places. The compare was ad hoc and is not committed.

- HR3 (``leg_matcher_eco2``): SIGNOFF PASS, 28 checks passed, goals and the record (18 of 18) among them, about
  23 minutes.
- HR4 (``leg_matcher_4lane_eco``): SIGNOFF PASS, 28 passed, goals and the record (18 of 18) among them, about
  27 minutes.
- GR4 (``leg_matcher_4lane_1g``): SIGNOFF PASS, 28 passed, goals and the record (18 of 18) among them, about
  27 minutes.
- The own checks and self-tests of the three layouts passed, 36 of 36.

The lock check was not applicable in the clone, which has no locked limits beside it; in the working checkout
``signoff lock`` gives LOCK PASS, and HS6, HS7 and GS4 passed it. Every recorded figure equals the committed
record. Excerpt::

    SIGNOFF PASS leg_matcher_eco2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_4lane_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_4lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    checks: 36 passed, 0 failed
    sign-off commands: exit 0; own checks: exit 0

One more DRC draw of each layout ran in the working checkout beside the release run, ``signoff run
signoff/CONFIG.toml -j 4 --only drc --seed 2`` with its own ``--out``, at the lowest priority: the block on 63 of
its 315 windows and the derivative and the grade on 78 of 390 each, all with no violation (47,000, 109,016 and
107,762 stock markers not judged).

Release 1.5
-----------

Release 1.5 hands off the three layouts made from the RTL of commit 99cb824, which holds no leg update for a
candidate refused as shifting (runs/shift_hold.rst): ``leg_matcher_eco2``, ``leg_matcher_4lane_eco`` and
``leg_matcher_4lane_1g``. Their record runs HS8, HS9 and GS5 were made in the working checkout, and the record was
committed in commit be240e1. The release run used a fresh clone of commit be240e1 with an empty build folder. make
built the three layouts and their views at eight flow threads in 8 minutes 48 seconds, and ``make signoff
SIGNOFF_FLAGS=--release`` then ran the command on each configuration at eight workers, one at a time, with the own
checks beside them, 81 minutes 39 seconds in all.

Compared with the working checkout's files, which HS8, HS9 and GS5 judged: the final DEF, final netlist and flow
extraction of all three layouts are equal by md5, and so is every hand-off view (Liberty and SPEF at three
corners, LEF, netlist, both modes' constraints), 39 files. The GDS files differ only in the header dates, by a
record-by-record compare that skips the dates of the library and structure headers (12,119,825, 13,385,524 and
13,511,926 records); the compare was seen to fail on a copy of the block's GDS with one byte flipped. The compare
was ad hoc and is not committed.

- HR5 (``leg_matcher_eco2``): SIGNOFF PASS, 28 checks passed, goals and the record (18 of 18) among them, about
  26 minutes.
- HR6 (``leg_matcher_4lane_eco``): SIGNOFF PASS, 28 passed, goals and the record (18 of 18) among them, about
  26 minutes.
- GR5 (``leg_matcher_4lane_1g``): SIGNOFF PASS, 28 passed, goals and the record (18 of 18) among them, about
  29 minutes.
- The own checks and self-tests of the three layouts passed, 36 of 36.

The lock check was not applicable in the clone, which has no locked limits beside it; in the working checkout
``signoff lock`` gives LOCK PASS, and HS8, HS9 and GS5 passed it. Every recorded figure equals the committed
record, and the clone's runs/signoff.csv was left unchanged. Excerpt::

    SIGNOFF PASS leg_matcher_eco2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_4lane_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leg_matcher_4lane_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    checks: 36 passed, 0 failed
    sign-off commands: exit 0; own checks: exit 0

The seed-2 DRC draws of the same layouts are in runs/shift_hold.rst.
